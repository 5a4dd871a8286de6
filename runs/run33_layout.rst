.. ----------------------------------------------------------------------------
.. run33_layout.rst : flow run 33, both revisions with the flow of ff174ce
.. ----------------------------------------------------------------------------

======================================================
Run 33: both revisions with SRAM clocks at SS and FF
======================================================

Run 33 is the first layout through the tree stage of 966d4fe and the
post-route ECO of 1d8a85d, which judge every SRAM clock pin at SS and at
FF (specification section 10.5). The flow files of every commit from
ff174ce to the head of main are the same, so each stage below is a stage
of the flow at the head of main.

It began as ``make signoff THREADS=12`` of ff174ce in a clean clone, with
``build/`` empty, on 2026-12-30 at 04:25. That run reached the final
revision's ECO and the base revision's detailed route, and both were
stopped at 09:51 when the machine stopped. The later stages ran from the
same build folder, whose stamps kept every finished stage:

======================================= =========== =============== =====================================
Step                                    Commit      Started, ended  Result
======================================= =========== =============== =====================================
``make signoff THREADS=12``, stopped    ff174ce     04:25, 09:51    both revisions to global route; the
                                                                    final's detailed route and ECO plan
``make route`` (base detailed route)    ff174ce     15:39, 17:44    0 violations, 2 h 4 min, 23.7 GB
``make final-eco``                      ff174ce     plan at 16:58   the final's ECO, see section 3
``make signoff-base THREADS=12``        a93fd3a     18:31, 19:44    every group but ``rebuilt``; every
                                                                    own check passed
``signoff run --release`` (base)        f69c9b5     19:48, 20:50    SIGNOFF PASS, 30 groups
======================================= =========== =============== =====================================

The commits after ff174ce change the testbench, the documents and the
base views, and no flow file, so the base's sign-off in the run ran the
bench of the head of main. The final revision's ECO plan of 16:45 came out
byte for byte as the one of 08:59 in the stopped run. Its route waited
for the base's detailed route under the route lock and started at 17:44.

1. Stage times
==============

The detailed routes took 2 h 50 min (final, 05:53 to 08:43 in the
stopped run, 995% of a core on 12 threads) and 2 h 4 min (base, 1,033%),
against 1 h 18 min and 56 min in run 31 on an earlier machine of the same
kind. The final's route counted 24,653 markers after its first iteration
and the base's 20,032. A second detailed route of the same size cannot run
beside one, since each holds 23 to 25 GB of the machine's 47.

2. Base revision
================

The base's ECO made 78 threshold swaps and added no cell, so its block
kept the route stage's wires. The clock balance gave 76 clock buffers
their SLVT twins (``clk`` 286.8 to 336.4 ps at SS, skew 49.6 ps), way 2's
SRAM clock driver ``clkbuf_sram_2_clk`` its SLVT twin (1.9 ps ahead at
SS and 2.7 ps late at FF before, 14.4 and 1.6 ps ahead after, on the
ECO's extraction), and one slew driver its SLVT twin. The tree stage had
clocked ways 0 to 3 afresh through feed buffers.

Sign-off in the run read::

    SIGNOFF FAIL slider_ioat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the views built in the run with release 1.3's, then
committed; the LEF and each of the six models differed. The run's views
were committed in f69c9b5. Figures: setup +31.8 ps at SS, hold +17.7,
+9.4 and +3.9 ps at SS, TT and FF, clock-pin slew 41.0 ps at TT, 0 router
markers, 0 DRC violations, IR drop 1.04%, 84.4 mW, 50,409 placed cells,
mutants 29 of 30 and 19 of 20.

``signoff run --release -j 3`` of f69c9b5, which holds those views, on
run 33's build read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks all passed. The clock report read ``clk`` skew 49.6 ps at
SS and 45.4 ps at FF, mean insertion 317.9 ps at SS, and every SRAM clock
pin inside the window: 9.6 (way 0) to 31.0 ps ahead at SS and 4.6 (way 2)
to 21.6 ps at FF. Release 1.3's base block had ways 0, 2 and 3 0.3 to
4.0 ps late at FF. Utilization over the L read 57.6% routed, SLVT 18.1%
of 50,277 cells.

3. Final revision
=================

The final's route stage ended with 0 markers in the router's report
after 8 iterations (24,653 after the first). Its ECO on the extracted
block planned 200 threshold swaps, 2 SRAM clock buffers (ways 0 and 1,
BUFx6f) and 2 split nets (``net7506``, 41 loads in 2 groups, and
``net9952``, 82 loads in 3 groups), with a worst setup of +20.2 ps and
a worst hold of +2.5 ps in its planned timing; way 3 lay 36.3 ps ahead at SS and 13.1 ps at FF, and no
buffer brought it nearer with setup kept. A plan with new cells is routed
again from the global route, so the ECO's route started at 17:44 from
``5_1_grt.odb`` with the new cells legalized into it.

In the route stage's block, net ``_09493_`` (``hold12607/A``,
``_58795_/A2`` and the QN of ``u_request_queue.g_entry[7].stored[93]``)
runs on M4 at y = 197.292 um from x = 29.601 to 30.321 um, 43 nm below
the M4 pad of the VDD via stack at (29.592 to 29.712, 197.347 to
197.393) um, and on M4 at y = 197.340 um to x = 29.529 um, west of that
pad. ``drt::check_drc`` with a box of 9 by 4 um around the point found no
marker in that block.

The ECO's route again from global route had not ended when this record
was committed: at 21:07 it was in its eighth iteration (stubborn tiles),
after 7 markers in the seventh, where the route stage had reached 0. So
run 33 has no final block, and its final revision was neither signed off
nor checked by the project's own checks.

A check of the whole block with ``drt::check_drc`` at three threads was
stopped by the kernel at 34.7 GB, beside the base's detailed route. In
boxes of 10 and 50 um it reported markers that a box of 4 um around the
same place does not (``_04704_`` on M5 at (23.904, 25.715) um, and
corner-spacing markers between two nets), which the checker's own notes
give as false markers at its tiles' edges; it is no check of a block
here, and the flow does not use it.

