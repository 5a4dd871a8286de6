.. ----------------------------------------------------------------------------
.. run04_corner_blockage.rst : detailed placement failure at the inside corner
.. ----------------------------------------------------------------------------

==========================================
Run 4: taps in the inside-corner blockage
==========================================

Run 4 stopped in detailed placement::

    [ERROR DPL-0033] Placed in rows check failed (11).

The eleven cells were taps ``TAP_TAPCELL_ROW_295_3`` to ``ROW_315_3``,
inside the 50% partial placement blockage at the inside corner (81.81 to
98.01 um). The detailed placer treats a hard blockage as full whatever its
density, so it cannot keep the locked taps there. Run 2 had passed only
because no tap fell in the corner square of that outline.

The fix (``flow/post_global_place.tcl``) turns every partial blockage soft
after global placement, which has used it by then. Run 4b, with the same
synthesis and floorplan, then passed every stage and check.

=========================== ========== ==========
Figure                      Run 4      Run 4b
=========================== ========== ==========
Stage reached               DPL-0033   place
WNS, slow corner            n/a        +20.1 ps
Hold, ideal clocks          n/a        -12.0 ps
Utilization over the L      n/a        50.6%
Global route overflow       n/a        225
=========================== ========== ==========

A global route of run 4b, made outside the flow on M2 to M7, overflowed in
225 gcells (M6 101, M4 87, M2 29), all over the south-east way 4. The walk
engines had been placed on both sides of way 4, so their nets crossed it
where only M6 runs east to west, and 145 way-slice and 137 walk-engine
flip-flops sat in the way 4 and 5 channel. Run 5 followed from that.
