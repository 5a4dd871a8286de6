.. ----------------------------------------------------------------------------
.. clock_tree_history.rst : clock tree, ECO and margin history by run
.. ----------------------------------------------------------------------------

===========================================
Clock tree, ECO and timing margin history
===========================================

The Slider-IOAT specification, sections 10.5 and 11, describes the clock
tree, the post-route ECO and the timing margins as they are built in
release 1.2. This record keeps the runs that led to them, with their
figures. Each run's own record holds its logs and tables.

1. Leaf repair
==============

The step that gives far flip-flops a buffer of their own comes from run
15. The ring node's write-data registers sit beside the ring ports on both
the south and north edges, and one leaf of run 15 held five of them at the
north edge and two 89 um away, whose clock pins saw 85.3 ps of slew at TT
against 60 ps.

The final revision's step that joins a flip-flop to a nearby split buffer
comes from run 17c. There two walker table registers 39 um from their leaf
buffer, just inside the 40 um limit, sat 1 um from a split buffer of the
same parent net and saw 61.4 ps of slew at TT. With the step, run 18's tree
stage moved 44 flip-flops, and the worst register clock pin read 54.9 ps at
TT. The base revision's tree was left without the step, so that its
database stays as signed off.

2. Balance at the tree stage
============================

The tree builder hangs the clock gates high in the tree with only their own
subtree below, and in run 14 their registers arrived 30 to 45 ps early.
The buffers after early gates and the branch buffers for late leaves were
tried on run 14's placement (trees 14A to 14C) and built into run 15 (tree
B). Run 14 had 4,722 hold buffers, 9.5% of its cells. Tree B, with 67.2 ps
of skew at SS in place of run 14's 96.6 ps, needed 4,665, so most hold
buffers serve the SRAM inputs and short paths rather than skew.

3. Balance in the ECO
=====================

Run 18 (release 1.0) missed the clock targets in both revisions. On run
18's final block the tree stage's placement estimates missed the extracted
arrivals by 7 ps (one standard deviation) and by up to 34 ps on one
register, and not evenly: the large-frame entries' gated branches, in the
crowded south-west corner, came out about 15 ps later against the other
gated branches than estimated. The route again from global route moved the
same block's register arrivals by 0.9 ps (one standard deviation) and at
most 7 ps, which set the ECO's balance target of 50 ps against the 60 ps
limit. Its ways 0 to 3 were 21.8 to 26.0 ps ahead of the mean at SS and
0.7 to 4.6 ps at FF, which set the ECO's threshold of 25 ps for the SLVT
twin of an SRAM clock driver.

Run 20 took the balance into the ECO of both revisions. On the base block
it swapped 55 clock buffers and the drivers of ways 0 to 3, and the plan
kept every wire. The base's clk skew fell from 74.4 to 56.6 ps at SS and
from 62.8 to 56.9 ps at FF. The ECO's swap for clock-pin slew, which runs
after the balance, made the earliest leaf 6.8 ps earlier again, so the
routed skew is 56.6 ps rather than the balance's 49.8 ps. The drivers' SLVT
twins brought only ways 1 to 3 into the window, and only at SS.

In run 20's final revision, without the split of wide nets, the balance
swapped 194 clock buffers and the drivers of ways 0 to 6, gave way 7 a
BUFx6f, and met every clock target (clk skew 51.0 ps at SS and 45.2 ps at
FF). The route again from global route that its new cells needed left
net8933, which a BUFx10 drives to 122 gates, at 328.2 ps of slew at FF
against 320 ps, where the ECO's extraction had read 289 ps, and sign-off
failed. Commit a2162ce took the balance out of the final revision's ECO
again, and run 21 and release 1.1 (run 22) rebuilt run 18's final block.

Run 23 took the balance back into the final revision's ECO together with
the split of wide nets (section 5). It met every clock target on the
routed block (clk skew 50.5 ps at SS and 44.8 ps at FF, every SRAM clock
pin 4.5 to 34.5 ps ahead of the mean) and passed sign-off's slew checks,
while the worst clock-pin slew at TT rose from 54.9 to 59.7 ps. Release 1.2
(run 24) rebuilt that block with every sign-off figure equal.

The base revision's SRAM clock lead has had three attempts. In run 18 the
tree stage refused way 0's earlier nets, since each delayed its other sinks
by 10.6 and 13.1 ps against a limit of 10 ps. In run 20 the ECO's SLVT
twin for the drivers of ways 0 to 3 brought ways 1 to 3 into the window at
SS only. Run 25, which is not part of release 1.2, gives each late SRAM
clock buffer a feed buffer of its own (Run 25: feed buffers for the base's
SRAMs).

The clock figures of each release are given in the table below, from
``make clock-report`` and sign-off's clock-pin slew. Release 1.1 holds run
20's base block and run 18's final block, and release 1.2 run 20's base
block and run 23's final block.

================================ =========================== =========================== ===========================
Figure                           Release 1.0 (run 18)        Release 1.1 (run 22)        Release 1.2 (run 24)
================================ =========================== =========================== ===========================
Base clk skew, SS / FF           74.4 / 62.8 ps              56.6 / 56.9 ps              56.6 / 56.9 ps
Base ring_clk skew, SS / FF      32.6 / 26.4 ps              32.6 / 26.4 ps              32.6 / 26.4 ps
Base clk mean insertion, SS      312.1 ps                    311.4 ps                    311.4 ps
Base SRAM lead, SS               -44.6 to 33.3 ps            -25.4 to 32.6 ps            -25.4 to 32.6 ps
Base SRAM lead, FF               -40.4 to 21.4 ps            -33.7 to 21.2 ps            -33.7 to 21.2 ps
Base clock-pin slew, TT          54.0 ps                     54.0 ps                     54.0 ps
Final clk skew, SS / FF          72.1 / 52.8 ps              72.1 / 52.8 ps              50.5 / 44.8 ps
Final ring_clk skew, SS / FF     29.1 / 24.2 ps              29.1 / 24.2 ps              29.0 / 24.1 ps
Final clk mean insertion, SS     354.3 ps                    354.3 ps                    350.5 ps
Final SRAM lead, SS              21.8 to 53.7 ps             21.8 to 53.7 ps             25.4 to 34.5 ps
Final SRAM lead, FF              0.7 to 28.7 ps              0.7 to 28.7 ps              4.5 to 19.2 ps
Final clock-pin slew, TT         54.9 ps                     54.9 ps                     59.7 ps
================================ =========================== =========================== ===========================

Runs 26 and 27 build the blocks of the views committed after release 1.2.
Run 26's base block, with the feed buffers on ways 0 to 3, met every clock
target, the SRAM lead among them, and run 27 rebuilt it from the same tree
stage with the scan inputs' hold margin. In run 26's final revision the
ECO's clock-pin guard at TT swapped one driver and split replay buffer
slot 2's gated leaf, and sign-off's clock-pin slew fell from 59.7 to
53.4 ps. Their figures are given in the table below, from the own clock
report and sign-off.

================================ =========================== =========================== ===========================
Figure                           Run 26                      Run 27                      Committed views
================================ =========================== =========================== ===========================
Base clk skew, SS / FF           50.3 / 44.6 ps              49.4 / 45.0 ps              run 27
Base ring_clk skew, SS / FF      40.2 / 32.9 ps              41.3 / 33.6 ps              run 27
Base clk mean insertion, SS      313.3 ps                    312.4 ps                    run 27
Base SRAM lead, SS               25.8 to 31.9 ps             25.1 to 32.6 ps             run 27
Base SRAM lead, FF               8.8 to 18.1 ps              8.2 to 19.1 ps              run 27
Base clock-pin slew, TT          53.6 ps                     53.2 ps                     run 27
Final clk skew, SS / FF          49.8 / 43.6 ps              not built                   run 26
Final ring_clk skew, SS / FF     29.2 / 24.3 ps              not built                   run 26
Final clk mean insertion, SS     351.1 ps                    not built                   run 26
Final SRAM lead, SS              26.2 to 35.1 ps             not built                   run 26
Final SRAM lead, FF              4.7 to 19.5 ps              not built                   run 26
Final clock-pin slew, TT         53.4 ps                     not built                   run 26
================================ =========================== =========================== ===========================

The base's ring_clk skew at SS reads about 41 ps in runs 26 and 27
against 32.6 ps in release 1.2, within the 60 ps limit. The cause was not
traced.

Runs 29 and 30 build the blocks of the RTL repairs with the same flow.
Run 30's base block repeats run 29's, and its final block differs from
run 29's only in where the ECO put its five hold delay cells. In the base
block the ECO gave the drivers of ways 0 to 3, 11.5 to 19.6 ps ahead at
SS, their SLVT twins, which brought them to 23.8 to 31.3 ps at SS, while
ways 0, 2 and 3 stay 0.3 to 4.0 ps behind the mean at FF. The figures are
given in the table below, from the own clock report and sign-off.

================================ =========================== =========================== ===========================
Figure                           Base, runs 29 and 30        Final, run 29               Final, run 30
================================ =========================== =========================== ===========================
clk skew, SS / FF                49.9 / 46.7 ps              50.4 / 48.8 ps              48.9 / 47.6 ps
ring_clk skew, SS / FF           50.8 / 40.1 ps              31.5 / 26.5 ps              31.1 / 26.0 ps
clk mean insertion, SS           316.3 ps                    352.2 ps                    352.8 ps
SRAM lead, SS                    23.8 to 33.1 ps             11.5 to 30.1 ps             12.2 to 31.1 ps
SRAM lead, FF                    -4.0 to 20.7 ps             1.8 to 17.2 ps              2.7 to 17.9 ps
Clock-pin slew, TT               40.8 ps                     45.3 ps                     45.7 ps
================================ =========================== =========================== ===========================

4. Repair margins and the ECO
=============================

The flow's repair margins were set from run 13, the first routed run of
the frozen RTL. Setup read 41 ps worse on the extracted block than at
global route (76 ps in run 10), hold at FF fell by 8.4 ps, and slew read up
to 25% over its estimate (``place7449/A`` at 401.7 ps at SS).

The ECO reads the flow's SDC again on the extracted block because of run
14. The reference register of the port budgets is chosen when the SDC is
read, and run 14's routed block kept the register chosen at the tree stage
from placement estimates, whose extracted FF arrival sits below the mean.
``qui_purge_valid`` to ``u_purge.command_valid`` therefore read -0.5 ps of
hold in the flow and +0.3 ps at sign-off. Read again on the extracted
block, the flow gives +1.0 ps. The remaining 0.7 ps comes from choosing the
register with both corners loaded, where sign-off loads one corner at a
time, and the ECO's hold target of 1 ps covers it.

A plan with new cells goes onto the global-route database and the whole
block is routed again, because in run 17b, on run 17's build folder, the
router stopped on a pin without an access point when the routed block
itself was routed again with two new cells in it.

5. Slew
=======

The slew buffer of the ECO comes from the final revision's run 17, which
left two nets over the limit after the threshold swap: a BUFx6f driving 98
gates over 35 um (337 ps at FF) and a scan flip-flop driving 58 um of wire.
Run 17's final revision also failed sign-off on two walker table clock pins
at 62.5 ps at TT, which read 70.6 ps at SS, and the SLVT twin for the
driver of any register clock pin over 65 ps at SS came from them. The same
run's floorplan check failed on a scan flip-flop that the slew swap had
made SLVT, and flip-flops, latches and clock gates have kept LVT since.

The split of wide nets comes from run 20, whose route again from global
route lengthened net8933 from 289 to 328 ps at FF, by 13%. In run 23 five
nets were split, net8933 into four groups, and the block met every slew
limit. Run 24 made the same plan.
