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
release 1.2's, so sign-off's rebuilt check was expected to fail. The run
was stopped once before the base's ECO (section 1), and its final
revision was stopped in detailed route and later run to its end in the
same build folder (section 3).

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
recorded.

At 13:32 the run went on in the same build folder with ``make
signoff-final THREADS=12``, the clone moved to d3f30f8. The commits after
33dc93f change documents, the base's views and the reset branches'
report, and no input of the final revision's stages, so the stamps took
every stage to global route and the detailed route started again from its
beginning. It ran on its own, beside a probe of 2 to 3 threads (section
3.3) and, from 15:59, nothing but the final revision's own steps. The
stage times are given in the table below, from the logs and file times.

====================== ============== ====================================================
Stage                  Time           Figures
====================== ============== ====================================================
Detailed route         1 h 15 min     0 violations, 24.1 GB peak; before the ECO setup
                                      -6.9 ps (TNS -238.4 ps), hold +4.0 ps, as run 18's
                                      route of the same global route
ECO plan               8 min          section 3.1
ECO route again        1 h 3 min      from global route, 0 violations, 23.7 GB peak
Final report, GDS      5 min          setup +15.4 ps, hold +9.1 SS / +2.4 FF
====================== ============== ====================================================

3.1 ECO
-------

The ECO's log (``5_4_eco.log``) read the extracted block before repair at
setup -6.9 ps and hold +4.0 ps, 16 slew violations. The clock balance
gave 194 clock buffers their SLVT twins and took clk's skew at SS from
71.3 to 49.6 ps, swapped the drivers of ways 0 to 6 to SLVT (each then
27.2 to 34.9 ps ahead of the mean) and gave way 7, 50.6 ps ahead, a
BUFx6f of its own (26.6 ps ahead). 47 setup swaps gave +20.3 ps. The
clock-pin guard at TT found 7 register clock pins over 55 ps (worst
60.2 ps), swapped one driver to SLVT, which left 6 over (58.6 ps), and
split replay buffer slot 2's gated leaf, 12 of its 24 loads going to an
SLVT copy of the driver at (20.6, 84.5) um, which read 19.5 ps at worst on
estimates. The split moved slot 2's registers' clock, and two of their
shift paths fell under the 1 ps hold target (-8.9 and -7.0 ps); each got
a delay cell (HB2xp67 and HB1xp67, +6.5 and +2.0 ps planned). One slew
buffer went beside ``u_table_walker.g_engine[11].u_engine.level_q[0]``,
and the wide-net split gave five nets of 43 to 122 loads 16 buffers. The
plan of 250 swaps and 21 new cells went onto the global-route database
and the block was routed again.

Release 1.2's final ECO (run 24) had the same swaps and split buffers, no
delay cell and no leaf split; its sign-off read 59.7 ps of clock-pin slew
at TT.

3.2 The route again
-------------------

The route again from global route took 1 h 3 min, as release 1.2's did
(1 h 0 min), and after it the final report read setup +15.4 ps at SS and
hold +9.1 ps at SS and +2.4 ps at FF, the latter at
``u_walk_cache.access_walker_q[1]``, which read +4.0 ps before the ECO and
got no delay cell, being above the 1 ps target.

3.3 Two probes of a route of the new cells alone
------------------------------------------------

A route again from global route of the whole block costs about an hour
for one new cell: the base's one delay cell cost 1 h 19 min. The router
was tried on the routed block with the new cells alone, as specification
11.4 says it cannot be used, while the final revision's detailed route
ran, in a scratch folder outside the repository:

- On run 26's routed base block, with the base's plan (35 swaps and the
  delay cell) applied, the wires of the two touched nets removed, a
  global route for guides and the guides of every other net deleted, the
  router at 3 threads assigned tracks to 17 wires and then ran its first
  pass over the whole block. After 7 minutes it had not reached 10% of
  that pass and had grown to about 13 GB beside the final revision's
  route, so it was stopped.
- On the kit's gcd design, one buffer added before a register's D input
  in the same way, the router took 25 minutes at 2 threads and ended
  with 75 violations where the design had none.

A third probe followed the recipe of the sign-off tool's notes on closing
(``signoff help closing``), after the final revision's run had ended: the
final revision's plan of run 26 (250 swaps and 21 new cells) applied by
``flow/eco_route.tcl`` to the routed block ``5_route.odb`` instead of the
global-route database, with the router's guides of every net kept from
the routed database and the wires of the touched nets destroyed, and the
detailed route at 12 threads. It is compared with the route again from
global route in the table below, the timing from an extraction of each
block with the flow's SDC at SS and FF.

=============================== ============================== ==============================
Figure                          Route again, global route      Routed block, guides kept
=============================== ============================== ==============================
Detailed route                  1 h 0 min                      35 min 11 s
Violations after passes 0, 1    23,521, 4,378                  1,183, 831
Violations at the end           0                              0
Peak memory                     23.7 GB                        25.2 GB
Setup at SS                     +15.4 ps                       +20.5 ps
Hold at SS, FF                  +9.1, +2.4 ps                  +9.6, +4.0 ps
=============================== ============================== ==============================

The router kept the ECO's prediction (setup +20.3 ps planned) on the
routed block, where the route again from global route lost 4.9 ps of it.
The probe's block went through no final report, views or sign-off, so
the flow keeps the route again from global route for release 1.3.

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

5. Final views and sign-off
===========================

``make views VIEWS_REVISION=final`` wrote the final views from 16:03 to
16:28, on one job. Every view passed the views' check, the abstract's
outline among them (the same polygon as the base's), and the models'
check passed at each corner with 1,013 port sides compared, the most
optimistic within 0.1 ps::

    PASS models SS: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 4 s
    PASS models TT: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 4 s
    PASS models FF: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 4 s

Sign-off of ``signoff/slider_ioat_final.toml`` read::

    SIGNOFF FAIL slider_ioat_final (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

The rebuilt check failed as expected against run 23's views, and every
other check passed. The own checks (outline and notch, scan shift of all
16 chains, the reset simulation, the clock report at SS and FF, the Vt
mix) all passed. The table below sets the final block of run 26 beside
release 1.2's (run 24), from sign-off's report and the own checks.

=============================== ============================== ==============================
Figure                          Release 1.2 (run 24)           Run 26
=============================== ============================== ==============================
Setup at SS                     +9.1 ps                        +15.4 ps
Hold at SS, TT, FF              +9.7, +9.7, +3.2 ps            +9.1, +9.1, +2.4 ps
Clock-pin slew at TT            59.7 ps                        53.4 ps
clk skew SS / FF (own check)    50.5 / 44.8 ps                 49.8 / 43.6 ps
SRAM lead at SS                 25.4 to 34.5 ps                26.2 to 35.1 ps
SRAM lead at FF                 4.5 to 19.2 ps                 4.7 to 19.5 ps
clk mean insertion at SS        350.5 ps                       351.1 ps (limit 360 ps)
Placed cells                    52,455                         52,458
SLVT share after routing        7.0%                           7.0% of 52,326 cells
Power, IR drop                  85.4 mW, 1.00% (7.02 mV)       85.4 mW, 1.00% (7.01 mV)
Wire length                     571,737 um                     571,782 um
=============================== ============================== ==============================

The clock-pin guard at TT took the final block's clock-pin slew from 59.7
to 53.4 ps, 6.6 ps under the limit, at the cost of a leaf split and two
delay cells that the route again from global route, needed anyway for the
ECO's other new cells, took in. Hold at FF fell from +3.2 to +2.4 ps at a
walk cache register that the ECO did not touch. Every sign-off figure of
both revisions now lies more than 1 ps from its limit, the closest being
this hold.

The final views of run 26 were then committed (a5ba496) with its rows of
``runs/signoff.csv``. ``make test-views-check VIEWS_REVISION=final``
rejected every damaged view and the damaged model, and ``make
notch-placement VIEWS_REVISION=final`` gave on the final abstract the
five outcomes that the Slider-IOAT integration notes, section 2, give for
the base's.

6. Not run or still open
========================

- Run 26 is not a release. Its base and final revisions were built in one
  build folder, but its final revision's stages after global route were
  run in a second ``make signoff-final``, after a stop.
- The base's one delay cell cost a route again of 1 h 19 min, and with
  the final revision's detailed route waiting for it, a whole ``make
  signoff`` of this commit would have taken about 7 h 20 min, from the
  stage times of sections 2 and 3. Run 27 (``runs/run27_scan_input_hold.rst``)
  removes the cause.
- The final revision's hold at FF, +2.4 ps at
  ``u_walk_cache.access_walker_q[1]``, lies under the 4 to 6 ps that hold
  inside a block lost in flat timing at a top in the sign-off tool's notes
  on closing (``signoff help closing``). The ECO's hold target of 1 ps
  left it, since it read +4.0 ps before the ECO. A higher target for the
  final revision would cost no extra route, since its ECO routes again
  anyway, but was not tried.
- The ECO route on the routed block with the guides kept (section 3.3)
  routed the final revision's new cells clean in 35 minutes with 5.1 ps
  more setup and 1.6 ps more hold at FF than the route again from global
  route, but its block has not been through sign-off.
- A clock gate of the base block,
  ``u_lookup.u_walker_table.g_entry[1].u_gate_walker.u_icg``, has 102.8 ps
  of slew at its clock input at TT, outside sign-off's clock-pin figure
  and outside the ECO's guard.
- The synchronized resets are buffered by the flow's repair rather than a
  planned tree, and the port buffers are not fixed at their pins
  (specification 11.7).
