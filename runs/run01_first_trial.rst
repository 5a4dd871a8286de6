.. ----------------------------------------------------------------------------
.. run01_first_trial.rst : first trial placements of the real RTL
.. ----------------------------------------------------------------------------

================================
Runs 1 and 2: first trial
================================

Run 1 was the first synthesis and placement of the full RTL at NUM_WALKS = 8,
in the plan's 194.4 um box with the six-vertex die and core polygon, which
this OpenROAD accepts (rows, taps and the power grid clip to it).

The slow-corner report gave a WNS of -3,124 ps. Every failing path was an
artefact of the flow SDC: with ``test_mode`` free, the reset bypass joins
``ring_rst_n`` and ``test_mode`` combinationally to ``ring_out_valid``, and
the 1,000 ps crossing and reset bounds were then charged the ring's 4,000 ps
output delay. The worst real path was ``qui_purge_ready`` at -28.8 ps, from
the power-on reset synchronizer through the ready and valid gating to the
north pins. The core logic's worst was +76 ps (``u_lookup.a_vaddr[18]``).

The fixes were to bound the reset ``set_max_delay`` to register data pins
only, to give the flow SDC a false path from the static ``test_mode`` pin to
the outputs (sign-off holds it by case analysis), and to cut the box to
192.24 um for 51% utilization.

=========================== ========== ==========
Figure                      Run 1      Run 2
=========================== ========== ==========
Box side                    194.40 um  192.24 um
Utilization over the L      48.3%      50.8%
WNS, slow corner            -3,124 ps  +8.1 ps
Worst path                  flow SDC   ``mem_rready``
Cells (taps excluded)       n/a        35,721
=========================== ========== ==========

In run 2 the five worst endpoints were all ready or valid outputs gated by
the synchronized reset (``u_reset_sync_por`` output, OR3, AND2, NOR2, pin).
A global route of run 1 outside the flow had no overflow. The crossing check
(``signoff run --only crossings`` on run 2's database) passed 6 of 6 items.
Not checked: anything after placement.
