.. ----------------------------------------------------------------------------
.. signoff_first.rst : first whole sign-off run on a routed block
.. ----------------------------------------------------------------------------

=================================
First whole sign-off run, run 10
=================================

``signoff run signoff/slider_ioat.toml -j 12 --record`` ran on flow run 10's
``6_final.odb`` and ``6_final.gds`` and the flow files of commit 90df128, in
both modes (``func``, ``shift``) at SS, TT and FF. It took 24 minutes and
ended with::

    SIGNOFF FAIL slider_ioat (not signed off): 22 passed; failed: gatesim, rtl,
    structure, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. Every miss stands in
``signoff/pending``, so a repeat of the run reads OPEN until they are fixed.

Detailed route
==============

Iteration 0 ended with 23,854 violations, and later iterations with 4,527,
3,633, 212, 33, 1, 1 and 0. The route took 2 hours 40 minutes on six threads,
of which iterations 0 to 2 took 1 hour 40 minutes. The final report then
stopped on ``[ERROR ODB-1111] You cannot delete a system created obstruction
(isSystemReserved)``: the stock script deletes every routing obstruction
before writing the DEF, including those that cut the L from its box.
``flow/final_prepare.tcl`` now leaves those in place. Timing of the final
report agreed with sign-off to 0.1 ps on the worst setup path.

Results
=======

The checks and their results are given in the table below.

================== ======== ==================================================================================
Check              Result   Figure
================== ======== ==================================================================================
placement          PASS     die 40,136 um2 (bounding box), cells 7,619 um2
routing            PASS     508,649 um of signal wire, no router marker, no open or short
drc                PASS     89 of 441 windows drawn; only rules that stock blocks break too
lvs                PASS     metal and vias traced to the cell pins (the kit has no LVS deck)
ir, power          PASS     84.2 mW on the workload run, SRAM power from Liberty only
equiv              PASS     6 items, with scan_en = 0 and test_mode = 0
bench, coverage    PASS     16 and 3 items
mutants            PASS     2 items
sdc, constrained   PASS     23 and 19 items
slack              FAIL     setup func SS -75.6 ps, 83 of 21,461 endpoints, TNS -1.79 ns; hold met
electrical         FAIL     76 pins over the 320 ps slew limit at SS (worst 410 ps), scan_in[6] unbuffered
clocks             FAIL     7 ring_clk pins at 94.2 ps of slew at TT against 60 ps
structure          FAIL     51 constant outputs not listed, 4 scan outputs with two drivers in the netlist
gatesim            FAIL     every run from random and all-ones starts: mem_arvalid high at 2.5 ns
rtl                FAIL     3,505 of 9,860 registers and mem_arpar[7] differ, 4 macro inputs undecided
================== ======== ==================================================================================

Diagnosis so far
================

The setup misses all end on the walk-cache access registers of the table
walker, which selects among twelve engines; at global route these paths had
11.7 ps to spare, so extraction cost them about 85 ps. A repair stage on the
routed database comes next.

The netlist simulations fail at the first edge of the power-on reset. The AR
register is cleared by the synchronized ``por_n`` one edge after the reset
takes effect, and the bench expects ``mem_arvalid`` low at that edge already.
RTL simulation never shows it, because the register starts at zero there.
Either the output is gated by the reset or the bench allows the edge; the
interface document decides which.

In the written netlist the resizer's buffer on four scan outputs drives a net
named after the port, beside the port's own net, so the Verilog gets an
assign and a buffer on one name. The 51 constant outputs and the rtl
differences were not diagnosed in this session.

The clocks check passed its port-register window at every corner, with clk
port skew 38.4 ps at SS against 50 ps (``u_request_queue.in_key[1]``). The
project's own clock-report reads clk skew 82.2 ps at SS and 56.1 ps at FF
against its 60 ps target, which stays open. No ECO stage ran on this
database.
