.. ----------------------------------------------------------------------------
.. runs.rst : table of Slider-IOAT flow and verification runs
.. ----------------------------------------------------------------------------

==================
Slider-IOAT runs
==================

1. Flow runs
============

The table below lists every flow run on the real RTL. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the flow SDC, placement parasitics, ideal
clocks, 5% OCV and 30 ps setup uncertainty. Utilization is standard-cell area
over the L core less the macros (specification section 10.2). Cells are
counted as sign-off counts them, without taps and fill. Runs 1 to 6 were made
on the working tree before the flow was first committed; run 7 is commit
25ab73b, rebuilt identically from a clean clone by the CI script.

===== ============ ========= ========= ========= ========= ========== ===== ======== ======== ===== =================================
Run   Commit       Box (um)  Stage     WNS (ps)  TNS (ps)  Hold (ps)  GR OF Cells    Util     SLVT  Record
===== ============ ========= ========= ========= ========= ========== ===== ======== ======== ===== =================================
1     before ed3e1 194.40    place     -3124     large     n/a        0     34,939 s 48.3%    8.5%  ``run01_first_trial.rst``
2     before ed3e1 192.24    place     +8.1      0         n/a        n/a   35,721   50.8%    3.7%  ``run01_first_trial.rst``
3     ed3e1a1      192.24    place     -115.6    -525.5    n/a        n/a   42,629   60.5%    4.1%  ``run03_twelve_walkers.rst``
4     53b309a      200.34    dpl fail  n/a       n/a       n/a        n/a   n/a      n/a      n/a   ``run04_corner_blockage.rst``
4b    53b309a      200.34    place     +20.1     0         -12.0      225   42,398   50.6%    4.1%  ``run04_corner_blockage.rst``
5     53b309a      200.34    place     +19.6     0         n/a        73    42,335   50.6%    4.1%  ``run05_channel_density.rst``
5c    53b309a      200.34    cts       +12.0     0         +1.9       n/a   51,475   56.7%    n/a   ``run05_channel_density.rst``
6     e76ddc6      200.34    place     +13.5     0         n/a        n/a   42,284   50.4%    3.6%  ``run07_trial_placement.rst``
7     25ab73b      200.34    place     +3.2      0         n/a        n/a   42,274   50.4%    3.6%  ``run07_trial_placement.rst``
8     2859282      200.34    grt       -24.6     -89.3     +10.0      0     46,514   54.5%    n/a   ``run08_cts_route.rst``
8d    2859282      200.34    drt fail  n/a       n/a       n/a        0     n/a      n/a      n/a   ``run08_cts_route.rst``
9     2859282      200.34    place     +23.9     0         n/a        n/a   42,274   50.4%    3.6%  ``run08_cts_route.rst``
9c    2859282      200.34    cts stop  -262      n/a       n/a        n/a   n/a      n/a      n/a   ``run08_cts_route.rst``
10    3fa2bfd      200.34    cts       +1.9      0         +9.5       n/a   45,906   54.1%    4.2%  ``run10_clock_balance.rst``
10    3fa2bfd      200.34    grt       +0.6      0         +4.6       0     46,031   54.2%    n/a   ``run10_clock_balance.rst``
10    90df128      200.34    final     -75.6     -1789     +2.8       0     46,031   54.2%    4.2%  ``signoff_first.rst``
12    d5f98ba      199.80    place     +10.2     0         n/a        n/a   42,950   51.2%    4.2%  ``run12_freeze.rst``
12    d5f98ba      199.80    cts       +27.9     0         +10.0      n/a   46,644   55.0%    n/a   ``run12_freeze.rst``
12    d5f98ba      199.80    grt       +31.5     0         +10.0      0     46,768   55.0%    n/a   ``run12_freeze.rst``
12d   d5f98ba      199.80    drt stop  n/a       n/a       n/a        0     n/a      n/a      n/a   ``run12_freeze.rst``
13    e36ffca      199.80    grt       +31.5     0         +10.0      0     46,768   55.0%    n/a   ``run12_freeze.rst``
13    e36ffca      199.80    route     -9.4      -34.1     +1.6       0     46,768   55.0%    n/a   ``run12_freeze.rst``
13    8622a24      199.80    eco       +25.6     0         -6.9       0     46,768   55.0%    n/a   ``run12_freeze.rst``
13    37217b4      199.80    eco       +23.0     0         +1.6       0     46,768   55.0%    n/a   ``run14_signoff.rst``
13    821b3e2      199.80    eco       met       0         met        0     46,768   55.0%    n/a   ``run14_signoff.rst``
14    387d6d6      199.80    place     +9.7      0         n/a        n/a   43,041   n/a      4.2%  ``run14_signoff.rst``
14    387d6d6      199.80    cts       +29.9     0         +12.3      n/a   49,661   57.2%    n/a   ``run14_signoff.rst``
14    387d6d6      199.80    grt       +30.4     0         +13.5      0     49,966   57.4%    n/a   ``run14_signoff.rst``
14    387d6d6      199.80    route     -11.4     -40.7     -0.5       0     49,966   57.4%    n/a   ``run14_signoff.rst``
14    821b3e2      199.80    eco       +20.6     0         -0.5       0     49,966   57.4%    4.6%  ``run14_signoff.rst``
14    821b3e2      199.80    final     +20.6     0         +0.3       0     49,966   57.4%    4.6%  ``run14_signoff.rst``
14A   bf7545f      199.80    cts       +30.2     0         +12.3      n/a   49,656   57.2%    n/a   ``run15_closure.rst``
14B   bf7545f      199.80    cts       +30.0     0         +14.3      n/a   49,618   57.2%    n/a   ``run15_closure.rst``
14C   bf7545f      199.80    cts       +29.7     0         +9.0       n/a   49,782   57.3%    n/a   ``run15_closure.rst``
14R   bf7545f      199.80    grt       -16.5     -16.5     +14.8      0     50,187   57.5%    n/a   ``run15_closure.rst``
15    bf7545f      199.80    place     +14.1     0         n/a        n/a   43,034   n/a      4.0%  ``run15_closure.rst``
15    bf7545f      199.80    cts       +30.8     0         +14.1      n/a   49,394   56.8%    n/a   ``run15_closure.rst``
15    bf7545f      199.80    grt       +30.7     0         +14.4      0     49,695   57.0%    n/a   ``run15_closure.rst``
15    bf7545f      199.80    route     +15.2     0         +8.5       0     49,695   57.0%    n/a   ``run15_closure.rst``
15    bf7545f      199.80    eco       +20.7     0         +8.5       0     49,695   57.0%    n/a   ``run15_closure.rst``
15    bf7545f      199.80    final     +20.7     0         +8.5       0     49,695   57.0%    4.0%  ``run15_closure.rst``
16    b1d7f13      199.80    place     +9.7      0         n/a        n/a   43,041   n/a      4.2%  ``run16_closure.rst``
16    b1d7f13      199.80    cts       +30.0     0         +14.3      n/a   49,621   57.2%    n/a   ``run16_closure.rst``
16    b1d7f13      199.80    grt       +30.6     0         +14.1      0     50,111   57.5%    n/a   ``run16_closure.rst``
16    b1d7f13      199.80    route     -4.8      -35.4     +10.2      0     50,111   57.5%    n/a   ``run16_closure.rst``
16    b1d7f13      199.80    eco       +20.5     0         +10.2      0     50,111   57.5%    n/a   ``run16_closure.rst``
16    b1d7f13      199.80    final     +20.5     0         +10.2      0     50,111   57.5%    4.6%  ``run16_closure.rst``
17    41b4504      199.80    final     +20.5     0         +10.2      0     50,111   57.5%    4.6%  ``run17_release.rst``
17c   497b136      199.80    final     +20.5     0         +10.2      0     50,111   57.5%    4.6%  ``run17_release.rst``
18    464a8ac      199.80    final     +20.5     0         +10.2      0     50,111   57.5%    4.6%  ``run18_release.rst``
20    8ea0c29      199.80    final     +20.5     0         +10.2      0     50,111   57.5%    4.7%  ``run20_release.rst``
22    fe54c4c      199.80    final     +20.5     0         +10.2      0     50,111   57.5%    4.7%  ``run22_release.rst``
24    728ea44      199.80    final     +20.5     0         +10.2      0     50,111   57.5%    4.7%  ``run24_release.rst``
25    417530a      199.80    cts       +29.5     0         +14.2      n/a   49,543   57.1%    n/a   ``run25_sram_feed.rst``
25    417530a      199.80    grt       +31.0     0         +15.0      0     49,841   57.3%    n/a   ``run25_sram_feed.rst``
26    19c1928      199.80    cts       +30.2     0         +14.6      n/a   49,540   57.1%    n/a   ``run26_signoff.rst``
26    19c1928      199.80    grt       +29.1     0         +15.0      0     49,840   57.3%    n/a   ``run26_signoff.rst``
26    33dc93f      199.80    final     +19.2     0         +10.4      0     49,841   57.3%    4.7%  ``run26_signoff.rst``
27    24cac16      199.80    grt       +30.4     0         +14.9      0     49,875   57.3%    n/a   ``run27_scan_input_hold.rst``
27    24cac16      199.80    final     +20.4     0         +9.9       0     49,875   57.3%    4.7%  ``run27_scan_input_hold.rst``
29    7fb36c4      199.80    place     -3.6      -3.6      n/a        n/a   43,670   51.6%    19.8% ``run29_rtl_repairs.rst``
29    7fb36c4      199.80    cts       +32.6     0         +14.0      n/a   50,150   57.4%    n/a   ``run29_rtl_repairs.rst``
29    7fb36c4      199.80    grt       +29.6     0         +12.7      0     50,425   57.6%    n/a   ``run29_rtl_repairs.rst``
29    7fb36c4      199.80    final     +29.7     0         +3.1       0     50,425   57.6%    18.1% ``run29_rtl_repairs.rst``
30    2580d2d      199.80    final     +29.7     0         +3.1       0     50,425   57.6%    18.1% ``run30_rebuild.rst``
31    fd3b45c      199.80    final     +29.7     0         +3.1       0     50,425   57.6%    18.1% ``run31_release.rst``
33    ff174ce      199.80    final     +31.8     0         +3.9       0     50,409   57.6%    18.1% ``run33_layout.rst``
F1    911778a      199.80    place     -218.0    -9826     n/a        n/a   46,034   55.6%    6.9%  ``run_final01.rst``
F1a   911778a      199.80    gpl stop  n/a       n/a       n/a        n/a   n/a      n/a      n/a   ``run_final01.rst``
F1b   daad3af      199.80    place     +7.9      0         n/a        n/a   45,627   55.3%    7.0%  ``run_final01.rst``
F1b   daad3af      199.80    cts       +26.2     0         +13.2      n/a   52,178   61.2%    n/a   ``run_final01.rst``
F1b   daad3af      199.80    grt       +24.3     0         +14.1      0     52,525   61.4%    n/a   ``run_final01.rst``
F2    b1d7f13      199.80    place     -25.5     n/a       n/a        n/a   45,160   n/a      6.6%  ``run_final01.rst``
F2    b1d7f13      199.80    cts       +13.7     0         +14.1      n/a   52,025   61.3%    n/a   ``run_final01.rst``
F2    b1d7f13      199.80    grt       +28.6     0         +12.2      0     52,461   61.6%    n/a   ``run_final01.rst``
F3    41b4504      199.80    place     -25.5     -66.6     n/a        n/a   45,160   55.2%    6.6%  ``run17_release.rst``
F3    41b4504      199.80    grt       +28.6     0         +12.2      0     52,461   61.6%    n/a   ``run17_release.rst``
F3    41b4504      199.80    route     -17.0     -508.9    +3.0       0     52,461   61.6%    n/a   ``run17_release.rst``
F3    41b4504      199.80    final     +21.2     0         +3.0       0     52,461   61.6%    6.7%  ``run17_release.rst``
F3c   497b136      199.80    final     +18.2     0         +5.3       0     52,463   61.6%    6.7%  ``run17_release.rst``
F4    464a8ac      199.80    place     -25.5     -66.6     n/a        n/a   45,160   55.2%    6.6%  ``run18_release.rst``
F4    464a8ac      199.80    cts       +15.9     0         +13.6      n/a   52,009   61.3%    n/a   ``run18_release.rst``
F4    464a8ac      199.80    grt       +25.6     0         +13.7      0     52,437   61.6%    n/a   ``run18_release.rst``
F4    464a8ac      199.80    route     -6.9      -238.4    +4.0       0     52,437   61.6%    n/a   ``run18_release.rst``
F4    464a8ac      199.80    final     +13.7     0         +4.2       0     52,438   61.6%    6.6%  ``run18_release.rst``
F5    8ea0c29      199.80    final     +16.0     0         +4.7       0     52,439   61.6%    7.0%  ``run20_release.rst``
F6    a2162ce      199.80    final     +13.7     0         +4.2       0     52,438   61.6%    6.6%  ``run20_release.rst``
F7    fe54c4c      199.80    final     +13.7     0         +4.2       0     52,438   61.6%    6.6%  ``run22_release.rst``
F8    bee72ec      199.80    final     +9.1      0         +3.2       0     52,455   61.6%    7.0%  ``run23_final_balance.rst``
F9    728ea44      199.80    final     +9.1      0         +3.2       0     52,455   61.6%    7.0%  ``run24_release.rst``
F10   33dc93f      199.80    cts       +15.9     0         +13.6      n/a   52,009   61.3%    n/a   ``run26_signoff.rst``
F10   33dc93f      199.80    grt       +25.6     0         +13.7      0     52,437   61.6%    n/a   ``run26_signoff.rst``
F10   33dc93f      199.80    route     -6.9      -238.4    +4.0       0     52,437   61.6%    n/a   ``run26_signoff.rst``
F10   33dc93f      199.80    final     +15.4     0         +2.4       0     52,458   61.6%    7.0%  ``run26_signoff.rst``
F11   7fb36c4      199.80    place     +16.1     0         n/a        n/a   46,098   n/a      4.2%  ``run29_rtl_repairs.rst``
F11   7fb36c4      199.80    cts       -44.8     -44.8     +14.1      n/a   53,022   62.0%    n/a   ``run29_rtl_repairs.rst``
F11   7fb36c4      199.80    grt       +22.2     0         +10.2      0     53,510   62.3%    n/a   ``run29_rtl_repairs.rst``
F11   7fb36c4      199.80    route     -13.1     -70.1     +6.1       0     53,510   62.3%    n/a   ``run29_rtl_repairs.rst``
F11   7fb36c4      199.80    final     +13.1     0         +8.4       0     53,524   62.3%    4.8%  ``run29_rtl_repairs.rst``
F12   2580d2d      199.80    route     -13.1     -70.1     +6.1       0     53,510   62.3%    n/a   ``run30_rebuild.rst``
F12   2580d2d      199.80    final     +17.6     0         +7.9       0     53,524   62.3%    4.8%  ``run30_rebuild.rst``
F13   fd3b45c      199.80    final     +17.6     0         +7.9       0     53,524   62.3%    4.8%  ``run31_release.rst``
===== ============ ========= ========= ========= ========= ========== ===== ======== ======== ===== =================================

"34,939 s" is the synthesized count, as run 1 recorded no placed count. "GR OF"
is the overflow in gcells of a global route (outside the flow before run 8).
Run 10's final row is sign-off's extracted timing; its detailed route ended
with no violation and the sign-off DRC deck passed.
Run 12 stopped in detailed route iteration 1 for memory (12d). Run 13 is
``make signoff`` from a clean clone and matched run 12 exactly through global
route; its route row is the flow's extraction of the routed block (0
detailed-route violations), and its eco row the flow's extraction after the
threshold-swap ECO trial (sign-off also met setup and read hold -6.9 ps at FF), from the same clone pulled to commit 8622a24,
which left 35 nets open. Run 13's later eco rows are the database threshold swap: 37217b4 in the flow's extraction, 821b3e2 at sign-off (setup and hold met at every corner). Run 14 is ``make signoff`` from a clean clone; its final row is sign-off's extracted timing, with 0 detailed-route and DRC violations. Rows 14A to 14C are clock trees built on run 14's placement with the balancing of commit bf7545f (A: late leaves only, B: late leaves and a buffer after early clock gates, C: late leaves and early gates hung from the register tree), and 14R is a global route of run 14's tree with more capacity held back on M2 to M4. Run 15 is ``make signoff`` from a clean clone of bf7545f with tree B; its route row is the ECO's extraction before the threshold swap, its final row sign-off's extracted timing (sign-off failed on the clock-pin slew of two ring node registers). Run 16 is ``make signoff`` from a clean clone of b1d7f13 (the RTL of 908dd61 and the far flip-flop split of the tree stage); its route row is the ECO's extraction before the threshold swap and its final row sign-off's extracted timing (SIGNOFF PASS on a second ``signoff run`` of c56cfb3, after the first failed only on a stale pending row). Run 8's timing is at global route with its parasitics; run 8d is its detailed
route, stopped with 25,000 violations after iteration 0. Run 9 is the placement with the macros moved onto the M4 tracks.
Runs F1 to F1b are the final revision's, built from run 14's floorplan
database. F1 and F1a ran in the shared working tree at commit 911778a,
and F1a's placement region for the large-frame array stopped global
placement.
F1b ran in a clean clone of 1fc6cfc with the final flow files of commit
daad3af, which fix the array's entry flip-flops beside the inside corner.
F2 ran in a clean clone of b1d7f13 (the final RTL patch against the
restored base RTL, and the far flip-flop split), beside run 16.
Run 17 is ``make signoff`` of both revisions from a clean clone of
41b4504; its base rows repeat run 16's at every stage, and F3 is its final
revision (the place row's utilization is the floorplan check on its
placed block). Run 17c is ``make signoff`` of 497b136 resumed on run 17's
build folder, which redid the ECO and later steps of both revisions; its
final rows are sign-off's extracted timing (base SIGNOFF PASS once its
views were committed; final failed on the clock-pin slew of two
registers). Run 18 is ``make signoff`` of both revisions from a clean clone
of 464a8ac, the release run; its base rows repeat run 17c's, and F4 is its
final revision, whose tree joins far flip-flops to a split buffer beside
them (the route row is the ECO's extraction before the threshold swap, the
final row sign-off's extracted timing).
Run 20 is ``make signoff`` of both revisions from a clean clone of 8ea0c29,
whose ECO balances the clock again on the extracted block; its rows before
the ECO repeat run 18's. Its base row is signed off. F5 is its final
revision, which met every clock target and failed sign-off on slew at FF
(net8933, 328.2 ps against 320), so a2162ce takes the balance out of the
final revision's ECO again. F6 (run 21) is ``make signoff-final`` of
a2162ce on run 20's build, which redid the final revision's ECO without the
balance and rebuilt run 18's final block (F4) exactly.
Run 22 is ``make signoff`` of both revisions from a clean clone of
fe54c4c, release 1.1, on a machine that had not built the project before.
Its base row repeats run 20's and its final row (F7) run 18's (F4), every
sign-off figure equal.
F8 (run 23) is ``make signoff-final`` of bee72ec on a copy of run 22's
build, whose final ECO takes the clock balance again and splits wide nets
near their slew limit; its row is sign-off's extracted timing.
Run 24 is ``make signoff`` of both revisions from a clean clone of
728ea44, release 1.2. Its base row repeats run 22's and its final row (F9)
run 23's (F8), every sign-off figure equal. Run 25 is the base revision
with a feed buffer for each late SRAM clock buffer (branch ``sram-feed``,
whose commits are not in this repository), built from run 22's placement.
Run 26 is ``make signoff`` of both revisions from a clean clone of the
main line after release 1.2, with the feed buffers on it (313108c); it
was moved to 33dc93f before the base's ECO, and its final revision's
stages after global route (F10) ran in a second ``make signoff-final``
after a stop. Run 27 rebuilt the base from run 26's tree stage with the
scan inputs' hold margin of 24cac16. The final rows of runs 26 and 27 are
sign-off's extracted timing. Run 29 is ``make signoff`` of both revisions
from a clean clone of 7fb36c4, the RTL repairs, with the flow unchanged;
F11 is its final revision, whose final row is sign-off's extracted timing
of a block that failed sign-off on slew at two hold delay cells.
Run 30 is ``make signoff`` of both revisions from a clean clone of
2580d2d, which places each hold delay cell of the ECO beside its endpoint
pin, on a machine that had not built the project before. Its base rows
repeat run 29's at every stage, and only the final row is listed. F12 is
its final revision, whose stages before the ECO repeat F11's and whose
final row is sign-off's extracted timing of the signed-off block.
Run 31 is ``make signoff`` of both revisions from a clean clone of
fd3b45c, release 1.3, which holds the views of runs 29 and 30. Its rows
repeat run 30's at every stage, and F13 is its final revision.
Run 33 is the first layout with the flow of ff174ce, whose tree stage and
ECO judge the SRAM clock pins at SS and FF; its base block is that of the
committed base views. Only its final row is listed.
F14 is its final revision (``run33_layout.rst``, section 3).
Run 34 is the first run with the route check (specification section
11.8), from a clean clone on a new machine; it took the final revision
through its detailed route and route check and no further, so it has no
row (``run34_route_check.rst``).

``clock_tree_history.rst`` follows the clock tree, the post-route ECO and
the timing margins through these runs.

2. Verification runs
====================

The table below lists the verification runs that decided something.

===================  =======  ================================================================  ==========================
Run                  Commit   Result                                                            Record
===================  =======  ================================================================  ==========================
Murphi models        97ee20e  Both pass; message model found a parked-forever request           ``model_murphi.rst``
Function (sign-off)  e76ddc6  design, bench, coverage, mutants PASS; 7 survivors                ``function_first.rst``
Function (sign-off)  cbb7822  12 runs; mutants 29 of 30 and 19 of 20; 2 survivors unobservable  ``function_survivors.rst``
===================  =======  ================================================================  ==========================
