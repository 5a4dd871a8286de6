.. ----------------------------------------------------------------------------
.. run24_models.rst : timing models against run 24's routed blocks
.. ----------------------------------------------------------------------------

==============================================
Run 24 blocks: timing models against the block
==============================================

The Slider-IOAT integration notes, sections 4.3 to 4.5, had found the
Liberty models of release 1.2 optimistic, late at some outputs by up to
90.9 ps at SS and in hold by up to 187.7 ps, with the input arcs never
compared. These runs trace the causes on the routed blocks of run 24
(release 1.2), change the view writer and add a check of the models to
``make views``.

1. What was run
===============

Copies of run 24's ``6_final.odb``, ``6_final.spef``, ``6_final.v`` and
``6_final.gds`` of both revisions were the inputs, with ``VIEWS_RESULTS``,
``VIEWS_OUT`` and ``STAMP_DIR`` on a build folder of their own:

- ``make -j3 views`` (base) and ``make -j2 views VIEWS_REVISION=final``,
  9 min 50 s and 16 min 30 s beside other runs, and ``make views`` for the
  base once more at commit f6f6e70 after a fix to ``check_views.py``, which
  ran only the checks (23 s). Both revisions passed ``check_views.py`` and
  the models' check at SS, TT and FF. With the SS model damaged as in the
  model case below, ``make views`` failed on the models' check alone.
- ``make test-views-check`` for both revisions, which rejected all eight
  damaged views of each, the model case by 20.0 ps.
- The models' check on run 24's own models, as ``make signoff`` wrote them
  with the writer of commit 728ea44, against the same block slacks.
- The block slacks and the check once more at SS for each revision with
  the sign-off SDC's ``BUFx4_ASAP7_75t_L`` kept on every input in both
  runs, outside ``make views``.

2. Cause
========

OpenSTA adds an output pin's own capacitance to the load before it reads a
clock-to-output table. ``write_timing_model`` gave each output pin its net
inside the block (up to 45.3 fF), so the earlier reading of the tables at
10 fF alone made the late gaps of 63.9 to 90.9 ps. As OpenSTA reads them,
the late arrival at 10 fF differed from the block by -11.4 to +25.7 ps at
SS. The real faults lie elsewhere, and the per-pin figures below (SS, ps,
the later of rise and fall, slews at 10 fF, the model read at the pin's own
capacitance plus the load) show the first of them: the tables change with
load only by the last cell's table, so the wire after it keeps its delay at
10 fF, and the transition is the cell's, not the port's.

================= ======== ======== ============ ============ ============ ============ ========== =========
Output            Revision Pin (fF) Model, 10 fF Block, 10 fF Model, 40 fF Block, 40 fF Model slew Port slew
================= ======== ======== ============ ============ ============ ============ ========== =========
``mem_araddr[4]`` base     25.2     526.2        525.8        602.5        617.9        207.5      255.9
``scan_out[2]``   base     35.2     530.5        530.4        606.7        641.5        262.7      413.1
``scan_out[14]``  base     45.3     568.4        583.4        606.5        703.3        167.6      466.7
``scan_out[13]``  final    40.8     621.6        634.4        672.2        737.4        211.2      392.1
``scan_out[14]``  final    44.3     636.5        653.3        679.5        823.7        186.9      562.3
``qui_ack``       base     0.4      666.9        691.6        689.0        716.4        24.4       25.4
================= ======== ======== ============ ============ ============ ============ ========== =========

``qui_ack`` has no wire after its last cell and is still 24.7 ps early. Its
late path, like those of ``mem_rready`` and ``ch_rsp_valid``, starts at a
reset synchronizer, and ``write_timing_model`` missed it; this was not
traced further. The setup and hold constraints of every input leave out the
on-chip variation: at ``ch_req_vaddr[10]`` of the base block at SS the falling setup
was -14.6 ps, which is the block's data delay and capture insertion without
derating, against 11.6 ps with it. The reset inputs' setup arcs have the
capture insertion taken off, which their ``set_max_delay
-ignore_clock_latency`` bound does not, so ``por_n`` was 289.2 ps optimistic.
Hold at the outputs had only the late clock-to-output.

3. Fix
======

``views/timing_view.tcl`` keeps ``write_timing_model`` for the pins, buses,
input capacitances and clock insertion, and replaces every arc on a signal
pin with figures measured on the block in the same session: setup and hold
from the worst path of each edge at each input, and clock-to-output and
transition at each output port for loads of 1 to 80 fF, late and early.
The output pins get no capacitance of their own. OpenSTA keeps a net's
reduced parasitics when its port load changes after ``read_spef`` (at
``ch_rsp_valid`` loads of 0 to 12 fF all gave the 10 fF arrival, and 15 fF
dropped the wire), so the SPEF is read again after each ``set_load
-pin_load``. The late model is ``slider_ioat_<corner>.lib`` and the early
one ``slider_ioat_<corner>_early.lib``. A corner now takes 339 to 414 s
against 93 s before.

``views/block_slacks.tcl`` and ``views/check_models.tcl`` are the new check,
as the integration notes, section 4.5, describe it. Its lines for the base
block at SS read::

    models SS setup input  most optimistic    +0.0 at ring_in_data[5]        most pessimistic    -0.0 at ring_in_data[14]
    models SS setup output most optimistic    +0.0 at ring_out_valid         most pessimistic    +0.0 at ch_req_ready
    models SS hold input   most optimistic    +0.0 at ring_in_data[28]       most pessimistic    -0.0 at ch_req_key[1]
    models SS hold output  most optimistic    +0.0 at scan_out[9]            most pessimistic    -0.0 at ring_out_data[25]
    PASS models SS: 1013 port sides compared, 0 timed in the model only, limit 5.0 ps, 4 s

4. Before and after
===================

The check's failures and the most optimistic port side over all groups are
given in the table below (ps, model slack less block slack, 1,013 port
sides each).

======== ====== ================== ========================= ============= ==================
Revision Corner Failures, run 24's Most optimistic           Failures, new Largest difference
======== ====== ================== ========================= ============= ==================
base     SS     829                289.2 (``por_n``, setup)  0             0.0
base     TT     830                234.9 (``por_n``, setup)  0             0.0
base     FF     830                204.6 (``por_n``, setup)  0             0.0
final    SS     829                315.3 (``por_n``, setup)  0             0.0
final    TT     830                249.7 (``por_n``, setup)  0             0.0
final    FF     834                211.2 (``por_n``, setup)  0             0.0
======== ====== ================== ========================= ============= ==================

Without the resets, the earlier models were at worst 36.2 ps optimistic in
setup at the inputs (``ch_rsp_ready``), 25.7 ps at the outputs
(``qui_ack``), 28.7 ps in hold at the inputs and 264.1 ps in hold at the
outputs (``ch_rsp_valid``, base, SS). The integration notes, section 4.5,
give each group.

5. Not checked, or still open
=============================

- With the sign-off driver on every input, the new models are 9.3 ps
  optimistic in setup at ``ring_out_valid`` and 7.7 ps in hold at
  ``ring_in_data[2]`` (final, SS), and up to 5.2 ps in setup at the ``clk``
  outputs of the base block, because OpenSTA gives the driver more delay
  into the block's clock input nets than into the model's lumped pin
  capacitance. Only SS was run this way. Buffers at the clock pins were not
  tried.
- The check compares the outputs at 10 fF only, and the input constraints
  are scalars, read without an input transition.
- Why ``write_timing_model`` missed the reset synchronizers' paths to
  ``qui_ack`` and the other ready and valid outputs was not traced.
- The committed models in ``views/`` are still those of runs 20 and 23 and
  have no early models beside them.
