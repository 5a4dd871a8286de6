.. ----------------------------------------------------------------------------
.. run15_closure.rst : closure of the base revision, run 15
.. ----------------------------------------------------------------------------

=============================================
Run 15: closure of the base revision
=============================================

Run 14 signed off the base revision with hold at +0.3 ps at FF, a clock
tree 35 ps over the project's skew target, a detailed route of 2 h 37 min,
and stages rebuilt by file date. The hold repair, the tree changes and the
route settings below were tried on run 14's databases, then run 15 built the
whole block with them: ``make signoff THREADS=12`` from a clean clone of
commit bf7545f, started once and not stopped or resumed.

1. Hold after routing
=====================

Run 14's flow read -0.5 ps on ``qui_purge_valid`` to
``u_purge.command_valid`` at FF, and sign-off read +0.3 ps. The port
budgets count from a reference register that ``at_mean_arrival`` chooses
when the SDC is read. ``5_route.sdc`` still held the register chosen at the
tree stage, from placement estimates; sign-off chooses again on the
extracted block, one corner at a time. Reading the flow's SDC again on run
14's extracted block gave +1.0 ps for the same path, and the final block's
hold, read by ``flow/hold_report.tcl`` in each mode, was::

    func  fast hold WNS    1.0 ps, worst input port path 1.0 ps to u_purge.command_valid$_SDFF_PP0_/D, worst output port path 53.7 ps to ch_rsp_tag[0]
    shift fast hold WNS    7.7 ps, worst input port path 8.4 ps to u_purge.command_valid$_SDFF_PP0_/D, worst output port path 46.3 ps to ch_rsp_tag[0]

The remaining 0.7 ps between the flow and sign-off comes from choosing the
register with both corners loaded. ``flow/eco.tcl`` now reads the SDC after
extraction, plans a delay cell for every endpoint under 1 ps, and writes
the plan; ``flow/eco_route.tcl`` applies it to a fresh copy of
``5_route.odb``. On run 14's block the plan was seven threshold swaps and,
with a 5 ps target, one HB1xp67 on ``u_purge.command_valid/D`` (hold
+35.4 ps, setup +527.1 ps). That cell was legalized alone, but the detailed
route that its two nets need passes over the whole block: the first tenth
of its first iteration took 5 min 40 s at 8 threads and 12.9 GB, so it was
stopped, and the target became 1 ps, which covers the 0.7 ps. Routing only
the touched nets (the router's nets held as special wires, as a scratch
session from the DEF) is not written.

2. Clock tree
=============

Specification 10.5 now derives the targets: 60 ps of skew over the
flip-flops at each corner (sign-off's 30 ps window about the mean for port
registers, held for every flip-flop), the SRAM clock pins 0 to 40 ps ahead of
the flip-flops' mean, and at most 360 ps of mean insertion at SS. Three
changes were built on run 14's placement and judged at the tree stage with
``make clock-report`` (placement parasitics, clock wires on M5):

========================================= ============ ============ ============ =============
Tree (from run 14's 3_place.odb)          clk SS (ps)  clk FF (ps)  Hold buffers Setup SS (ps)
========================================= ============ ============ ============ =============
Run 14 (late leaf buffers over 40 ps)     96.6         n/a          4,722        +29.9
A: late leaves by their registers, 20 ps  89.7         61.2         4,714        +30.2
B: A, and a BUFx12 after early gates      67.2         49.9         4,665        +30.0
C: A, and early gates hung from the tree  96.1         77.4         4,844        +29.7
========================================= ============ ============ ============ =============

The earliest registers in run 14 were behind clock gates, which the tree
builder puts on a tree of their own (``Clock net "clk" for macros has 58
sinks``) with their gated subtrees below, so their registers came 30 to
45 ps before the mean. B delays each such branch by a buffer after the gate
(11 on run 14's placement); it lengthens the enable paths of the gates,
which repair closed (-46.7 ps at ``u_table_walker.u_gate_completion.u_icg/ENA``
before repair, +30.0 ps after). C moves the gate's clock pin to the net of
the register tree that brings its registers nearest the mean, which steps by
35 to 40 ps a level and left ``u_purge.sweep_operand`` 65 ps late. The latest
registers in all three are the channel input and response registers at the
west edge (x = 2.5 um, y = 180 to 192 um), the far corner of the H-tree's
box. Hold buffers barely follow the skew (4,722 to 4,665), so most of them
serve the SRAM inputs and short paths. B went into run 15.

3. Detailed route time
======================

Run 14's detailed route took 2 h 37 min at 8 threads and 21.1 GB, and its
first iteration left 21,085 markers. About half of them lay on M2, most of
those end-of-line keep-out and recheck markers where wires leave the
cells' M1 pins, and M3 and M4 carried 4,800 and 3,600. The global router
had left M2 to M4 at 44 to 55% of their capacity and M5 to M7 at 5 to 29%.
One change of the layer adjustments was tried on run 14's tree (M2 0.65,
M3 0.55, M4 0.40 in place of 0.50, 0.40, 0.20), judged at global route and
after the first detailed iteration:

================================== ============ ============ ==============
Global-route adjustments M2/M3/M4  Run 14       Tried        Change
================================== ============ ============ ==============
Usage M2 / M3 / M4                 49 / 55 / 45 54 / 60 / 53 share of less capacity
Usage M5 / M6 / M7                 26 / 29 / 5  33 / 37 / 10 more on top
Wire length after iteration 0      534,649 um   552,795 um   +3.4%
Setup at SS at global route        +30.4 ps     -16.5 ps     -46.9 ps
Markers after iteration 0          21,085       18,806       -10.8%
M2 markers after iteration 0       10,515       8,432        -19.8%
================================== ============ ============ ==============

The markers fell by a tenth, but the longer wires cost 47 ps of setup at
global route, so the adjustments stay as they were. The time goes instead
to threads: the stage is pinned at 12 (``ROUTE_CORES``), and every stage is
rebuilt by the content of its inputs (``build/stamps/``), so a new checkout
with its build folder brought back reruns nothing.

Run 15's first iterations at 12 threads took 20 min and 28 min (35 and
51 min in run 14 at 8). Its marker report after the second iteration
(``5_route_drc.rpt-1.rpt``, 3,243 markers) places them by region:

=============================================== ======== =========
Region                                          Markers  Share
=============================================== ======== =========
Logic rows, outside the macros' 3 um margins    3,004    92.6%
Over or beside a macro                          134      4.1%
Within 12 um of the inside corner               57       1.8%
At a macro's west edge (its pins)               48       1.5%
=============================================== ======== =========

Half are on M2 (1,616) and 44% are end-of-line keep-out markers. The
densest 20 um tiles lie in the south-west quadrant between the west arm's
macros and the inside corner (x 40 to 100 um, y 0 to 100 um, 343 markers in
the worst tile), where the walk engines and the lookup's compare logic are
placed. The markers follow the cell density there, not the macro pins or
the corner, so the next step is a lower placement density in that quadrant,
judged at global route; it is not tried.

4. Run 15
=========

Run 15 is ``make signoff THREADS=12`` from a clean clone of commit bf7545f,
started at 07:36 and neither stopped nor resumed. Its stage times and peak
memory are in the table below (flow stages at 8 threads, detailed route at
12).

====================== ============ ============ =================================
Stage                  Time         Peak memory  Figures
====================== ============ ============ =================================
Synthesis              3 min 20 s   0.4 GB       42,079 cells (run 14: 42,083)
Floorplan              1 min 54 s   0.8 GB
Placement              8 min 46 s   1.3 GB       43,034 cells, +14.1 ps, SLVT 4.0%
Clock tree and repair  23 min 21 s  1.5 GB       49,394 cells, 4,439 hold buffers, +30.8 ps, hold +14.1 ps FF
Global route           12 min 23 s  2.3 GB       0 overflow, +30.7 ps, hold +14.4 ps FF
Detailed route, fill   1 h 32 min   22.8 GB      0 violations after 6 iterations (19,917 after the first)
ECO plan and apply     8 min 43 s   n/a          +15.2 to +20.7 ps, 4 swaps, no delay cell (hold +8.5 ps)
Final report, hold     11 min 43 s  2.7 GB       func FF hold +8.5 ps, shift FF +8.5 ps
GDS                    24 s         0.7 GB
To GDS                 2 h 43 min
Sign-off, -j 12        21 min 20 s  n/a          26 groups pass, clocks fails
Own checks, views      about 40 min n/a          views all pass (make views' checks)
Whole run              3 h 25 min   22.8 GB      exit status 2 (sign-off, reset-sim)
====================== ============ ============ =================================

The flow's extraction and sign-off now agree on hold at FF: both read
+8.5 ps (``u_config.count[56]`` to ``u_walk_cache.wc_region_origin[15]/SI``
at sign-off). ``flow/hold_report.tcl`` gave, on the final block::

    func  fast hold WNS    8.5 ps, worst input port path 9.2 ps to u_lookup.u_replay_buffer.g_slot[7].stored[56]$_DFF_P_/SI, worst output port path 48.8 ps to mem_araddr[23]
    shift fast hold WNS    8.5 ps, worst input port path 19.1 ps to u_purge.request_seen$_DFF_P_/D, worst output port path 45.5 ps to mem_araddr[23]

Sign-off of run 15 reads **SIGNOFF FAIL** on one group::

    FAIL  clocks       14 of 16 items passed, 971 s
            fail slew/func/TT: 85.263 ps (at most 60), u_ring_node.ring_write_data[4]$_DFFE_PP_/CLK; 2 of 9934 pins over
    SIGNOFF FAIL slider_ioat (not signed off): 26 passed; failed: clocks

Two clock pins of the ring node's gated ``request_clk`` branch exceed the
60 ps clock-slew limit at TT. Run 14's ring tree passed. At run 15's tree
stage ``make clock-report`` read 73.5 ps of ring_clk skew at SS, with
``ring_write_data[4]`` latest at 277.3 ps, and the far-leaf step of
``flow/cts_repair.tcl`` had moved four of that branch's leaf buffers, 40 to
73 um (FLW-0944), where run 14 moved two. The branch was not traced
further. The figures of the other groups are in the table below.

==================== ====================================================
Figure               Value
==================== ====================================================
Setup at SS          +20.7 ps (func), both modes met at SS, TT and FF
Hold                 +8.5 ps at FF, +11.2 ps at TT, +13.1 ps at SS
Port skew            33.2 ps at SS against 50 ps (clk, 456 port registers)
IR drop              VDD 1.00% (7.02 mV), VSS 1.04% (7.31 mV)
Power                84.0 mW (test=workload, TT)
Routing, drc, lvs    pass; 529,611 um of wire
gatesim, rtl, equiv  24 of 24, 7 of 7, 6 of 6
Mutants, coverage    29 of 30 and 19 of 20; 99.38% lines, 98.58% branches
==================== ====================================================

Run 15 synthesized the RTL of bf7545f, whose assertion guards (commit
964b6e1) sat inside ``ifndef SYNTHESIS`` and so left the assertions out of
synthesis. That netlist had four cells fewer than run 14's, and its reset
logic for ``u_purge.set_index[3:5]`` takes the register's own value into a
gate that the reset does not control, so four-state simulation keeps it
unknown through reset (the logic is correct for either value). Its
placement, its tree and so the ring node's gated clock branches differ from
run 14's. Commit 26501d6 restores the RTL of 908dd61 and holds the
assertions off in the testbench instead, so the next clean build
synthesizes run 14's netlist again (CI of 26501d6 passed ``reset-sim``).
The uninterrupted ``make signoff`` of the closing commit is therefore still
to run.

5. Own checks
=============

``make -k own-checks`` stopped its recipe at the first failing check
(``reset-sim``, on the netlist of bf7545f above), so ``scan-shift`` and
``clock-report`` were run by hand afterwards in the same clone, on the same
final block; the Makefile now runs every own check whatever the one before
it gives. The results:

- check-floorplan: pass on the placed block (51.1% over the L, SLVT 4.0% of
  42,892 cells) and on the final block; outline, notch, pins, macros,
  chains, layers pass on both.
- reset-sim: 3 checks fail, ``ch_req_ready`` and ``qui_purge_done`` unknown
  from 268.5 ns, on bf7545f's netlist (section 4).
- scan-shift: all 16 chains flushed on the final block.
- clock-report: clk 66.8 ps at SS and 46.1 ps at FF against 60 ps, mean
  insertion 315.7 ps at SS (limit 360 ps), ring_clk 74.5 and 63.2 ps; SRAM
  leads 22.3 to 51.6 ps at SS with way 1 4.6 ps late, and 13.3 to 28.8 ps
  at FF with way 1 9.4 ps late.

======================== =============== =============== ===============
Clock figure             Run 14          Run 15          Target
======================== =============== =============== ===============
clk skew SS / FF         95.3 / 70.4 ps  66.8 / 46.1 ps  60 ps
ring_clk skew SS / FF    49.1 / 42.2 ps  74.5 / 63.2 ps  60 ps
clk mean insertion SS    310.3 ps        315.7 ps        at most 360 ps
SRAM lead at SS          9.0 to 29.3 ps  -4.6 to 51.6 ps 0 to 40 ps
Hold buffers             4,722           4,587           n/a
======================== =============== =============== ===============

6. Not run or not judged
========================

- The uninterrupted ``make signoff`` of the closing commit (the RTL of
  908dd61 restored): not run. Run 15 is of bf7545f.
- Routing only the nets of a delay cell: not written; a delay cell costs a
  whole-block detailed route, and none was needed in run 15.
- A lower placement density in the south-west quadrant for the detailed
  route's markers: not tried.
- The ring_clk branch that fails the clock slew, and the SRAM feed choice
  of way 1: not traced further.
