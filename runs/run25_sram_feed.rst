.. ----------------------------------------------------------------------------
.. run25_sram_feed.rst : base SRAM clock feed buffers, run 25
.. ----------------------------------------------------------------------------

==========================================
Run 25: feed buffers for the base's SRAMs
==========================================

Run 25 is the third attempt at the base revision's SRAM clock lead
(``sram_clock_lead`` in ``signoff/pending``). In release 1.1 (run 22) lookup
way 0 was clocked 25.4 ps after the flip-flops' mean at SS and ways 0 to 3
9.7 to 33.7 ps after it at FF, against a window of 0 to 40 ps ahead
(Slider-IOAT specification, section 10.5).

1. Cause
========

The tree stage hangs each SRAM clock buffer on the net above its partner
flip-flop's leaf, or on one of the two nets above that, choosing the one
that lands the macro nearest 30 ps ahead of the mean without delaying that
net's other sinks by more than 10 ps. Run 22's tree stage chose as given in
the table below (``4_1_cts.log``, placement estimates, target 326.3 ps).

======== ===================== ============== ======================================
Way      Net chosen            Arrival        Earlier nets refused
======== ===================== ============== ======================================
0        ``clknet_branch_1``   383.0 ps       ``clknet_3_7_0`` (+10.6 ps on others),
                                              ``clknet_2_3_0`` (+13.1 ps)
1        ``clknet_3_7_0``      347.4 ps       ``clknet_2_3_0`` (+11.6 ps)
2        ``clknet_3_7_0``      356.4 ps       ``clknet_2_3_0`` (+12.6 ps)
3        ``clknet_3_7_0``      361.3 ps       ``clknet_2_3_0`` (+13.8 ps)
======== ===================== ============== ======================================

The macros' clock buffers sit at the north ends of ways 0 to 3 (y 189 to
191 um), 65 um and more from the drivers of ``clknet_3_7_0`` (35.8, 124.7)
and ``clknet_2_3_0`` (49.8, 91.5). Hung directly on an earlier net, a
buffer adds that wire to the net and delays its other sinks, so the limit
refused every net that would have clocked the ways early enough. The
routed block kept that order (way 0 25.4 ps late at SS, after the ECO's
SLVT twin for its driver) and lost more at FF, where the wire does not
speed up as the register paths' cells do.

2. Change
=========

Run 25 was made on a branch, ``sram-feed`` (commits 8a6def9, 417530a and
6438f37), which never reached the main line, so those commits are not in
this repository. The change gives ``flow/cts_repair.tcl`` a feed
buffer. Where no net up the partner's path lands a macro within
``CTS_SRAM_FEED`` ps of its target, a buffer of its own is tried on each of
those nets, placed beside the net's sink nearest the macro's buffer, so the
net carries one more input and no long wire. Each of BUFx2, BUFx3, BUFx4,
BUFx6f and BUFx12 is timed, and the size that lands the macro nearest the
target, within the same 10 ps limit on the net's other sinks, is kept when
it beats the best net without a feed. Run 25 set ``CTS_SRAM_FEED = 10``
for the base revision and left it empty for the final revision, whose SRAM
clocks met the window in run 23.

The change is on the main line as commit 313108c, made again from this
description, with ``CTS_SRAM_FEED = 12`` for the base revision so that
way 7, which run 25 fed for an error of 10.2 ps, keeps its direct net
(section 5). Run 26 (``run26_signoff.rst``) builds it.

3. Tree stage and global route
==============================

Run 25 ran ``make grt`` of the branch's commit 417530a in a clean clone whose ``build/`` held
run 22's base synthesis, floorplan and placement (whose inputs the change
leaves alone), adopted with ``make stamps``. The tree stage added five feed
buffers (``4_1_cts.log``).

======== ===================== ========== ============== =================
Macro    Net                   Feed       Arrival        Others later by
======== ===================== ========== ============== =================
Way 0    ``clknet_2_3_0``      BUFx3      326.0 ps       0.7 ps
Way 1    ``clknet_2_3_0``      BUFx4      323.7 ps       0.6 ps
Way 2    ``clknet_2_3_0``      BUFx6f     322.9 ps       1.2 ps
Way 3    ``clknet_2_3_0``      BUFx12     329.9 ps       1.2 ps
Way 7    ``clknet_3_3_0``      BUFx6f     327.9 ps       1.3 ps
======== ===================== ========== ============== =================

Way 7's best net missed its target by 10.2 ps, just over the limit, so it
took a feed too.

``make clock-report`` on the tree stage's database (placement estimates,
clock wires on M5) is given in the table below beside run 22's tree
stage, read the same way.

=============================== ================================ ================================
Figure                          Run 22, tree stage               Run 25, tree stage
=============================== ================================ ================================
SRAM lead SS                    -39.8 to 30.8 ps (ways 0, 2, 3   23.9 to 31.2 ps
                                miss)
SRAM lead FF                    -34.7 to 18.8 ps (ways 0 to 3    9.2 to 16.9 ps
                                miss)
clk skew SS / FF                67.2 / 49.9 ps                   64.9 / 52.1 ps
clk mean insertion SS           343.0 ps                         343.0 ps
=============================== ================================ ================================

The post-route ECO balances the clock skew again on the extracted block,
as in run 22. The global route summaries are given in the table below.

=================== ============== ==============
Figure              Run 22         Run 25
=================== ============== ==============
Cells               50,111         49,841
Hold buffers        4,998          4,724
Setup SS            +30.6 ps       +31.0 ps
Hold SS / FF        +29.3 / +14.1  +16.6 / +15.0
Overflow            0              0
=================== ============== ==============

4. Detailed route
=================

``make signoff-base THREADS=6`` in the same clone started its detailed
route at 23:01, once run 24's last detailed route had ended. At 23:49, in
its second iteration, the kernel's out-of-memory handler killed it
(``Killed process 1608 (openroad.bin) ... anon-rss:22158316kB``), since run
24's two ``signoff run --release`` runs had been started beside it at
23:37. ``make final`` started it again at 00:01, and it ended at 01:01
(1 h 0 min at 12 threads, beside the ``--release`` runs and a CI run).

The ECO's extraction of the routed block at SS, without derating, read the
SRAM clock leads given in the table below (``5_4_eco.log``). Pins that the
ECO leaves alone, 25 to 35 ps ahead, are not listed by it.

======== =========================== ==================================================
Macro    Lead before the ECO         ECO action
======== =========================== ==================================================
Way 0    15.1 ps                     driver to SLVT, 26.2 ps
Way 2    20.6 ps                     driver to SLVT, 31.6 ps
Way 7    36.5 ps                     a BUFx12 ahead of its buffer, 15.6 ps
Others   25 to 35 ps                 none
======== =========================== ==================================================

Every SRAM clock pin of the routed block was therefore 15.1 to 36.5 ps
ahead of the mean at SS, inside the window, where run 22's way 0 was 25.4
ps late. The balance swapped 32 clock buffers for a skew of 50.0 ps (run
24: 55 for 49.8 ps). Way 7's 36.5 ps exceeds the ECO's 35 ps action limit,
so the ECO placed a buffer for it, which needs the block routed again from
global route. Run 25 was stopped there at 01:05, so the FF corner, sign-off
and the own checks of the routed block were not run.
5. Not run or not judged
========================

- The FF corner of the routed block, the route again that way 7's ECO
  buffer needs, sign-off and the own checks. Way 7 took its feed for an
  error of 10.2 ps against the limit of 10 ps and ended 36.5 ps ahead, so
  a limit of 12 ps would keep its release 1.2 clock and avoid the route
  again.
- Hold and the clock-pin slew of the feed nets after routing, and the
  post-route ECO's clock balance on a block with feed buffers.
- The change was on branch ``sram-feed`` and is not in release 1.2. It
  changes the base revision's clock tree, so adopting it needs a clean
  ``make signoff`` of both revisions. Commit 313108c puts it on the main
  line with a limit of 12 ps, and run 26 builds it.
