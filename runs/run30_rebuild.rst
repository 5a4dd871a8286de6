.. ----------------------------------------------------------------------------
.. run30_rebuild.rst : both revisions built again, the final revision signed off
.. ----------------------------------------------------------------------------

==============================================================
Run 30: both revisions built again, the final one signed off
==============================================================

Run 29's final block failed sign-off on slew at two hold delay cells that
its ECO had placed at SRAM way 3's origin, 67 um below the data pins they
feed. Commit a0e492f places a delay cell beside its endpoint pin. Run 30
builds both revisions from a clean clone of 2580d2d, which holds the RTL
of run 29 (7fb36c4) and that change, on a machine that had not built the
project before.

1. Run
======

Run 30 is ``make signoff THREADS=12`` of 2580d2d with ``build/`` linked to
an empty folder. It was started at 08:13:57 and ran without a stop to the
final revision's last own check at 12:47 (4 h 33 min). The base target
failed on its own checks and the final target on its sign-off run, as
each revision's ``build/signoff/*.failed`` file gives. The run's console
log is not kept. The stage times are given in the table below, from the
flow's log files and their file times.

====================== ================ ================ ==============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ ==============================================
Synthesis              1 min 47 s       1 min 44 s       43,087 / 44,903 cells
Floorplan, placement   4 min 59 s       6 min 43 s       setup -3.6 / +16.1 ps before the tree
Clock tree and repair  20 min 7 s       20 min 12 s      setup +32.6 / -44.8 ps at SS
Global route           6 min 27 s       20 min 51 s      0 overflow
Detailed route         54 min 23 s      1 h 11 min 27 s  0 violations, 23.8 / 24.8 GB peak
ECO plan               6 min 34 s       8 min 9 s        95 / 145 threshold swaps; final 14 new cells
ECO route              10 s, swaps      1 h 8 min 38 s   the final's new cells routed again
Final report, GDS      4 min 39 s       5 min 17 s
Views, sign-off        about 23 min     about 26 min     final: rebuilt failed against run 29's views
Own checks             5 min            5 min            the base's SRAM lead at FF fails
====================== ================ ================ ==============================================

The final revision's detailed route waited for the base's under the route
lock and started at 09:41:43, as the base's ended.

2. Base revision
================

Every stage of the base revision gave run 29's figures, and its in-run
sign-off read::

    SIGNOFF PASS slider_ioat: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the block with run 29's committed views and passed, so
the base views stay those of run 29. ``signoff run signoff/slider_ioat.toml
--release -j 3`` on the run's build, from a clone of 2580d2d, ran from
10:51 to 11:26 and read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``record`` group found every recorded figure of ``runs/signoff.csv``
within its tolerance. The base's own checks gave run 29's figures, with
the SRAM clock lead at FF missed as before (ways 0, 2 and 3 at 0.3, 4.0
and 3.8 ps after the flip-flops' mean).

3. Final revision
=================

Every stage up to the ECO gave run 29's figures, and the ECO made the same
plan: 145 threshold swaps, 5 hold delay cells, 8 SRAM clock buffers and one
split clock leaf. The ECO route placed each delay cell beside its endpoint
pin and routed the block again from its global route, with 0 violations
at the end. The in-run sign-off read::

    SIGNOFF FAIL slider_ioat_final (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

``rebuilt`` compared the block with run 29's final views. ``electrical``
passed with no pin over its limit; the worst slew at SS is 295.3 ps at
``_48732_/D`` against 320 ps. The final views of run 30 are committed in
d249455. ``signoff run signoff/slider_ioat_final.toml --record -j 12`` on the
run's build, from a clone of 8d59351, wrote the final revision's rows of
``runs/signoff.csv``, and ``signoff run --release`` then read the result
given in section 5.

Every own check of the final revision passed. They were run in the run
(its ``final.failed`` names only the sign-off run), and their figures
below are from ``make final-own-checks`` of 2580d2d on the run's build
after the run.

=============================== =========================================
Check                           Final
=============================== =========================================
Floorplan against the base      die, core, rows, pins, macros, supply equal
Utilization over the L          62.3% routed
Vt mix                          4.8% SLVT of 53,392 cells routed
Scan                            16 chains of 701, 702 and 434, flushed
Reset                           26 of 26
clk skew SS / FF                48.9 / 47.6 ps
clk mean insertion SS           352.8 ps
SRAM lead SS                    12.2 to 31.1 ps
SRAM lead FF                    2.7 to 17.9 ps
ring_clk skew SS / FF           31.1 / 26.0 ps
=============================== =========================================

4. Figures
==========

The final revision's figures, from its sign-off run in ``make signoff``,
are given in the table below beside run 29's final block.

==================== ======================================= =======================================
Figure               Final, run 30                           Final, run 29
==================== ======================================= =======================================
Setup at SS          +17.6 ps                                +13.1 ps
Hold SS / TT / FF    +24.3 / +17.7 / +7.9 ps                 +24.7 / +17.9 / +8.4 ps
Worst slew at SS     295.3 ps (limit 320)                    388.7 ps, two pins over
Clock-pin slew, TT   45.7 ps                                 45.3 ps
IR drop, worst rail  1.23% (8.60 mV)                         1.23%
Power                85.7 mW (leakage 1.41 mW)               85.7 mW (leakage 1.41 mW)
Cells                44,903 synthesized, 53,524 placed       44,903 synthesized, 53,524 placed
Wire                 588,245 um, 677,962 vias                588,854 um
Coverage             99.41% lines, 98.61% branches           99.41% lines, 98.61% branches
Mutants              27 of 30, 18 of 20 in control           27 of 30, 18 of 20 in control
Goals                hits and large-frame hits 1,000 Mtps,   the same
                     5 cycles
==================== ======================================= =======================================

The mutant run of run 30 is the first of the final revision with the
bench of 2580d2d, which has the tests of run 29's repairs. Its five
survivors are those that the final revision's function record gives
reasons for (``function_final.rst``, section 5): numbers 16, 21, 27, 104
and 108.

The worst paths of the final block, from sign-off's slack group, are
given in the table below.

=========== ======= ========================================================== ====================================================== =========
Check       Corner  Start point                                                End point                                              Slack
=========== ======= ========================================================== ====================================================== =========
func setup  SS      ``u_request_queue.read_ptr[0]``                            ``u_lookup.a_token[15]/D``                             +17.6 ps
func hold   SS      ``scan_in[5]`` (input)                                     ``u_lookup.completion_vaddr[6]/SI``                    +24.3 ps
func hold   FF      ``u_request_queue.in_vaddr[5]``                            ``u_request_queue.g_entry[1].stored[52]/D``            +7.9 ps
=========== ======= ========================================================== ====================================================== =========

5. Release runs
===============

With run 30's final views committed, ``signoff run
signoff/slider_ioat_final.toml --record -j 12`` on the run's build, from a
clone of 8d59351, read::

    SIGNOFF PASS slider_ioat_final: 30 passed; not applicable: antenna, levels, faults, record

and wrote the final revision's 17 figures to ``runs/signoff.csv``
(a43f427). ``signoff run signoff/slider_ioat_final.toml --release -j 8``
on the same build, from a clone of fd3b45c, ran from 15:54 to 16:09 and
read::

    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

The base revision's ``--release`` run is given in section 2. Both
revisions of the committed views are so signed off, the base's block from
runs 29 and 30 and the final's from run 30.

6. Open
=======

- The base's SRAM clock lead at FF, in ``signoff/pending`` as
  ``sram_clock_lead`` (run 29's record, section 4). A probe session in
  OpenROAD on run 30's base block, one corner at a time with the block's
  SPEF, traced the cause. Ways 0 to 3 hang with four other loads on
  ``clkbuf_3_5_0_clk_regs`` at (35.8, 123.4) um, while their own clock
  buffers sit beside the macros' clock pins near y = 190 um. The wire
  between them takes 34.8 to 40.7 ps at SS and 34.6 to 40.7 ps at FF, so
  it does not shrink at FF as the register tree's cells do (clock port to
  that net 204.1 ps at SS, 124.0 ps at FF). A threshold swap cannot mend
  this. The SRAM clock buffer would have to drive that wire itself, placed
  at the branch rather than at the pin, which changes the tree stage and so
  needs a new base layout from its clock tree.
- The base's hold of +3.1 ps at FF, under the 4 to 6 ps that flat timing at
  a top took from a block's hold in the sign-off tool's notes on closing.
  The final block's is +7.9 ps.
- The base's SLVT share at synthesis, 24.9% (run 29's record, section 5).
