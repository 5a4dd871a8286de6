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

The figures come from flow run 14 of the base revision (``make signoff``
from a clean clone of commit 387d6d6), from the sign-off run and the
project's own checks on that block, and from the views that ``make views``
wrote from a copy of its database (section 8). Each table names its
source. No routed database of the final revision existed when the views
were made, so no figure here belongs to it.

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

The abstract LEF describes the bounding box. Its ``SIZE`` is 199.80 by
199.80 um, and its obstructions cover the notch on every layer from the wells
and implants to M9, as the routed database marks the part of the box outside
the L. A hub flow that reads the abstract must therefore let the interrupt
router overlap the block's box in the notch, or be given a LEF whose notch is
open (section 11).

3. Pins
=======

3.1 Edges and order
-------------------

The block has 563 signal pins and two supply pins. ``flow/pin_order.txt``
lists the signal pins in their order along each edge, from south to north on
the west edge and from west to east on the others, with the layer of each.
The abstract LEF gives the rectangle of every pin. The edges are given in the
table below (``make views`` on flow run 14).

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
LEF of flow run 14).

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
The reference registers are given in the table below (SDC views of flow run
14, equal to those of its sign-off run).

====== ================================================== ====================================
Corner ``clk``                                            ``ring_clk``
====== ================================================== ====================================
SS     ``u_table_walker.g_engine[8].u_engine.sum_q[24]``  ``u_ring_node.stage_data_q[152]``
TT     ``u_walk_cache.read_vaddr_q[30]``                  ``u_ring_node.stage_data_q[39]``
FF     ``u_response_queue.g_entry[3].stored[30]``         ``u_ring_node.last_data[6]``
====== ================================================== ====================================

4.3 Timing model
----------------

The Liberty views give every arc from the clock pin, with an ideal edge at
``clk`` or ``ring_clk`` and no driver on any input, so that the hub adds its
own. The 5% and 10% on-chip variation of the SDC is included in each arc.
The worst setup and hold at each input group are given in the table below
(ps, Liberty views of flow run 14). A negative setup means that the data may
arrive after the edge at the clock pin.

============================ ============ ======== ======== ======== ======= ======= =======
Inputs                       Clock        Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
============================ ============ ======== ======== ======== ======= ======= =======
``ch_req_*`` (125 pins)      ``clk``      26.9     -13.7    -33.3    150.8   129.6   117.2
``ch_rsp_ready``             ``clk``      158.1    120.6    105.1    113.2   98.4    91.4
``mem_arready``              ``clk``      50.2     32.7     25.4     165.0   132.5   116.4
``mem_r*`` (81 pins)         ``clk``      -62.4    -70.1    -69.0    159.5   127.6   111.5
``qui_*`` (50 pins)          ``clk``      26.0     -15.0    -34.7    212.0   164.0   138.6
``ring_in_*`` (37 pins)      ``ring_clk`` 16.0     0.0      -7.1     92.1    71.0    60.6
``scan_in[14:0]``            ``clk``      -69.2    -59.3    -51.9    192.6   141.5   115.3
``scan_in[15]``              ``ring_clk`` -39.9    -38.2    -34.9    79.4    64.6    57.8
============================ ============ ======== ======== ======== ======= ======= =======

The latest clock-to-output that the models give at each output group, at a
load of 10 fF, is given in the table below (ps, Liberty views of flow run
14). Section 4.5 gives the outputs at which the routed block is slower.

================================== ============ ====== ====== ======
Outputs                            Clock        SS     TT     FF
================================== ============ ====== ====== ======
``ch_req_ready``                   ``clk``      694.0  522.5  425.0
``ch_rsp_*`` (74 timed pins)       ``clk``      709.0  533.3  433.1
``mem_ar*`` (62 timed pins)        ``clk``      622.8  469.7  382.1
``mem_rready``                     ``clk``      614.4  469.0  386.7
``qui_ack``, ``qui_purge_*``       ``clk``      717.6  546.2  448.9
``ring_out_*`` (37 pins)           ``ring_clk`` 578.7  412.6  318.5
``scan_out[14:0]``                 ``clk``      618.6  458.3  401.0
``scan_out[15]``                   ``ring_clk`` 522.2  378.5  298.2
================================== ============ ====== ====== ======

The models are written in functional mode, with ``scan_en`` and
``test_mode`` held at 0, so these two pins have no arc. Outputs that the
interface document fixes (``mem_arlen``, ``mem_arsize``, ``mem_arburst``,
``mem_arprot``, ``mem_arcache``, ``mem_araddr`` bits 2:0 and 63:52,
``mem_arpar`` bits 9:7, ``ch_rsp_raddr`` bits 63:52 and ``ch_rsp_par[7]``)
are tied and have no arc either. The reset inputs are synchronized inside
the block. Their setup arcs come from the 1,000 ps bound on the reset paths
and need no timed relation at the hub.

4.4 Clock insertion delay
-------------------------

The spread of the clock insertion delay is given in the table below, from
the clock pin with an ideal edge to the registers' clock pins, as the
Liberty views carry it: the earliest early arrival and the latest late
arrival, without the on-chip variation (ps, Liberty views of flow run 14).

============ ====== ====== ====== ====== ====== ======
Clock        SS min SS max TT min TT max FF min FF max
============ ====== ====== ====== ====== ====== ======
``clk``      222.1  327.6  170.5  256.2  139.8  215.6
``ring_clk`` 160.7  217.8  119.9  170.6  96.7   142.7
============ ====== ====== ====== ====== ====== ======

The mean arrival, from which the port budgets count, is given in the table
below, midway between the early and the late arrival at each register and
averaged over the registers of the clock, with an ideal edge at the clock
pin (ps, ``make views`` on flow run 14).

============ ====== ====== ======
Clock        SS     TT     FF
============ ====== ====== ======
``clk``      272.2  208.2  171.2
``ring_clk`` 172.4  130.0  106.1
============ ====== ====== ======

The sign-off SDC drives every input, the clock pins included, with a
``BUFx4_ASAP7_75t_L``, which makes the tree later. The late arrivals with
that driver are given in the table below (ps, ``make clock-report`` on flow
run 14's final block).

========================================== ======================= =======================
Figure                                     SS                      FF
========================================== ======================= =======================
``clk`` registers, min / mean / max        264.8 / 310.2 / 360.1   157.1 / 186.1 / 227.5
``clk`` SRAM clock pins                    280.9 to 301.3          167.9 to 192.5
``ring_clk`` registers, min / mean / max   194.7 / 203.4 / 243.9   110.5 / 118.6 / 152.6
========================================== ======================= =======================

The ``clk`` skew of 95.3 ps at SS is above the project's own target of 60 ps
and stands in ``signoff/pending``. Sign-off's own clock and port skew checks
pass.

4.5 Model against the block
---------------------------

A Liberty timing model holds one clock-to-output table an arc, and
``write_timing_model`` fills it from the late path. ``make views`` therefore
writes ``slider_ioat_<corner>_outputs.txt`` beside each model, with the
early and the late arrival at every clocked output as OpenSTA reports them on
the routed block with the same libraries, SPEF and SDC. The two differ from
the model as given in the table below (ps, 10 fF, ``make views`` on flow run
14): the earliest early arrival of each group at FF, the most by which the
model's clock-to-output exceeds a pin's early arrival at FF, and the most by
which a pin's late arrival at SS exceeds the model.

============================ ===================== =========================== ===========================
Outputs                      Earliest at FF        Model over early, FF        Late over model, SS
============================ ===================== =========================== ===========================
``ch_req_ready``             243.3                 162.8                       7.4
``ch_rsp_*``                 223.6 (``tag[0]``)    170.6 (``ch_rsp_valid``)    17.7 (``raddr[7]``)
``mem_ar*``                  231.1 (``arpar[3]``)  132.1 (``mem_arvalid``)     58.9 (``araddr[6]``)
``mem_rready``               235.5                 137.2                       22.2
``qui_ack``, ``qui_purge_*`` 269.3 (``ready``)     161.3 (``qui_purge_ready``) 24.9 (``qui_ack``)
``ring_out_*``               163.2 (``par[2]``)    119.0 (``ring_out_valid``)  17.0 (``data[25]``)
``scan_out[14:0]``           225.4 (``[8]``)       39.3 (``[9]``)              81.1 (``[13]``)
``scan_out[15]``             262.8                 33.6                        none
============================ ===================== =========================== ===========================

A hold check at the hub against the model alone is therefore optimistic by
up to 170.6 ps, mostly on the ready and valid outputs, whose late path
starts at a reset synchronizer.
The hub must check hold at the block's outputs with the early arrivals of
these files, or time the block flat from its netlist and SPEF.

The late arrival also exceeds the model at SS, by up to 58.9 ps at
``mem_araddr[6]`` and 81.1 ps at ``scan_out[13]``. Both pins have a long wire
from their last cell (36.0 and 98.3 ps of wire delay at SS), and the gap is
largest there, which points at the model's treatment of the output wire. It
was not traced further. Until it is, the hub must take setup at the block's
outputs from the late arrivals of these files where they exceed the model.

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

The block has full scan with muxed scan flip-flops in sixteen chains. No chain
crosses a clock domain and none holds a synchronizer flip-flop. ``scan_en``
drives the scan enable of every scan flip-flop and the test enable of every
clock gate. ``test_mode`` routes each reset pin around its synchronizer. The
chains are given in the table below (``make scan-shift`` on flow run 14's
final block, which flushed every chain).

============== ============== ============================================
Chain          Clock          Flip-flops
============== ============== ============================================
0 to 14        ``clk``        632 (chains 0, 3, 6, 9, 12) or 633 (others)
15             ``ring_clk``   434
============== ============== ============================================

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
are given in the table below (sign-off of flow run 14). They are estimates,
because the SRAMs' share rests on their typical view (section 10).

=========================== =========== ===========
Figure                      VDD         VSS
=========================== =========== ===========
Worst static drop           6.9 mV      7.36 mV
Of 0.7 V                    0.99%       1.05%
Limit of the specification  3%          3%
=========================== =========== ===========

The block used 84.0 mW in that run, 68.3 mW of it in the SRAMs. The drop
above is the block's own, from its M9 straps down. The hub's drop from its
bumps to those straps adds to it, so within the specification's 3% per rail
the hub's grid may drop at most 2.01% (14.1 mV) on VDD and 1.95% (13.65 mV)
on VSS at each strap.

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
``slider_ioat_<corner>.lib``         Timing model at SS, TT or FF, functional mode, one corner a session
``slider_ioat_<corner>_outputs.txt`` Early and late arrival at every clocked output, mean clock arrivals, SRAM pins on port paths
``slider_ioat.v``                    Verilog netlist of the routed block, without supply ports
``slider_ioat_<corner>.spef``        Parasitics of the routed block
``slider_ioat_<mode>_<corner>.sdc``  The ``func`` or ``shift`` SDC as sign-off reads it at that corner
``slider_ioat_pin_order.txt``        The pin order of ``flow/pin_order.txt``
==================================== ==================================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction, as in sign-off. Each timing model is written in a session
with only its corner's libraries loaded, from the routed block, its SPEF and
the functional SDC read without ``set_driving_cell``, because the model would
otherwise add the SDC's input driver to every arc. Each SDC view is written
by OpenSTA after it has read the mode's SDC on the routed block, with its
reference registers resolved (section 4.2).

The models name ``VDD`` and ``VSS`` as plain input pins without arcs, and
their ``area`` (21,748.6 um2) is the cells' and macros' area, not the L's.
The netlist has no supply ports, so the hub connects the supplies in the
layout only.

8.2 Building and checking
-------------------------

``make views`` builds the base revision's views, and
``make views VIEWS_REVISION=final`` those of the final revision once its
database exists. ``make signoff`` builds each revision's views ahead of
that revision's sign-off run. Each view is rebuilt only when the content of its inputs
changes. ``VIEWS_RESULTS``, ``VIEWS_OUT`` and ``STAMP_DIR`` point the target
at a database folder, a view folder and a stamp folder of another build.

After the views are written, ``views/check_views.py`` checks that each was
written whole, and ``make check-views`` runs the check alone. The items of
the check and their results on flow run 14's views are given in the table
below.

============ ==========================================================================================
View         Result
============ ==========================================================================================
GDS          pass: top cell ``slider_ioat``, 199.8 x 199.8 um as the LEF, 10 SRAM macros, a label on every pin
LEF          pass: 563 signal pins on their edges and layers in the pin order, VDD and VSS with 9 M9 shapes each, obstructions on M1 to M9
Liberty      pass at SS, TT and FF: 565 pins, 823 arcs, an arc at each of the 508 timed ports, insertion delay on both clocks, both arrivals at 194 outputs
Netlist      pass: 563 ports as in the pin order, 49,976 instances, 10 SRAM macros
SPEF         pass at SS, TT and FF: 50,690 nets, each closed, every port listed
SDC          pass in both modes at SS, TT and FF: both clocks, the mode's case analysis, a delay and a driver or load on every port
Pin order    pass: equal to ``flow/pin_order.txt``
============ ==========================================================================================

``make test-views-check`` damages each view in turn in a copy of the set
and requires the check to fail on that view. On flow run 14's views it
rejected a GDS cut in half, a LEF without the ``mem_arvalid`` pin, a TT
model without the arcs of ``ch_rsp_valid``, a netlist cut short, an FF SPEF
cut short, a shift SDC without the output delay of ``ring_out_valid``, and a
pin order with two pins swapped.

The time that each view took is given in the table below (``make -j4 views``
on a copy of flow run 14's database, on the shared 15-core machine).

================================== ======================================
View                               Time
================================== ======================================
GDS, netlist, SPEF, pin order      a few seconds each (copies)
LEF                                21 s
Liberty and output arrivals        192 to 209 s a corner
SDC                                63 to 78 s a mode and corner
Check                              36 s
All, four at a time                354 s
================================== ======================================

The LEF and Liberty views will be committed under ``views/base/`` and
``views/final/`` once a clean build has made them, and sign-off will then
hold the committed files equal to the ones that each later run builds. That
comparison needs the views built before the sign-off run.
The GDS, netlist and SPEF are not committed.

9. Revisions
============

The final revision adds large frames of 1 MB to the base revision, and
everything else that the hub sees is unchanged. The differences are given in
the table below (Slider-IOAT specification, section 13).

=================================== ======================================= ==============================================
Item                                Base revision                           Final revision
=================================== ======================================= ==============================================
Ports, pin order, pin shapes        as in section 3                         the same, held by sign-off
Outline, macros, supply straps      as in sections 2 and 3.2                the same
Resets, registers, port timing      as in sections 4 and 5                  the same budgets and register numbers
``IDENT`` bits 15:8                 1                                       2
Segment entry with bit 10 set       translation exception (status 1)        translated as a 1 MB large frame
Large-frame array                   none                                    eight entries in flip-flops in the lookup unit
Logic, quick synthesis [1]_         36,750 cells                            39,722 cells, 8.1% more
Utilization over the L              51.3% placed (flow run 14)              about 55%, an estimate until it is placed
Views                               from flow run 14                        not built yet
=================================== ======================================= ==============================================

.. [1] Yosys with ABC mapping at TT of the RTL of commit 85eafe1 and of the
   base RTL, outside the flow (Slider-IOAT specification, section 13.8).

The hub may place either revision in the same place with the same wiring.
Firmware tells them apart by ``IDENT``. The final revision's timing models
will differ from the base revision's, so the hub times each with its own
views.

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
Power and static IR drop                             68.3 of the 84.0 mW come from the view and the limit of 4 mW a macro
==================================================== =================================================================

The port timing of section 4 does not rest on it: ``make views`` on flow
run 14 found no SRAM pin on any path from an input or to an output. The SRAMs' clock pins load the tree, but their
arrivals lie inside the registers' spread (section 4.4), so the insertion
delay figures do not rest on their timing either.

11. Open items
==============

The items that remain open for the hub are:

- The abstract LEF obstructs the notch on every layer (section 2). No LEF
  with an open notch, such as one with an ``OVERLAP`` obstruction of the L,
  has been written or tried in a hub flow.
- The timing models carry the late clock-to-output only, so hold at the
  block's outputs needs the early arrivals of section 4.5 or flat timing.
- The ``clk`` skew of 95.3 ps misses the project's 60 ps (section 4.4).
- The committed LEF and Liberty views wait for the next clean
  ``make signoff``, and the final revision's views for its database.
- No hub-level timing, placement or IR-drop run has used these views.
