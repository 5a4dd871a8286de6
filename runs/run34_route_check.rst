.. ----------------------------------------------------------------------------
.. run34_route_check.rst : flow run 34, the route check on the final revision
.. ----------------------------------------------------------------------------

=====================================================
Run 34: the route check, final revision's route stage
=====================================================

Run 34 is the first run of the flow with the route check of specification
section 11.8 (``flow/route_check.tcl``): after each detailed route that the
flow accepts, the router's checker on the written block in a session of
its own, and a route again of the nets at any marker that stands. It ran
in a clean clone with ``build/`` empty, on a machine that had not built the
project before, on 2027-01-01.

1. Why the check
================

The final block of commit ff174ce failed sign-off on one marker between
VDD and ``_09493_`` at (29.601, 197.355) um (``rules/Lef58EolKeepOut/M4``,
``rules/Metal_Spacing/M4``) and on two ``M4.S.1`` markers beside it, on two
machines. The wire came from the ECO's route of the whole block from
global route, whose own report was empty, and the flow accepted that route
on the report alone. The router counts its markers in the regions that its
last iterations route, and writes the block afterwards; nothing in the
flow looked at the written block before sign-off. How the router came to
leave the wire is not located.

On a small trial block (the platform's own example design, routed by the
stock flow with an empty router report), ``drt::check_drc`` over the whole
die reported 5 markers, all on the lines x = 3.99 um and y = 3.99 um,
which are the edges of its own tiles of seven gcells; a check of a box of
2 um round each reported none of them. The route check therefore keeps a
marker only where the small box reports it again. On a copy of that block
with one M4 wire added 12 nm from another net's
(``tests/cases/route_check_damage.tcl``), the check found 8 markers, of
which 3 stood, all at the added wire; the route again of the two nets
took 2 min 40 s and left none standing, and the repaired copy passed the
check again (``make test-route-check`` with that block, 3 min 56 s).

2. Steps
========

======================================= =========== =============== =====================================
Step                                    Commit      Started, ended  Result
======================================= =========== =============== =====================================
``make final-grt``                      98a07e4     06:25, 08:00    the final's stages to global route,
                                                                    and the base's synthesis and floorplan
``make grt`` (base)                     98a07e4     06:45, 08:03    the base's stages to global route
final detailed route                    ffe7476     08:05, 10:50    0 violations after 8 iterations
final route check, first script         d0223f7     10:51, 11:09    stopped: about 250 checks made
final route check                       920d2fd     11:10, 11:37    970 markers reported, 0 stand
======================================= =========== =============== =====================================

A first ``make grt`` started beside ``make final-grt`` at 06:25 and
stopped in synthesis, since the final's make was building the base's
synthesis and floorplan, which the final floorplan reads, at the same time;
it was started again at 06:45 and found both stages current. The base
netlist that the later stages read ends its module, and the base's
floorplan was made once, by the final's make.

The commits after 98a07e4 add the route check and change no stage before
the detailed route, so the stages to global route are those of the head of
main.

3. Final revision's route stage
===============================

The final's detailed route repeated run 33's: 24,653 markers after the
first iteration, 4,412 after the second, 3,768 after the third and 0
after the eighth, in 2 h 45 min on 12 threads (run 33: 2 h 50 min). So
this machine routes at about the speed of run 33's.

The route check of the route stage's block (``5_3_fillcell.odb``) first
ran with the script of d0223f7, which checked each reported marker in a
box of its own. Its 16 tiles of 50 um took a few minutes, and the
checker's false markers kept it busy: after 18 minutes it had made about
240 checks of small boxes without an end in sight, at about 4 s each.
It was stopped, and 920d2fd
judges every marker within 0.5 um of one in the same box, since the
checker reports several rules at one place.

With 920d2fd the stage (filler cells, route check, ``5_route.odb``) took
27 min 13 s and 15.9 GB at its peak. The checker reported 970 markers in
the 16 tiles; 256 boxes of 2 um round them reported none of them again,
so none stands, no net was routed again, and ``5_route.odb`` was written::

    [INFO FLW-1105] Route check (block): 16 boxes, 970 markers reported, 0 stand
    [INFO FLW-1112] Route check: no marker stands in 5_3_fillcell.odb after 0 rounds of route again

The markers that do not stand lie where the checker's own tiles of seven
gcells (3.99 um) end: one tile of 51 um, checked alone in a session of
its own, gave 20
markers at 8 places, such as ``_04704_`` on M5 at (23.904, 25.715) um
and ``net340`` on M2 at (48.155, 3.960) um, each with an edge within 0.04 um of
a multiple of 3.99 um. So the route stage's block of this run passes the
check. The check costs about half an hour a
block here, most of it in the small boxes.

4. Not laid out
===============

The final revision's ECO, its route again from global route and the
route check of that route, which would show the check find and mend the
fault of ff174ce, did not run: that route is a route of the whole block
from global route, as long as this run's route stage of 2 h 45 min, and
it did not fit in the time left for this run. The
base's detailed route and its route check did not run either.
``make test-route-check`` on the final's checked block started at 11:37
and was stopped at 11:42, in its first check: its three checks would
take about an hour and a half at this cost, so the check's failure on a
bad input and its repair are shown on the trial block of section 1 only. Nothing of run 34 was signed
off, and the three items of the final block stay in ``signoff/pending``.
The build holds the final's checked stages to the detailed route, and a
later run can go on from it where the machine keeps it.
