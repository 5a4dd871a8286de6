.. ----------------------------------------------------------------------------
.. run20_release.rst : clock balance in the ECO, run 20
.. ----------------------------------------------------------------------------

==================================================
Run 20: clock balance in the ECO, both revisions
==================================================

Run 20 is ``make signoff THREADS=12`` from a clean clone of commit 8ea0c29,
which builds both revisions from RTL to GDS, writes their views, runs
sign-off on ``signoff/slider_ioat.toml`` and ``signoff/slider_ioat_final.toml``
and runs the project's own checks. The clone sat in the project's tree, so
sign-off's lock check ran. It was started at 06:54:37 and ended at 11:04:28
(4 h 10 min) without a stop, with exit status 2. Commit 8ea0c29
differs from run 18's 464a8ac in the post-route ECO alone, which now
balances the clock again on the extracted block in both revisions
(``flow/eco_clock.tcl``, specification section 10.5). Everything up to the
ECO came out as in run 18. The base revision is signed off on run 20's
build. The final revision met every clock target but failed sign-off on
slew at FF (section 4), so commit a2162ce takes the balance out of the
final revision's ECO again, and its block is to rebuild run 18's.

1. Clock balance in the ECO
===========================

Run 18 missed the project's clock targets in both revisions. Its clk skew
was 74.4 ps at SS in the base and 72.1 ps in the final revision, against
60 ps, and the SRAM clock lead missed its window of 0 to 40 ps ahead of the
flip-flops' mean (base ways 0 to 3 late, final way 7 53.7 ps early). The
tree stage balances on placement estimates. On run 18's final block these
missed the extracted arrivals by 7 ps (one standard deviation), and the
large-frame entries' gated branches, 375 to 388 ps at SS, came out about
15 ps later against the other branches than the tree stage had estimated.
The detailed route again from global route, which the ECO runs when it adds
a cell, moved the final block's register arrivals by 0.9 ps (one standard
deviation) and at most 7 ps, so a balance on the extracted block holds.

The ECO now swaps, at SS and without derating, the buffers on the latest
flip-flop's clock path to their SLVT twins one at a time, nearest the
register first, until clk spreads over at most 50 ps. A swap is kept only
if that register gets earlier and none becomes earlier than the earliest.
An SRAM clock pin more than 35 ps ahead of the mean gets a buffer beside
its driver, and the driver of one less than 25 ps ahead its SLVT twin.

Two earlier tries of this step are not counted as runs. The first, on a
copy of run 18's build with commit 3aa21b6, stopped in the final revision's
ECO with ``EST-0104`` (inconsistent parasitics state) from
``insert_buffer`` once the extraction was read. Commit 8ea0c29 makes the
cells in the database instead, and tries each SRAM buffer size by a master
swap on one buffer, since the timer crashed (signal 11) on the third of a
series of buffers made and removed on a macro clock pin in a trial on run
18's block. The second try, 8ea0c29 on a fresh copy of run 18's build,
passed both ECO plans and the final revision's insertion and global route,
and was stopped at the start of its detailed route so that this clean run
could start.

The ECO's own figures are given in the table below (SS, no derating, from
``5_4_eco.log``).

=============================== ========================= =========================
Figure                          Base                      Final
=============================== ========================= =========================
clk before                      283.4 to 351.0 ps (67.6)  318.6 to 389.9 ps (71.3)
Clock buffers swapped to SLVT   55                        194
clk after                       283.4 to 333.2 ps (49.8)  318.6 to 368.2 ps (49.6)
SRAM clock drivers to SLVT      ways 0 to 3               ways 0 to 6
SRAM clock buffers              none                      way 7, BUFx6f, 26.6 ps ahead
Threshold swaps in the plan     66                        250
New cells                       none                      one slew buffer, one clock buffer
=============================== ========================= =========================

2. Stage times
==============

The stage times of run 20 are given in the table below, from the flow's
logs. The base revision's flow stages ran at 8 threads and the final
revision's at 4, side by side, and every detailed route at 12. The final
revision's route waited for the base's ECO.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 27 s       1 min 36 s       42,073 / 44,091 cells
Floorplan              47 s             17 s             the final revision's is a copy of the base's
Placement              4 min 4 s        4 min 43 s       as run 18
Clock tree and repair  13 min 58 s      18 min 40 s      as run 18
Global route           10 min 40 s      18 min 27 s      0 overflow, as run 18
Detailed route         58 min 12 s      1 h 5 min 58 s   0 violations, 24.0 / 24.2 GB peak
ECO                    4 min            11 min plan,     66 / 250 threshold swaps; the final's two new
                                        54 min route     cells routed again from global route
Final report, GDS      5 min            3 min
To GDS                 1 h 39 min       3 h 48 min
Views, sign-off        24 min           17 min           base FAIL (rebuilt), final FAIL (electrical)
Own checks             5 min            5 min            base SRAM lead fails; every final check passes
Whole run              4 h 10 min                        exit status 2
====================== ================ ================ =============================================

3. Base revision
================

The base revision's plan held only swaps, so the ECO kept run 18's wires.
Sign-off in the run read::

    FAIL  rebuilt      0 of 4 items passed, 2 s
    SIGNOFF FAIL slider_ioat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The committed views were run 18's, from the block before the balance: the
Liberty models differed in 828, 826 and 772 entries at SS, TT and FF, and
the LEF in its threshold-implant obstructions. The base views of run 20
were committed (978ff27), and ``signoff run --release`` of the base
configuration on run 20's build, from the clone pulled to 978ff27, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults

4. Final revision
=================

The final revision's ECO swapped 194 clock buffers and the drivers of
ways 0 to 6, gave way 7 a BUFx6f, swapped 47 cells for setup, one slew
driver and one clock leaf driver, and added one slew buffer. With two new
cells the block was routed again from its global route (54 min, 0
violations). Every own check of the final revision passed, the clock report
included (section 6). Sign-off in the run read::

    FAIL  electrical   11 of 13 items passed, 134 s
            fail slew/func/FF: 14 pins over; worst _69437_/A 0.3282 ns (at most 0.32), _69494_/A 0.3281 ns (at most 0.32)
            fail slew/shift/FF: 14 pins over; worst _69437_/A 0.3282 ns (at most 0.32), _69494_/A 0.3281 ns (at most 0.32)
    SIGNOFF FAIL slider_ioat_final (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: antenna, levels, faults, record

The fourteen pins are loads of net8933, which the placement repair's BUFx10
``place8934`` drives to 122 gates. Its slew is set by the wire: the SLVT
twin of the driver, a BUFx12f or its SLVT twin lowered the worst pin only
to 325.3, 323.7 and 321.4 ps at FF with sign-off's parasitics. The ECO's
extraction before its route again read 289.3 ps at FF and 286.9 ps at SS
on that pin, so nothing flagged the net, and the route again lengthened it.
Run 18's final block, routed again the same way, read 312.1 ps on the
same pin. Rebuilt failed as well, since the committed final views were run
18's.

The final revision's ECO therefore leaves the clock balance out again
(commit a2162ce), and its block is to rebuild run 18's, which release 1.0
signed off. The balance is kept for the base. Splitting net8933 near its
loads, or a slew check after the route again, is needed before the final
revision can take the balance.

5. Figures
==========

The sign-off figures of both revisions are given in the table below
(``runs/signoff.csv`` and each run's ``report.json``).

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +20.5 ps                                +16.0 ps (not signed off)
Hold SS / TT / FF    +20.2 / +16.7 / +10.2 ps                +9.0 / +9.3 / +4.7 ps
Clock-pin slew, TT   54.0 ps                                 58.0 ps
Port skew, worst     36.5 ps (FF)                                 23.6 ps
IR drop VDD / VSS    0.98% / 1.05% (7.35 mV)                 0.98% / 1.01% (7.05 mV)
Power                84.2 mW (SRAM 68.3 mW)                  85.4 mW
Cells                42,073 synthesized, 50,111 placed       44,091 synthesized, 52,439 placed
Wire, vias           533,796 um, 0 router violations         571,539 um, 0 router violations
Coverage             99.37% lines, 98.53% branches           99.41% lines, 98.59% branches
Mutants              29 of 30, 19 of 20 in control           28 of 30 (3 proved equivalent), 18 of 20
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

6. Own checks
=============

The project's own checks of run 20 are given in the table below. The
routed utilization and Vt come from ``scripts/check_floorplan.tcl`` on each
revision's ``6_final.odb``, run after the run.

=============================== ====================================== ======================================
Check                           Base                                   Final
=============================== ====================================== ======================================
Utilization over the L          51.3% placed, 57.5% routed             55.2% placed, 61.6% routed
Floorplan against the base      n/a                                    pass: die, core, rows, pins, macros, supply
Vt                              SLVT 4.2% placed, 4.7% routed          SLVT 6.6% placed, 7.0% routed
Reset simulation                26 of 26                               26 of 26
Scan shift                      16 chains (632, 633, 434)              16 chains (696, 697, 434)
clk skew SS / FF                56.6 / 56.9 ps                         51.0 / 45.2 ps
ring_clk skew SS / FF           32.6 / 26.4 ps                         29.3 / 24.3 ps
clk mean insertion SS           311.4 ps                               350.3 ps
SRAM lead SS                    -25.4 to 32.6 ps (fail, way 0)         24.7 to 34.1 ps
SRAM lead FF                    -33.7 to 21.2 ps (fail, ways 0 to 3)   4.3 to 19.2 ps
Views                           every check passes                     every check passes
=============================== ====================================== ======================================

The base revision's earliest register after the ECO is
``u_request_queue.g_entry[6].stored[106]`` at 276.6 ps: the ECO's
clock-pin slew swap (the SLVT twin for the driver of any clock pin over
65 ps at SS), which runs after the balance, sped up its leaf again as in
runs 17c and 18, so the routed skew is 56.6 ps rather than the balance's
49.8 ps.

7. Not run or not judged
========================

- The base revision's SRAM clock lead still misses its window: way 0
  arrives 25.4 ps after the mean at SS and ways 0 to 3 9.7 to 33.7 ps after
  it at FF. Their feed crosses 72 um of unbuffered wire from
  ``clkbuf_3_7_0_clk_regs`` to ``clkbuf_branch_1_clk_regs``, 34.7 ps at SS
  and 34.2 ps at FF, which does not scale with the corner as the register
  paths' cells do. It stays in ``signoff/pending``.
- The ECO's clock-pin slew swap still runs after the balance and undid
  6.8 ps of it in the base.
- The final revision of run 20 is not the hand-off block: it failed
  sign-off on slew at FF (section 4). Its rebuild without the balance is
  run 21 (section 8).
- ``make test-views-check`` did not run on run 20's views.
- The final revision's mutant run caught 28 of 30 in run 20 (3 proved
  equivalent), as in run 17c, against 27 of 30 in run 18 on the same RTL
  and bench. In run 18 the equivalence proof of mutant 27
  (``ioat_walk_engine.sv`` line 316, ``level_q == LEVEL_FRAME`` stuck at 1)
  left an empty log under sign-off's 20-second CPU limit, so it counted as
  survived; in run 17c it was proved equivalent. The bench was not changed.

8. Run 21
=========

Run 21 is ``make signoff-final THREADS=12`` of commit a2162ce on run 20's
build, started at 11:08:37. The stamps redid the final revision's ECO alone
and what follows it. The ECO planned the same 70 threshold swaps and one
slew buffer as run 18, the route again from global route read 23,715
markers after its first iteration as run 18 did and 0 after the last, and
every figure that sign-off records in ``runs/signoff.csv`` came out as in
run 18. The rebuilt check found the four committed final views equal to
the rebuilt ones. Sign-off in the run read::

    SIGNOFF PASS slider_ioat_final: 30 passed; not applicable: antenna, levels, faults, record

``signoff run --release`` of the final configuration on that build, from
the same clone, was started after run 21 and was cut off when the machine
stopped. It gave no verdict, and the build went with the machine.

The own checks of the final revision read as in run 18: the clock report
fails on clk skew (72.1 ps at SS) and on way 7's SRAM lead (53.7 ps ahead
at SS), both listed in ``signoff/pending``, and the rest pass.
