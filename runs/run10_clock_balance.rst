.. ----------------------------------------------------------------------------
.. run10_clock_balance.rst : balanced clock tree and the first routed block
.. ----------------------------------------------------------------------------

======================================================
Run 10: balanced clock tree and the first routed block
======================================================

Run 10 took run 9's placement (macros on the M4 tracks) through a rebuilt
clock tree, global and detailed route, the final report and GDS, on the flow
files of commit 3fa2bfd. Run 9's tree had been stopped in setup repair at
-262 ps on ``mem_rready``, the late north strip of run 8 made worse.

Cause
=====

Trees were built from run 9's placement in a scratch session with no repair,
and each register's clock arrival read at the slow corner. The stock tree
spread clk from 324 to 746 ps. Tracing the latest register,
``u_purge.command_operand[7]``, back to the pin gave::

    clkbuf_leaf_105_clk_regs  at ( 60.4, 196.6)  out 745.6 ps, 11 sinks
    clkbuf_5_31__f_clk_regs   at ( 60.2,  98.5)  out 308.6 ps, 14 sinks over 55.4 x 99.4 um
    clkbuf_4_15_0_clk_regs    at ( 57.0,  91.5)  out 277.4 ps

The tree builder's obstruction handling had moved the branch points of the
north-west quadrant, which fall on the 84 um tall macros of ways 0 to 3, to
the macros' south ends. One BUFx12 at y = 98.5 um then drove the leaves of
the whole strip north of the macros, 100 um away, and its net took 437 ps.
``-balance_levels`` changed nothing. With ``-no_obstruction_aware`` the
branch points land on the macros and the legalizer moves them at most 8 um
into the channel beside them: the spread fell to 324 to 520 ps.

The rest of the tail came from the SRAM clock pins. Each takes 25 fF, as much
as 25 flip-flops, and the old rule hung it on the net above its partner's
leaf, whose driver was up to 90 um away. The three north-west macros on
``clknet_5_31`` made that net's leaves late again.

Fix
===

``flow/config.mk`` gives the tree builder ``-no_obstruction_aware``.
``flow/cts_repair.tcl`` puts a BUFx12 beside each SRAM clock pin and feeds it
from the ancestor net, among three, that clocks the macro nearest 30 ps ahead
of the mean without delaying that net's other sinks by more than 10 ps.
``flow/cts_balance.tcl`` moves any leaf buffer still 40 ps past the mean to a
branch buffer of its own (none in this run).

================================ ================ ================ =================
Figure (SS, placement RC)        Stock tree       No obstruction   Run 10
================================ ================ ================ =================
clk arrival, min to max          324 to 746 ps    324 to 520 ps    309 to 399 ps
clk arrival, mean                373 ps           366 ps           348 ps
SRAM clock pins                  up to 470 ps     up to 470 ps     316 to 346 ps
Setup before repair              -565 ps          -337 ps          -224 ps
================================ ================ ================ =================

The first two columns are scratch trees with the SRAMs on the old rule, read
with the flow's derates; the last is ``make clock-report`` on
``4_cts.odb``, which removes them. The worst path before repair was the clock
gate enable of ``u_table_walker.u_gate_completion``, fed by the combined
reset through its buffer tree; repair took it to +2.9 ps.

Results
=======

========================= ================= ================= ===========
Stage                     Setup SS / FF     Hold SS / FF      Cells
========================= ================= ================= ===========
Clock tree (repaired)     +1.9 / +120.8 ps  +11.2 / +9.5 ps   45,906
Global route              +0.6 / +173.3 ps  +27.4 / +4.6 ps   46,031
========================= ================= ================= ===========

The tree stage took 12 minutes, of which repair took 92 seconds (run 9:
stopped after an hour). Global route had no overflow (M2 40.4%, M3 47.2%).
Utilization over the L is 54.1% after the tree. ``make clock-report`` on the
tree: clk skew 90.4 ps at SS and 63.7 ps at FF against the project's 60 ps,
ring_clk 40.7 and 37.5 ps. The earliest registers are the request queue
entries behind their clock gates (309 ps), the latest the channel input
register ``u_request_queue.in_key`` (399 ps).

Detailed route iteration 0 ended with 23,854 violations in 34 minutes on six
threads, mostly M2 end-of-line keep-out (5,502) and recheck markers, with no
off-track pin warning (run 8: DRT-0419 on every pin of ways 4 to 7).
