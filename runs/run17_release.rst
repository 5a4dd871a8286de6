.. ----------------------------------------------------------------------------
.. run17_release.rst : release run of both revisions, run 17
.. ----------------------------------------------------------------------------

=============================================
Run 17: release run of both revisions
=============================================

Run 17 is ``make signoff THREADS=12`` from a clean clone of commit 41b4504,
which builds both revisions from RTL to GDS, writes their views, runs
sign-off on ``signoff/slider_ioat.toml`` and ``signoff/slider_ioat_final.toml``
and runs the project's own checks. The clone sat in the project's tree, so
sign-off's lock check ran. It was started at 17:14 and ended at 20:54
(3 h 40 min) without a stop. The base revision signed off in the run. The
final revision reached GDS and failed sign-off on slew, so three ECO fixes
followed, and ``make signoff`` of commit 497b136 was resumed on the same
build folder (run 17c). Run 17c redid the post-route ECO and every later
step of both revisions and nothing before it.

1. Stage times
==============

The stage times of run 17 are given in the table below. The base
revision's flow stages ran at 8 threads and the final revision's at 4,
side by side, and both detailed routes at 12. The final revision's route
waited for the base's ECO.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 46 s       1 min 52 s       42,073 / 44,091 cells
Floorplan              54 s             19 s             the final revision's is a copy of the base's
Placement              5 min 6 s        5 min 32 s       +9.7 / -25.5 ps, SLVT 4.2% / 6.6%
Clock tree and repair  16 min 33 s      22 min 6 s       +30.0 / +13.7 ps
Global route           13 min 52 s      26 min 42 s      0 overflow, +30.6 / +28.6 ps
Detailed route         1 h 2 min 51 s   1 h 18 min 28 s  0 violations after 10 / 8 iterations
ECO, final report, GDS 9 min            12 min           -4.8 to +20.5 ps / -17.0 to +21.2 ps
To GDS                 1 h 50 min       3 h 15 min      
Views, sign-off        24 min           19 min           base SIGNOFF PASS, final SIGNOFF FAIL
Own checks             3 min            6 min            clock-report fails on both
Whole run              3 h 40 min                        exit status 2
====================== ================ ================ =============================================

2. Base revision
================

Every figure that sign-off records in ``runs/signoff.csv`` came out as in
run 16, and the ECO swapped the same six cells, so run 17 rebuilt run 16's
database. Sign-off in the run read::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    SIGNOFF PASS slider_ioat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its views were committed under ``views/base/`` with ``[[rebuilt]]`` in the
configuration (commit 5badb72). ``signoff run --release`` of that state on
run 17's build read SIGNOFF PASS with 30 groups, rebuilt and record
included. Run 17c later changed the base block (section 4), so these views
were replaced.

3. Final revision
=================

The final revision's stages to global route repeated run F2 exactly
(52,025 cells after the tree, +28.6 ps and no overflow at global route).
The routed block read -17.0 ps of setup and 34 slew violations before the
ECO, and 82 threshold swaps left +21.2 ps and 25 violations. Sign-off
failed on two groups::

    FAIL  electrical   7 of 13 items passed, 136 s
            fail slew/func/FF: 25 pins over; worst _58942_/A 0.3375 ns (at most 0.32), _58938_/A 0.3375 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 482 s
            fail slew/func/TT: 62.496 ps (at most 60), u_lookup.u_walker_table.g_entry[11].stored_victim[1]$_DFF_P_/CLK; 2 of 10892 pins over
    SIGNOFF FAIL slider_ioat_final (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The floorplan check also failed on ``vt``: the ECO had swapped a scan
flip-flop (``u_table_walker.g_engine[11].u_engine.level_q[0]``) to SLVT.
The causes and fixes are given in the table below.

================================= =============================================== ================================================
Miss                              Cause                                           Fix
================================= =============================================== ================================================
Slew, 25 pins at FF               ``place8957`` (BUFx6f, already SLVT) drives 98  4928624: a net still over the limit after the
                                  AND2 gates over 35 um at the west edge; 337 ps  swap gets a BUFx12f beside its driver that
                                  at FF against 320                               takes every load
Clock-pin slew, 2 pins at TT      a walker table leaf (BUFx12) drives six         4928624: the driver of a clock pin over 65 ps
                                  registers and a CKINVDCx10 balancing load, two  at SS gets its SLVT twin (70.6 ps at SS)
                                  of them 30 um away; 62.5 ps against 60
Vt, one SLVT flip-flop            the slew swap took the twin of any driver       8cf0222: flip-flops, latches and clock gates
                                                                                  have no twin; the flip-flop's 58 um net then
                                                                                  gets a slew buffer
Route with new cells              the detailed route of the routed block with     497b136: a plan with new cells goes onto the
                                  the two buffers in it stopped: ``Pin            global-route database, which is routed again
                                  u_lookup.m_tag[5]$_DFF_P_/SE does not have      from scratch
                                  access point`` (run 17b, stopped)
================================= =============================================== ================================================

Run 17b was ``make signoff`` of 8cf0222 on the same build folder. It
stopped in the final revision's ECO on the access point error above, and
was ended once the base revision's sign-off had started.

4. Run 17c
==========

Run 17c is ``make signoff THREADS=12`` of commit 497b136, started at 21:24
on run 17's build folder after run 17b, and ended at 23:03 (1 h 39 min).
The stamps redid the post-route ECO of both revisions and every step after
it, and nothing before it. The base revision's LEF view kept the file that
run 17b had written from the same database, whose inputs' content had not
changed.

4.1 Base revision
-----------------

The ECO swapped the six cells of run 16 and one clock leaf driver, whose
register clock pin read over 65 ps at SS. The base's clock pins read at
most 54.0 ps at TT before and after it, so the swap was not needed there,
and it made the earliest registers' leaf (``u_request_queue.g_entry[6]``)
6.8 ps earlier, which raised the clk skew from 67.6 to 74.4 ps at SS.
Setup stayed at +20.5 ps and hold at +10.2 ps at FF. The changed cell's
implant changed the LEF, and the clk arcs of the models moved by up to
6.3 ps, so sign-off in the run failed on the committed views only::

    FAIL  rebuilt      0 of 4 items passed, 1 s
    SIGNOFF FAIL slider_ioat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The views of run 17c were committed (a4f84c6), and ``signoff run --release``
of that commit, and of 0307685 again in the release clone, on run 17c's
build read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults

4.2 Final revision
------------------

The ECO planned 80 setup swaps, one slew swap, the SLVT twin of the
walker table leaf and two slew buffers, and routed the block again from its
global route. The route took 59 min 37 s at 12 threads and 23.6 GB, with
23,812, 4,469, 3,290, 164, 6 and 0 markers after its six iterations (the
route stage's first route of the same block: 23,318 after the first, 0
after eight, 1 h 18 min). Sign-off in the run read::

    FAIL  clocks       14 of 16 items passed, 440 s
            fail slew/func/TT: 61.396 ps (at most 60), u_lookup.u_walker_table.g_entry[11].stored_victim[1]$_DFF_P_/CLK; 2 of 10892 pins over
    SIGNOFF FAIL slider_ioat_final (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The slew buffers cleared every electrical item, and the SLVT leaf brought
the two walker table clock pins from 62.5 to 61.4 ps at TT, short of 60.
The leaf's net carries 21.5 fF of wire, four registers beside the buffer,
a CKINVDCx10 that the tree builder added to balance the leaf, and the two
registers 30 um away, under the tree stage's 40 um split distance. A split
at a shorter distance or a larger leaf buffer both need the block routed
again, and neither was run. The miss stands in ``signoff/pending`` after
these two attempts, so the final revision is not signed off.

With the final views committed and the pending row added (commit
0307685), two sign-off runs of the final configuration on run 17c's build
read::

    SIGNOFF OPEN slider_ioat_final (not signed off): 29 passed; open: clocks; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL slider_ioat_final (not signed off): 30 passed; failed: clocks; not applicable: antenna, levels, faults

The first is ``--record`` (``runs/signoff.csv``), the second ``--release``,
which admits no open item. Rebuilt passed 4 of 4 in both.

The sign-off figures of both revisions are given in the table below
(``runs/signoff.csv`` and each run's ``report.json``).

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +20.5 ps                                +18.2 ps
Hold SS / TT / FF    +23.5 / +17.2 / +10.2 ps                +16.6 / +12.9 / +5.3 ps
Clock-pin slew, TT   54.0 ps                                 61.4 ps (limit 60)
Port skew            41.8 ps                                 30.0 ps
IR drop VDD / VSS    0.98% (6.89 mV) / 1.05% (7.35 mV)       0.98% (6.87 mV) / 0.96% (6.75 mV)
Power                84.1 mW (SRAM 68.3 mW)                  85.3 mW (SRAM 68.3 mW)
Cells                42,073 synthesized, 50,111 placed       44,091 synthesized, 52,463 placed
Wire, vias           533,796 um, 0 router violations         573,202 um, 0 router violations
Coverage             99.37% lines, 98.53% branches           99.41% lines, 98.59% branches
Mutants              29 of 30, 19 of 20 in control           28 of 30, 18 of 20 in control
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

5. Own checks
=============

The project's own checks of run 17c are given in the table below. The
final revision's placed utilization comes from ``scripts/check_floorplan.tcl``
on run 17's ``3_place.odb``, which run 17c did not change.

=============================== ====================================== ======================================
Check                           Base                                   Final
=============================== ====================================== ======================================
Utilization over the L          51.3% placed, 57.5% routed             55.2% placed, 61.6% routed
Floorplan against the base      n/a                                    pass: die, core, rows, pins, macros, supply
Vt                              SLVT 4.2% placed, 4.6% routed          SLVT 6.6% placed, 6.7% routed
Reset simulation                26 of 26                               26 of 26
Scan shift                      16 chains (632, 633, 434)              16 chains (696, 697, 434)
clk skew SS / FF                74.4 / 62.8 ps (fail)                  78.5 / 58.1 ps (fail at SS)
ring_clk skew SS / FF           32.6 / 26.4 ps                         26.9 / 22.2 ps
clk mean insertion SS           312.1 ps                               355.2 ps
SRAM lead SS                    -44.6 to 33.3 ps (fail)                25.4 to 53.9 ps (fail, way 7)
SRAM lead FF                    -40.4 to 21.4 ps (fail)                3.2 to 28.7 ps
Views                           every check passes                     every check passes
=============================== ====================================== ======================================

6. Not run or not judged
========================

- One uninterrupted ``make signoff`` from a clean clone of the release
  commit has not been run. Run 17 was one, of 41b4504, and run 17c resumed
  it with the ECO fixes. Its base revision rebuilt run 16's database
  exactly up to the ECO.
- The final revision's clock-pin slew (two registers at 61.4 ps) is missed
  after two attempts and listed; it keeps ``slider_ioat_final`` from
  SIGNOFF PASS.
- The clk skew of both revisions and the SRAM clock lead are missed and
  listed. The ECO's clock-pin slew swap raised the base's skew, and no
  guard keeps that swap to pins that would fail at TT.
- ``make test-views-check`` was not run on run 17c's views.
- The final revision's clock tree got no attempt of its own beyond the
  base's scripts.
