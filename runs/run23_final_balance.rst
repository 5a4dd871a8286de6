.. ----------------------------------------------------------------------------
.. run23_final_balance.rst : final revision's clock balance with split nets, run 23
.. ----------------------------------------------------------------------------

===========================================================
Run 23: the final revision's clock balance with split nets
===========================================================

Run 23 is ``make signoff-final THREADS=12`` of commit bee72ec in a clean
clone whose ``build/`` folder was a copy of run 22's, taken once run 22's
final revision had routed (15:43) and before its ECO wrote anything. It
was started at 16:50:25, once run 22's ECO route had ended, so that two
detailed routes never ran together, and it ended at 18:48:08 (1 h 58 min)
with exit status 2: sign-off failed on its rebuilt check alone, since the
committed final views were run 18's, and every own check passed.

Commit bee72ec differs from release 1.1 (fe54c4c) in the ECO alone. The
final revision's ECO takes the clock balance of ``flow/eco_clock.tcl`` again
(``ECO_CLOCK_ARGS``), and ``flow/eco_split.tcl`` splits every signal net of
16 loads or more whose slew in the ECO's extraction exceeds 85% of the
320 ps limit: the loads, sorted along the longer side of their bounding
box, go in two or more groups of at most 32, each behind a BUFx6f at the
group's centre. The split exists because run 20's balance, without it,
failed sign-off on net8933 (122 loads, 289 ps in the ECO's extraction and
328.2 ps at FF after the route again, against 320). The stamps redid the
base revision's ECO, whose inputs now name ``eco_split.tcl``; its plan of
66 swaps was run 22's.

Before the run, the final ECO's plan was made once by hand on the same
copy, with the recipe's command, while run 22's own ECO route ran; it was
the plan that the run then made again.

1. ECO
======

The ECO's figures are given in the table below (SS without derating for
the clock, both corners for timing, from ``5_4_eco.log``).

=============================== =========================================================
Figure                          Run 23
=============================== =========================================================
clk before                      318.6 to 389.9 ps (71.3 ps)
clk after the balance           318.6 to 368.2 ps (49.6 ps), 194 clock buffers to SLVT
SRAM clock pins                 drivers of ways 0 to 6 to SLVT; way 7 a BUFx6f, 26.6 ps ahead
Setup, extracted                -6.9 ps before, +20.3 ps after 47 setup swaps
Slew after the swaps            7 pins over on one net (a walker flip-flop's QN), a BUFx12f
Split nets                      net9700 (66 loads, 3 groups), net8933 (122, 4), net9548
                                (66, 3), net8406 (43, 2), net8956 (98, 4)
Nets over 272 ps left           16 with fewer than 16 loads
Plan                            250 threshold swaps, 1 slew buffer, 1 SRAM clock buffer,
                                16 split buffers
Route again from global route   17:00:04 to 18:11:36 (1 h 12 min), 0 violations, 23.9 GB
=============================== =========================================================

2. Sign-off
===========

Sign-off in the run read::

    FAIL  rebuilt      0 of 4 items passed, 1 s
    SIGNOFF FAIL slider_ioat_final (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

Every other group passed, electrical included: no pin over its slew limit
at any corner or mode. Run 23's four final views (LEF and the SS, TT and FF
Liberty) were committed, and ``signoff run --release`` of the final
configuration on run 23's build, from the same clone, read::

    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

3. Figures
==========

The sign-off figures are given in the table below (``runs/signoff.csv``,
which ``--record`` wrote in the run, and ``report.json``), beside release
1.1's final block.

==================== ======================================= =======================================
Figure               Run 23                                  Release 1.1 (run 22)
==================== ======================================= =======================================
Setup at SS          +9.1 ps                                 +13.7 ps
Hold SS / TT / FF    +9.7 / +9.7 / +3.2 ps                   +4.2 / +10.9 / +4.3 ps
Clock-pin slew, TT   59.7 ps                                 54.9 ps
Port skew, worst     23.6 ps                                 35.2 ps
IR drop, worst rail  1.00% (7.02 mV)                         1.01% (7.04 mV)
Power                85.4 mW                                 85.3 mW
Cells placed         52,455                                  52,438
Wire, vias           571,737 um, 657,220, 0 violations       571,555 um, 0 violations
Mutants              28 of 30, 18 of 20 in control           28 of 30, 18 of 20 in control
==================== ======================================= =======================================

4. Own checks
=============

=============================== ======================================
Check                           Run 23
=============================== ======================================
Floorplan against the base      pass: die, core, rows, pins, macros, supply
Utilization over the L          61.6% routed
Vt                              SLVT 7.0% of 52,323 cells routed
Reset simulation                26 of 26
Scan shift                      16 chains (696, 697, 434)
clk skew SS / FF                50.5 / 44.8 ps
ring_clk skew SS / FF           29.0 / 24.1 ps
clk mean insertion SS / FF      350.5 / 212.6 ps
SRAM lead SS                    25.4 to 34.5 ps (way 7 25.4 ps)
SRAM lead FF                    4.5 to 19.2 ps
=============================== ======================================

The rows ``final_clock_skew`` and ``final_sram_clock_lead`` are taken out
of ``signoff/pending``. ``make test-views-check`` on run 23's final views,
after the run, saw the views check reject each of the seven damaged views.

5. Not run or not judged
========================

- No single clean ``make signoff`` has built this block; release 1.1
  (run 22) holds run 18's final block.
- The balance and the route again cost 4.6 ps of setup and 1.1 ps of hold
  at FF, and the worst clock-pin slew at TT rose to 59.7 ps against 60;
  the ECO's clock-slew guard acts at 65 ps at SS, which did not flag it.
- The split's setup check runs on the new nets without parasitics, as the
  delay cells' does; the extraction after the route settles them.
