.. ----------------------------------------------------------------------------
.. run22_release.rst : release 1.1, run 22
.. ----------------------------------------------------------------------------

=======================
Run 22: release 1.1
=======================

Run 22 is ``make signoff THREADS=12`` from a clean clone of commit fe54c4c,
which builds both revisions from RTL to GDS, writes their views, runs
sign-off on ``signoff/slider_ioat.toml`` and ``signoff/slider_ioat_final.toml``
and runs the project's own checks. The clone sat in the project's tree, so
sign-off's lock check ran, and its ``build/`` folder started empty on a
machine that had not built the project before. It was started at 13:16:50
and ended at 17:22:58 (4 h 6 min) without a stop, with exit status 2: both
revisions read SIGNOFF PASS, and the own checks failed on the clock
targets listed in ``signoff/pending`` and in section 5.

Commit fe54c4c builds what commit a2162ce builds: the base revision's ECO
balances the clock again on the extracted block, and the final revision's
ECO leaves the balance out. Run 22 is therefore the first single clean
``make signoff`` of that pair. Run 20 (base) and run 21 (final, on run
20's build) had built the same blocks in two steps. Every figure that
sign-off records in ``runs/signoff.csv`` came out as there, and the rebuilt
check found the committed views of both revisions equal to the rebuilt
ones.

1. Stage times
==============

The stage times of run 22 are given in the table below, from the flow's
logs and their file times. The base revision's flow stages ran at 8
threads and the final revision's at 4, side by side, and every detailed
route at 12. The final revision's route waited for the base's ECO.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 22 s       1 min 24 s       42,073 / 44,091 cells
Floorplan              36 s             54 s             the final revision's is a copy of the base's
Placement              3 min 12 s       3 min 26 s       as run 18
Clock tree and repair  10 min 54 s      13 min 51 s      as run 18
Global route           8 min 19 s       15 min 12 s      0 overflow, as run 18
Detailed route         52 min 52 s      1 h 4 min 33 s   0 violations, 23.1 / 23.0 GB peak
ECO                    3 min 56 s       3 min 47 s plan, 66 / 70 threshold swaps; the final's slew
                                        1 h 3 min 39 s   buffer routed again from global route
                                        route
Final report, GDS      5 min            5 min 22 s
To GDS                 1 h 26 min       3 h 39 min
Views, sign-off        23 min           22 min           both SIGNOFF PASS
Own checks             5 min            5 min            clock report fails in both (section 5)
Whole run              4 h 6 min                         exit status 2
====================== ================ ================ =============================================

The final revision's detailed route started at 14:38:14, once the base's
ECO had ended, and its ECO's route again from global route ended at
16:50:24.

2. Sign-off
===========

Sign-off in the run read::

    SIGNOFF PASS slider_ioat: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS slider_ioat_final: 30 passed; not applicable: antenna, levels, faults, record

``signoff run --release`` of each configuration on run 22's build, from the
same clone after the run, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

Both ran at two threads each, beside another run's detailed route, and
ended at 18:13 and 18:18. The final revision's equivalence check notes that
443 of 34,309 compare points rest on 20,000 random cycles rather than a
proof (SRAM write-data inputs), as its note says in every run.

3. Figures
==========

The sign-off figures of both revisions are given in the table below
(``runs/signoff.csv`` and each run's ``report.json``). ``--record`` wrote
``runs/signoff.csv`` in the clone with no change against the committed
file.

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +20.5 ps                                +13.7 ps
Hold SS / TT / FF    +20.2 / +16.7 / +10.2 ps                +4.2 / +10.9 / +4.3 ps
Clock-pin slew, TT   54.0 ps                                 54.9 ps
Port skew, worst     36.5 ps                                 35.2 ps
IR drop VDD / VSS    0.98% / 1.05% (7.35 mV)                 0.98% / 1.01% (7.04 mV)
Power                84.2 mW (SRAM 68.3 mW)                  85.3 mW
Cells                42,073 synthesized, 50,111 placed       44,091 synthesized, 52,438 placed
Wire, vias           533,796 um, 0 router violations         571,555 um, 0 router violations
Coverage             99.37% lines, 98.53% branches           99.41% lines, 98.59% branches
Mutants              29 of 30, 19 of 20 in control           28 of 30, 18 of 20 in control
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

The final revision's mutant run caught 28 of 30, as in runs 17c and 20,
against 27 of 30 in run 18 on the same RTL and bench.

4. Own checks
=============

The project's own checks of run 22 are given in the table below, from the
run's log. ``make test-views-check``, run on each revision's views after
the run, saw the views check reject each of the seven damaged views (GDS,
LEF, Liberty, netlist, SPEF, SDC, pin order) of both revisions.

=============================== ====================================== ======================================
Check                           Base                                   Final
=============================== ====================================== ======================================
Utilization over the L          51.3% placed, 57.5% routed             61.6% routed (routed block only)
Floorplan against the base      n/a                                    pass: die, core, rows, pins, macros, supply
Vt                              SLVT 4.2% placed, 4.7% routed          SLVT 6.6% routed (routed block only)
Reset simulation                26 of 26                               26 of 26
Scan shift                      16 chains (632, 633, 434)              16 chains (696, 697, 434)
clk skew SS / FF                56.6 / 56.9 ps                         **72.1** / 52.8 ps
ring_clk skew SS / FF           32.6 / 26.4 ps                         29.1 / 24.2 ps
clk mean insertion SS           311.4 ps                               354.3 ps
SRAM lead SS                    **-25.4** to 32.6 ps (way 0)           21.8 to **53.7** ps (way 7)
SRAM lead FF                    **-33.7** to 21.2 ps (ways 0 to 3)     0.7 to 28.7 ps
Views                           every check passes                     every check passes
=============================== ====================================== ======================================

Figures in bold miss their target; each is a row of ``signoff/pending``.

5. Misses
=========

- Base: the SRAM clock lead of ways 0 to 3. Their feed net
  ``clknet_3_7_0_clk_regs``, driven by the BUFx12 ``clkbuf_3_7_0_clk_regs``
  at (35.8, 124.7) um, carries 197 um of wire over M2 to M6 to eight
  loads: the SRAM buffers of ways 1 to 3, three branch buffers and two tree
  buffers. Way 0 hangs one stage lower, behind ``clkbuf_branch_1_clk_regs``
  72 um away at (3.9, 164.7) um. The wire's delay does not shrink at FF
  as the register paths' cells do, so the ways fall behind the mean most
  at FF. Two attempts are recorded in ``signoff/pending``.
- Final: clk skew 72.1 ps at SS and way 7's lead of 53.7 ps at SS, as in
  run 18, since the final revision's ECO leaves the clock balance out.

6. Not run or not judged
========================

- The base revision's SRAM clock lead has had two attempts, and the final
  revision's lead of way 7 one that was kept out of the block (run 20).
