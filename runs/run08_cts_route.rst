.. ----------------------------------------------------------------------------
.. run08_cts_route.rst : clock tree, global route and the first detailed route
.. ----------------------------------------------------------------------------

============================================
Run 8: clock tree, global and detailed route
============================================

Run 8 took the trial placement through the clock tree and global route and
tried detailed routing. It ran on the flow files of commit 2859282 before the
macro track fix described below. Timing is with placement or global-route
parasitics at both corners.

Changes before the tree
=======================

The CTS trial (run 5c) had added 7,347 hold buffers, 6,250 of them on scan
paths, because consecutive chain flip-flops hung on different leaves.
``flow/scan_reorder.tcl`` now restitches each chain after the tree in the
order of its leaf nets, keeping its flip-flops and its first and last ones.
The SRAM clock pins hang one buffer above their partner's leaf, the HB delay
cells are freed for hold repair, and the hold margin is 10 ps.

================================ ============= ===========
Figure                           Run 5c        Run 8
================================ ============= ===========
Hold endpoints before repair     4,737         2,487
Hold buffers after the tree      7,347         1,655
Cells after the tree             51,475        46,352
Utilization over the L           56.7%         54.4%
Global route overflow            73 (run 5)    0
================================ ============= ===========

Clock tree
==========

After the tree the slow corner missed setup by 53.9 ps (TNS -722.9 ps)::

    [WARNING RSZ-0062] Unable to repair all setup violations
    scan_out[5]   -53.9   hit_frame[17] of way 6, the chain's last flop, 46 fF at 594 ps slew
    mem_rready    -33.4   u_reset_sync_por data_out at 521 ps of clock latency

``report_clock_latency`` on clk gave 175 to 521 ps. Most of the 10,056
flip-flops lie between 340 and 390 ps, but 168 of them, in the north strip of
the west arm (x 72 to 97 um, y 185 to 198 um), arrive at 430 to 521 ps. The
strip is next to the clk pin but at the far end of the tree builder's
H-tree, and it holds the quiesce command registers, the reset synchronizers
and the configuration acknowledge, so the north port paths and ``mem_rready``
fail there. ``make clock-report`` on this tree read 184 ps of skew at the slow
corner and 151 ps at the fast one, against its 60 ps limit. The fix is a
trunk from the clk pin with an early branch to the north strip, as the plan's
section on the clock draws it; it is not built yet.

Global route
============

With layer adjustments of 0.25 on M2, 0.20 on M3 and 0.10 on M4 to M7
(``flow/global_route.tcl``) the overflow went from 73 to 0. Usage was M2
40.4%, M3 46.9%, M4 36.3%, M5 19.9%, M6 23.9%, M7 2.4%. After repair: setup
-24.6 ps (TNS -89.3 ps) slow and +94.0 ps fast, hold +11.2 and +10.0 ps, all
of the slow misses but one at the late north-strip leaves.

Detailed route
==============

The first attempt stopped in iteration 0::

    [ERROR DRT-0255] Maze Route cannot find path of net u_lookup.g_way\[4\].u_way.read_data\[45\]
    [WARNING DRT-0419] No routing tracks pass through the center of Term ...

The south-east ways sat at y = 14.01 um, 6 nm off the M4 tracks, so their
24 nm pins could only be reached by a via from M5, which landed on the
macro's own M4 obstruction where an M5 track ran along the pin edge. A second
attempt with ways 4 to 6 nudged 12 nm east lost the error but ended iteration
0 with 25,000 violations (M2 end-of-line keep-out 5,724, M2 shorts 2,207, M3
spacing 1,590) after 43 minutes and was stopped. The kept fix,
``flow/macro_pin_access.tcl``, moves every macro whose pin rows miss the M4
tracks down onto the track below (42 nm for ways 4 to 7). The placement with
it (run 9) passes ``check-floorplan`` at +23.9 ps WNS. Its clock tree started
repair at -565 ps with 1,158 failing endpoints and was still at -262 ps on
``mem_rready`` after 1,380 repair passes, so it was stopped: the late
north-strip leaves are worse on this placement, and the clock trunk comes
before the next route.

Not run: fill, the final report, GDS, and sign-off on a routed database.
