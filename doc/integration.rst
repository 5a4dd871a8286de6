.. ----------------------------------------------------------------------------
.. integration.rst : Slider-IOAT integration notes for the hub
.. ----------------------------------------------------------------------------

==============================
Slider-IOAT integration notes
==============================

1. Design
=========

Slider-IOAT is the I/O hub's combined virtual-to-real address translator for
channel programs. The hub carries four copies, one per channel-subsystem
group, and each copy is the same hardened block ``slider_ioat``: flat, in
ASAP7, at 1.0 GHz, in an L-shaped outline whose north-east quarter holds the
hub's interrupt router. Two revisions are delivered in that outline with the
same pins. The base revision goes to the first hub integration, and the
final revision adds large frames (section 9).

The behaviour at the ports is given in the Slider-IOAT interface document
and the design behind it in the Slider-IOAT specification. This document
gives what the hub needs to place, connect, time and test the four copies.

The final revision's hand-off block is that of release 1.2, flow run 24,
which is ``make signoff THREADS=12`` in a clean clone of commit 728ea44. It
built both revisions from synthesis to their views (section 8), sign-off
and the project's own checks, and sign-off read SIGNOFF PASS for both.
Every figure that sign-off records came out as in the runs that built the
same blocks before, and the committed views of both revisions equalled
the rebuilt ones.

The base revision's committed views are newer: flow run 26 (``make
signoff`` from a clean clone of the main line, at commit 33dc93f from the
base's ECO on) built the base block with the SRAM clock feed buffers and
wrote its abstract with the L outline and its measured late and early
Liberty models. That block is not yet released. The tables of these notes
still give the base figures of run 20, the block of releases 1.1 and 1.2
(below), and are to be printed again from release 1.3's
build with ``scripts/integration_figures.py`` (section 8). Run 26's base
block closes with setup +19.2 ps at SS, hold +10.4 ps at FF, a clock-pin
slew of 53.6 ps at TT and every SRAM clock pin 8.8 to 31.9 ps ahead of the
flip-flops' mean (``runs/run26_signoff.rst``).

The base revision's figures come from flow run 20 (commit 8ea0c29), whose
block releases 1.1 (run 22) and 1.2 (run 24) rebuilt, run 24 byte for byte
to the routed database. Its post-route ECO balances the clock on the
extracted block at SS without derating (Slider-IOAT specification, section
10.5). It gives the clock buffers on the clock paths of the latest
flip-flops their SLVT twins until ``clk`` spreads over at most 50 ps, gives
the driver of an SRAM clock pin that arrives less than 25 ps ahead of the
flip-flops' mean its SLVT twin, and adds a buffer for an SRAM clock pin
more than 35 ps ahead. In the base revision it swapped 55 clock buffers and
the drivers of lookup ways 0 to 3 to SLVT, 66 threshold swaps in all with
no new cell.

The final revision's figures come from run 23 (``make signoff-final`` of
commit bee72ec on run 22's build), whose block run 24 rebuilt with every
sign-off figure equal. Its ECO balances the clock as the base's does and
splits five wide nets near their slew limit (Slider-IOAT specification,
sections 10.5 and 11). It met every clock target, with a ``clk`` skew of
50.5 ps at SS and 44.8 ps at FF and every SRAM clock pin 4.5 to 34.5 ps
ahead of the mean. Against run 18's block, which had no balance in its
ECO, setup fell from +13.7 to +9.1 ps at SS and hold from +10.9 to
+9.7 ps at TT and from +4.3 to +3.2 ps at FF, while hold at SS rose from +4.2 to +9.7 ps. Where the text compares
the two revisions, it compares the base revision of run 20 with the final
revision of run 23. Figures of run 18 appear only as history beside them.

2. Outline
==========

The block is an L inside a square bounding box. The hub places each copy so
that its notch holds the interrupt router. The dimensions are given in the
table below.

=================================== ==========================================
Item                                Value
=================================== ==========================================
Bounding box                        199.80 x 199.80 um (39,920 um2)
Notch                               x and y from 99.90 to 199.80 um
Die area of the L                   29,940 um2
Core                                2.16 um inside every edge of the L
SRAM macros                         ten ``fakeram_256x128``, inside the L
Signal routing                      M1 to M7
Supply straps                       M8 and M9
=================================== ==========================================

No cell, wire, pin or strap of the block enters the notch. The notch edges and
the east edge of the south arm carry no pins, so the interrupt router and the
neighbouring blocks can abut them without a channel for the block's signals.

The abstract LEF gives the L as an obstruction on layer ``OVERLAP``, a
polygon equal to the routed block's die polygon, and keeps the notch open on
every other layer. Its ``SIZE`` is the bounding box, 199.80 by 199.80 um,
because LEF gives a macro's size as a rectangle. The obstructions are given
by layer in the table below.

============================================ ====================================================================
Layers                                       Obstruction
============================================ ====================================================================
``OVERLAP``                                  Polygon (0, 0), (0, 199.80), (99.90, 199.80), (99.90, 99.90), (199.80, 99.90), (199.80, 0) um
M1 to M9                                     The routed block's shapes, inside the L
LVTN, LVTP, SLVTN, SLVTP                     The cells' threshold implants, inside the L
nwell, pwell, Gate, Active, RVTN, RVTP, Pad  None
============================================ ====================================================================

``views/abstract.tcl`` writes the abstract with OpenROAD's
``write_abstract_lef`` and then cuts every obstruction back to the routed
database's die polygon. The database marks the notch as an obstruction on
every layer, and the writer joins it to the block's own shapes. On run 24's
routed blocks it dropped 20 rectangles that lay wholly in the notch and cut
73 back in the base revision, and 21 and 95 in the final revision. Every pin
shape already lay inside the L. The abstracts of
release 1.2 were written without this step and obstruct the notch on all
20 layers.

A hub flow must read ``OVERLAP`` obstructions of non-rectangular blocks, so
its technology LEF must define a layer ``OVERLAP`` of type ``OVERLAP``. The
ASAP7 technology LEF has none (its definition is commented out). OpenROAD's
LEF reader then warns ODB-0176 (undefined layer) and drops the ``OVERLAP``
shape together with every later obstruction of the macro. The outline is
therefore written last, so such a reader keeps every other obstruction, and
its placer then takes the block as the full box. In OpenROAD the layer can be
added to the technology before the abstract is read, with
``odb::dbTechLayer_create`` and the type ``OVERLAP``, as the views check
does.

OpenROAD's detailed placement was tried on the base abstract of run 24's
routed block in a small hub (``make notch-placement``). The block is placed
at (2.16, 2.16) um, so its notch starts at x and y = 102.06 um. The results
are given in the table below.

=============================================== ========================================================== ==================================
Case                                            ``check_placement``                                        ``detailed_placement``
=============================================== ========================================================== ==================================
A 99.90 um block filling the notch              passes                                                     not run
The same block 1.08 um into the north arm       passes, so one block over another is not checked           not run
A cell in the notch abutting the north arm      fails on padding only (DPL-0011 on the block, DPL-0033)    cell left in place
The same without the ``OVERLAP`` layer          fails, block overlaps cell (DPL-0005), padding (DPL-0011)  cell moved to (102.114, 201.96) um
A cell 0.108 um over the north arm              fails, block overlaps cell (DPL-0005), padding (DPL-0011)  cell moved to (102.006, 201.96) um
=============================================== ========================================================== ==================================

The placer's overlap check and legalizer therefore honour the L, and a
standard cell in the notch is legal beside the block. Its padding check
still uses the block's box and fails that cell. ``check_placement`` cannot
show that the interrupt router fits the notch, because it does not compare
blocks with each other (section 11).

3. Pins
=======

3.1 Edges and order
-------------------

The block has 563 signal pins and two supply pins. ``flow/pin_order.txt``
lists the signal pins in their order along each edge, from south to north on
the west edge and from west to east on the others, with the layer of each.
The abstract LEF gives the rectangle of every pin. The edges are given in the
table below (abstract LEFs of run 20 for the base revision and of run 23
for the final revision, the same in both).

====== ===== ====================== ====================== =================================================================
Edge   Pins  Layers                 Span                   Groups in order
====== ===== ====================== ====================== =================================================================
West   214   M4 and M6 alternating  y = 88.416 to 129.312  channel response (``ch_rsp_*``), channel request (``ch_req_*``)
South  183   M5 and M7 alternating  x = 47.616 to 108.984  memory read data (``mem_r*``), memory read address (``mem_ar*``)
North  166   M5 and M7 alternating  x = 4.560 to 95.328    ring in and out, ``ring_clk``, ``ring_rst_n``, quiesce, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``por_n``, ``rst_n``, ``clk``
====== ===== ====================== ====================== =================================================================

Every signal pin is 0.3 um deep from its edge, and 0.024 um wide on M4 and
M5 and 0.032 um wide on M6 and M7. The north pins lie on the west arm only,
with ``clk`` nearest the inside corner. The final revision keeps every pin,
its layer and its shape where the base revision has it, and its sign-off
holds it there.

3.2 Supply pins
---------------

``VDD`` and ``VSS`` are the block's M9 straps, nine of each, 1.6 um wide,
running north to south. The LEF pins also hold the M8 straps, nine of each,
running east to west. The M9 straps are given in the table below (abstract
LEFs of run 20 for the base revision and of run 23 for the final revision,
the same in both).

====== =================================================== ==================================
Rail   x of the strap's west edge (um)                     Extent in y (um)
====== =================================================== ==================================
VDD    8.96, 30.56, 52.16, 73.76, 95.36                    2.151 to 197.649 (both arms)
VDD    116.96, 138.56, 160.16, 181.76                      2.151 to 98.9 (south arm)
VSS    5.36, 26.96, 48.56, 70.16, 91.76                    2.151 to 197.649 (both arms)
VSS    113.36, 134.96, 156.56, 178.16                      2.151 to 98.9 (south arm)
====== =================================================== ==================================

4. Clocks and port timing
=========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Their constraints are given
in the table below.

============ ============= ============ ================ ===============================
Clock        Function      Scan shift   Uncertainty      On-chip variation
============ ============= ============ ================ ===============================
``clk``      1,000 ps      10,000 ps    30 ps setup,     5% on cells and wires, 10% on
                                        10 ps hold       the SRAM (typical view only)
``ring_clk`` 10,000 ps     10,000 ps    as ``clk``       as ``clk``
============ ============= ============ ================ ===============================

4.2 Port budgets
----------------

The port budgets of the Slider-IOAT specification are given in the table
below. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 10 fF in the sign-off SDC.

======================================= ============ ================= =================
Pins                                    Clock        Input delay       Output delay
======================================= ============ ================= =================
``ch_*``                                ``clk``      0 to 350 ps       0 to 350 ps
``mem_*``                               ``clk``      0 to 550 ps       0 to 550 ps
``qui_*``                               ``clk``      0 to 450 ps       0 to 450 ps
``ring_in_*``, ``ring_out_*``           ``ring_clk`` 0 to 4,000 ps     0 to 4,000 ps
``scan_in[14:0]``, ``scan_out[14:0]``   ``clk``      0 to half period  0 to half period
``scan_in[15]``, ``scan_out[15]``       ``ring_clk`` 0 to half period  0 to half period
``scan_en``, ``test_mode``              ``clk``      0 ps
``rst_n``, ``por_n``, ``ring_rst_n``    none         not clocked
======================================= ============ ================= =================

The reset inputs have no input delay. Their paths to the registers are
bounded at 1,000 ps instead, since they assert at any time and are
synchronized inside the block.

Each budget counts from the block's mean clock arrival, not from its clock
pin. The SDC gives every delay with ``-reference_pin`` on the clock pin of
the register whose arrival lies nearest the mean over all registers of that
clock, chosen again at each corner on the routed block. The hub's registers
that talk to the block must be clocked at that mean arrival, so the hub
balances its clock tree to the block's mean insertion delay (section 4.4).
The reference registers differ between the revisions and are given in the
table below (SDC views of run 20 for the base revision and of run 23 for
the final revision, equal to those that each revision's sign-off run
read).

====== ======== ========================================================= ===================================
Corner Revision ``clk``                                                   ``ring_clk``
====== ======== ========================================================= ===================================
SS     base     ``u_request_queue.g_entry[3].stored[102]``                ``u_ring_node.stage_data_q[145]``
SS     final    ``u_table_walker.g_engine[8].u_engine.request_vaddr[45]`` ``u_ring_node.stage_valid_q[2]``
TT     base     ``u_request_queue.g_entry[0].stored[42]``                 ``u_ring_node.stage_data_q[55]``
TT     final    ``u_lookup.u_walker_table.g_entry[9].stored_token[5]``    ``u_ring_node.stage_valid_q[2]``
FF     base     ``u_lookup.r_tag[7]``                                     ``u_ring_node.stage_data_q[55]``
FF     final    ``u_table_walker.g_engine[4].u_engine.request_vaddr[41]`` ``u_ring_node.in_data_q[12]``
====== ======== ========================================================= ===================================

4.3 Timing model
----------------

Two Liberty models are delivered at each corner.
``slider_ioat_<corner>.lib`` holds the late paths and
``slider_ioat_<corner>_early.lib`` the early paths, and a hub reads them as
its max and its min library. Both are written from the routed block in
functional mode, with its SPEF and the functional SDC without
``set_driving_cell``, one corner a session. Every arc counts from an ideal
edge at ``clk`` or ``ring_clk`` with no driver on any input, so that the hub
adds its own, and the 5% and 10% on-chip variation of the SDC is included in
each arc.

The setup and hold constraint of each input is read on the routed block from
the worst path of each edge at the pin. Setup is the data delay less the
capture clock's insertion delay plus the register's setup time, and hold is
the insertion delay less the data delay plus the hold time. Both models
carry the same constraints. The clock-to-output and transition tables of
each output are measured at the port for loads of 1, 2.5, 5, 10, 20, 40 and
80 fF, from the late paths in the late model and from the early paths in the
early model. The index is the load that the hub puts on the pin, and the
output pins carry no capacitance of their own, so the block's wire after the
last cell and the transition at the port are part of every table.

A hub flow reads the two models of a corner and times the block with
propagated clocks, as given below for OpenSTA and OpenROAD with a block
instance ``u_ioat``. Both tools read the models this way on the release 1.2
blocks (run 24). The derate of 1.0 keeps the hub's own on-chip variation off
the block's arcs, which already carry it.

.. code-block:: tcl

   read_liberty -max slider_ioat_SS.lib
   read_liberty -min slider_ioat_SS_early.lib
   set_propagated_clock [all_clocks]
   set_timing_derate -cell_delay -early 1.0 [get_cells u_ioat]
   set_timing_derate -cell_delay -late  1.0 [get_cells u_ioat]

With several corners in one session, each pair is read into its corner:

.. code-block:: tcl

   define_corners SS TT FF
   foreach corner {SS TT FF} {
       read_liberty -corner $corner -max slider_ioat_$corner.lib
       read_liberty -corner $corner -min slider_ioat_${corner}_early.lib
   }

With an ideal clock, OpenSTA takes the model's insertion delay (section 4.4)
off every clock-to-output arc: ``scan_out[2]`` of the base revision leaves
the model at 226.3 ps at SS instead of 530.4 ps.

The worst setup and hold at each input group are given in the table below
for each revision (ps, models that ``make views`` writes from run 24's
routed blocks). A negative setup means that the data may arrive after the
edge at the clock pin.

============================ ============ ======== ======== ======== ======== ======= ======= =======
Inputs                       Clock        Revision Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
============================ ============ ======== ======== ======== ======== ======= ======= =======
``ch_req_*`` (125 pins)      ``clk``      base     95.6     30.9     -2.0     184.2   150.0   130.7
``ch_req_*`` (125 pins)      ``clk``      final    1.0      -29.0    -46.6    223.5   179.6   157.1
``ch_rsp_ready``             ``clk``      base     220.0    165.7    141.0    137.8   116.2   105.3
``ch_rsp_ready``             ``clk``      final    131.1    83.0     63.2     229.9   183.4   158.2
``mem_arready``              ``clk``      base     79.2     50.4     36.3     183.3   146.0   127.2
``mem_arready``              ``clk``      final    7.7      -2.3     -3.5     211.3   170.7   149.4
``mem_r*`` (81 pins)         ``clk``      base     -37.7    -51.5    -54.6    175.5   141.6   121.3
``mem_r*`` (81 pins)         ``clk``      final    -55.8    -63.9    -68.4    209.4   168.0   143.0
``qui_*`` (50 pins)          ``clk``      base     103.1    30.1     -5.2     210.4   159.7   132.9
``qui_*`` (50 pins)          ``clk``      final    44.9     -3.7     -27.5    206.7   173.7   152.9
``ring_in_*`` (37 pins)      ``ring_clk`` base     51.3     25.5     12.5     101.1   78.1    66.3
``ring_in_*`` (37 pins)      ``ring_clk`` final    17.2     -1.3     -9.0     93.1    73.7    63.2
``scan_in[14:0]``            ``clk``      base     -66.8    -55.3    -47.8    223.3   168.1   137.6
``scan_in[14:0]``            ``clk``      final    -53.0    -44.2    -37.2    269.5   202.8   165.8
``scan_in[15]``              ``ring_clk`` base     -25.1    -27.7    -27.0    91.6    74.5    66.0
``scan_in[15]``              ``ring_clk`` final    -14.8    -20.9    -21.3    79.9    66.8    60.2
============================ ============ ======== ======== ======== ======== ======= ======= =======

The latest clock-to-output of the late models and the earliest of the early
models at each output group, at a load of 10 fF, are given in the table
below for each revision (ps, the same models).

============================ ============ ======== ======= ======= ======= ======== ======== ========
Outputs                      Clock        Revision Late SS Late TT Late FF Early SS Early TT Early FF
============================ ============ ======== ======= ======= ======= ======== ======== ========
``ch_req_ready``             ``clk``      base     683.4   530.6   444.1   412.7    305.7    241.6
``ch_req_ready``             ``clk``      final    742.6   557.5   451.1   514.1    376.6    294.0
``ch_rsp_*`` (74 timed pins) ``clk``      base     705.0   545.4   455.0   371.2    277.3    222.7
``ch_rsp_*`` (74 timed pins) ``clk``      final    758.1   574.6   467.6   408.8    306.0    246.3
``mem_ar*`` (62 timed pins)  ``clk``      base     636.1   488.3   404.6   379.7    284.3    228.8
``mem_ar*`` (62 timed pins)  ``clk``      final    652.1   491.5   399.1   409.0    306.9    247.2
``mem_rready``               ``clk``      base     609.5   479.9   407.8   373.2    278.3    223.6
``mem_rready``               ``clk``      final    724.9   555.0   455.9   444.0    328.4    261.3
``qui_ack``, ``qui_purge_*`` ``clk``      base     702.6   544.9   456.0   424.4    316.3    253.8
``qui_ack``, ``qui_purge_*`` ``clk``      final    760.1   572.3   464.3   424.4    322.6    264.7
``ring_out_*`` (37 pins)     ``ring_clk`` base     574.6   410.5   317.6   287.0    209.5    165.0
``ring_out_*`` (37 pins)     ``ring_clk`` final    611.6   436.2   337.5   275.0    201.1    158.4
``scan_out[14:0]``           ``clk``      base     612.4   464.7   396.1   378.1    285.7    232.3
``scan_out[14:0]``           ``clk``      final    703.0   523.2   448.4   429.8    327.1    267.9
``scan_out[15]``             ``ring_clk`` base     525.7   385.3   305.6   458.2    338.2    266.6
``scan_out[15]``             ``ring_clk`` final    553.6   398.9   313.1   477.6    348.8    271.5
============================ ============ ======== ======= ======= ======= ======== ======== ========

The models are written in functional mode, with ``scan_en`` and
``test_mode`` held at 0, so these two pins have no arc. Outputs that the
interface document fixes (``mem_arlen``, ``mem_arsize``, ``mem_arburst``,
``mem_arprot``, ``mem_arcache``, ``mem_araddr`` bits 2:0 and 63:52,
``mem_arpar`` bits 9:7, ``ch_rsp_raddr`` bits 63:52 and ``ch_rsp_par[7]``)
are tied and have no arc either. The reset inputs are synchronized inside
the block. Their setup arcs come from the 1,000 ps bound on the reset paths,
which leaves the clock insertion out, and need no timed relation at the hub.

4.4 Clock insertion delay
-------------------------

The spread of the clock insertion delay is given in the table below, from
the clock pin with an ideal edge to the registers' clock pins, as the
Liberty views carry it: the earliest early arrival and the latest late
arrival, without the on-chip variation (ps, Liberty views of run 20 for
the base revision and of run 23 for the final revision).

============ ======== ====== ====== ====== ====== ====== ======
Clock        Revision SS min SS max TT min TT max FF min FF max
============ ======== ====== ====== ====== ====== ====== ======
``clk``      base     232.9  304.1  179.7  244.1  149.1  212.6
``clk``      final    274.1  337.3  207.9  262.6  169.7  221.6
``ring_clk`` base     162.4  203.1  121.5  156.1  98.3   128.6
``ring_clk`` final    158.3  195.0  118.9  150.6  96.4   124.5
============ ======== ====== ====== ====== ====== ====== ======

The base revision's ``clk`` maximum at SS (run 20) is an SRAM clock pin
rather than a register, as read with OpenSTA on the routed blocks with the
models' libraries, parasitics and SDC. Every other end of both revisions is
a register. In run 18 the final revision's ``clk`` minimum at SS and TT was
also an SRAM clock pin, that of lookup way 7.

The mean arrival, from which the port budgets count, is given in the table
below, midway between the early and the late arrival at each register and
averaged over the registers of the clock, with an ideal edge at the clock
pin (ps, views of run 20 for the base revision and of run 23 for the
final revision). The final revision's ``clk`` of run 23 arrives 40.3 ps
later at SS than the base revision's of run 20, so the hub balances its
tree to the mean of the revision that it places.

============ ======== ====== ====== ======
Clock        Revision SS     TT     FF
============ ======== ====== ====== ======
``clk``      base     273.3  209.3  172.3
``clk``      final    313.6  240.3  198.1
``ring_clk`` base     173.0  130.5  106.5
``ring_clk`` final    167.8  126.6  103.3
============ ======== ====== ====== ======

The sign-off SDC drives every input, the clock pins included, with a
``BUFx4_ASAP7_75t_L``, which makes the tree later. The late arrivals with
that driver are given in the table below (ps, ``make clock-report`` on the
base revision's final block of run 20 and the final revision's of run 23).

========================================== ======== ======================= =======================
Figure                                     Revision SS                      FF
========================================== ======== ======================= =======================
``clk`` registers, min / mean / max        base     276.6 / 311.4 / 333.2   167.6 / 187.3 / 224.4
``clk`` registers, min / mean / max        final    317.8 / 350.5 / 368.3   187.8 / 212.6 / 232.6
``clk`` SRAM clock pins                    base     278.8 to 336.8          166.1 to 221.1
``clk`` SRAM clock pins                    final    315.9 to 325.1          193.4 to 208.1
``ring_clk`` registers, min / mean / max   base     196.0 / 203.3 / 228.6   111.9 / 118.6 / 138.2
``ring_clk`` registers, min / mean / max   final    190.2 / 196.5 / 219.2   109.5 / 114.8 / 133.6
========================================== ======== ======================= =======================

The base revision's ``clk`` skew (run 20) is within the project's own
target of 60 ps, at 56.6 ps at SS and 56.9 ps at FF. The final revision's
(run 23) is 50.5 ps at SS and 44.8 ps at FF (run 18: 72.1 and 52.8 ps). Its
mean insertion at SS, 350.5 ps, is within the project's limit of 360 ps.

In run 18 the base revision read 74.4 ps at SS and 62.8 ps at FF. Its ECO
had given the clock leaf driver ``clkbuf_leaf_5_clk`` its SLVT twin for
clock-pin slew, and that driver feeds the clock gate of request queue entry
6, whose registers are the earliest (276.6 ps at SS). In run 20 the ECO's
clock balance, which runs ahead of that swap, gave 55 clock buffers on the
paths of the latest registers their SLVT twins, and the latest register
moved from 351.0 to 333.2 ps at SS. The balance measured 283.4 to 333.2 ps
(49.8 ps) before entry 6's driver was swapped, so the routed block reads
56.6 ps. The balance also gave the drivers of lookup ways 0 to 3 their SLVT
twins, which brought ways 1 to 3 into the SRAM window at SS, while way 0
still arrives after the flip-flops' mean (section 11).

The final revision's block of run 18 had no clock balance in its ECO: its
latest register, in a gated slot of the replay buffer, arrived at 390.3 ps
at SS, and the SRAM clock pin of lookup way 7 53.7 ps ahead of the mean.
In run 23 the ECO gave 194 clock buffers and the drivers of ways 0 to 6
their SLVT twins and way 7 a BUFx6f beside its driver, and every SRAM
clock pin of the final revision lies inside the window at SS and FF. The
base revision's miss of runs 20 to 24 is met by run 26's block, whose
SRAM clock pins all lie 8.8 to 31.9 ps ahead at SS and FF.

Sign-off's port skew and clock-pin slew checks pass on both revisions. The
worst clock-pin slew at TT is 54.0 ps in the base revision (run 20), at
``u_table_walker.g_engine[9].u_engine.request_tag[0]``, and 59.7 ps in the
final revision (run 23), at ``u_lookup.u_replay_buffer.g_slot[2].stored[51]``,
against 60 ps. The final revision's block of run 18 read 54.9 ps.

4.5 Model against the block
---------------------------

``make views`` checks the models of each corner against the routed block
(``views/block_slacks.tcl`` and ``views/check_models.tcl``). The block's
worst setup and hold slack at every timed port are read with its SPEF and
the functional SDC without ``set_driving_cell``, as the models are written.
A top netlist that ties each pin of the model's cell to a top port of the
same name is then timed with the same SDC, 10 fF on every output, propagated
clocks, the late model as max and the early model as min library, and a
derate of 1.0 on the model's instance. The SDC counts each port budget from
the clock arrival at a register inside the block (section 4.2), which the
top does not have, so each max delay is moved by that register's late
arrival in the block and each min delay by its early arrival. The check
fails where a model slack lies more than 5 ps above the block's, where the
block times a port side that the model does not, and where it cannot
complete. For each corner it reports the most optimistic and the most
pessimistic port of setup and hold at inputs and at outputs.

On run 24's blocks the models that ``make views`` writes passed at SS, TT
and FF in both revisions. All 1,013 port sides (311 inputs with setup and
hold, the three reset inputs with setup, 194 outputs with setup and hold)
had the model's slack equal to the block's to 0.1 ps.

The models written before the measured arcs and the early models, which
``make signoff`` wrote in run 24 and which the rebuilt check found equal to
the committed ones, fail the check at every corner. The most optimistic port
of each group is given in the table below (ps, model slack less block slack,
run 24's blocks). The least optimistic input was still optimistic by 7.4 to
13.1 ps in setup and hold, and the least optimistic output by 24.3 to 46.6
ps in hold. In setup at the outputs the ring outputs were pessimistic, by up
to 11.4 ps at SS.

======== ====== ======================= ================= ================== ================================ ========================
Revision Corner Setup, inputs           Setup, resets     Setup, outputs     Hold, inputs                     Hold, outputs
======== ====== ======================= ================= ================== ================================ ========================
base     SS     36.2 (``ch_rsp_ready``) 289.2 (``por_n``) 24.7 (``qui_ack``) 28.7 (``ch_req_vaddr[56]``)      264.1 (``ch_rsp_valid``)
base     TT     28.4 (``ch_rsp_ready``) 234.9 (``por_n``) 20.1 (``qui_ack``) 21.4 (``ch_req_vaddr[56]``)      214.8 (``ch_rsp_valid``)
base     FF     24.1 (``ch_rsp_ready``) 204.6 (``por_n``) 17.6 (``qui_ack``) 17.5 (``qui_purge_par[4]``)      189.9 (``ch_rsp_valid``)
final    SS     35.2 (``ch_rsp_ready``) 315.3 (``por_n``) 25.7 (``qui_ack``) 28.7 (``qui_purge_operand[32]``) 258.3 (``mem_rready``)
final    TT     26.8 (``ch_rsp_ready``) 249.7 (``por_n``) 20.3 (``qui_ack``) 21.5 (``qui_purge_operand[32]``) 207.1 (``mem_rready``)
final    FF     22.3 (``ch_rsp_ready``) 211.2 (``por_n``) 17.2 (``qui_ack``) 17.4 (``qui_purge_operand[37]``) 176.6 (``mem_rready``)
======== ====== ======================= ================= ================== ================================ ========================

Those models came from ``write_timing_model`` alone, and five causes account
for the differences:

- Each output pin carried the capacitance of its net inside the block, up
  to 45.3 fF at ``scan_out[14]``, which OpenSTA adds to the hub's load
  before it reads the table. Read at 10 fF alone, as the release 1.2
  edition of these notes read them, the tables put the late arrival up to 89.2 ps
  (``scan_out[2]``, base) and 90.9 ps (``scan_out[13]``, final) over the
  model at SS. Read as OpenSTA reads them, they differed from the block by
  the setup figures above.
- The tables changed with load only by the last cell's own table, so the
  wire after that cell kept its delay at 10 fF and the transition was the
  cell's rather than the port's. At ``scan_out[14]`` at SS the latest
  clock-to-output was 15.0 ps (base) and 16.8 ps (final) early at 10 fF and
  96.8 and 144.2 ps early at 40 fF, and its transition at 10 fF was 167.6
  and 186.9 ps against 466.7 and 562.3 ps at the port.
- At the ready and valid outputs whose late path starts at a reset
  synchronizer, such as ``qui_ack``, ``mem_rready`` and ``ch_rsp_valid``,
  the late clock-to-output lay up to 25.7 ps under the block's late arrival
  with no wire after the last cell. This was not traced further.
- The setup and hold constraints left out the on-chip variation of the data
  and clock paths. At ``ch_req_vaddr[10]`` of the base revision at SS the
  falling setup was -14.6 ps against 11.6 ps on the block, and the rising
  hold 68.8 ps against 93.7 ps.
- The resets' setup arcs had the capture clock's insertion taken off,
  although their bound in the SDC ignores it, and the outputs had only the
  late clock-to-output for hold.

The measured arcs of section 4.3 replace all five. The tables include the
wire after the last cell at every load, so no part of the match rests on
where the last cell sits. The slow transitions of long output wires remain
and are now in the tables: ``scan_out[2]`` of the base revision leaves the
block with a 413.1 ps rising transition at SS and 10 fF.

The check drives no input, as the models are written. With the sign-off
SDC's ``BUFx4_ASAP7_75t_L`` on every input in both runs, the models were
optimistic at SS by the figures in the table below (ps, run 24's blocks, one
run of each revision outside ``make views``, TT and FF not run). Hold at the
outputs and setup at the other inputs were pessimistic by up to 7.6 ps.

================================== =========== ===========
Ports                              Base        Final
================================== =========== ===========
Setup at the ``clk`` outputs       4.8 to 5.2  2.8 to 3.7
Setup at the ``ring_clk`` outputs  7.5 to 9.3  7.6 to 9.3
Hold at the ``ring_clk`` inputs    3.6 to 7.0  3.8 to 7.7
Setup at ``ring_rst_n``            5.5         3.7
Setup and hold at the other inputs at most 3.6 at most 4.0
================================== =========== ===========

OpenSTA puts the driver's delay into the block's clock input nets (19.2 fF
for ``clk`` and 12.1 fF for ``ring_clk`` in the base revision, nearly all of
it wire between the pin and the first clock buffer) with their resistance,
and into the model's lumped pin capacitance at the hub. At ``clk`` of the
base revision at SS the driver's late delay was 41.3 ps on the block and
29.2 ps on the model. The models do not carry this difference. A hub that
drives ``ring_clk`` as weakly as the sign-off SDC must therefore allow 10 ps
of setup at the ``ring_out_*`` and ``scan_out[15]`` pins and 8 ps of hold at
the ``ring_in_*`` and ``scan_in[15]`` pins, and one that drives ``clk`` so
must allow 5.2 ps of setup at the ``clk`` outputs of the base revision.
Clock buffers at the two clock pins would shorten these nets. That layout
has not been checked.

The check times the outputs at 10 fF only. The tables at the other loads are
measured in the same way but are not compared.
``slider_ioat_<corner>_outputs.txt`` still gives the early and late arrival
at every output at 10 fF, and equals the two models there.

5. Resets and power-on
======================

Each reset input passes through a two-stage synchronizer in its own clock
domain, so both its assertion and its release take effect at the second
rising edge at which the input is seen at its new level. The clock must run
while a reset is asserted. The resets are given in the table below.

============== ============ ================ =====================================================
Reset          Clock        Minimum length   Clears
============== ============ ================ =====================================================
``por_n``      ``clk``      4 rising edges   everything that ``rst_n`` clears, the AR output register and the record of outstanding reads
``rst_n``      ``clk``      4 rising edges   queues, lookup pipeline, walk engines, purge engine, configuration registers
``ring_rst_n`` ``ring_clk`` 4 rising edges   the ring node, whose words in flight are lost
============== ============ ================ =====================================================

From the edge at which ``rst_n`` or ``por_n`` takes effect, ``ch_req_ready``,
``ch_rsp_valid``, ``mem_rready``, ``qui_ack``, ``qui_purge_ready`` and
``qui_purge_done`` are low. ``mem_arvalid`` is low from the edge at which
``por_n`` takes effect, and a core reset alone leaves a presented AR request
presented until it is accepted. During ``ring_rst_n``, ``ring_out_valid`` is
low.

The power-on sequence is:

1. Apply power with ``por_n``, ``rst_n`` and ``ring_rst_n`` low, ``scan_en``
   and ``test_mode`` low, and both clocks running.
2. Hold ``por_n`` and ``rst_n`` low for at least 4 rising edges of ``clk``,
   ``por_n`` together with the memory system's reset, and ``ring_rst_n`` for
   at least 4 rising edges of ``ring_clk``.
3. After the core reset ends, the block writes every cache entry as invalid
   in 256 cycles, and then raises ``ch_req_ready``. A request offered in the
   first cycle in which ``ch_req_ready`` is high is accepted and translated.
4. Over the ring, firmware sets ``LIMIT``, ``ASTO`` and ``SKTO`` and then
   ``CONTROL`` bit 0. Until then a request is answered with status 9
   (translation disabled).

``por_n`` is asserted once after power is applied and is not used otherwise.
A core reset in operation clears the core but not the memory port, whose
outstanding reads are drained after it. A ring access made during a core
reset is answered with status 1. Slider-IOAT interface, section 2, gives
these cases in full.

6. Scan and test
================

The block has full scan with muxed scan flip-flops in sixteen chains. No
chain crosses a clock domain and none holds a synchronizer flip-flop.
``scan_en`` drives the scan enable of every scan flip-flop and the test
enable of every clock gate. ``test_mode`` routes each reset pin around its
synchronizer. The chains are given in the table below (``make scan-shift``
on the base revision's final block of run 20 and the final revision's of run
23, which flushed every chain of both). The ``clk`` chains of the final
revision are longer by the flip-flops that it adds.

============== ============== ============================================ ===================================================
Chain          Clock          Base revision                                Final revision
============== ============== ============================================ ===================================================
0 to 14        ``clk``        632 (chains 0, 3, 6, 9, 12) or 633 (others)  696 (chains 0, 2, 4, 6, 8, 10, 12) or 697 (others)
15             ``ring_clk``   434                                          434
============== ============== ============================================ ===================================================

A chain's pattern leaves ``scan_out[i]`` exactly its length in cycles after
it enters ``scan_in[i]``, without inversion. To shift, the tester holds
``test_mode`` and ``scan_en`` at 1, holds the three reset pins steady, and
runs both clocks at 100 MHz. Sign-off timed the shift mode at SS, TT and
FF. In functional operation both test pins must be held at 0.

7. Power
========

The grid runs on M1 and M2 along the rows, with straps on M5 to M9, and the
hub connects to the M9 straps of section 3.2 from above. Sign-off's static
analysis fed each rail over its nine M9 straps as ideal sources, with the
power of the testbench's workload run at TT in functional mode. Its results
are given in the table below (sign-off runs of run 20 for the base
revision and of run 23 for the final revision). They are estimates,
because the SRAMs' share rests on their typical view (section 10).

=========================== =========== =========== =========== ===========
Figure                      Base VDD    Base VSS    Final VDD   Final VSS
=========================== =========== =========== =========== ===========
Worst static drop           6.89 mV     7.35 mV     6.82 mV     7.02 mV
Of 0.7 V                    0.98%       1.05%       0.97%       1.00%
Limit of the specification  3%          3%          3%          3%
=========================== =========== =========== =========== ===========

The base revision used 84.2 mW in the sign-off of run 20 and the final
revision 85.4 mW in that of run 23, 68.3 mW of it in the SRAMs in both. The
drop above is the block's own, from its M9 straps down. The hub's drop from
its bumps to those straps adds to it. The base revision of run 20 has the
larger drop on both rails against the final revision of run 23, so within
the specification's 3% per rail the hub's grid may drop at most 2.02%
(14.11 mV) on VDD and 1.95% (13.65 mV) on VSS at each strap.

8. Views
========

8.1 Contents
------------

``make views`` writes the hand-off views of one revision to
``build/views/<revision>/``. The files are given in the table below.

==================================== ==================================================================
File                                 Content
==================================== ==================================================================
``slider_ioat.gds``                  The routed block's GDS, as the flow streamed it
``slider_ioat.lef``                  Abstract LEF from the routed database: pins, supply pins, obstructions
``slider_ioat_<corner>.lib``         Late timing model at SS, TT or FF, functional mode, one corner a session
``slider_ioat_<corner>_early.lib``   Early timing model of the same corner, read by a hub as its min library
``slider_ioat_<corner>_outputs.txt`` Early and late arrival at every clocked output, mean clock arrivals, SRAM pins on port paths
``slider_ioat.v``                    Verilog netlist of the routed block, without supply ports
``slider_ioat_<corner>.spef``        Parasitics of the routed block
``slider_ioat_<mode>_<corner>.sdc``  The ``func`` or ``shift`` SDC as sign-off reads it at that corner
``slider_ioat_pin_order.txt``        The pin order of ``flow/pin_order.txt``
==================================== ==================================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction, as in sign-off. The two timing models of a corner are
written in one session with only that corner's libraries loaded, from the
routed block, its SPEF and the functional SDC read without
``set_driving_cell``, because the models would otherwise add the SDC's input
driver to every arc. ``write_timing_model`` gives them their pins, buses,
input capacitances and clock insertion delay, and every arc on a signal pin
is measured on the block (section 4.3). Each SDC view is written by OpenSTA
after it has read the mode's SDC on the routed block, with its reference
registers resolved (section 4.2).

The models name ``VDD`` and ``VSS`` as plain input pins without arcs, and
their ``area`` (21,764.7 um2 in the base revision of run 20 and
22,347.8 um2 in the final revision of run 23) is the cells' and macros'
area, not the L's. The netlist has no supply ports, so the hub connects the
supplies in the layout only.

8.2 Building and checking
-------------------------

``make views`` builds the base revision's views, and
``make views VIEWS_REVISION=final`` those of the final revision once its
database exists. ``make signoff`` builds each revision's views ahead of
that revision's sign-off run. Each view is rebuilt only when the content of
its inputs changes. ``VIEWS_RESULTS``, ``VIEWS_OUT`` and ``STAMP_DIR`` point
the target at a database folder, a view folder and a stamp folder of another
build.

After the views are written, ``views/check_views.py`` checks that each was
written whole, and ``make check-views`` runs the check alone. The items of
the check and their results on the base views of run 20 and the final views
of run 23 are given in the table below. Every view of both revisions passed,
and the two revisions differ only in their counts of instances and nets.

============ ==========================================================================================
View         Result
============ ==========================================================================================
GDS          pass: top cell ``slider_ioat``, 199.8 x 199.8 um as the LEF, 10 SRAM macros, a label on every pin
LEF          pass: 563 signal pins on their edges and layers in the pin order, VDD and VSS with 9 M9 shapes each, obstructions on M1 to M9 (views of runs 20 and 23, written before the outline step)
Liberty      pass at SS, TT and FF: 565 pins, 823 arcs, an arc at each of the 508 timed ports, insertion delay on both clocks, both arrivals at 194 outputs
Netlist      pass: 563 ports as in the pin order, 10 SRAM macros, 50,121 instances (base) and 52,465 (final)
SPEF         pass at SS, TT and FF: each net closed, every port listed, 50,835 nets (base) and 53,142 (final)
SDC          pass in both modes at SS, TT and FF: both clocks, the mode's case analysis, a delay and a driver or load on every port
Pin order    pass: equal to ``flow/pin_order.txt``
============ ==========================================================================================

``make views`` then runs the models' check of section 4.5 at each corner,
and ``make check-models`` runs it alone. Either check fails the target. On
run 24's routed blocks ``make views`` passed every item of both checks for
both revisions, with the Liberty item reading both models at each corner
and finding every early clock-to-output no later than the late one.

``make test-views-check`` damages each view in turn in a copy of the set
and requires the check to fail on that view: a GDS cut in half, a LEF
without the ``mem_arvalid`` pin, a TT model without the arcs of
``ch_rsp_valid``, a netlist cut short, an FF SPEF cut short, a shift SDC
without the output delay of ``ring_out_valid``, and a pin order with two
pins swapped. ``make signoff`` does not run it. It was run after run 18 on
that run's views of both revisions (``make test-views-check`` and ``make
test-views-check VIEWS_REVISION=final``) and after run 23 on that run's
final views, and after runs 22 and 24 on their views of both revisions,
which equal those of runs 20 and 23. It rejected every damaged view each
time. It now also gives the SS model's clock-to-output at ``mem_arvalid``
20 ps less and requires the models' check to fail on setup there. On the
views that ``make views`` writes from run 24's blocks it rejected all eight
damaged views of both revisions, the model by 20.0 ps.

The LEF item also reads the abstract back with OpenROAD
(``views/read_abstract.tcl``) and requires its ``OVERLAP`` outline to equal
the routed block's die polygon, its size the polygon's box, and no
obstruction or pin shape in the notch (section 2). ``make
test-views-outline``, which ``make test-views-check`` runs first, requires
the check to fail on two more damaged abstracts: one with an M5 obstruction
in the notch and one whose outline is the bounding box. On the abstracts
written from run 24's blocks the check passed on the good abstract of both
revisions and rejected both damaged ones.

The time that each view took is given in the table below, for the base
revision in run 20 and for the final revision in run 23, from the file
times of the views and the times in their logs. The views ran on the
15-core machine. In run 20, ``make signoff`` from a clean clone, the base
revision's views ran one at a time beside the final revision's detailed
route. In run 23, ``make signoff-final`` on a copy of run 22's build, the
final revision's views ran one at a time after its route. Both runs wrote
every view of their revision anew.

================================== ============================= =============================
View                               Base revision                 Final revision
================================== ============================= =============================
GDS, netlist, SPEF, pin order      under 2 s each (copies)       under 2 s each (copies)
LEF                                11 s                          11 s
Liberty and output arrivals        92 to 99 s a corner           90 to 104 s a corner
SDC                                31 to 42 s a mode and corner  29 to 40 s a mode and corner
Check                              at most 10 s                  at most 8 s
All                                512 s, one at a time          512 s, one at a time
================================== ============================= =============================

With the measured arcs, the two models of a corner took 339 to 414 s and
the block's slacks for the models' check 118 to 145 s a corner on run 24's
blocks, the whole of ``make views`` 9 min 50 s for the base revision on
three jobs and 16 min 30 s for the final revision on two, beside other runs
on the machine. The models' check itself takes 5 s a corner.

The LEF and Liberty views of both revisions are committed under
``views/base/`` and ``views/final/``, the base revision's from run 20 and
the final revision's from run 23. These Liberty models were written before
the measured arcs and the early models, so the rebuilt check finds them
different from the models that ``make views`` now writes until both are
committed from one ``make signoff`` run. Sign-off's rebuilt check holds the
committed files equal to the ones that each later ``make signoff`` builds,
the LEF exactly and the Liberty figures within 1% or 0.5 ps, and ``make
signoff`` builds each revision's views ahead of its sign-off run for that
comparison. The GDS, netlist and SPEF are not committed.

In run 20 the check failed on all four base views, because the ECO's clock
balance had changed the block. The LEF differed from the committed one only
in its obstructions on the threshold implant layers (LVTN, LVTP, SLVTN and
SLVTP), and the Liberty models in 828 entries at SS, 826 at TT and 772 at
FF. Once run 20's base views were committed, ``signoff run --release`` on
the base revision of run 20's build read SIGNOFF PASS with 30 checks
passed, the rebuilt check 4 of 4.

For the final revision, ``signoff run --release`` on run 18's build read
SIGNOFF PASS with 31 checks passed at release 1.0. Run 21 (``make
signoff-final`` without the clock balance, on run 20's build) rebuilt the
final block with every sign-off figure equal to run 18's. Its rebuilt check
found the four committed final views equal to the rebuilt ones, and
``signoff run --release`` on its build was cut off when the machine
stopped and gave no verdict.

Release 1.1 is run 22, ``make signoff`` of commit fe54c4c from a clean
clone. It rebuilt both blocks with every sign-off figure equal to those
above, its rebuilt check found the committed views of both revisions
equal to the rebuilt ones, and ``signoff run --release`` on its build read
SIGNOFF PASS for both revisions (base 30 checks passed, final 31).

In run 23 the check failed on all four final views, because the ECO's
clock balance and split nets had changed the block and the committed views
were still run 18's. The LEF kept every pin and differed in its
obstructions on M2 to M7 and on the threshold implant layers, and the
Liberty models differed in 916 entries at SS, 808 at TT and 737 at FF. Once
run 23's final views were committed, ``signoff run --release`` on the final
revision of run 23's build read SIGNOFF PASS with 31 checks passed, the
rebuilt check 4 of 4.

``scripts/integration_figures.py`` prints the figures of the tables in these
notes for one revision of a build folder (for example ``python3
scripts/integration_figures.py final build``). It reads the views, the
sign-off report, the logs of the own checks and the models' check, and it
times the routed block with OpenSTA for the ends of the insertion delay and
reads its database for the utilization. On run 22's build it reproduced
the base revision's figures of run 20 and the final revision's of run 18,
which run 22 rebuilt, in every table of these notes at the time except that
of the view times, which are those of the run that it reads. On a build of
run 24's blocks with the measured arcs it prints the tables of section 4.3
and the models' check of section 4.5. The tables of section 4.5 on the
earlier models and on the sign-off driver come from runs of the models'
check outside ``make views``, which it does not repeat.

9. Revisions
============

The final revision adds large frames of 1 MB to the base revision, and
everything else that the hub sees is unchanged. The differences are given in
the table below (Slider-IOAT specification, section 13), for the base
revision of run 20 and the final revision of run 23.

=================================== ======================================= ==============================================
Item                                Base revision                           Final revision
=================================== ======================================= ==============================================
Ports, pin order, pin shapes        as in section 3                         the same, held by sign-off
Outline, macros, supply straps      as in sections 2 and 3.2                the same
Resets, registers, port timing      as in sections 4 and 5                  the same budgets and register numbers
``IDENT`` bits 15:8                 1                                       2
Segment entry with bit 10 set       translation exception (status 1)        translated as a 1 MB large frame
Large-frame array                   none                                    eight entries in flip-flops in the lookup unit
Cells after synthesis [1]_          42,083                                  44,101, 4.8% more
Cells when routed [1]_              50,111                                  52,455, 4.7% more
Utilization over the L [2]_         51.3% placed, 57.5% routed              55.2% placed, 61.6% routed
Views                               from run 20, committed                  from run 23, committed
=================================== ======================================= ==============================================

.. [1] The statistics of the flow's Yosys synthesis, which count the ten
   SRAM macros, and the final report of the routed block, less its fill
   and tap cells and its macros. The base revision's figures come from run
   20 and the final revision's from run 23, whose synthesis is run 18's,
   and the percentages compare the two.
.. [2] The standard cells' area over the L core less the macros, from the
   floorplan check. The base revision's figures come from run 20's block and
   the final revision's from run 23's, whose placement is run 18's. The base
   revision's placed figure was read by its own checks, and the final
   revision's by the check's measure taken alone on its placed block,
   because the final revision's own checks read only the routed block. The
   routed figures come from the own checks and hold the tree and repair
   buffers. The project's targets for the placed block
   are 51% for the base and about 55% for the final revision (Slider-IOAT
   specification, section 10.2).

The hub may place either revision in the same place with the same wiring.
Firmware tells them apart by ``IDENT``. The final revision's timing models
differ from the base revision's (section 4), and its mean clock arrival is
later, so the hub times each revision with its own views.

10. SRAM model
==============

The SRAM ``fakeram_256x128`` has a typical view only (0.7 V, 25 C). At SS
and FF its delays are those of the typical view with 10% of on-chip
variation instead of 5%. The figures that rest on it are given in the table
below, and they are estimates.

==================================================== =================================================================
Figure                                               How it rests on the typical view
==================================================== =================================================================
Setup and hold inside the block at SS and FF         Every path into or out of an SRAM, such as the lookup's read of the eight ways (clock-to-output 218 ps typical, 240 ps derated)
Hold at the SRAM inputs                              The view's 50 ps hold at every corner
Power and static IR drop                             68.3 of the 84.2 mW (base) and 85.4 mW (final) come from the view and the limit of 4 mW a macro
==================================================== =================================================================

The port timing of section 4 does not rest on the view's timing arcs. The
views of run 20 (base revision) and run 23 (final revision) found no SRAM
pin on any path from an input or to an output. The SRAMs' clock pins load
the tree, but their arrivals do not all lie inside the registers' spread.
With the sign-off driver at SS, the base revision's lie from 278.8 to
336.8 ps against the registers' 276.6 to 333.2 ps (run 20), and the final
revision's from 315.9 to 325.1 ps against 317.8 to 368.3 ps (run 23), as
section 4.4 gives them. Where an end of the models' insertion delay is an
SRAM clock pin, that end rests on the view's clock pin load.

11. Open items
==============

The items that remain open for the hub are:

- The abstract LEF gives the L on layer ``OVERLAP`` (section 2), which a
  hub flow's technology must define. OpenROAD's ``check_placement`` does not
  check one block against another, so it passed the interrupt router in the
  notch and equally 1.08 um over the block's north arm, and its padding
  check rejects a standard cell in the notch. The router's fit in the notch
  must be checked by the hub's own macro overlap check. No hub flow has read
  the abstract yet.
- The final revision's committed timing models (run 23) carry the late
  clock-to-output only, so hold at its outputs needs the early arrivals of
  section 4.5 or flat timing, and its abstract still obstructs the notch.
  The base revision's committed views (run 26) have the early models and
  the L outline; the final revision's get them from the next ``make
  signoff``.
- The final revision's hold margin is small, +3.2 ps at FF (run 23), and
  its worst clock-pin slew at TT, 59.7 ps, lies 0.3 ps under the limit.
- A clock gate of the base block,
  ``u_lookup.u_walker_table.g_entry[1].u_gate_walker.u_icg``, 122 um from
  its leaf buffer, has 102.8 ps of slew at its clock input at TT (run 26).
  Sign-off's clock-pin slew covers the registers' and SRAMs' clock pins
  only (53.6 ps on that block).
- The synchronized resets are buffered by the flow's repair, not by a
  planned tree, and the ports' last cells are not fixed at their pins
  (Slider-IOAT specification, section 11.7).
- No hub-level timing, placement or IR-drop run has used these views.
