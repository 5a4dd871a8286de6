.. ----------------------------------------------------------------------------
.. run14_signoff.rst : post-route threshold swap and run 14
.. ----------------------------------------------------------------------------

==================================================
Run 14: the threshold-swap ECO and slew margin
==================================================

Run 13's routed block (``5_route.odb`` of the clean clone of commit e36ffca)
missed setup by 9.4 ps at SS in the flow's extraction and had 98 pins over
the kit's 320 ps slew limit. The post-route repair of run 13 either left
nets open or routed the whole block again, so it was off the path to GDS.
This record covers the ECO that replaced it, tried on run 13's routed block,
and run 14, ``make signoff`` from a clean clone with that ECO on the path.

1. ECO on run 13's routed block
===============================

Each variant below read ``5_route.odb``, extracted it with the kit's rules
(the flow's extraction equals sign-off's at every corner) and swapped cells
to SLVT only, since the flavors share one layout apart from the implant.
The table gives the flow's extraction after the swap.

=================================== ===== ========== ============ ========= ============
Variant (commit)                    Swaps Setup (ps) Hold FF (ps) Slew pins Wires
=================================== ===== ========== ============ ========= ============
none (route only)                   0     -9.4       +1.6         98        all
repair_timing, GRT closed (8622a24) 9     +25.6      -6.9 [1]_    n/a       35 nets open
repair_timing, GRT left open        8     +20.4 [2]_ n/a          n/a       30 nets lost
odb swap, guarded (37217b4)         18    +23.0      +1.6         61        all
=================================== ===== ========== ============ ========= ============

.. [1] At sign-off, on one scan input whose path the swap had sped up.
.. [2] repair_timing's own estimate; the run stopped on the wire check.

``repair_timing -sequence vt_swap`` needs an incremental global route open,
since a swap otherwise stops in ``GlobalRouter::addDirtyNet`` (signal 11).
Closing it routed the swapped cells' nets again and left 35 of them without
wires. Leaving it open still lost 30 nets' wires, and the ECO's own wire
count stopped the run there::

    [ERROR FLW-0991] ECO: 47509 nets had wires before the swap, 47479 after

``flow/eco.tcl`` now swaps by ``dbInst swapMaster`` with no global router
involved. It first marks every cell on a min path under the hold margin
(15 ps, 4,534 cells) as don't-touch, then takes the slowest swappable cell
on each path under 20 ps of setup slack, round by round, then swaps the
drivers of pins over the slew limit, and finally undoes any swap on a path
whose hold slack fell under 1 ps (none did). Six cells went for setup and
twelve for slew.

Sign-off of that block (commit 37217b4) met setup and hold at every corner
in both modes (hold +1.6 ps at FF), and passed lvs's device count, equiv,
rtl, crossings, power, ir, clocks, sdc and the rest, but failed routing
(13,617 M2 minimum-area markers, corner spacing on M2 to M7) and drc
(22,960 V1.M2.EN.2 enclosure markers)::

    fail rules/Min_Area/M2: 13617 in build/signoff/eco/routing/violations.txt
    fail rule/V1.M2.EN.2: 22960 of 'enclosure of V1 by M2 on one side : 5nm'

The database had been written after ``extract_parasitics``, which drops the
router's patches. The swaps are now applied to a fresh copy of
``5_route.odb`` read with ``odb::read_db``, and that copy is written as
``6_1_fill.odb`` (commit 821b3e2). Sign-off of the result:

=========== ========================================================
Check       Result (commit 821b3e2 on run 13's block)
=========== ========================================================
routing     pass (7 of 7 once the stale pending row is removed)
drc         pass, 3 of 3
lvs         pass (8 of 8 once the stale pending row is removed)
parasitics  pass
slack       setup and hold met in both modes at SS, TT and FF
electrical  slew: 33 pins at SS (worst 378.7 ps), 6 at TT, 28 at FF
=========== ========================================================

Sign-off ran only these six groups on this block; the other groups were run
on the same block with the patch-dropping ECO of commit 37217b4, whose
cells and nets are the same.

2. Run 14
=========

Run 14 is ``make signoff THREADS=14`` in a clean clone of commit 387d6d6.
The clone was pulled to the later ECO commits (only ``flow/eco.tcl``,
``tb/fakeram_256x128_model.v``, ``doc/specification.rst`` and
``signoff/pending`` changed) before its detailed route ended, so every stage
ran from committed files. Against run 13 it adds:

- ``SLEW_MARGIN = 25``: slew read up to 25% over its global-route estimate
  on run 13's extracted block.
- ``HOLD_SLACK_MARGIN = 15`` (was 10): hold fell from +10.0 to +1.6 ps at FF
  between global route and extraction in run 13.
- The ECO of section 1 on the path to GDS.
- The SRAM model's parity bit flip armed once every word has been written.
  gatesim's ``test=sram_parity,sram_flip_bit=77`` had failed from random
  start seed 3 because a write made from random register values before reset
  took effect spent the flip. Over seeds 1 to 200 the miss came exactly when
  a flip was spent before reset (RTL 100, netlist 104); with the flip armed
  after the initialization sweep none of 202 starts failed on either.

The 5 ps of hold margin cost 2,900 hold buffers at the tree (4,722 against
1,809), and utilization after the tree rose from 55.0% to 57.2%. The
stages read as follows in the flow's own timing (ps).

===== ======== ======== ======= ======= ======== ====== =====
Stage Setup SS Setup FF Hold SS Hold FF Overflow Cells  Util
===== ======== ======== ======= ======= ======== ====== =====
place +9.7     n/a      n/a     n/a     n/a      43,041 n/a
cts   +29.9    +127.4   +16.8   +12.3   n/a      49,661 57.2%
grt   +30.4    +135.5   +34.5   +13.5   0        49,966 57.4%
===== ======== ======== ======= ======= ======== ====== =====

Detailed route ended with no violation after iteration 7 (21,085 after
iteration 0, 3,028 after 1, 2,701 after 2, 168 after 3, 13 after 4), in
2 h 37 min at eight threads and 21.1 GB at its peak. The flow's extraction
of the routed block then read as follows.

====== ========== ========== ========= ========= ========= =========
Block  Setup SS   TNS SS     Hold SS   Hold FF   Slew pins Swaps
====== ========== ========== ========= ========= ========= =========
route  -11.4      -40.7      +9.4      -0.5      0         0
eco    +20.6      0          +9.4      -0.5      0         7
====== ========== ========== ========= ========= ========= =========

The slew margin removed every slew miss (98 pins on run 13). The ECO kept
494 cells on min paths under 15 ps out of its swap and moved seven cells to
SLVT for setup. The flow read -0.5 ps of hold at FF on ``qui_purge_valid``
to ``u_purge.command_valid``, a path from an input port through an input
buffer and one AND gate, with no SLVT cell to undo. Sign-off, whose input
delay counts from its own clock arrival, read +0.3 ps there, so no further
step was added. A swap of the capture register's leaf clock buffer to SLVT
was written for this case and taken out again untried, since sign-off met
hold without it.

3. Sign-off of run 14
=====================

``make signoff`` stopped once after routing, while the ECO stage ran, so
that the sign-off run picked up ``--record`` (commit 3c39204); the second
invocation redid only the ECO. That make was then stopped while its
sign-off run went on (to add the leaf-clock step below, then dropped), so the
sign-off run ended on its own and the own checks were run afterwards by
``make own-checks`` in the same clone. The sign-off run passed 25 groups
and failed two, gatesim and electrical, each only on a pending row that no
longer had a miss under it. With those rows removed (commit 286dd2f), the sign-off run
was repeated on the same database with ``--record`` and passed::

    SIGNOFF PASS slider_ioat: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group is not applicable in the clone, which has no locked limits
beside it; in the repository ``signoff run --only lock`` passes against
them. The figures below are those of ``runs/signoff.csv``.

==================== ====================================================
Figure               Value
==================== ====================================================
Setup at SS          +20.6 ps (func), both modes met at SS, TT and FF
Hold                 +0.3 ps at FF, +7.7 ps at TT, +15.0 ps at SS
Slew, capacitance    no pin over its limit at any corner
Routing, drc, lvs    pass (drc 3 of 3, routing 6 of 6, lvs 7 of 7)
IR drop, power       pass; 84.0 mW
gatesim              24 of 24 items, sram_parity from every start it ran
rtl, equiv           pass (rtl 7 of 7, equiv 6 of 6)
Wire length          532,962 um
Die area             39,920 um2 (goal: at most 39,921)
==================== ====================================================

The project's own checks, run by ``make own-checks`` on the same block:

- check-floorplan: pass on the placed block (51.3% over the L, SLVT 4.2%
  of 42,899 cells) and on the final block (57.4% reported, SLVT 4.6% of
  49,834 cells); notch, pins, macros, chains and layers pass on both.
- reset-sim: 26 of 26 items pass.
- scan-shift: all 16 chains flushed on the final block.
- clock-report: clk skew 95.3 ps at SS and 70.4 ps at FF against the
  project's 60 ps (insertion 264.8 to 360.1 ps at SS); ring_clk 49.1 and
  42.2 ps pass. This is listed in ``signoff/pending``; sign-off's own clock
  checks pass (clocks 16 of 16).

The clk arrivals at SS on the final block (read with the same libraries,
SDC and SPEF as clock-report) lie between 298.0 and 323.0 ps for the middle
half of the 9,496 registers, and 352.2 ps at the 99th percentile. Both ends
of the 95.3 ps come from small groups. The earliest sinks (264.8 to
272.6 ps) are behind clock gates: the gated trees of
``u_table_walker.completion_clk`` and the request queue's entry gates. The
latest (351.6 to 360.1 ps) are about 100 registers on leaves 97 to 106 of the
register tree, which arrive 40 to 50 ps after the mean once extracted,
though no leaf was more than 40 ps late at the tree stage (FLW-0970). The
next tree would add a buffer stage after those gates and apply the late-leaf
move with a smaller threshold; neither is tried yet.

Not run or not judged: the leaf-clock hold swap (written, not run); a
random-start run of the RTL bench with assertions, which fire in the first
edges because their guard uses the synchronized reset before it settles;
clock skew against the project's 60 ps, which needs another tree.
