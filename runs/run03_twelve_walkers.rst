.. ----------------------------------------------------------------------------
.. run03_twelve_walkers.rst : NUM_WALKS set to twelve, stage A path
.. ----------------------------------------------------------------------------

=====================================
Run 3: twelve walk engines
=====================================

The first synthesis gave 34,939 cells at NUM_WALKS = 8 and the unit
synthesis of the walk engine gave 1,459 cells per engine (slope from
NUM_WALKS 4 to 12). The plan's 51,000 placed cells include the cells that
the flow adds, so the count was judged on the placed netlist, as review
finding DR-9 asks. At eight engines placement gave 35,721 cells; every step of
one engine adds about 1,460. Twelve, the largest value allowed, comes nearest
51,000, so NUM_WALKS was set to 12 (commit ed3e1a1).

================= ============ ============ ==============================
NUM_WALKS         Synthesized  Placed       After the CTS trial (run 5c)
================= ============ ============ ==============================
8 (run 2)         34,939       35,721       n/a
12 (run 3)        41,631       42,629       51,475
================= ============ ============ ==============================

Run 3 kept the 192.24 um box, so utilization rose to 60.5% and
``check-floorplan`` failed on it. Placement timing also failed::

    u_lookup.a_enable[0]  -115.6
    u_lookup.a_enable[2]  -112.2
    u_lookup.a_write[0]    -98.6
    u_lookup.a_write[2]    -92.4

The path ran from ``completion_valid`` through the issue arbitration, the
walker table's read of the fill way and its decode (about 550 ps, ten levels)
into an OR3x1 driving 30 fF of wire to the SRAM enable register beside way 0.
The fix (commit 53b309a) reads the fill way from the walker table when the
completion arrives and keeps it one-hot in the completion slot, which takes
the table read and the decode off the path. The outline was re-derived from
the larger area (200.34 um box). Run 4b, with both changes, placed at
+20.1 ps.
