.. ----------------------------------------------------------------------------
.. run24_release.rst : release 1.2, run 24
.. ----------------------------------------------------------------------------

=======================
Run 24: release 1.2
=======================

Run 24 is ``make signoff THREADS=12`` from a clean clone of commit 728ea44,
which builds both revisions from RTL to GDS, writes their views, runs
sign-off on ``signoff/slider_ioat.toml`` and ``signoff/slider_ioat_final.toml``
and runs the project's own checks. The clone sat in the project's tree, so
sign-off's lock check ran, and its ``build/`` folder started empty. It was
started at 19:23:46 and ended at 23:34:09 (4 h 10 min) without a stop, with exit
status 2: both revisions read SIGNOFF PASS, and the own checks failed
only on the base revision's SRAM clock lead, the one row of
``signoff/pending``.

Commit 728ea44 builds the base revision of release 1.1 and the final
revision of run 23, whose ECO balances the clock and splits wide nets near
their slew limit. Run 23 had built that final block on a copy of run 22's
build, so run 24 is the first single clean ``make signoff`` of the pair.
The base revision's routed database came out byte for byte as run 22's.
The final revision's placement and clock tree did too, and its global
route differed from run 22's in the order of a few records (14 bytes of
the database), with the same summary, the same detailed-route log and the
same ECO plan as run 23. Every figure that sign-off records in
``runs/signoff.csv`` came out as committed, and the rebuilt check found the
committed views of both revisions equal to the rebuilt ones.

1. Stage times
==============

The stage times of run 24 are given in the table below, from the flow's
logs and their file times. The base revision's flow stages ran at 8
threads and the final revision's at 4, side by side, and every detailed
route at 12. The final revision's detailed route waited for the base's
ECO.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 23 s       1 min 28 s       42,073 / 44,091 cells
Floorplan              42 s             57 s             the final revision's is a copy of the base's
Placement              3 min 49 s       4 min 6 s        as run 22
Clock tree and repair  11 min 26 s      14 min 39 s      as run 22
Global route           9 min 53 s       17 min 13 s      0 overflow, as run 22
Detailed route         55 min 48 s      1 h 3 min 40 s   0 violations, 22.5 / 23.3 GB peak
ECO plan               3 min 46 s       5 min 42 s       66 / 250 threshold swaps
ECO route              11 s, swaps      1 h 0 min 11 s   the final's new cells routed again, 24.3 GB
Final report, GDS      5 min            5 min 51 s
To GDS                 1 h 32 min       3 h 43 min
Views, sign-off        23 min           22 min           both SIGNOFF PASS
Own checks             5 min            5 min            the base's clock report fails (section 5)
Whole run              4 h 10 min                        exit status 2
====================== ================ ================ =============================================

The final revision's detailed route started at 20:50:57, once the base's
ECO had ended, and its ECO's route again from global route ran from
22:00:34 to 23:00:45. The final revision's ECO placed 16 split buffers, one
slew buffer and one SRAM clock buffer, as in run 23.

2. Sign-off
===========

Sign-off in the run read::

    SIGNOFF PASS slider_ioat: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS slider_ioat_final: 30 passed; not applicable: antenna, levels, faults, record

``signoff run --release`` of each configuration on run 24's build, from the
same clone after the run, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

Both ran at three threads each, side by side, from 23:37 to 00:10:43
(base) and 00:16:09 (final), beside run 25's detailed route (section 6). The final revision's equivalence check again notes
that 443 of 34,309 compare points rest on 20,000 random cycles rather than
a proof (SRAM write-data inputs).

3. Figures
==========

``--record`` wrote ``runs/signoff.csv`` in the clone with no change against
the committed file, so every figure that sign-off records equals the base
revision's of runs 20 and 22 and the final revision's of run 23. They are
given in the table below.

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +20.5 ps                                +9.1 ps
Hold SS / TT / FF    +20.2 / +16.7 / +10.2 ps                +9.7 / +9.7 / +3.2 ps
Clock-pin slew, TT   54.0 ps                                 59.7 ps
Port skew, worst     36.5 ps                                 23.6 ps
IR drop, worst rail  1.05% (7.35 mV)                         1.00% (7.02 mV)
Power                84.2 mW (SRAM 68.3 mW)                  85.4 mW
Cells                42,073 synthesized, 50,111 placed       44,091 synthesized, 52,455 placed
Coverage             99.37% lines, 98.53% branches           99.41% lines, 98.59% branches
Mutants              29 of 30, 19 of 20 in control           28 of 30, 18 of 20 in control
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

4. Own checks
=============

The project's own checks of run 24 are given in the table below, from the
run's log. Every figure equals run 22's for the base revision and run
23's for the final revision.

=============================== ====================================== ======================================
Check                           Base                                   Final
=============================== ====================================== ======================================
Utilization over the L          51.3% placed, 57.5% routed             61.6% routed (routed block only)
Floorplan against the base      n/a                                    pass: die, core, rows, pins, macros, supply
Vt                              SLVT 4.2% placed, 4.7% routed          SLVT 7.0% routed (routed block only)
Reset simulation                26 of 26                               26 of 26
Scan shift                      16 chains (632, 633, 434)              16 chains (696, 697, 434)
clk skew SS / FF                56.6 / 56.9 ps                         50.5 / 44.8 ps
ring_clk skew SS / FF           32.6 / 26.4 ps                         29.0 / 24.1 ps
clk mean insertion SS           311.4 ps                               350.5 ps
SRAM lead SS                    **-25.4** to 32.6 ps (way 0)           25.4 to 34.5 ps
SRAM lead FF                    **-33.7** to 21.2 ps (ways 0 to 3)     4.5 to 19.2 ps
Views                           every check passes                     every check passes
=============================== ====================================== ======================================

Figures in bold miss their target, the row ``sram_clock_lead`` of
``signoff/pending``. ``make test-views-check`` of each revision on run 24's
views, after the run, saw the views check reject each of the seven damaged
views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order).

5. Misses
=========

- Base: the SRAM clock lead of ways 0 to 3, as in releases 1.0 and 1.1.
  Their feed net ``clknet_3_7_0_clk_regs`` carries 197 um of wire to eight
  loads, and way 0 hangs one stage lower behind a branch buffer 72 um
  away. The third attempt, a feed buffer of its own for each late SRAM
  clock buffer, is run 25 (``runs/run25_sram_feed.rst``). It is not part
  of this release.

6. Not run or not judged
========================

- The final revision's margins are run 23's: setup +9.1 ps, hold +3.2 ps
  at FF, and clock-pin slew 59.7 ps at TT against 60. The ECO's clock-slew
  guard acts only over 65 ps at SS.
- The ECO's split of wide nets checks setup on its new nets without
  parasitics, and the clock-slew guard after the balance added 6.8 ps of
  base skew in run 20. Neither was changed.
- Run 25's detailed routes of the base revision with feed buffers ran in
  another clone after run 24 had ended, beside the ``--release`` runs, and
  used no file of run 24's build. The first was killed for memory.
