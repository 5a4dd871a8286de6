.. ----------------------------------------------------------------------------
.. run18_release.rst : release run of both revisions, run 18
.. ----------------------------------------------------------------------------

=============================================
Run 18: release run of both revisions
=============================================

Run 18 is ``make signoff THREADS=12`` from a clean clone of commit 464a8ac,
which builds both revisions from RTL to GDS, writes their views, runs
sign-off on ``signoff/slider_ioat.toml`` and ``signoff/slider_ioat_final.toml``
and runs the project's own checks. The clone sat in the project's tree, so
sign-off's lock check ran. It was started at 00:27:51 and ended at 05:06:31
(4 h 39 min) without a stop, with exit status 2: the final revision's
committed views were those of run 17c, and one pending row no longer had
anything under it (section 3). Commit 464a8ac differs from run 17c's
497b136 in the final revision's clock tree alone: a flip-flop more than
20 um from its leaf buffer joins a split buffer of the same parent net
within 10 um of it (``CTS_SPLIT_JOIN`` in ``flow/config_final.mk``,
specification section 10.5). The base revision's configuration leaves it
unset.

1. Stage times
==============

The stage times of run 18 are given in the table below, from the flow's
logs. The base revision's flow stages ran at 8 threads and the final
revision's at 4, side by side, and every detailed route at 12. The final
revision's route waited for the base's ECO.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 30 s       1 min 36 s       42,073 / 44,091 cells
Floorplan              47 s             1 min 6 s        the final revision's is a copy of the base's
Placement              4 min 6 s        4 min 36 s       51.3% / 55.2% over the L, SLVT 4.2% / 6.6%
Clock tree and repair  12 min 52 s      17 min 33 s      +30.0 / +15.9 ps; 44 flip-flops joined a split
Global route           10 min 50 s      20 min 34 s      0 overflow, +30.6 / +25.6 ps
Detailed route         1 h 2 min 33 s   1 h 10 min 19 s  0 violations, 23.5 / 24.3 GB peak
ECO                    4 min            4 min plan,      6 / 70 threshold swaps; the final's one slew
                                        1 h 15 min route buffer routed again from global route
Final report, GDS      5 min 17 s       6 min 51 s
To GDS                 1 h 42 min       4 h 13 min
Views, sign-off        26 min           19 min           base SIGNOFF PASS, final SIGNOFF FAIL
Own checks             5 min            6 min            clock-report fails on both
Whole run              4 h 39 min                        exit status 2
====================== ================ ================ =============================================

The final revision's ECO route (1 h 11 min 39 s inside the step, 23.9 GB,
23,715 markers after the first iteration and 0 after the eighth) is the
longest step after the first detailed route.

2. Base revision
================

Every figure that sign-off records in ``runs/signoff.csv`` came out as in
run 17c, the ECO made the same seven changes, and the four committed views
equalled the rebuilt ones, so run 18 rebuilt run 17c's database. Sign-off
in the run read::

    SIGNOFF PASS slider_ioat: 29 passed; not applicable: frozen, antenna, levels, faults, record

3. Final revision
=================

The tree stage moved 44 flip-flops to a split buffer beside them, among
them the two walker table registers (``g_entry[11].stored_victim[1]`` and
``[2]``) that read 61.4 ps of clock slew at TT in run 17c, and narrowed the
clk arrivals at the tree stage from 356.4-442.9 ps to 356.4-426.5 ps. The
routed block read -6.9 ps of setup and 16 slew violations before the ECO.
The ECO swapped 70 cells (68 for setup, one slew driver and one clock leaf
driver) and put one BUFx12f beside the driver of a net still over its
slew limit, and routed the block again from its global route. Sign-off in
the run read::

    FAIL  rebuilt      0 of 4 items passed, 1 s
    FAIL  clocks       16 of 17 items passed, 534 s
            fail pending/slew/*/TT: nothing fails under the pending row slider_ioat_final:clocks:slew/*/TT: remove the row
    SIGNOFF FAIL slider_ioat_final (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: antenna, levels, faults, record

Both misses were expected. The committed views were run 17c's, from a
different tree, and the clock-pin slew row listed the miss that the new
tree was built to clear: the worst register clock pin now reads 54.9 ps
at TT (``u_lookup.u_replay_buffer.g_slot[6].stored[49]``), and none is
over 60. The final views of run 18 were committed and the row removed
(commit ddf8823), and ``runs/signoff.csv`` took run 18's figures (da2f09a).

4. Release runs
===============

``signoff run --release`` of both configurations on run 18's build, from
the clone pulled to commit da2f09a, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

Rebuilt passed 4 of 4 and record 19 of 19 in the final revision's run, and
the frozen check passed in it (the base outline, pins and pin order).
Both revisions are signed off.

The sign-off figures of both revisions are given in the table below
(``runs/signoff.csv`` and each run's ``report.json``).

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +20.5 ps                                +13.7 ps
Hold SS / TT / FF    +23.5 / +17.2 / +10.2 ps                +4.2 / +10.9 / +4.3 ps
Clock-pin slew, TT   54.0 ps                                 54.9 ps
Port skew, SS        41.8 ps                                 35.2 ps
IR drop VDD / VSS    0.98% (6.89 mV) / 1.05% (7.35 mV)       0.98% (6.87 mV) / 1.01% (7.04 mV)
Power                84.1 mW (SRAM 68.3 mW)                  85.3 mW
Cells                42,073 synthesized, 50,111 placed       44,091 synthesized, 52,438 placed
Wire, vias           533,796 um, 0 router violations         571,555 um, 0 router violations
Coverage             99.37% lines, 98.53% branches           99.41% lines, 98.60% branches
Mutants              29 of 30, 19 of 20 in control           27 of 30 (2 proved equivalent), 18 of 20
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

The final revision's hold at SS and at FF is the least margin of the
block: ``scan_in[8]`` to a large-frame entry's scan input at SS and TT,
and ``u_table_walker.wc_access_walker[1]`` to ``u_walk_cache`` at FF.
The final revision's mutant run caught 27 of 30, where run 17c's caught
28 of 30 on the same RTL and bench; the cause of the difference was not
traced.

5. Own checks
=============

The project's own checks of run 18 are given in the table below. The
final revision's placed utilization and Vt come from
``scripts/check_floorplan.tcl`` on run 18's final ``3_place.odb``, run
after the run, which judges it against the base's 51% and so prints FAIL;
the final revision's target is about 55%.

=============================== ====================================== ======================================
Check                           Base                                   Final
=============================== ====================================== ======================================
Utilization over the L          51.3% placed, 57.5% routed             55.2% placed, 61.6% routed
Floorplan against the base      n/a                                    pass: die, core, rows, pins, macros, supply
Vt                              SLVT 4.2% placed, 4.6% routed          SLVT 6.6% placed, 6.6% routed
Reset simulation                26 of 26                               26 of 26
Scan shift                      16 chains (632, 633, 434)              16 chains (696, 697, 434)
clk skew SS / FF                74.4 / 62.8 ps (fail)                  72.1 / 52.8 ps (fail at SS)
ring_clk skew SS / FF           32.6 / 26.4 ps                         29.1 / 24.2 ps
clk mean insertion SS           312.1 ps                               354.3 ps
SRAM lead SS                    -44.6 to 33.3 ps (fail)                21.8 to 53.7 ps (fail, way 7)
SRAM lead FF                    -40.4 to 21.4 ps (fail)                0.7 to 28.7 ps
Views                           every check passes                     every check passes
=============================== ====================================== ======================================

6. Not run or not judged
========================

- The clk skew of both revisions and the SRAM clock lead are missed and
  listed in ``signoff/pending``. The final revision's skew fell from
  78.5 ps (run 17c) to 72.1 ps at SS; its latest register is still a far
  flip-flop of a gated replay buffer slot.
- The ECO's clock-pin slew swap (driver of any clock pin over 65 ps at SS)
  is kept as it was, so that the base revision rebuilds its signed-off
  block; it changed one leaf in each revision, and in the base it was not
  needed at TT and added 6.8 ps to the skew (run 17c).
- ``make test-views-check`` ran after run 18 on its views of both
  revisions and rejected every damaged view (GDS, LEF, Liberty, netlist,
  SPEF, SDC and pin order) in each.
- The final revision's hold margin is small: +4.2 ps at SS and +4.3 ps at
  FF. Its worst signal slew at SS is 318.3 ps against the 320 ps limit.
