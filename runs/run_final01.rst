.. ----------------------------------------------------------------------------
.. run_final01.rst : the final revision from the base floorplan to global route
.. ----------------------------------------------------------------------------

=======================================================================
Run F1: the final revision from the base floorplan to global route
=======================================================================

The final revision adds the eight-entry large-frame array beside the stage S
merge. Its flow (``flow/final.mk``, ``make final-synth`` to ``final-grt``)
synthesizes the patched RTL, moves the netlist into a copy of the base
revision's ``2_floorplan.odb`` and then runs the base's own placement,
scan, clock-tree and global-route scripts and margins. Run F1 placed the
array freely and missed setup by 218 ps. Run F1b fixed the array's entry
flip-flops beside the inside corner and met timing through global route.
Detailed routing was not started.

1. What ran
===========

Every run used four threads (``FINAL_FLOW_CORES=4``) in a work folder
outside the repository. The base floorplan was the ``2_floorplan.odb`` of
run 14, copied with its synthesis and floorplan files. That copy has no
content stamps, so ``make stamps`` recorded the present sources for it.
Its RTL differs from run 14's only in assertion code that synthesis does
not read, and its floorplan scripts and ``flow/config.mk`` are run 14's.

The runs are given in the table below.

====== ================================================= ======================
Run    Sources                                           Stages
====== ================================================= ======================
F1     shared working tree at 911778a                    synthesis to placement
F1a    F1 with a placement region for the array          global placement stop
F1b    clean clone of 1fc6cfc with the flow of daad3af   synthesis to global route
====== ================================================= ======================

F1 and F1a ran in the shared working tree, whose ``flow/config.mk`` then
held uncommitted changes of other work, later committed as clock-tree and
detailed-route settings (bf7545f). F1's synthesized netlist file
differs from F1b's, but both gave the same first floorplan database bit
for bit. F1b ran in a clean clone, and its placement repeated exactly
that of a working-tree run with the same flow files (45,627 cells,
+7.9 ps). F1b took 54 min 43 s and 2.4 GB at its peak, 24 min of
it in global route.

2. Floorplan
============

The stock first floorplan step read the final netlist and swapped 10,882
flip-flops to SDFHx1 (the base: 9,924), with the ten synchronizer
flip-flops kept. ``flow/final_floorplan.tcl`` then replaced the base's
standard cells and signal nets::

    [INFO FLW-1105] Final netlist in the base floorplan: 44679 cells and 46277 nets, with 10 macros and 5182 taps kept

Every net of the moved netlist connects the same pins as in the first
step's database. ``flow/final_floorplan_check.tcl`` passed on the final
``2_floorplan.odb`` and again on F1b's ``5_1_grt.odb``::

    PASS die: 7 points as the base
    PASS pins: 565 ports with the base's layers and boxes
    PASS macros: 10 macros at the base's locations and orientations
    PASS supply VDD: 29332 shapes as the base
    PASS supply VSS: 29508 shapes as the base

It also passed on run 14's ``3_place.odb`` and ``6_final.odb``, so the
stages after the floorplan keep what it compares. ``make
test-final-floorplan-check`` moved ``ch_req_valid`` one M4 track north in
a copy, and the check failed on that pin alone::

    FAIL pin ch_req_valid: {M4 0 105360 300 105384 FIRM}, base {M4 0 105312 300 105336 FIRM}

3. Placement of the array
=========================

F1 placed every cell freely. Global placement raised the target density
from 0.62 to a uniform 0.75 (``GPL-0302``), against 0.70 for run 14, so the
placer had no room to cluster the array. Its setup missed by 218.0 ps
(TNS -9,826 ps). The 48 worst endpoints are the probe's stage R
registers, and 42 walk-engine and port endpoints missed by up to 11.5 ps::

    u_lookup.r_cmp_frame[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  925.9 1143.8 -218.0 (VIOLATED)

The worst path left ``u_lookup.m_frame[14]`` at (82.3, 78.3) um and went
to (92.2, 196.0) for the frame compare, back to (94.7, 102.1) for the
match, north again to (73.1, 190.9) for the select, to (78.2, 176.6) for
the parity tree and back to (84.0, 102.3) for the hit. The entry
flip-flops were split by field, as the table below gives (bits of all
eight entries).

=========================== =========== =========== ===========
Entry bits                  South-west  South-east  North-west
=========================== =========== =========== ===========
Valid and token (17)        4           128         4
Segment (44)                126         226         0
Subchannel (16)             93          35          0
Frame (32)                  0           0           256
ACC, protection, parity (8) 0           0           64
=========================== =========== =========== ===========

F1a gave the array's 947 cells and their fan-out cone (2,562 cells,
571 um2) a region with a group west of the corner blockage. Global
placement set that region's target density to -0.04 and the timing-driven
repair then stopped::

    [INFO GPL-0023] Placement target density:      -0.0400
    [CRITICAL RSZ-2008] buffering pin input447/Y: wire step options empty

``flow/final_array_place.tcl`` (commit daad3af) instead fixes the 936
entry flip-flops before global placement, in 117 tiles of eight, one tile
for each bit of the entry word, 13 tiles to a row with the frame bits to
the north. The block is 35.1 by 24.3 um with its north-east corner at the
corner blockage::

    [INFO FLW-1114] Large-frame array: 936 entry flip-flops fixed in (46.44 73.44) to (81.54 97.74) um

The placer drew the comparators, select and parity tree into the block,
and placement met setup. The worst path became a port path from the
power-on reset synchronizer, and the probe's worst endpoint read +42.0 ps.

4. Results of F1b
=================

The stage figures are given in the table below, with run 14's for the base
(ps, flow timing of each stage).

============ ======== ======== ======= ======= ======== ====== ===== =====
Stage        Setup SS Setup FF Hold SS Hold FF Overflow Cells  Util  SLVT
============ ======== ======== ======= ======= ======== ====== ===== =====
F1 place     -218.0   n/a      n/a     n/a     n/a      46,034 55.6% 6.9%
F1b place    +7.9     n/a      n/a     n/a     n/a      45,627 55.3% 7.0%
F1b cts      +26.2    +139.1   +31.7   +13.2   n/a      52,178 61.2% n/a
F1b grt      +24.3    +175.4   +23.1   +14.1   0        52,525 61.4% n/a
Run 14 grt   +30.4    +135.5   +34.5   +13.5   0        49,966 57.4% n/a
============ ======== ======== ======= ======= ======== ====== ===== =====

Synthesis gave 44,533 standard cells (6,751 um2) against the base's
42,073 (6,271 um2), 7.6% more area. Utilization is that of
``make check-floorplan`` on the placed block (55.3%, within the 55%
planned) and of the stage summaries after the tree, which count the tree
and 4,576 hold buffers. The check judges utilization against the base's
51%, so it was run with ``CHECK_UTILIZATION=report``. Notch, pins, macros,
16 scan chains, layers and Vt passed. The tree moved three far leaf buffers
of the ring node's gated tree and found no late leaf (``FLW-0970``, clk
mean arrival 378.5 ps).

The worst global-route path is the probe, from ``u_lookup.m_frame[19]``
through the frame compare, select, parity tree and hit to
``u_lookup.r_cmp_frame[19]``. Its launch clock arrives 60 ps after its
capture clock::

                      387.5  387.5   clock network delay (propagated)
                      327.3 1327.3   clock network delay (propagated)
                              24.3   slack (MET)

5. Merge path
=============

The stage S merge holds timing with more margin than the probe. The worst
slack into the stage S registers (``u_lookup.s_*``) and into the probe's
stage R registers (``u_lookup.r_cmp_*``) is given in the table below. The
placement and tree figures were read from each database with the flow's
parasitic estimates. The global-route figures come from a second global
route of each ``5_1_grt.odb`` in a session of its own, which reads the
probe 28.6 ps worse than the flow's own (-4.3 against +24.3 ps).

============ ============== ============== ============== ==============
Endpoints    F1 place       F1b place      F1b cts        F1b grt
============ ============== ============== ============== ==============
Stage S      +215.2         +121.2         +203.4         +189.5
Probe        -218.0         +42.0          +27.5          -4.3
============ ============== ============== ============== ==============

Run 14 read +269.8, +232.5 and +236.5 ps into stage S at the same three
stages. The worst stage S path runs from a way's hit registers or the
stage R ``r_cmp_acc`` register to ``u_lookup.s_translated``.

6. Congestion
=============

Global route ended with no overflow on any layer, at 33.1% of the
capacity over the block against run 14's 30.8%::

    M3              419324        240091           57.26%             0 /  0 /  0
    M6              631985        205142           32.46%             0 /  0 /  0
    M7              642803         46779            7.28%             0 /  0 /  0

For the regions, the global-route segments of the second route were summed
in each window and divided by that window's track length on the layer
less the layer's route reserve, macros excluded on M2 to M4. It leaves
out vias and pin access, so over the whole block it reads M3 and M4
within 2 points of the router's usage and M2 and M5 up to 12 points
lower, and it serves only to compare the two runs. The table below gives
it for M3 to M7 (run 14 / F1b).

========================== ========== ========== ========== ========== ==========
Window                     M3         M4         M5         M6         M7
========================== ========== ========== ========== ========== ==========
Corner blockage (16.2 um)  60% / 49%  58% / 60%  32% / 20%  47% / 45%  15% / 13%
Corner, 30 um square       66% / 64%  65% / 66%  43% / 44%  45% / 50%  20% / 27%
Array block                67% / 68%  59% / 68%  41% / 50%  35% / 56%  14% / 33%
South-west quadrant        59% / 61%  53% / 52%  19% / 22%  26% / 26%  4% / 6%
========================== ========== ========== ========== ========== ==========

The inside corner and the south-west quadrant carry about what they did
in run 14. The array block is the new hot spot: its placed density is
83.1% of its rows (run 14: 72.8% over the same rows), and its traffic to
the stage R registers in the west arm raises M6 and M7 there.

7. Run F2
=========

F2 is the final flow in a clean clone of b1d7f13, which holds the final
RTL patch written against the restored base RTL and the tree stage's far
flip-flop split (``make final-grt`` at 4 threads, then ``make final-route``
at 12 threads once run 16's detailed route had ended). The patched netlist
differs from F1b's, so synthesis ran again. The results are given in the
table below, timing at SS as in section 4.

============ ======== ======== ======= ======= ======== ====== =====
Stage        WNS (ps) TNS (ps) Hold FF GR OF   Cells    Util   SLVT
============ ======== ======== ======= ======= ======== ====== =====
F2 place     -25.5    n/a      n/a     n/a     45,160   n/a    6.6%
F2 cts       +13.7    0        +14.1   n/a     52,025   61.3%  n/a
F2 grt       +28.6    0        +12.2   0       52,461   61.6%  n/a
============ ======== ======== ======= ======= ======== ====== =====

The tree stage split 33 groups of far flip-flops (FLW-0946), 16 of them
from the replay buffer's slot clocks and 12 from the walker table's entry
clocks, where run 16's base split two. ``make clock-report`` on F2's
``4_cts.odb`` read::

    FAIL clk slow: 10454 flip-flops, insertion 339.4 / 372.5 / 421.8 ps (min / mean / max), skew 82.4 ps, limit 60 ps
    FAIL clk slow insertion: mean insertion 372.5 ps, limit 360 ps
    PASS clk fast: 10454 flip-flops, insertion 204.0 / 225.0 / 260.2 ps (min / mean / max), skew 56.2 ps, limit 60 ps

The latest registers are on the split buffers of the replay buffer slots
(``clknet_split_9``, ``_11`` and ``_12``, 418 to 422 ps), whose groups are
spread over 20 ps inside themselves, and the earliest on the walker table's
split buffers (339 ps). The balancing step moves only leaves of the
register tree, so neither group is balanced afterwards. The final
revision's tree needs its own attempt before sign-off.

The detailed route started at 14:59 beside run 16's ECO, sign-off and own
checks, and its first iteration left 23,318 markers after 1 h 30 min (run
16's base: 20,645 after 25 min on 12 threads).

8. Not run or not checked
=========================

``make scan-shift`` on F1b's ``4_cts.odb``, with its reordered chains,
shifted a pattern through all 16 chains (696 or 697 flip-flops on each clk
chain, 434 on ring_clk). ``make reset-sim`` on F2's synthesized netlist
passed 26 of 26. F2's detailed route was still in its second iteration when
this record was written; the post-route ECO, the final report, GDS and
sign-off of the final revision were not run. Left for the next runs:

- The final revision's clock tree (section 7): 82.4 ps of skew and 372.5 ps
  of mean insertion at SS at the tree stage, against 60 and 360 ps.
- F1b's probe path kept 24.3 ps at global route in the flow's own timing
  and read -4.3 ps in a second route, with 60 ps of its cycle spent on the
  late launch clock of ``u_lookup.m_frame``. The post-route ECO swaps
  threshold flavors on paths under 20 ps of setup, as for the base.
- The array block is the densest part of the block (83% placed in F1b, M6
  and M7 at 56% and 33%), which no finished detailed route has seen yet.
