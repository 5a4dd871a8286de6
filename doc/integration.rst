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

The committed base views come from flow run 33, the first layout with
the tree stage and post-route ECO that judge the SRAM clock pins at SS
and FF, committed in f69c9b5. The committed final views are those of
release 1.3, commit fd3b45c: they come from flow run 30, ``make signoff``
of commit 2580d2d from a clean clone, which release 1.3's run 31 rebuilt.
Both blocks hold the RTL repairs of the quiesce acknowledge and the AXI
read port. The base figures of this section are run 33's. Every other
table and figure in these notes is printed from run 29's build for the
base revision and run 30's for the final revision unless it names
another run: the base tables have not been printed again from run 33's
build, whose block differs from run 29's in its clock tree and ECO.

The post-route ECO balances the clock on the extracted block without
derating (Slider-IOAT specification, section 10.5): the flip-flops at SS,
and the SRAM clock pins at SS and FF. It gives the clock buffers on the
clock paths of the latest flip-flops their SLVT twins until ``clk``
spreads over at most 50 ps at SS. An SRAM clock pin more than 35 ps ahead
of the flip-flops' mean at SS or FF gets a buffer beside its driver, and
one less than 5 ps ahead at either corner gets the SLVT twin of its
driver; either is kept only if it brings the worse corner nearer 20 ps
ahead. It then swaps cells for setup, guards the clock pins' slew at TT,
adds delay cells for hold and splits wide nets near their slew limit
(sections 10.5 and 11).

In run 33 the base block's route had no violations, and its ECO made 78
threshold swaps and added no cell, so the block was not routed again. The
balance gave 76 clock buffers their SLVT twins and left the ``clk`` skew
at SS at 49.6 ps. The tree stage had clocked lookup ways 0 to 3 afresh
through feed buffers; on the extracted block way 2 lay 1.9 ps ahead at SS
and 2.7 ps late at FF, and the SLVT twin of its driver brought it to 14.4
and 1.6 ps ahead. One slew driver got its SLVT twin. Setup read +31.8 ps,
so no cell was swapped for setup, and no clock pin was over 55 ps at TT.

In run 30 the final block's ECO made 145 threshold swaps. The balance gave
106 clock buffers their SLVT twins and took the ``clk`` skew at SS from
79.3 to 49.8 ps. The clock pins of lookup ways 0 to 7 lay 35.0 to 48.8 ps
ahead of the flip-flops' mean, and each got a buffer beside its driver
(BUFx6f for ways 0 and 1, BUFx12 for the others), which brought them to
14.4 to 24.8 ps ahead. Of the other swaps, 38 were for setup and one was at
the clock-pin guard, which found 9 register clock pins over 55 ps at TT
(worst 66.8 ps). The guard then split a gated leaf of walk engine 10
(``u_table_walker.g_engine[10].u_engine.request_clk``). The ECO also added
5 hold delay cells at the write-data inputs of lookup ways 2 and 3, and no
slew or split buffer, and the block was routed again from global route.

The closing figures of the two blocks are given in the table below, from
each run's sign-off and own checks.

=============================================== ============================ ============================
Figure                                          Base revision (run 33)       Final revision (run 30)
=============================================== ============================ ============================
Setup at SS                                     +31.8 ps                     +17.6 ps
Hold at SS, TT, FF                              +17.7, +9.4, +3.9 ps         +24.3, +17.7, +7.9 ps
Clock-pin slew at TT (limit 60 ps)              41.0 ps                      45.7 ps
``clk`` skew at SS, FF (limit 60 ps)            49.6, 45.4 ps                48.9, 47.6 ps
``clk`` mean insertion at SS (limit 360 ps)     317.9 ps                     352.8 ps
SRAM clock pins ahead of the mean at SS         9.6 to 31.0 ps               12.2 to 31.1 ps
SRAM clock pins ahead of the mean at FF         4.6 to 21.6 ps               2.7 to 17.9 ps
SLVT share of the cells                         18.1% of 50,277              4.8% of 53,392
Power, worst static IR drop                     84.4 mW, 1.04%               85.7 mW, 1.23%
=============================================== ============================ ============================

Against release 1.2's blocks (run 24), the base block gained 11.3 ps of
setup at SS (+20.5 ps then) and lost 6.3 ps of hold at FF (+10.2 ps), and
its ``clk`` skew at SS fell from 56.6 to 49.6 ps. The final block gained
8.5 ps of setup at SS (+9.1 ps in release 1.2) and 4.7 ps of hold at FF
(+3.2 ps), and its worst clock-pin slew fell from 59.7 to 45.7 ps.

Every own check of both blocks passed, the base's in run 33 and the
final's in runs 30 and 31.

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
every layer, and the writer joins it to the block's own shapes. On run 29's
base block it dropped 21 rectangles that lay wholly in the notch and cut
112 back to the L, and on run 30's final block 20 and 93. Every pin shape
already lay inside the L. The abstracts of release 1.2 were written without this step and
obstruct the notch on all 20 layers.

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

OpenROAD's detailed placement was tried on the final abstract of run 26 in
a small hub (``make notch-placement VIEWS_REVISION=final``). The block is
placed at (2.16, 2.16) um, so its notch starts at x and y = 102.06 um. The
results are given in the table below. The base abstracts of runs 24 and 27
gave the same five results.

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
table below (abstract LEFs of run 29 for the base revision and of run 30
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
LEFs of run 29 for the base revision and of run 30 for the final revision,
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
table below (SDC views of run 29 for the base revision and of run 30 for
the final revision, equal to those that each revision's sign-off run
read).

====== ======== ========================================================= ===================================
Corner Revision ``clk``                                                   ``ring_clk``
====== ======== ========================================================= ===================================
SS     base     ``u_table_walker.g_engine[4].u_engine.offset_q[0]``       ``u_ring_node.stage_data_q[3]``
SS     final    ``u_table_walker.g_engine[3].u_engine.request_access[0]`` ``u_ring_node.ring_out_data[19]``
TT     base     ``u_walk_cache.wc_region_origin[6]``                      ``u_ring_node.stage_data_q[3]``
TT     final    ``u_table_walker.g_engine[7].u_engine.base_q[37]``        ``u_ring_node.ring_out_data[19]``
FF     base     ``u_config.count[26]``                                    ``u_ring_node.stage_data_q[85]``
FF     final    ``u_table_walker.g_engine[4].u_engine.request_vaddr[2]``  ``u_ring_node.ring_out_data[19]``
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
instance ``u_ioat``. Both tools read run 24's models this way, and the
models' check of section 4.5 reads every new pair so in OpenSTA. The
derate of 1.0 keeps the hub's own on-chip variation off the block's arcs,
which already carry it.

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
off every clock-to-output arc. On the base model of run 24's block,
``scan_out[2]`` left the model at 226.3 ps at SS instead of 530.4 ps. This
was not measured again on later models.

The worst setup and hold at each input group are given in the table below
for each revision (ps, the models of run 29 for the base revision and of
run 30 for the final revision). A negative setup means that the data may arrive after the
edge at the clock pin.

============================ ============ ======== ======== ======== ======== ======= ======= =======
Inputs                       Clock        Revision Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
============================ ============ ======== ======== ======== ======== ======= ======= =======
``ch_req_*`` (125 pins)      ``clk``      base     49.8     2.2      -21.5    170.8   150.8   140.0
``ch_req_*`` (125 pins)      ``clk``      final    33.6     -3.6     -22.8    219.0   176.0   155.4
``ch_rsp_ready``             ``clk``      base     136.1    76.7     54.9     164.7   135.9   120.9
``ch_rsp_ready``             ``clk``      final    247.2    159.2    113.6    176.1   143.4   122.8
``mem_arready``              ``clk``      base     5.6      -6.6     -8.8     182.9   143.3   122.3
``mem_arready``              ``clk``      final    16.6     8.7      4.3      220.3   167.5   143.9
``mem_r*`` (81 pins)         ``clk``      base     -43.9    -54.5    -57.8    183.7   147.6   125.7
``mem_r*`` (81 pins)         ``clk``      final    -41.6    -53.2    -61.7    214.5   171.9   146.3
``qui_*`` (50 pins)          ``clk``      base     65.9     9.7      -18.3    233.6   180.6   152.2
``qui_*`` (50 pins)          ``clk``      final    12.4     -17.3    -34.9    184.4   153.3   133.8
``ring_in_*`` (37 pins)      ``ring_clk`` base     58.8     30.5     16.3     100.6   79.1    68.8
``ring_in_*`` (37 pins)      ``ring_clk`` final    93.8     56.4     36.7     70.3    54.2    46.2
``scan_in[14:0]``            ``clk``      base     -1.2     -14.8    -13.9    200.2   145.0   126.5
``scan_in[14:0]``            ``clk``      final    -45.4    -55.3    -55.2    263.6   197.7   160.0
``scan_in[15]``              ``ring_clk`` base     72.3     38.7     22.3     20.9    23.9    25.0
``scan_in[15]``              ``ring_clk`` final    2.4      -8.0     -11.7    61.8    52.6    48.1
============================ ============ ======== ======== ======== ======== ======= ======= =======

The scan inputs of the base revision are repaired with 25 ps of extra hold
margin (Slider-IOAT specification, section 11.3), which lengthens their
paths to the first register. Run 26's base block, the last built without
it, read a setup at SS of -51.4 ps at ``scan_in[14:0]`` and -23.2 ps at
``scan_in[15]``, and a hold of 226.3 and 89.4 ps.

The latest clock-to-output of the late models and the earliest of the early
models at each output group, at a load of 10 fF, are given in the table
below for each revision (ps, the same models of runs 29 and 30).

============================ ============ ======== ======= ======= ======= ======== ======== ========
Outputs                      Clock        Revision Late SS Late TT Late FF Early SS Early TT Early FF
============================ ============ ======== ======= ======= ======= ======== ======== ========
``ch_req_ready``             ``clk``      base     755.5   590.0   495.8   523.0    380.5    295.2
``ch_req_ready``             ``clk``      final    892.9   675.1   554.2   527.1    386.7    304.9
``ch_rsp_*`` (74 timed pins) ``clk``      base     846.1   668.9   567.3   374.8    280.3    225.2
``ch_rsp_*`` (74 timed pins) ``clk``      final    806.9   610.7   497.8   406.5    303.8    244.4
``mem_ar*`` (62 timed pins)  ``clk``      base     618.0   485.8   409.7   399.8    299.9    242.2
``mem_ar*`` (62 timed pins)  ``clk``      final    658.9   488.0   390.0   385.7    290.1    233.9
``mem_rready``               ``clk``      base     661.1   520.5   440.4   380.3    283.7    228.4
``mem_rready``               ``clk``      final    694.6   527.0   431.2   464.6    346.2    277.3
``qui_ack``, ``qui_purge_*`` ``clk``      base     752.0   600.8   514.8   441.1    332.7    270.3
``qui_ack``, ``qui_purge_*`` ``clk``      final    785.3   597.7   491.9   489.4    366.6    295.2
``ring_out_*`` (37 pins)     ``ring_clk`` base     517.9   369.2   285.0   272.9    199.5    157.3
``ring_out_*`` (37 pins)     ``ring_clk`` final    606.8   435.9   339.3   263.5    193.0    152.1
``scan_out[14:0]``           ``clk``      base     653.6   514.0   431.3   363.5    275.1    224.4
``scan_out[14:0]``           ``clk``      final    663.4   507.0   419.9   429.6    326.7    268.6
``scan_out[15]``             ``ring_clk`` base     554.0   401.7   316.2   483.4    353.3    276.1
``scan_out[15]``             ``ring_clk`` final    484.5   349.0   274.6   418.9    306.9    239.5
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
arrival, without the on-chip variation (ps, Liberty views of run 29 for
the base revision and of run 30 for the final revision).

============ ======== ====== ====== ====== ====== ====== ======
Clock        Revision SS min SS max TT min TT max FF min FF max
============ ======== ====== ====== ====== ====== ====== ======
``clk``      base     243.4  303.6  186.5  239.1  153.1  205.5
``clk``      final    278.0  338.9  211.3  267.6  172.7  227.3
``ring_clk`` base     163.2  222.0  121.8  171.7  98.5   142.5
``ring_clk`` final    137.9  176.4  103.8  136.6  84.4   114.1
============ ======== ====== ====== ====== ====== ====== ======

Every end of the base revision is a register, as read with OpenSTA on
the routed blocks with the models' libraries, parasitics and SDC. So is
every end of the final revision (run 30).

The mean arrival, from which the port budgets count, is given in the table
below, midway between the early and the late arrival at each register and
averaged over the registers of the clock, with an ideal edge at the clock
pin (ps, views of run 29 for the base revision and of run 30 for the final
revision). The final revision's ``clk`` arrives 37.8 ps later at SS
than the base revision's, so the hub balances its tree to the mean of the
revision that it places.

============ ======== ====== ====== ======
Clock        Revision SS     TT     FF
============ ======== ====== ====== ======
``clk``      base     278.0  213.1  175.5
``clk``      final    315.8  241.2  198.1
``ring_clk`` base     175.0  131.9  107.6
``ring_clk`` final    147.6  111.7  91.5
============ ======== ====== ====== ======

The sign-off SDC drives every input, the clock pins included, with a
``BUFx4_ASAP7_75t_L``, which makes the tree later. The late arrivals with
that driver are given in the table below (ps, ``make clock-report`` on the
base revision's routed block of run 33 and the final revision's of run 30).

========================================== ======== ======================= =======================
Figure                                     Revision SS                      FF
========================================== ======== ======================= =======================
``clk`` registers, min / mean / max        base     286.8 / 317.9 / 336.4   171.5 / 191.9 / 216.9
``clk`` registers, min / mean / max        final    321.8 / 352.8 / 370.7   190.8 / 212.6 / 238.4
``clk`` SRAM clock pins                    base     286.9 to 308.2          170.2 to 187.3
``clk`` SRAM clock pins                    final    321.7 to 340.6          194.7 to 210.0
``ring_clk`` registers, min / mean / max   base     196.1 / 204.8 / 253.7   111.9 / 119.6 / 158.1
``ring_clk`` registers, min / mean / max   final    169.4 / 175.9 / 200.5   97.1 / 102.8 / 123.2
========================================== ======== ======================= =======================

The ``clk`` skew of both revisions is within the project's own target of
60 ps, at 49.6 ps at SS and 45.4 ps at FF in the base revision (run 33) and
48.9 ps at SS and 47.6 ps at FF in the final revision (run 30). The final
revision's mean insertion at SS, 352.8 ps, is within the project's limit of
360 ps. The SRAM clock pins must lie inside the window of 0 to 40 ps ahead
of the flip-flops' mean at SS and FF. The final revision's lie inside it,
12.2 to 31.1 ps ahead at SS and 2.7 to 17.9 ps at FF, and the base
revision's 9.6 to 31.0 ps ahead at SS and 4.6 to 21.6 ps at FF. The
tree stage and the ECO judge each SRAM clock pin at both corners, since
a clock wire's delay does not shrink at FF as the register tree's cells
do (Slider-IOAT specification, section 10.5).

Sign-off's port skew and clock-pin slew checks pass on both revisions. The
worst clock-pin slew at TT is 41.0 ps in the base revision (run 33; 40.8
ps in run 29, at ``u_table_walker.g_engine[3].u_engine.request_tag[1]``),
and 45.7 ps in the
final revision (run 30), at ``u_lookup.u_replay_buffer.g_slot[5].stored[41]``,
against 60 ps. Sign-off reads the registers' and SRAMs' clock pins, and the
ECO's guard works on the same pins at TT with a limit of 55 ps. The final
block of release 1.2 read 59.7 ps.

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

The models of both revisions passed at SS, TT and FF, those of the base
revision in run 29 and those of the final revision in run 30. All 1,013
port sides of each corner (311 inputs with setup and hold, the three reset
inputs with setup, 194 outputs with setup and hold) had the model's slack
equal to the block's to 0.1 ps.

The models of release 1.2 were written before the measured arcs and had no
early models, and they fail the check at every corner. The most optimistic
port of each group is given in the table below (ps, model slack less block
slack, measured on run 24's blocks and not repeated). The least optimistic
input was still optimistic by 7.4 to 13.1 ps in setup and hold, and the
least optimistic output by 24.3 to 46.6 ps in hold.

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

- Each output pin carried the capacitance of its net inside the block (up
  to 45.3 fF at ``scan_out[14]``), which OpenSTA adds to the hub's load.
- The tables changed with load only by the last cell's own table, so the
  wire after that cell kept its delay at every load and the transition was
  the cell's rather than the port's.
- At the outputs whose late path starts at a reset synchronizer, such as
  ``qui_ack``, the late clock-to-output lay up to 25.7 ps under the block's.
  This was not traced further.
- The setup and hold constraints left out the on-chip variation of the data
  and clock paths.
- The resets' setup arcs had the capture clock's insertion taken off,
  although their bound in the SDC ignores it, and the outputs had only the
  late clock-to-output for hold.

The measured arcs of section 4.3 replace all five. The tables include the
wire after the last cell at every load, so no part of the match rests on
where the last cell sits. The slow transitions of long output wires remain
and are now in the tables. At SS and 10 fF ``scan_out[2]`` leaves the base
block (run 29) with a rising transition of 430.3 ps, and ``scan_out[5]``
leaves the final block (run 30) with 261.9 ps.

The check drives no input, as the models are written. With the sign-off
SDC's ``BUFx4_ASAP7_75t_L`` on every input of both the block and the
model, the measured models were optimistic at SS by the figures in the
table below (ps). This was measured once for each revision on run 24's
blocks, outside ``make views``, and was not repeated on later blocks or at
TT and FF. Hold at the outputs and setup at the other inputs were
pessimistic by up to 7.6 ps.

================================== =========== ===========
Ports                              Base        Final
================================== =========== ===========
Setup at the ``clk`` outputs       4.8 to 5.2  2.8 to 3.7
Setup at the ``ring_clk`` outputs  7.5 to 9.3  7.6 to 9.3
Hold at the ``ring_clk`` inputs    3.6 to 7.0  3.8 to 7.7
Setup at ``ring_rst_n``            5.5         3.7
Setup and hold at the other inputs at most 3.6 at most 4.0
================================== =========== ===========

OpenSTA puts the driver's delay into the block's clock input nets with
their resistance, and into the model's lumped pin capacitance at the hub.
On run 24's base block the clock input nets held 19.2 fF (``clk``) and
12.1 fF (``ring_clk``), nearly all of it wire between the pin and the
first clock buffer, and at ``clk`` at SS the driver's late delay was
41.3 ps on the block and 29.2 ps on the model. The models do not carry
this difference. Until it is measured on the present blocks, a hub that
drives ``ring_clk`` as weakly as the sign-off SDC must allow 10 ps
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

============== ============ ============================================================ =====================================================
Reset          Clock        Minimum length                                               Clears
============== ============ ============================================================ =====================================================
``por_n``      ``clk``      4 rising edges, and until ``ring_rst_n`` has been low at 4   everything that ``rst_n`` clears, the AR output register and the record of outstanding reads
                            rising edges of ``ring_clk``
``rst_n``      ``clk``      4 rising edges                                               queues, lookup pipeline, walk engines, purge engine, configuration registers
``ring_rst_n`` ``ring_clk`` 4 rising edges                                               the ring node, whose words in flight are lost
============== ============ ============================================================ =====================================================

From the edge at which ``rst_n`` or ``por_n`` takes effect, ``ch_req_ready``,
``ch_rsp_valid``, ``mem_rready``, ``qui_ack``, ``qui_purge_ready`` and
``qui_purge_done`` are low. ``mem_arvalid`` is low from the edge at which
``por_n`` takes effect, and a core reset alone leaves a presented AR request
presented until it is accepted. During ``ring_rst_n``, ``ring_out_valid`` is
low.

The power-on sequence is:

1. Apply power with ``por_n``, ``rst_n`` and ``ring_rst_n`` low, ``scan_en``
   and ``test_mode`` low, and both clocks running.
2. Hold ``rst_n`` low for at least 4 rising edges of ``clk`` and
   ``ring_rst_n`` for at least 4 rising edges of ``ring_clk``. Hold ``por_n``
   low, together with the memory system's reset, for at least 4 rising edges
   of ``clk`` and until ``ring_rst_n`` has been low at 4 rising edges of
   ``ring_clk``. The ring node's request is random at power-up, and the core
   would otherwise carry out that request as a register access (Slider-IOAT
   specification, section 3.3).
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
on the base revision's routed block of run 29 and the final revision's of
run 30, which flushed every chain of both). The ``clk`` chains of the final
revision are longer by the flip-flops that it adds.

============== ============== ==================================================== ===================================================
Chain          Clock          Base revision                                        Final revision
============== ============== ==================================================== ===================================================
0 to 14        ``clk``        637 (chains 0, 2, 4, 6, 8, 10, 12) or 638 (others)   702 (chains 2, 4, 7, 9, 12, 14) or 701 (others)
15             ``ring_clk``   434                                                  434
============== ============== ==================================================== ===================================================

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
are given in the table below (sign-off of run 29 for the base revision and
of run 30 for the final revision). They are estimates, because the SRAMs'
share rests on their typical view (section 10).

=========================== =========== =========== =========== ===========
Figure                      Base VDD    Base VSS    Final VDD   Final VSS
=========================== =========== =========== =========== ===========
Worst static drop           7.31 mV     7.10 mV     7.44 mV     8.60 mV
Of 0.7 V                    1.04%       1.01%       1.06%       1.23%
Limit of the specification  3%          3%          3%          3%
=========================== =========== =========== =========== ===========

The base revision used 84.4 mW in the sign-off of run 29 and the final
revision 85.7 mW in that of run 30, 68.3 mW of it in the SRAMs in both. The
drop above is the block's own, from its M9 straps down. The hub's drop from
its bumps to those straps adds to it. The final revision has the larger
drop on both rails, so within the specification's 3% per rail the hub's
grid may drop at most 1.94% (13.56 mV) on VDD and 1.77% (12.40 mV) on VSS
at each strap.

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
their ``area`` (21,777.5 um2 in the base revision of run 29 and
22,444.5 um2 in the final revision of run 30) is the cells' and macros'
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
the check and their results on the base views of run 29 and the final views
of run 30 are given in the table below. Every view of both revisions passed,
and the two revisions differ only in their counts of instances, nets and
obstructions.

============ ==========================================================================================
View         Result
============ ==========================================================================================
GDS          pass: top cell ``slider_ioat``, 199.8 x 199.8 um as the LEF, 10 SRAM macros, a label on every pin
LEF          pass: 563 signal pins on their edges and layers in the pin order, VDD and VSS with 9 M9 shapes each, obstructions on M1 to M9, the ``OVERLAP`` outline equal to the routed die polygon, nothing in the notch
Liberty      pass at SS, TT and FF: 565 pins, 823 arcs, an arc at each of the 508 timed ports, insertion delay on both clocks, both arrivals at 194 outputs, the early model no later at 194 outputs
Netlist      pass: 563 ports as in the pin order, 10 SRAM macros, 50,435 instances (base) and 53,534 (final)
SPEF         pass at SS, TT and FF: each net closed, every port listed, 51,166 nets (base) and 54,183 (final)
SDC          pass in both modes at SS, TT and FF: both clocks, the mode's case analysis, a delay and a driver or load on every port
Pin order    pass: equal to ``flow/pin_order.txt``
============ ==========================================================================================

``make views`` then runs the models' check of section 4.5 at each corner,
and ``make check-models`` runs it alone. Either check fails the target. In
runs 29 and 30 both checks passed on every item, with the Liberty item
reading both models at each corner.

``make test-views-check`` damages each view in turn in a copy of the set
and requires the check to fail on that view: a GDS cut in half, a LEF
without the ``mem_arvalid`` pin, a TT model without the arcs of
``ch_rsp_valid``, a netlist cut short, an FF SPEF cut short, a shift SDC
without the output delay of ``ring_out_valid``, and a pin order with two
pins swapped. It also gives the SS model's clock-to-output at
``mem_arvalid`` 20 ps less and requires the models' check to fail on setup
there. ``make signoff`` does not run it. ``make test-views-check
VIEWS_REVISION=final`` on run 26's final views rejected every damaged view,
the model by 20.0 ps, and ``make test-views-check`` on run 27's base views
rejected every damaged view and the damaged model. On run 24's views it
rejected all eight damaged views of both revisions.

The LEF item also reads the abstract back with OpenROAD
(``views/read_abstract.tcl``) and requires its ``OVERLAP`` outline to equal
the routed block's die polygon, its size the polygon's box, and no
obstruction or pin shape in the notch (section 2). ``make
test-views-outline``, which ``make test-views-check`` runs first, requires
the check to fail on two more damaged abstracts: one with an M5 obstruction
in the notch and one whose outline is the bounding box. On run 26's final
abstract the check passed on the good abstract and rejected both damaged
ones.

The time that each view took is given in the table below, for the base
revision in run 29 and for the final revision in run 30, from the file
times of the views and the times in their logs. The views ran on the
15-core machine. In run 29 the base revision's models and SDC views ran
three sessions at a time (``VIEWS_JOBS``), beside the final revision's
detailed route of 12 threads. In run 30 the final revision's views also
ran three at a time, after its route. Both runs wrote every view of their
revision anew.

================================== ============================= =============================
View                               Base revision                 Final revision
================================== ============================= =============================
GDS, netlist, SPEF, pin order      copies                        copies
LEF                                10 s                          12 s
Late and early models, arrivals    308 to 314 s a corner         362 to 377 s a corner
SDC                                29 to 114 s a mode and corner 33 to 39 s a mode and corner
Models' check                      4 to 5 s a corner             5 to 6 s a corner
All                                524 s, three at a time        478 s, three at a time
================================== ============================= =============================

The LEF and Liberty views of both revisions are committed under
``views/base/`` and ``views/final/``, the base revision's from run 29 and
the final revision's from run 30, each with its late and early models.
Sign-off's rebuilt check holds the committed files equal to the ones that
each later ``make signoff`` builds, the LEF exactly and the Liberty figures
within 1% or 0.5 ps, and ``make signoff`` builds each revision's views
ahead of its sign-off run for that comparison. The GDS, netlist, SPEF and
SDC views are not committed.

In run 29 the base revision's rebuilt check failed, because the committed
base views were still run 27's. The LEF differed, and each of the six
models differed in 2,255 to 2,268 entries. In run 30 the final revision's
rebuilt check failed, because the committed final views were still run
29's. The LEF differed, and each of the six models differed in 500 to 712
entries.
Releases 1.1 (run 22) and 1.2 (run 24) read SIGNOFF PASS for both
revisions, with the views of runs 20 and 23 committed.

``scripts/integration_figures.py`` prints the figures of the tables in these
notes for one revision of a build folder (for example ``python3
scripts/integration_figures.py final build``). It reads the views, the
sign-off report, the logs of the own checks and the models' check, and it
times the routed block with OpenSTA for the ends of the insertion delay and
reads its database for the utilization. The tables of these notes were
printed with it from run 29's build for the base revision and run 30's for
the final revision. Its list of damaged views reads the views' check only,
so it lists the damaged model as not rejected, although the models' check
rejects it. It does not print the figures that these notes name as
measured on run 24's blocks, which came from runs outside ``make views``.

9. Revisions
============

The final revision adds large frames of 1 MB to the base revision, and
everything else that the hub sees is unchanged. The differences are given in
the table below (Slider-IOAT specification, section 13), for the base
revision of run 29 and the final revision of run 30.

=================================== ======================================= ==============================================
Item                                Base revision                           Final revision
=================================== ======================================= ==============================================
Ports, pin order, pin shapes        as in section 3                         the same, held by sign-off
Outline, macros, supply straps      as in sections 2 and 3.2                the same
Resets, registers, port timing      as in sections 4 and 5                  the same budgets and register numbers
``IDENT`` bits 15:8                 1                                       2
Segment entry with bit 10 set       translation exception (status 1)        translated as a 1 MB large frame
Large-frame array                   none                                    eight entries in flip-flops in the lookup unit
Cells after synthesis [1]_          43,097                                  44,913, 4.2% more
Cells when routed [1]_              50,425                                  53,524, 6.1% more
Utilization over the L [2]_         51.6% placed, 57.6% routed              55.8% placed, 62.3% routed
Views                               from run 29, committed                  from run 30, committed
=================================== ======================================= ==============================================

.. [1] The statistics of the flow's Yosys synthesis, which count the ten
   SRAM macros, and the final report of the routed block, less its fill
   and tap cells and its macros, as sign-off records them. The base
   revision's figures come from run 29 and the final revision's from run
   30, and the percentages compare the two.
.. [2] The standard cells' area over the L core less the macros, read on
   the placed and the routed database with the floorplan check's measure.
   The base revision's figures come from run 29 and the final revision's
   from run 30. The routed figures hold the
   tree and repair buffers. The project's targets for the placed block are
   51% for the base and about 55% for the final revision (Slider-IOAT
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
Power and static IR drop                             68.3 of the 84.4 mW (base) and 85.7 mW (final) come from the view and the limit of 4 mW a macro
==================================================== =================================================================

The port timing of section 4 does not rest on the view's timing arcs. The
views of run 29 (base revision) and run 30 (final revision) found no SRAM
pin on any path from an input or to an output. The SRAMs' clock pins load
the tree, but their arrivals do not all lie inside the registers' spread.
With the sign-off driver at SS, the base revision's lie from 283.2 to
292.6 ps against the registers' 286.4 to 336.3 ps (run 29), and the final
revision's from 321.7 to 340.6 ps against 321.8 to 370.7 ps (run 30), as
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
- The hold margin at FF of the base revision is small, +3.9 ps (run 33;
  +3.1 ps in run 29, from ``qui_purge_valid`` to
  ``u_purge.command_valid``). The final
  revision's is +7.9 ps (run 30), from ``u_request_queue.in_vaddr[5]`` to
  ``u_request_queue.g_entry[1].stored[52]``. The sign-off tool's notes on
  closing (``signoff help closing``) report hold inside a block 4 to 6 ps
  worse in flat timing at a top than in the block alone, so the hub's flat
  timing may find the base revision's path short. The ECO's hold target is
  1 ps in both revisions.
- A clock gate of the base block,
  ``u_lookup.u_walker_table.g_entry[6].u_gate_walker.u_icg``, about 127 um
  from its leaf buffer, has 111.5 ps of slew at its clock input at TT
  (run 29). It is the only one of the 60 clock gates over 60 ps. Sign-off's
  clock-pin slew and the ECO's guard cover the registers' and SRAMs' clock
  pins only.
- The models' optimism with sign-off's ``BUFx4_ASAP7_75t_L`` at the clock
  pins (section 4.5) was measured on run 24's blocks only.
- The synchronized resets are buffered by the flow's repair, not by a
  planned tree, and the ports' last cells are not fixed at their pins
  (Slider-IOAT specification, section 11.7).
- No hub-level timing, placement or IR-drop run has used these views.
