.. ----------------------------------------------------------------------------
.. run16_closure.rst : closure of the base revision, run 16
.. ----------------------------------------------------------------------------

=============================================
Run 16: closure of the base revision
=============================================

Run 15 built the frozen design with an RTL that differed from it (assertion
guards of bf7545f) and failed sign-off on the clock-pin slew of two ring
node registers. Run 16 is ``make signoff THREADS=12`` from a clean clone of
commit b1d7f13, which holds the RTL of 908dd61 and splits far flip-flops off
a clock leaf. It was started once at 12:12 and neither stopped nor resumed.

1. Clock-pin slew of the ring node
==================================

Run 15's failing pins hung on one leaf of the ring node's gated
``request_clk`` tree. The leaf's five other registers sat at the north edge
beside the ring ports, and two (``ring_write_data[4]`` and ``[7]``) at
y = 101 to 104 um, 89 um from the leaf buffer::

    clknet_2_1__leaf_u_ring_node.request_clk driven by clkbuf_2_1__f_u_ring_node.request_clk (BUFx12_ASAP7_75t_L) at 57.1,190.6; 8 sinks bbox 53.3..59.4 x 101.0..192.2

The far-leaf step had moved that buffer 72.8 um to the register nearest its
sinks' centroid, which lies among the five. One buffer cannot serve two
groups so far apart, so ``flow/cts_repair.tcl`` now gives the flip-flops of
a leaf that lie more than 40 um from its buffer a BUFx12 of their own, fed
from the same parent net and placed at the register nearest their centroid
(FLW-0946). On run 15's placement the step split three leaves and the
ring node's widest leaf fell from 97 um to under 48 um. In run 16 it split
two ring node leaves (6 and 5 flip-flops), and sign-off's clock slew at TT
is 54.0 ps on ``u_table_walker.g_engine[9].u_engine.request_tag[0]``,
against 60 ps.

2. Run 16
=========

The stage times and peak memory are given in the table below (flow stages
at 8 threads, detailed route at 12). The final revision's synthesis to
global route ran beside run 16's first 1 h 33 min at 4 threads, including
the first 35 min of the detailed route, and its detailed route beside run
16's ECO, sign-off and own checks at 12 threads. Run 16's detailed route took
1 h 48 min against run 15's 1 h 32 min alone; how much of the difference the
shared cores made was not measured.

====================== ============ ============ ==========================================
Stage                  Time         Peak memory  Figures
====================== ============ ============ ==========================================
Synthesis              2 min 31 s   0.4 GB       42,073 cells
Floorplan              1 min 46 s   0.8 GB
Placement              8 min 23 s   1.4 GB       43,041 cells, +9.7 ps, SLVT 4.2%
Clock tree and repair  26 min 38 s  1.4 GB       49,621 cells, 4,666 hold buffers, +30.0 ps, hold +14.3 ps FF
Global route           18 min 10 s  2.3 GB       0 overflow, +30.6 ps, hold +14.1 ps FF
Detailed route, fill   1 h 48 min   23.2 GB      0 violations after 10 iterations (20,645 after the first)
ECO plan and apply     7 min 27 s   n/a          -4.8 to +20.5 ps, 6 swaps, no delay cell (hold +10.2 ps)
Final report, hold     10 min 14 s  2.7 GB       func and shift FF hold +10.2 ps
GDS                    21 s         0.7 GB
To GDS                 3 h 04 min
Sign-off, -j 12        about 20 min n/a          26 groups pass, clocks fails on the pending row only
Own checks, views      about 23 min n/a          clock-report fails as listed, views all pass
Whole run              3 h 48 min   23.2 GB      exit status 2
====================== ============ ============ ==========================================

``flow/hold_report.tcl`` gave, on the final block::

    func  fast hold WNS   10.2 ps, worst input port path 14.5 ps to u_lookup.completion_frame[36]$_DFF_P_/SI, worst output port path 51.1 ps to ch_rsp_raddr[40]
    shift fast hold WNS   10.2 ps, worst input port path 24.9 ps to u_purge.command_valid$_SDFF_PP0_/D, worst output port path 45.9 ps to ch_rsp_raddr[40]

Sign-off in the run read **SIGNOFF FAIL**, and the only failing item was the
pending row for the slew it no longer failed::

    FAIL  clocks       16 of 17 items passed, 772 s
            fail pending/slew/*/TT: nothing fails under the pending row slider_ioat:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL slider_ioat (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Commit c56cfb3 removes the row and changes no input of the flow or of
sign-off's design, constraints or bench. ``signoff run`` of c56cfb3 on run
16's unchanged build folder (``-j 8 --record``, 27 min 4 s) reads::

    PASS  clocks       16 of 16 items passed, 728 s
    SIGNOFF PASS slider_ioat: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures are given in the table below (``runs/signoff.csv``).

==================== ====================================================
Figure               Value
==================== ====================================================
Setup at SS          +20.5 ps (func); both modes met at SS, TT and FF
Hold                 +10.2 ps at FF, +18.9 ps at TT, +21.5 ps at SS
Port skew            38.3 ps at SS against 50 ps (clk, 456 port registers)
Clock-pin slew, TT   54.0 ps against 60 ps, no pin over
IR drop              VDD 0.98% (6.89 mV), VSS 1.05% (7.35 mV)
Power                84.1 mW (test=workload, TT)
Routing, drc, lvs    pass; 533,796 um of wire, 0 router violations
gatesim, rtl, equiv  24 of 24, 7 of 7, 6 of 6
Mutants, coverage    29 of 30 and 19 of 20; 99.37% lines, 98.53% branches
==================== ====================================================

3. Own checks
=============

- check-floorplan: pass on the placed block (51.3% over the L, SLVT 4.2%
  of 42,899 cells) and on the final block (SLVT 4.6% of 49,979 cells);
  outline, notch, pins, macros, chains and layers pass on both.
- reset-sim: 26 of 26 pass on the netlist of the RTL of 908dd61.
- scan-shift: all 16 chains flushed on the final block.
- clock-report: clk skew and the SRAM clock lead fail, as listed in
  ``signoff/pending``; the figures are in the table below.

======================== ================ ================ ================= ===============
Clock figure             Run 14           Run 15           Run 16            Target
======================== ================ ================ ================= ===============
clk skew SS / FF         95.3 / 70.4 ps   66.8 / 46.1 ps   67.6 / 61.6 ps    60 ps
ring_clk skew SS / FF    49.1 / 42.2 ps   74.5 / 63.2 ps   32.6 / 26.4 ps    60 ps
clk mean insertion SS    310.3 ps         315.7 ps         312.4 ps          at most 360 ps
SRAM lead at SS          9.0 to 29.3 ps   -4.6 to 51.6 ps  -44.3 to 33.6 ps  0 to 40 ps
SRAM lead at FF          -6.3 to 18.2 ps  -9.4 to 28.8 ps  -40.3 to 21.5 ps  0 to 40 ps
Hold buffers             4,722            4,587            4,998             n/a
======================== ================ ================ ================= ===============

Way 0's clock pin arrives 44.3 ps after the flip-flops' mean at SS and 40.3 ps
after it at FF. The
tree stage tried the three nets above its nearest flip-flop's leaf::

    u_lookup.g_way\[0\].u_way.u_sram.u_macro from clknet_branch_1_clk_regs: 383.0 ps, others later by 4.7 ps
    u_lookup.g_way\[0\].u_way.u_sram.u_macro from clknet_3_7_0_clk_regs: 347.6 ps, others later by 10.6 ps
    u_lookup.g_way\[0\].u_way.u_sram.u_macro from clknet_2_3_0_clk_regs: 294.4 ps, others later by 13.1 ps

Both earlier nets delayed their other sinks by more than the 10 ps guard,
the first by 0.6 ps, so the macro stayed on the late branch buffer that the
balancing step had made. Ways 1 to 3 then joined ``clknet_3_7_0_clk_regs``.
The guard is judged for one macro at a time, in the order of the macro
list, so it cannot see the load that the later ways add.

4. Not run or not judged
========================

- The clk skew target (60 ps) and the SRAM clock lead window are missed
  and listed; no fourth attempt was made on the tree.
- ``signoff run`` in the run itself read FAIL on the stale pending row; the
  sign-off verdict above is a second ``signoff run`` on the same build, not
  a second flow run.
- Lock reads N/A in a clone outside the project's tree, as in runs 14 and
  15; ``signoff lock`` runs in CI.
- A lower placement density in the south-west quadrant for the detailed
  route's markers: not tried.
