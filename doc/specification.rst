.. ----------------------------------------------------------------------------
.. specification.rst : Slider-IOAT design specification
.. ----------------------------------------------------------------------------

==============================
Slider-IOAT specification
==============================

1. Design
=========

Slider-IOAT is the I/O hub's combined virtual-to-real address translator for
channel programs. A channel program hands it a 64-bit virtual address with a
subchannel number, an access key, an access type, an address-space token and a
tag. The block looks the page up in an 8-way combined-translation cache (TLB),
checks the storage key and the protection bits, and returns the real address
or an exception with the tag. A miss is handed to one of NUM_WALKS table walk
engines, which read region, segment and page table entries and the storage key
over an AXI4 read port and fill the TLB. A purge engine removes cached
translations while the hub holds the block quiesced.

The hub carries four copies, one per channel-subsystem group. One copy is
hardened flat in ASAP7 as the level ``slider_ioat``, in an L-shaped outline
around the hub's interrupt router. The core clock is 1.0 GHz at the SS corner
(0.63 V, 100 C). Every port byte carries odd parity and every SRAM entry
carries two parity bits.

The ports, registers and the outcome of requests that meet are given in the
Slider-IOAT interface document. This document gives the design behind them.

2. Units
========

The block has six units and four support modules. Every SRAM, clock gate and
synchronizer is instantiated through a wrapper.

==========================  ==============================================================================  =============================================================================================================
Unit                        Module                                                                          Contents
==========================  ==============================================================================  =============================================================================================================
Request queue               ``ioat_request_queue``                                                          Input register at the pins, 8-entry FIFO, request parity check
Combined-translation cache  ``ioat_lookup``                                                                 Issue arbiter, 8 way slices, merge, key and protection check, walker table, allocation, 8-entry replay buffer
Way slice                   ``ioat_way_slice``                                                              One TLB way: SRAM wrapper, tag compare, entry parity, masked entry output
Walk cache                  ``ioat_walk_cache``                                                             Region cache and segment cache, one 256x128 macro each, direct mapped
Table walker                ``ioat_table_walker``                                                           NUM_WALKS walk engines, walk-cache and completion arbiters, AXI4 read master
Walk engine                 ``ioat_walk_engine``                                                            One walk: request, state, table address and checks
AXI read master             ``ioat_axi_read``                                                               AR arbiter and output register, outstanding-read flags, R demultiplexer
Purge engine                ``ioat_purge``                                                                  Quiesce handshake, purge sweep, initialization sweep
Response queue              ``ioat_response_queue``                                                         8-entry FIFO with a bypass into the output register
Ring node                   ``ioat_ring_node``                                                              Forwarding pipeline on ``ring_clk``, frame decode, handshake to the core
Configuration registers     ``ioat_config``                                                                 Registers and counters on ``clk``, handshake responder
Wrappers                    ``ioat_sram_256x128``, ``ioat_clock_gate``, ``ioat_sync``, ``ioat_reset_sync``  SRAM, clock gate and synchronizers
==========================  ==============================================================================  =============================================================================================================

NUM_WALKS is a parameter of the top level, 8 planned and 4 to 12 allowed. It
is set to 12 from the trial flow, so that the placed cell count comes nearest
51,000 (section 10.4).

3. Clocks and resets
====================

3.1 Clock domains
-----------------

``clk`` clocks all logic but the ring node, which runs on ``ring_clk``. The
two clocks are asynchronous. The only signals that cross between them are
the ring node's access request, with its held address and data, and the core's
acknowledge, with its held read data and status. Each control signal crosses
through a two-stage synchronizer and the data is stable while it is sampled.

3.2 Reset synchronizers
-----------------------

Each reset input passes through a two-stage synchronizer of plain flip-flops
in its own domain, so assertion as well as release is synchronous. An
asynchronous assertion would change the ready and valid outputs at an
arbitrary time, inside the setup window of the hub's registers, which stay
running through a core reset. With both edges synchronized, every output
changes just after a clock edge. In scan test, ``test_mode`` selects the reset
pin directly. The synchronizer flip-flops are kept off the scan chains.

Every other flip-flop that holds control state (a valid bit, a state machine,
a counter or a credit) has a synchronous reset. Data registers that are only
read under such a valid bit have none, so from a random start they keep their
start value until first loaded. The synchronized reset is
ANDed into every ready and valid output of its domain except ``mem_arvalid``,
so no port accepts or offers a transfer from the edge at which the reset takes
effect. The clock-gate wrapper ORs the synchronized reset into the gate
enable, so that registers behind a gate are cleared too.

3.3 Reset lengths
-----------------

A reset input must be low at 4 rising edges of its clock. Two edges carry it
through the synchronizer, the third applies it to every synchronous reset and
every gated register, and the fourth is margin for a reset input that changes
close to an edge. No pipeline or handshake needs more: every register of the
domain is cleared at one edge, the four-phase handshake between the ring node
and the core recovers on its own (section 7), and the memory port is not
cleared by a core reset (section 5.4).

3.4 State kept through a core reset
-----------------------------------

The AR output register and the outstanding-read flags of the AXI read master
are cleared by the power-on reset only. The core-clock side of the ring
handshake is also cleared by the power-on reset only, so that a ring access
made during a core reset gets a definite answer (status 1) instead of being
carried out after the reset ends.

4. Lookup pipeline
==================

4.1 Stages
----------

A hit completes in five core cycles, from the request handshake at edge ``k``
to the edge that loads the response output register. The stages are given
in the table below, with the work done in the cycle before each edge.

====== ====== ======================================================================================
Edge   Stage  Work in the cycle before the edge
====== ====== ======================================================================================
k      Q      Request captured into the input register at the west pins
k+1    A      Request parity check, issue arbitration, lookup register that drives all eight SRAMs
k+2    (SRAM) Macros latch address, enable and write data
k+3    R      Read data, tag compare, entry parity and hit, in each way slice, registered beside its macro
k+4    S      OR merge of the masked ways, multi-hit, key and protection check, status, walker match and allocation
k+5    P      Response into the ``ch_rsp_*`` output register, through the response queue's bypass
====== ====== ======================================================================================

No stage may be added to this path. The walker table is updated at the edge
that ends stage S, so the next operation's stage S sees it.

4.2 Operations and issue
------------------------

One operation issues per cycle at stage A. The issue arbiter serves, highest
first:

1. initialization and purge operations of the purge engine,
2. walk completions from the table walker,
3. replays from the replay buffer,
4. new requests, from the request queue in arrival order.

An operation that can produce a response (a completion, a replay or a new
request) issues only when the response queue has a free slot for it and for
every response-producing operation already in stages A to P. A new request
also needs a free replay-buffer slot for itself and for every new request in
stages A to S, in case it misses. A completion that cannot issue waits in its
walk engine. The pipeline therefore never stalls after issue.

4.3 Way slices and merge
------------------------

Way ``w`` of set ``s`` is word ``s`` of the macro of way slice ``w``. The set
index is virtual address bits 19 to 12. At stage R each way slice compares
the entry's valid bit, token, virtual address bits 63 to 20 and subchannel
with the operation's, checks the entry's two parity bits, and registers its
hit bit and its entry fields ANDed with the hit bit. It also registers whether
the entry is free (invalid or with bad parity), for the victim choice.

At stage S the masked entries of the eight ways are ORed together. Two or
more hits give status 8. An entry with bad parity never hits.

4.4 Misses, walker table and replay
-----------------------------------

The walker table holds, for each walk engine, a busy bit, a match bit, the
token, subchannel and page of its walk, and the way chosen for its fill. It is
in the lookup unit beside stage S. A new request or replay that misses at
stage S does one of the following:

1. If a walker's match bit is set and its token, subchannel and page are the
   request's, the request parks in the replay buffer on that walker.
2. Otherwise, if a walker is free (busy clear and its AXI ID not outstanding),
   the lowest-numbered free walker is allocated. Its busy and match bits are
   set, the victim way is chosen and recorded, and the request is handed to
   the table walker through a registered miss handoff. The walk engine holds
   the request from then on.
3. Otherwise the request parks in the replay buffer waiting for any walker.

The victim is the lowest-numbered free way of the set as read by the missing
operation, or else the way given by a 3-bit round-robin counter, which
advances at each allocation.

A walker's match bit is cleared when its completion leaves stage R. Every
lookup that read the set before the fill has reached stage S by then, and
every later lookup reads the filled set. Its busy bit is cleared when its
completion leaves stage P. A request parked on walker ``w`` becomes ready to
replay when ``w``'s completion leaves stage P, and one that parks in that same
cycle is ready at once. A request parked for any walker becomes ready when any
completion leaves stage P, and also when the outstanding-read flag of a walker
that is not busy clears. Without the second wake-up, a request that missed
after a core reset, while every idle walker still waited for a stale read,
would wait forever once those reads returned, since no completion would follow
(found by the Murphi message model). A replay keeps its replay-buffer slot until it
leaves stage P, so a replay that misses again parks in place. These rules keep
two entries for one page out of a set and leave no request parked forever.
The walker match and allocation were checked cycle by cycle in a Murphi model
(section 12).

4.5 Completions and fills
-------------------------

Every walk end, with or without a fill, is a completion that travels down the
pipeline. A completion carries the walker number, the walk's status, the
translation (frame, page protection, ACC and F) and the walk's request. At
stage A it writes the victim way recorded in the walker table, if the walk
succeeded. At stage S its request's response is formed from the completion's
own translation by the same protection check as a hit, and at stage P the
response enters the response queue. A fill therefore costs one lookup slot and
needs no second SRAM port.

4.6 Response queue
------------------

The response queue holds 8 responses. When it is empty and the output
register is free or is being emptied, the response at stage P goes straight
into the output register. ``ch_rsp_ready`` drives the output register's load
enable directly, with the next response waiting in the queue's head register,
so a stream of responses leaves at one per cycle.

5. Miss path
============

5.1 Walk engines
----------------

Each walk engine holds one request. It first reads both walk caches in one
access, arbitrated round robin between the engines. A segment-cache hit gives
the page-table origin and the segment protection bit; a region-cache hit gives
the segment-table origin and length. The engine then reads the remaining
entries in order (interface document, section 4.2): the ASCE, the region
entries, the segment entry, the page entry and the key byte. Before each read
it checks the index against the table length and the address against the
real-storage limit. A walk ends with a completion to the lookup unit, through
a round-robin completion arbiter and a register on each side of the long run.

An engine writes the region cache when it has read the entry that gives the
segment-table origin, and the segment cache when it has read a valid segment
entry. Walk-cache writes go through the same arbiter as the reads.

5.2 Walk caches
---------------

Both walk caches are direct mapped with 256 entries. The region cache is
indexed by virtual address bits 38 to 31 XOR token bits 7 to 0, the segment
cache by virtual address bits 27 to 20 XOR token bits 7 to 0. Their entry
formats are in section 8.

5.3 AXI read master
-------------------

Engine ``i`` uses AXI ID ``i``. Read requests from the engines are arbitrated
round robin into a next-request register, and from there into the AR output
register. ``mem_arready`` drives the output register's load enable directly,
so a new read can be presented in the cycle after the last was accepted. The
R channel is registered at the pins, checked for parity and passed to the
engine named by ``mem_rid``.

5.4 Outstanding reads and the core reset
----------------------------------------

The AXI read master keeps one outstanding-read flag per ID. A flag is set when
a read of that ID enters the AR output register and cleared by the read's last
beat. The flags and the AR output register survive a core reset and are
cleared by the power-on reset, which must therefore come together with the
memory system's own reset. During a core reset ``mem_rready`` is low and
an AR that is presented stays presented. After the reset, a beat on an ID
whose engine has no walk is accepted and dropped, and allocation skips an
engine while its flag is set. Because every read is a single beat and each ID
has at most one read outstanding, an engine is given a new walk only once its
ID carries no earlier read.

This replaces the marker reads of the first plan. After two core resets in
quick succession, the first marker's beats could be taken for the second
marker's, and the second marker's first beat then taken as a table entry with
good parity.

6. Quiesce, purge and initialization
====================================

6.1 Quiesce
-----------

``qui_req`` is registered at the pins. While it is high no new request is
accepted. ``qui_ack`` rises when the request queue, the pipeline, the replay
buffer, the walk engines and the response queue are all empty and the
initialization sweep has ended.

6.2 Purge sweep
---------------

A purge command is accepted only while ``qui_ack`` is high. For each of the
256 sets the purge engine issues a read operation of all eight ways, and, when
its match mask reaches stage S, a write operation that rewrites the matching
ways as invalid words with good parity. The walk caches are read and rewritten
alongside, for purges by address space and of all. A sweep takes about 1,300
cycles. The purge engine then pulses ``qui_purge_done``.

6.3 Initialization sweep
------------------------

After a core reset or a power-on reset the purge engine writes every word of
every macro as an invalid word with good parity, one set per cycle (256
cycles), before ``ch_req_ready`` rises. The macros' contents are random at
power-up and their read data is unknown in a cycle after one without a read,
so read data is used only behind a registered read-valid. The sweep also
completes any purge that a core reset interrupted. If ``qui_req`` is high when
the sweep ends, the block pulses ``qui_purge_done`` once and then raises
``qui_ack``.

7. Configuration ring
=====================

The ring node forwards every word through an 8-stage pipeline on
``ring_clk``. When a header addressed to this block arrives, the node waits
for its data word, then raises an access request to the core with the
register number, the direction and the data held stable. The core side
synchronizes the request, carries out the access, and raises an acknowledge
with the read data and status held stable. The ring side synchronizes the
acknowledge, takes the data, lowers its request, and the core lowers its
acknowledge when it sees the request low. The request is raised two cycles
after the header arrives and the acknowledge is seen about three ring cycles
later, inside the five cycles left before the header leaves the node.

Each side starts a new access only when the other's signal is low, so the
handshake recovers from a reset of either side without help. The core side
of the handshake is cleared only by the power-on reset, and answers with
status 1 and no access while the core is in reset. A frame that arrives while
the previous access is still finishing gets status 1.

8. Memory formats
=================

8.1 Translation cache entry
---------------------------

A TLB entry is one 128-bit word. An invalid word written by a sweep is all
zeros with both parity bits set.

========= ====== ======================================================
Bits      Width  Field
========= ====== ======================================================
0         1      Valid
16:1      16     Token
60:17     44     Virtual address bits 63:20
76:61     16     Subchannel
116:77    40     Frame
120:117   4      ACC
121       1      F
122       1      Page protection (page entry OR segment entry)
123       1      Odd parity over bits 61:0
124       1      Odd parity over bits 122:62
127:125   3      Zero
========= ====== ======================================================

8.2 Region cache entry
----------------------

========= ====== ======================================================
Bits      Width  Field
========= ====== ======================================================
0         1      Valid
16:1      16     Token
49:17     33     Virtual address bits 63:31
89:50     40     Segment-table origin (frame)
91:90     2      Segment-table length TL
92        1      Odd parity over bits 45:0
93        1      Odd parity over bits 91:46
127:94    34     Zero
========= ====== ======================================================

The region cache keeps the segment table's length with its origin, so that a
walk that starts from a region-cache hit still makes the length check.
Without it, a walk that started at the segment entry could read beyond the end
of a short segment table and cache whatever it found there.

8.3 Segment cache entry
-----------------------

========= ====== ======================================================
Bits      Width  Field
========= ====== ======================================================
0         1      Valid
16:1      16     Token
60:17     44     Virtual address bits 63:20
101:61    41     Page-table origin (2 KB units)
102       1      Segment protection
103       1      Odd parity over bits 51:0
104       1      Odd parity over bits 102:52
127:105   23     Zero
========= ====== ======================================================

9. Test
=======

The block has full scan with muxed scan flip-flops (ASAP7 ``SDFHx1``), swapped
in and stitched by a project script after placement, because the flow's own
scan insertion fails on this kit. There are fifteen chains on ``clk`` and one
on ``ring_clk``, stitched by location. No chain crosses a clock domain and none
holds a synchronizer flip-flop. ``scan_en`` drives the test enable of every
clock gate (``ICGx1``). In scan shift both clocks run at 100 MHz.

10. Floorplan
=============

10.1 Outline
------------

The outline is an L in a W by H bounding box whose north-east quarter belongs
to the hub's interrupt router. No cell, wire, pin or power strap enters that
quarter. The channel pins are on the west edge, the memory pins on the south
edge, and the ring, quiesce, clock, reset and test pins on the north edge of
the west arm. The notch edges and the east edge of the south arm carry no
pins.

10.2 Utilization
----------------

Utilization is the area of the placed standard cells (taps, buffers and clock
cells included, fill and decap excluded) over the L's core area less the
macro area. Only this measure gives both targets, 51% for the base and about
55% for the final revision with 8% more logic. The ten macros take
10 x 16.72 x 84.0 = 14,045 um2. With the planned 7,000 um2 of standard cells
the L needs 7,000 / 0.51 + 14,045 = 27,770 um2, three quarters of a square of
about 192 um a side.

10.3 Outline and channels
-------------------------

The core lies 2.16 um (eight rows) inside every edge of the die, the notch
edges included. For a box of side ``2h`` the L core is then
``(h - 4.32)(3h - 4.32)`` um2. The trial placement has 7,250 um2 of standard
cells, so 51% needs 7,250 / 0.51 + 14,045 = 28,260 um2 of L core.
``h`` = 100.17 um puts the core edges on the row and site grid and gives
28,390 um2, so the box is 200.34 um a side and each arm has 95.85 um of core.
This is the trial outline; the outline of the base revision is fixed at RTL
freeze from the frozen netlist's area by the same formula.

The macros stand upright in facing pairs, with their pin edges towards a
channel of 9.72 um (180 sites) that holds the two way slices of about 50
flip-flops each, a 1.08 um row halo on each macro edge and the M4 pin escape.
A facing pair is 43.16 um wide, so two pairs take 86.32 um of an arm and leave
a 9.53 um strip. The regions are given in the table below.

============================================ =========================================================
Region                                       Contents
============================================ =========================================================
North-west quadrant                          Ways 0 and 1, and 2 and 3, as facing pairs flush with the notch edge; a 9.53 um strip on the west
South-east quadrant                          Ways 4 and 5, and 6 and 7, as facing pairs flush with the notch edge; an 11.85 um strip along the south edge
South-west corner                            Region and segment caches as one facing pair
South-west quadrant, remainder               Request and response queues at the west pins, issue, merge, walker table, replay buffer, purge engine, walk engines and the AXI port
Inside corner                                A 16.2 um square partial placement blockage at 50% density
North strip of the west arm (8.1 um)         Ring node, configuration registers, reset synchronizers
============================================ =========================================================

Each channel carries a 40% partial placement blockage, so that the walk
engines gather in the south-west quadrant instead of straddling way 4. The
blockages are made soft after global placement, because the detailed placer
takes a hard partial blockage as full. The channel pins start at y = 88.32 um
on the west edge at a 0.192 um step, the memory pins lie between x = 47.48 and
109.70 um on the south edge, and the ring, quiesce, test and clock pins run
along the north edge of the west arm with ``clk`` nearest the inside corner.
``flow/pin_order.txt`` holds the order, and the final revision keeps it.

10.4 Walk count
---------------

NUM_WALKS is set so that the placed cell count of the trial flow, with scan
flip-flops and clock gates, comes nearest 51,000. A walk engine measures
1,459 cells (the slope of the table walker's synthesized count from 4 to 12
engines). The trial placement had 35,721 cells at 8 engines and 42,629 at 12,
and the clock tree trial brought the latter to 51,475 with its hold buffers.
NUM_WALKS is therefore 12, the largest value allowed.

10.5 Clock tree
---------------

The clock enters on the north edge near the inside corner, and the tree is
built of BUFx12 cells with its wires estimated on M5. The tree builder lays an
H-tree over the whole bounding box of the L. Its branch points are placed
without regard to the macros and then legalized, because the builder's own
obstruction handling moves a branch point that falls on an upright macro to
the macro's end, up to 100 um from the registers it serves, while the legalizer
moves it at most 8 um into the channel beside the macro.

The SRAM clock pins are taken off the tree before it is built. Each pin loads
25 fF, so every macro then gets a BUFx12 of its own beside the pin. That buffer
is fed from the tree net above the leaf of the nearest flip-flop, or from one
of the two nets above that, whichever clocks the macro nearest 30 ps ahead of
the mean register arrival without delaying the net's other sinks by more than
10 ps. The early edge gives the macro's inputs their 50 ps of hold and the read
path some time. A leaf buffer that still arrives more than 40 ps after the mean
is moved, with the other late leaves on its net, to a branch buffer of its own,
fed from whichever ancestor net brings the group nearest the mean.

The SDC is read again once the tree is built, so that the port budgets count
from the mean clock arrival, and timing is repaired at both corners.

11. Budgets
===========

The cycle at the slow corner is 1,000 ps less 30 ps of setup uncertainty and
about 50 ps of derate and setup time. The SRAM's clock-to-output is 218 ps, or
240 ps with the 10% derate for its typical-only view, so stage R leaves about
680 ps for the compare and parity trees. The port budgets are in the table
below.

================= ========== ================== ==========================================================
Interface         I/O delay  Left for the block Longest path inside
================= ========== ================== ==========================================================
Channel           350 ps     about 570 ps       ``ch_rsp_ready`` to the output register's load enable
Memory            550 ps     about 370 ps       ``mem_arready`` to the AR output register's load enable
Quiesce           450 ps     about 470 ps       Input register at the pins
Ring              4 ns       about 5.9 ns       Input register at the pins
================= ========== ================== ==========================================================

The flow repairs timing with margins that cover the difference between its
estimates and the extracted layout. They are set from flow run 13, the first
routed run of the frozen RTL, and are given in the table below.

========== ======================================= ==========================================================
Margin     Value                                   Basis
========== ======================================= ==========================================================
Setup      30 ps after the tree and global route   41 ps lost from global route to extraction (76 ps in run 10)
Setup      20 ps in the post-route threshold swap  kept in hand; the swap times the same extraction as sign-off
Hold       15 ps                                   8.4 ps lost at FF from global route to extraction
Slew       25% under the kit's 320 ps              extracted slew up to 25% over the estimate (401.7 ps)
========== ======================================= ==========================================================

12. Verification
================

The Python reference model in ``model/`` translates from a memory image by
the rules of the interface document. Two Murphi models check the protocol:
one of the messages between the lookup, the walkers, the memory port and the
purge engine with resets, and one of the lookup pipeline cycle by cycle. The
self-checking SystemVerilog testbench in ``tb/`` checks every response
against its own model of the interface document and prints the throughput
and latency figures.

13. Final revision
==================

The final revision adds large frames. An eight-entry fully associative array
of 1 MB segment-level results, in flip-flops, is probed at stage R beside the
ways and joins the stage S merge as a ninth input. The walker stops at a
segment entry whose large-frame bit (bit 10) is set. In the entry format
proposed for approval, such an entry carries the frame's bits 51:20 in bits
51:20, its ACC in bits 19:16 and F in bit 15, so that the walk needs no key
read and the array's one key is exact for the whole 1 MB frame. An array fill
compares token, subchannel and segment with its eight entries and rewrites a
match instead of taking a new entry. The purge engine also sweeps the array,
and a purge by real frame matches an entry whose 1 MB frame holds that frame.
The base floorplan keeps room for the array beside the merge, and the final
revision keeps the base outline and every pin where the base placed it.

14. RTL freeze proposal
=======================

The RTL of commit 908dd61 is proposed for freeze. It differs from the RTL of
e76ddc6, on which flow run 10 was routed, by four changes that the first
whole sign-off run asked for:

- gatesim found ``mem_arvalid`` high at the edge where the power-on reset
  takes effect, from random and all-ones starts. Section 2.2 of the
  interface requires it low from that edge, so the output is gated by the
  synchronized power-on reset; the register still clears one edge later.
- The rtl check found registers only in the RTL that synthesis had merged
  or tied: ``mem_arpar[7]`` (the parity of an address byte that is always
  zero), ``s_offset`` and ``s_tag`` (copies of ``miss_vaddr[11:0]`` and
  ``miss_tag``) and ``wc_sweep_token`` (a copy of ``sweep_operand[15:0]``).
  The first is now a constant, the others wires from their twins.
- The replay buffer's slot state and waiting walker are declared in each
  slot's own block, so that they keep their RTL names in the netlist.
- Synthesis no longer recodes state machines (Yosys ``-nofsm``), for the
  same reason.

With these the rtl check passed on the floorplan netlist of flow run 12 (7 of
7 items; 360 of 31,435 compare points rest on random cycles, among them 4
SRAM write-data bits), and the bench passed on the RTL (16 of 16 items). The
figures of flow run 12 (commit d5f98ba) are given in the table below.

=================================== ============================================
Figure                              Value
=================================== ============================================
Synthesized cells                   42,073 standard cells and 10 macros
Synthesized standard-cell area      6,271 um2
Placed cells (taps excluded)        42,950, SLVT 4.2%
Placed standard-cell area           7,265 um2, taps included
Placed setup slack at SS            +10.2 ps, ideal clocks
=================================== ============================================

The outline follows from the placed area by the formula of section 10.3. At
51% the L core must hold 7,265 / 0.51 + 14,045 = 28,290 um2, so
(h - 4.32)(3h - 4.32) = 28,290 gives h = 100.00 um. The nearest row (0.27 um)
is h = 99.90 um, 370 rows, which also lies on the site grid (0.054 um) and
gives 51.2%; the next row up, 100.17 um (the trial outline), gives 50.6%. The
outline is then given in the table below.

=================================== ============================================
Dimension                           Value
=================================== ============================================
W x H of the bounding box           199.80 x 199.80 um
Die area of the bounding box        39,920 um2
Die area of the L                   29,940 um2
L core area                         28,232 um2
Utilization of the placed netlist   51.2%
=================================== ============================================

Flow run 12 and later runs use this outline, and the sign-off configuration
holds die_area_um2 to it as a goal (at most 39,921 um2, the bounding box).
Flow run 14 was signed off in it, with 49,966 cells and 57.4% utilization
after routing.
The final revision adds about 8% of logic and will reach about 55% in it.
The outline and every pin position are fixed for both revisions.
