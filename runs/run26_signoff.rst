.. ----------------------------------------------------------------------------
.. run26_signoff.rst : both revisions with the work towards release 1.3, run 26
.. ----------------------------------------------------------------------------

==========================================================
Run 26: both revisions with the work towards release 1.3
==========================================================

Run 26 is ``make signoff THREADS=12`` in a clean clone of the main line,
on a machine that had not built the project before, with an empty
``build/`` folder. It builds the base revision with the SRAM clock feed
buffers (commit 313108c), both revisions' ECO with the clock-pin slew
guard at TT and the wide-net split timed on estimates, and the views with
the measured late and early Liberty models, the models' check and the
abstract's L outline. It is not a release: the committed views were still
release 1.2's, so sign-off's rebuilt check was expected to fail, and the
run was stopped once (section 1).

1. Commits and stops
====================

The run started at 07:53:13 on commit 19c1928. At 10:15 the base
revision's ECO had planned a split of the clock leaf ``clknet_leaf_5_clk``
for a clock gate's clock input that it read at 102.1 ps at TT, 122 um from
its leaf buffer (``u_lookup.u_walker_table.g_entry[1].u_gate_walker.u_icg``).
Sign-off's clock-pin slew read release 1.2's base block, of the same
placement, at 54.0 ps, so that figure leaves the clock gates' inputs out,
and the split would have cost the base a route again of about 80 minutes.
The run was stopped there. Commit 33dc93f puts the guard on the registers'
and SRAMs' clock pins (``all_registers -clock_pins``: 9,944 pins, none of
the 60 clock gates' inputs), and the clone was moved to it. ``make signoff
THREADS=12`` started again at 10:15:53 and took every stage before the
base's ECO from the stamps, which the change leaves alone. The later
commits of the main line change only documents, the reset branches'
report and the views.

2. Base revision
================

The stage times and figures of the base revision are given in the table
below, from the flow's logs, their file times and its summaries. The flow
stages ran at 8 threads and the detailed routes at 12, beside the final
revision's flow at 4 and, during synthesis and placement, a CI run.

====================== ============== ====================================================
Stage                  Time           Figures
====================== ============== ====================================================
Synthesis              2 min 46 s     42,073 cells, as in run 24
Floorplan, placement   7 min 47 s
Clock tree and repair  29 min 4 s     four feed buffers; 49,540 cells, 4,581 hold buffers,
                                      setup +30.2 ps, hold +21.5 SS / +14.6 FF
Global route           11 min 17 s    0 overflow; 49,840 cells, 4,727 hold buffers, setup
                                      +29.1 ps, hold +16.3 SS / +15.0 FF
Detailed route         1 h 22 min     0 violations, 22.7 GB peak
ECO plan               7 min          section 2.2
ECO route again        1 h 19 min     from global route, 0 violations
Final report, GDS      8 min          setup +19.2 ps, hold +21.2 SS / +10.4 FF
Views                  42 min         every view and model check passes (section 4)
Sign-off               24 min         28 passed, rebuilt failed (section 4)
Own checks             6 min          every check passes (section 2.3)
====================== ============== ====================================================

The tree stage took 29 minutes against 11 in run 24. The feed buffer's
trials, which time each size on each candidate net, and the CI run beside
it both add to that; their shares were not measured.

2.1 Tree stage
--------------

``flow/cts_repair.tcl`` gave lookup ways 0 to 3 a feed buffer each from
``clknet_2_3_0_clk_regs`` (BUFx3, BUFx4, BUFx12 and BUFx12,
``clkbuf_sram_feed_0`` to ``_3``, ``4_1_cts.log``). Ways 4 to 7 and the
walk cache's SRAMs kept their nets, way 7 among them, whose error run 25
put at 10.2 ps against the limit of 12 ps that commit 313108c sets.

2.2 ECO
-------

The ECO's log (``5_4_eco.log``) read the extracted block before repair at
setup -2.8 ps and hold -8.9 ps at SS, the latter on one shift path into
``u_lookup.u_walker_table.g_entry[0].stored_token[12]``. The clock balance
gave 30 clock buffers their SLVT twins and took the skew at SS from 64.6 to
49.8 ps. It added no SRAM clock buffer and swapped no SRAM clock driver:
every SRAM clock pin already lay inside the ECO's window of 25 to 35 ps
ahead of the mean. Five setup swaps gave +22.3 ps. The clock-pin guard
found no register or SRAM clock pin over 55 ps at TT (worst 52.3 ps). The
shift path got one HB3xp67 (hold +2.2 ps planned), so the plan of 35 swaps
and one delay cell went onto the global-route database and the block was
routed again.

2.3 Results
-----------

The table below sets the base block of run 26 beside release 1.2's (run
24), from sign-off's report and the own checks.

=============================== ============================== ==============================
Figure                          Release 1.2 (run 24)           Run 26
=============================== ============================== ==============================
Setup at SS                     +20.5 ps                       +19.2 ps
Hold at SS, TT, FF              +20.2, +16.7, +10.2 ps         +21.8, +19.2, +10.4 ps
Clock-pin slew at TT            54.0 ps                        53.6 ps
clk skew SS / FF (own check)    56.6 / 56.9 ps                 50.3 / 44.6 ps
SRAM lead at SS                 -25.4 to 32.6 ps (way 0 late)  25.8 to 31.9 ps
SRAM lead at FF                 -33.7 to 21.2 ps (ways 0 to 3  8.8 to 18.1 ps
                                late)
clk mean insertion at SS        311.4 ps                       313.3 ps
Placed cells                    50,111                         49,841
SLVT share after routing        4.7%                           4.7% of 49,709 cells
Power, IR drop                  84.2 mW, 1.05%                 84.1 mW, 1.05% (7.34 mV)
Wire length                     533,796 um                     533,029 um
=============================== ============================== ==============================

Every SRAM clock pin now lies inside the window of 0 to 40 ps ahead of
the flip-flops' mean at both corners, so the row ``sram_clock_lead``
leaves ``signoff/pending``. The own checks (utilization 51.3% placed,
scan shift of all 16 chains, 26 of 26 reset checks, clock report at SS and
FF) all pass; ``make signoff-base`` failed only on the sign-off run's
rebuilt check.

3. Final revision
=================

The final revision's flow ran beside the base's at 4 threads: synthesis
2 min 55 s, floorplan and placement 8 min 43 s, clock tree and repair
22 min 58 s (52,009 cells, 4,636 hold buffers, setup +15.9 ps, hold +16.6
SS / +13.6 FF) and global route 22 min 3 s (0 overflow, 52,437 cells,
4,857 hold buffers, setup +25.6 ps, hold +16.6 SS / +13.7 FF). Its
detailed route waited for the base's ECO route and started at 11:42. At
13:05 it had run 1 h 23 min, beside the base's views and sign-off, and had
begun its third optimization pass with 3,144 violations after the second
(23.6 GB peak). The run was stopped there so that its results could be
recorded within the session, so the final revision's ECO, views, sign-off
and own checks were not run in run 26.

The only reading of the ECO's clock-pin guard on a final block is the
ECO's planning on release 1.2's routed final block (commit e2df519, with
the guard then on every clock pin): 7 pins over 55 ps at TT, worst 60.2
ps, 6 after the SLVT swap (58.6 ps), and a leaf split of replay buffer
slot 2's gated leaf (12 of its 24 loads) that read 19.5 ps on estimates.
The worst of them, a flip-flop of replay buffer slot 2, is a pin that
the guard of 33dc93f keeps; which of the other six were clock gates' inputs
was not read.

4. Base views and sign-off
==========================

``make views`` wrote the base views from 11:50 to 12:32. The views' check
passed on every view (``views/check_views.py``), among them the abstract's
outline: the ``OVERLAP`` polygon (0, 0) (0, 199.8) (99.9, 199.8) (99.9,
99.9) (199.8, 99.9) (199.8, 0) equals the routed die polygon, with no
obstruction or pin shape in the notch, and OpenROAD's LEF reader read it
back. The models' check passed at each corner, with 1,013 port sides
compared and the most optimistic within 0.1 ps, in setup and hold at
inputs and outputs::

    PASS models SS: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 6 s
    PASS models TT: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 6 s
    PASS models FF: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 7 s

Sign-off of ``signoff/slider_ioat.toml`` read::

    SIGNOFF FAIL slider_ioat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The rebuilt check failed as expected: the committed LEF differed from the
one built, and three models were committed where six were built (the
early ones). Every other check passed. The base views of run 26 were then
committed (f49090d) with its rows of ``runs/signoff.csv``, so that the
next ``make signoff`` of the base compares against them.

5. Not run or still open
========================

- The final revision's detailed route was stopped (section 3), and its
  ECO with the guard at TT and the split on estimates, its views with the
  measured and early models and the L outline, its sign-off and own checks
  were not run. Its committed views are still run 23's, written before
  the outline and the measured models, so the final revision's rebuilt
  check fails until a ``make signoff`` writes them again.
- ``make test-views-check`` and ``make notch-placement`` were not run on
  run 26's views.
- Release 1.3 needs one clean ``make signoff`` of a commit whose views
  that run rebuilds. The base's views are now such; the final revision's
  are not, so a ``make signoff`` must first build the final revision's
  views, and release 1.3 is the clean run of the commit that holds them.
- A clock gate of the base block,
  ``u_lookup.u_walker_table.g_entry[1].u_gate_walker.u_icg``, has 102.8 ps
  of slew at its clock input at TT, outside sign-off's clock-pin figure
  and outside the ECO's guard.
- The synchronized resets are buffered by the flow's repair rather than a
  planned tree, and the port buffers are not fixed at their pins
  (specification 11.7).
- The integration notes' tables still give run 20's base figures.
