.. ----------------------------------------------------------------------------
.. run05_channel_density.rst : channel density caps and the CTS trial
.. ----------------------------------------------------------------------------

==========================================
Run 5: channel density caps, CTS trial
==========================================

Each macro channel got a 40% partial placement blockage, made soft before
detailed placement as in run 4b, so that the channels keep room for the way
slices and their pin escapes and the walk engines gather in the south-west
quadrant and the south strip.

=========================== ========== ==========
Figure                      Run 4b     Run 5
=========================== ========== ==========
Global route overflow       225        73
Overflow by layer           M6 101, M4 87, M2 29  M4 35, M2 29, M6 9
WNS, slow corner            +20.1 ps   +19.6 ps
Utilization over the L      50.6%      50.6%
=========================== ========== ==========

The remaining overflow lies along the top of way 4 at the inside corner
(x 110 to 128 um, y 90 to 99 um) and carries among others the fill write
data of way 0 (``u_lookup.g_way[0].u_way.sram_write_data[13]``), which
crosses the corner from the merge to the north-west arm. No overflow is in the
notch. It was not cleared in this milestone.

A clock tree was built on run 5 as a trial (run 5c, ``make cts``): clock
wires on M5, SRAM clock pins taken off the tree and joined to the nearest
flip-flop leaf, the SDC read again after the tree, and repair at both corners.
Setup met at +12.0 ps and hold at +1.9 ps, but repair added 7,347 hold
buffers (51,475 cells, 56.7% utilization). About 6,250 of them sit on scan
paths, where consecutive chain flip-flops hang on different clock gates, and
841 in front of SRAM data pins. Repair also moved a reset-synchronizer
flip-flop to SLVT, which ``check-floorplan``'s Vt item caught; SLVT
flip-flops are now on the don't-use list. Stitching the chains in the order
of the clock-tree leaves is the next step.
