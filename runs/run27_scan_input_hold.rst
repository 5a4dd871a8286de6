.. ----------------------------------------------------------------------------
.. run27_scan_input_hold.rst : base revision with the scan inputs' hold margin
.. ----------------------------------------------------------------------------

===========================================================
Run 27: the base revision with the scan inputs' hold margin
===========================================================

Run 27 builds the base revision from run 26's tree stage with one change
to global route (commit 24cac16): the 16 registers that the scan inputs
reach are repaired with 25 ps more hold margin (specification 11.3). It
ran ``make grt`` and then ``make -j4 signoff-base THREADS=12`` in a clone
of d3f30f8 with that commit's changes to the flow's scripts and make files
applied before they were committed (the commit's three view jobs
excepted). Its ``build/`` folder took run 26's base results up to the
tree stage and their stamps, whose inputs the change leaves alone, so
the run started at global route.

1. Cause
========

In run 26 the base block's one hold miss after routing was on
``scan_in[4]``, whose port buffer drives the scan input of
``u_lookup.u_walker_table.g_entry[0].stored_token[12]`` behind a wire and
no logic. That register sits behind the walker table entry's clock gate
and two more buffer levels, 345.5 ps into the tree at SS, and the input's
hold counts from the port budgets' reference register. Global route read
the path at +15.0 ps, the repair margin, and the extracted block at
-8.9 ps. The ECO gave it an HB3xp67, and that one cell cost a route again
of the whole block from global route (1 h 19 min), ahead of which the
final revision's detailed route waited. On the final block of run 26 the
same kind of path (chain 8's first register,
``u_lookup.u_large_frames.g_entry[2].stored[0]``) read +4.0 ps before the
ECO.

2. Fix
======

At global route the flow finds, from each scan input's net through its
buffers, the registers that the input reaches, and sets their clock pins'
hold uncertainty to 35 ps (the clock's 10 ps and 25 ps more) for the
stage's repair. The slack read before and after must move by exactly the
margin, which holds only where a pin's uncertainty replaces the clock's,
and the margin is taken off again before the stage writes its SDC.
``INPUT_HOLD_MARGIN`` is set for the base revision alone (``flow.mk``), so
the final revision's block stays run 26's.

The check on the margin was seen to fail once: with the tree stage's SDC
changed to 12 ps of hold uncertainty in a scratch copy, the stage stopped
with::

    [ERROR FLW-1071] Scan inputs: the hold margin moved their worst slack from -36.9 to -59.9 ps, not by 25 ps

3. Stage times
==============

The stage times are given in the table below, from the logs and file
times. Global route ran at 8 threads beside the final revision's route
again of run 26 (12 threads), the detailed route at 12 beside the final
revision's views and sign-off of run 26, and the views on four jobs.

====================== ============== ====================================================
Stage                  Time           Figures
====================== ============== ====================================================
Global route           9 min 17 s     0 overflow; 49,875 cells, 4,744 hold buffers, setup
                                      +30.4 ps, hold +28.6 SS / +14.9 FF; scan inputs'
                                      worst hold +40.7 ps
Detailed route         48 min         0 violations, 23.2 GB peak
ECO plan               5 min          35 threshold swaps, no new cell (section 4)
ECO                    11 s           swaps on the routed block, no route again
Final report, GDS      4 min          setup +20.4 ps, hold +31.2 SS / +9.9 FF
Views                  8 min          every view and model check passes (section 5)
Sign-off               11 min         28 passed, rebuilt failed (section 5)
Own checks             1 min          every check passes (section 5)
====================== ============== ====================================================

The detailed route cleared 19,827 violations in six passes of 9 min 50 s,
14 min 15 s, 11 min 31 s, 8 min 58 s, 1 min 15 s and 2 s. Run 26's route
of the base took seven passes from 20,007 violations, the first three of
18 min 3 s, 23 min 20 s and 16 min 46 s, and its pin access 2 min 51 s
against 1 min 37 s here. Run 26 ran beside other work, whose share of
that difference was not measured.

4. ECO
======

The ECO's log read the extracted block before repair at setup +2.2 ps and
hold +9.9 ps, with no slew or capacitance violation::

    [INFO FLW-0980] extracted before repair: setup 2.2 ps (TNS 0.0 ps), hold 9.9 ps, 0 slew and 0 capacitance violations
    [INFO FLW-1024] ECO clock: 31 clock buffers swapped to SLVT, clk 287.0 to 336.3 ps at SS, skew 49.4 ps, mean 312.4 ps
    [INFO FLW-1018] ECO: 0 clock pins over 55 ps at TT, 0 clock drivers swapped to SLVT, 0 pins over after (worst 53.2 ps before, 53.2 ps after)
    [INFO FLW-0987] ECO: 35 threshold swaps, 0 delay cells, 0 slew buffers, 0 SRAM clock buffers, 0 split nets and 0 split clock leaves written to the plan

The clock balance took clk's skew at SS from 64.8 to 49.4 ps, and four
setup swaps gave +20.4 ps. With no new cell the plan went onto the routed
block, whose wires it keeps.

5. Results
==========

The table below sets the base block of run 27 beside run 26's, from
sign-off's report and the own checks.

=============================== ============================== ==============================
Figure                          Run 26                         Run 27
=============================== ============================== ==============================
Setup at SS                     +19.2 ps                       +20.4 ps
Hold at SS, TT, FF              +21.8, +19.2, +10.4 ps         +31.2, +19.3, +9.9 ps
Clock-pin slew at TT            53.6 ps                        53.2 ps
clk skew SS / FF (own check)    50.3 / 44.6 ps                 49.4 / 45.0 ps
SRAM lead at SS                 25.8 to 31.9 ps                25.1 to 32.6 ps
SRAM lead at FF                 8.8 to 18.1 ps                 8.2 to 19.1 ps
clk mean insertion at SS        313.3 ps                       312.4 ps
Placed cells                    49,841                         49,875
SLVT share after routing        4.7% of 49,709 cells           4.7% of 49,743 cells
Power, IR drop                  84.1 mW, 1.05% (7.34 mV)       84.1 mW, 1.05% (7.34 mV)
Wire length                     533,029 um                     532,747 um
Route again after the ECO       1 h 19 min                     none
=============================== ============================== ==============================

The views' check passed on every view, the abstract's outline among them,
and the models' check passed at each corner::

    PASS models SS: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 4 s
    PASS models TT: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 4 s
    PASS models FF: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 4 s

Sign-off of ``signoff/slider_ioat.toml`` read::

    SIGNOFF FAIL slider_ioat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The rebuilt check failed as expected against run 26's base views, which
were then replaced by run 27's with its rows of ``runs/signoff.csv``. The
own checks (utilization 51.3% placed, scan shift of all 16 chains, the
reset simulation, the clock report at SS and FF, the Vt mix) all passed.
``make test-views-check`` rejected every damaged view and the damaged
model, and ``make notch-placement`` gave the five outcomes of the
Slider-IOAT integration notes, section 2.

6. The final revision's global route
====================================

The change leaves the final revision's global route without the margin,
but its script is an input of that stage, so every later build runs the
stage again. To show that it still gives run 26's result, the final
revision's global route was run once more in a clone of 5ebd2b4, from run
26's final tree stage and its stamps (12 min 4 s at 4 threads). The
stage printed no scan-input message, its summary report equals run 26's,
and the DEF written from its database, its route guides and its SDC are
byte for byte run 26's. The database files themselves differ in their
bytes.

7. Not run or still open
========================

- The clock gate ``u_lookup.u_walker_table.g_entry[1].u_gate_walker.u_icg``
  reads 98.5 ps of slew at its clock input at TT, in a session of OpenSTA
  with the TT libraries and run 27's extraction (102.8 ps in run 26). The
  worst register clock pin in the same session reads 53.2 ps, as sign-off
  does. Sign-off's figure and the ECO's guard leave the clock gates out.
- Run 27 is not a release: it started from run 26's tree stage in a
  build folder of its own, not from a clean clone.
- The final revision keeps its route again from global route (about an
  hour for 21 new cells in run 26), which a margin at global route cannot
  remove.
- The scan-input margin applies to the scan inputs only. The other inputs
  are repaired with the stage's own 15 ps. On run 26's routed base block,
  timed with the flow's SDC at SS and FF in a session of OpenROAD, their
  worst hold was +17.4 ps (``qui_purge_par[5]``), and the scan inputs'
  other than ``scan_in[4]`` +18.7 ps.
