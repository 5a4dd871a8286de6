.. ----------------------------------------------------------------------------
.. run07_trial_placement.rst : the trial placement of this milestone
.. ----------------------------------------------------------------------------

==================================
Runs 6 and 7: trial placement
==================================

Run 6 rebuilt everything from an empty build folder in 15 minutes 31 seconds
(synthesis 2:52, floorplan 1:15, global placement 5:49). Run 7 is commit
25ab73b, rebuilt from a clean clone by ``.ci/run`` with identical figures,
since the flow runs at a fixed thread count.

=========================== ========== ==========
Figure                      Run 6      Run 7
=========================== ========== ==========
Synthesized cells           41,554     41,554
Placed cells, taps excluded 42,284     42,274
Utilization over the L      50.4%      50.4%
SLVT share of cells         3.6%       3.6%
WNS, slow corner            +13.5 ps   +3.2 ps
TNS                         0          0
=========================== ========== ==========

The two runs differ only in the flow SDC's false path from ``test_mode``; the
10 ps between them is variation of global placement. Run 7's worst paths::

    u_table_walker.g_engine[5].u_engine.base_q[0]/D   935.2  932.0   3.2 (MET)
    qui_purge_ready (output)                           520.0  496.8  23.2 (MET)
    mem_rready (output)                                420.0  389.7  30.3 (MET)

The first is the real-storage limit compare: ``u_config.limit_high[5]``
(201 ps slew) through about 490 ps of compare to a BUFx24 that fans out to
twelve engines. The port paths are the reset gating of ready and valid
outputs. Both are candidates for RTL changes when routed timing asks for
them: register the limit result with the read beat, and keep one copy of the
combined reset per edge of the block.

``check-floorplan`` passed all eight items::

    PASS utilization: 50.4% (cells 7228 um2, L core 28390 um2, macros 14045 um2, box for 51%: 199.7 um)
    PASS notch: no cell, row, pin, strap or wire in the north-east quarter
    PASS pins: 563 ports on their edges, layers and order
    PASS macros: 10 upright macros in facing pairs, ways flush with the notch, corner blockage present
    PASS scan: 16 chains, one clock each, lengths 640 641 641 641 641 640 641 641 641 641 640 641 641 641 641 434

``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passing (43,310 timed
endpoints, 8 exceptions). The copy with way 3 moved into the notch failed the
floorplan check, as it must. Not checked in these runs: congestion of this
exact placement (run 5's global route had the same floorplan), the clock tree
and everything after it.
