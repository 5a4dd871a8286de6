.. ----------------------------------------------------------------------------
.. run31_release.rst : release 1.3, run 31
.. ----------------------------------------------------------------------------

=======================
Run 31: release 1.3
=======================

Run 31 is ``make signoff THREADS=12`` from a clean clone of commit fd3b45c,
which holds the RTL repairs of 7fb36c4, the ECO's delay cell placement of
a0e492f, the base views of run 29 and the final views of run 30. Its
``build/`` folder started empty. It was started at 15:54:12 and ended at
20:37:51 (4 h 44 min) without a stop, with exit status 2.
Both revisions read SIGNOFF PASS, and the own checks failed only on
the base revision's SRAM clock lead at FF, the one row of
``signoff/pending``.

The base revision's routed database came out byte for byte as run 30's
(and so as run 29's), and so did both revisions' detailed-route databases.
The final revision's final database came out byte for byte as run 30's,
after the same ECO plan. Sign-off's rebuilt check found the committed
views of both revisions equal to the rebuilt ones, and ``--record`` left
``runs/signoff.csv`` unchanged.

1. Stage times
==============

The stage times of run 31 are given in the table below, from the flow's
logs and their file times. The base revision's flow stages ran at 8
threads and the final revision's at 4, side by side, and every detailed
route at 12 under the route lock.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 42 s       1 min 40 s       43,087 / 44,903 cells, as run 30
Floorplan, placement   4 min 42 s       5 min 34 s       as run 30
Clock tree and repair  17 min 54 s      18 min 30 s      as run 30
Global route           7 min 31 s       19 min 35 s      0 overflow, as run 30
Detailed route         56 min 11 s      1 h 17 min 48 s  0 violations
ECO plan               6 min 59 s       8 min 8 s        95 / 145 threshold swaps; final 14 new cells
ECO route              11 s, swaps      1 h 7 min 39 s   the final's new cells routed again
Final report, GDS      5 min 37 s       7 min 38 s
Views, sign-off        26 min           29 min
Own checks             5 min            5 min            the base's SRAM lead at FF fails
====================== ================ ================ =============================================

The final revision's detailed route waited for the base's under the lock
and ran from 17:22:16 to 18:40:04, and its ECO's route again from global
route from 18:48:26 to 19:56:05.

2. Sign-off
===========

Sign-off in the run read::

    SIGNOFF PASS slider_ioat: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS slider_ioat_final: 30 passed; not applicable: antenna, levels, faults, record

``signoff run --release`` of each configuration on run 31's build, from a
clone of fd3b45c, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

The base's ran at three threads from 18:02:48 to 18:41:27, beside the
final revision's detailed route and ECO, and the final's at six threads from 20:17:19 to 20:43:26, beside the
final revision's sign-off in the run.
Every figure that sign-off records came out within its tolerance of
``runs/signoff.csv`` (the base's of run 29, the final's of run 30).

3. Own checks
=============

The own checks of the base revision failed only on the SRAM clock lead at
FF, as in runs 29 and 30 (ways 0, 2 and 3 at 0.3, 4.0 and 3.8 ps after the
flip-flops' mean), which stands in ``signoff/pending`` as
``sram_clock_lead``. Every own check of the final revision passed with run 30's figures
(``run30_rebuild.rst``, section 3).

4. Open
=======

The open items are those of run 30 (``run30_rebuild.rst``, section 6):
the base's SRAM clock lead at FF, the base's hold of +3.1 ps at FF under
the 4 to 6 ps that flat timing at a top can take, and the base's SLVT
share at synthesis.
