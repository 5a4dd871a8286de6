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
AXI read master             ``ioat_axi_read``                                                               AR arbiter, two next-request slots, AR output register, outstanding and accepted flags, R demultiplexer
Purge engine                ``ioat_purge``                                                                  Quiesce handshake, purge sweep, initialization sweep
Response queue              ``ioat_response_queue``                                                         8-entry FIFO with a bypass into the output register
Ring node                   ``ioat_ring_node``                                                              Forwarding pipeline on ``ring_clk``, frame decode, handshake to the core
Configuration registers     ``ioat_config``                                                                 Registers and counters on ``clk``, handshake responder
Wrappers                    ``ioat_sram_256x128``, ``ioat_clock_gate``, ``ioat_sync``, ``ioat_reset_sync``  SRAM, clock gate and synchronizers
==========================  ==============================================================================  =============================================================================================================

NUM_WALKS is a parameter of the top level, 8 planned and 4 to 12 allowed. It
is set to 12 from the trial flow, the value whose placed cell count comes
nearest the planned 51,000 (section 10.4 gives the corrected size).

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
close to an edge. In operation no pipeline or handshake needs more. Every
register of the domain is cleared at one edge, the four-phase handshake
between the ring node and the core recovers on its own (section 7), and the
memory port is not cleared by a core reset (section 5.4).

At power-up the power-on reset must also cover the ring node's reset, so
``por_n`` is held low until ``ring_rst_n`` has been low at 4 rising edges of
``ring_clk``. The ring node's access request starts at a random value. The
ring reset takes effect only at the second ``ring_clk`` edge at which
``ring_rst_n`` is seen low and clears the request at the third, up to 30 ns
after power-up. The core side of the handshake is cleared by the power-on
reset only (section 3.4), so if that reset ended first the core side could
take the node's power-up request and carry out an access.

3.4 State kept through a core reset
-----------------------------------

The AR output register and the outstanding and accepted flags of the AXI
read master are cleared by the power-on reset only. The core-clock side of
the ring handshake is also cleared by the power-on reset only, so that a ring
access made during a core reset gets a definite answer (status 1) instead of
being carried out after the reset ends.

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

The table walker's completion register loads a completion at the edge after
its walk ends whenever the register is empty, and the lookup unit's
completion slot takes one completion every two cycles. With no other
operation issuing, the response of a walk whose last read beat is taken at
edge ``e`` is loaded into the ``ch_rsp_*`` output register at edge ``e+9``,
or two edges after the response of the walk before it if that is later. Walks
whose last beats are two or more cycles apart therefore give responses the
same distance apart.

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
round robin into two next-request slots, which are used in turn. The arbiter
fills the slot at the write pointer while that slot is empty, and the AR
output register loads from the slot at the read pointer. Both choices come
from registered state, so no arbitration sits behind ``mem_arready``, which
drives the output register's load enable directly. A slot is refilled in the
cycle in which the other is taken, so with reads waiting one read is
accepted at every edge at which ``mem_arready`` is high. The R channel is
registered at the pins, checked for parity and passed to the engine named by
``mem_rid``.

5.4 Outstanding reads and the core reset
----------------------------------------

The AXI read master keeps two flags per ID. The outstanding flag is set when a
read of that ID enters the AR output register, and allocation and the
walkers' idle state use it. The accepted flag is set one edge after the
read's address handshake, from a register of the handshake. A beat is
expected only on an ID whose accepted flag is set, so only from the edge
after the handshake, and only an expected beat clears both flags. Any other
beat, whether on an ID with no read, on a read that is presented but not yet
accepted, or at the edge of its read's own handshake, is dropped and logged
in ``ERROR_LOG`` bit 7, and a read on that ID stays outstanding. A beat on a
read that the memory has not yet accepted cannot be that read's data.

The flags and the AR output register survive a core reset and are cleared by
the power-on reset, which must therefore come together with the memory
system's own reset. During a core reset ``mem_rready`` is low and an AR that
is presented stays presented. After the reset, a beat on an ID whose engine
has no walk is accepted and dropped, and allocation skips an engine while its
outstanding flag is set. Because every read is a single beat and each ID has
at most one read outstanding, an engine is given a new walk only once its ID
carries no earlier read.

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
buffer, the walk engines and the response queue are all empty, no read is
outstanding on any ID, the purge sequencer is idle and the initialization
sweep has ended. It also waits for a cycle in which ``ch_req_ready`` was low.
A request accepted at an edge reaches the request queue's emptiness only
after that edge, so while ``ch_req_ready`` is high the edge that would raise
``qui_ack`` can also bring a request that the emptiness does not yet show.
The acknowledge then holds, through the purge sweeps that keep the pipeline
busy, until ``qui_req`` is seen low. The edges at the ports are given in
Slider-IOAT interface, section 3.4.

6.2 Purge sweep
---------------

A purge command is accepted only while ``qui_ack`` is high. For each of the
256 sets the purge engine issues a read operation of all eight ways, and, when
its match mask reaches stage S, a write operation that rewrites the matching
ways as invalid words with good parity. The walk caches are read and rewritten
alongside, for purges by address space and of all. The purge engine then
pulses ``qui_purge_done``.

A sweep takes 4 cycles a set, the time for a read to return its match mask,
and one more for each set in which it removes an entry. The done pulse for a
command accepted at edge ``c`` follows just after edge ``c+1026`` when the
sweep removes nothing, and just after edge ``c+1282`` when every set holds an
entry that it removes. Counted from a command presented in the cycle before
``qui_purge_ready`` rises, that is 1,028 to 1,284 cycles. The walk-cache
sweep takes at most 768 cycles and always ends first.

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
engines). The trial placement had 35,721 cells at 8 engines and 42,629 at 12.
The clock tree trial brought the latter to 51,475, but that count holds the
tree and 4,722 hold buffers, which the plan's placed figure does not.

Flow run 14, the first signed-off run, placed 43,041 cells at NUM_WALKS = 12.
Twelve is the top of the parameter's range, so it is the value that comes
nearest the planned 51,000 placed cells, and the design is neither padded
nor changed in function to reach that figure. The planned size is therefore
corrected to about 43,000 placed cells, or about 50,000 once the clock tree
and the hold repair are in (49,834 in run 14's final block).

10.5 Clock tree
---------------

The clock enters on the north edge near the inside corner. The tree is an
H-tree of BUFx12 cells over the whole bounding box of the L, with its wires
estimated on M5. Its branch points are placed without regard to the macros
and then legalized, which moves a branch point that falls on an upright
macro at most 8 um into the channel beside it. The builder's own
obstruction handling would move it to the macro's end, up to 100 um from
the registers it serves.

The clock pins must see no more than 60 ps of slew at TT, so two steps
follow the builder. A leaf buffer more than 40 um from the centroid of its
registers, which happens where a branch point is legalized off a macro, is
moved beside the register nearest that centroid. Flip-flops that still lie
more than 40 um from their leaf buffer then move to a BUFx12 of their own
on the same parent net. This serves leaves that hold two groups of
registers far apart, such as the ring node's write-data registers, which
sit beside the ring ports on both the south and north edges. In the final
revision, once every split is made, a flip-flop more than 20 um from its
leaf buffer also moves to a split buffer of the same parent net that lies
within 10 um of it and nearer than its own. The base revision's tree is
built without this step, so that its database stays as signed off.

The SRAM clock pins are taken off the tree before it is built. Each pin
loads 25 fF, so every macro gets a BUFx12 of its own beside the pin. That
buffer is fed from the tree net above the leaf of the nearest flip-flop, or
from one of the two nets above that, whichever clocks the macro nearest
30 ps ahead of the mean register arrival at SS without delaying the net's
other sinks by more than 10 ps. The early edge gives the macro's inputs
their 50 ps of hold and the read path some time. In the base revision,
where no such net lands the macro within 12 ps of that target, a feed
buffer of its own (BUFx2, BUFx3, BUFx4, BUFx6f or BUFx12) beside the
candidate net's sink nearest the macro is tried as well.

Each macro is then judged at both corners, by its lead on the flip-flops'
mean at SS and at FF on placement estimates. A clock wire's delay is the
same at both corners while the cells' delay shrinks at FF, so a macro that
hangs on a long wire keeps its lead at SS and loses it at FF. A macro that
lies inside the window of 0 to 40 ps at both corners keeps its clock. Any
other is clocked afresh, straight from one of the four nets above its
partner flip-flop's leaf or through a feed buffer of each of the five
sizes on one of them, placed beside that net's sink nearest the macro or
beside the net's driver. The choice whose worse corner lies nearest the
window's centre, 20 ps, is kept, unless it delays the net's other sinks by
more than 10 ps. A feed beside the driver takes the long wire off the
shared net and drives it alone, so that a small feed buffer turns the
wire's fixed delay into cell delay, which scales with the corner as the
register tree's does.

The built tree is balanced on placement estimates. Each leaf whose
registers arrive more than 20 ps after the mean is moved, with the other
late leaves on its net, to a branch buffer of its own, fed from whichever
ancestor net brings the group nearest the mean. The builder hangs the clock
gates high in the tree with only their own subtree below, so each gate
whose registers arrive more than 20 ps before the mean gets a BUFx12 after
it, up to three. The SDC is then read again, so that the port budgets count
from the mean clock arrival, and timing is repaired at both corners.

The placement estimates miss the extracted arrivals by about 7 ps (one
standard deviation) and by up to 34 ps on one register, and not evenly
over the tree (run 18's final block). Both revisions therefore balance the
clock again in the post-route ECO (section 11.4), on the extracted block
without the SDC's derating, as the clock report measures it: the
flip-flops at SS, and the SRAM clock pins at SS and FF. The steps are
given in the table below, in their order.

=================== ========================================= ==========================================================
Step                Acts on                                   Action
=================== ========================================= ==========================================================
Late flip-flops     ``clk`` flip-flops spread over more       The SLVT twin for one buffer on the latest flip-flop's
                    than 50 ps                                clock path, nearest the register first. A swap is kept
                                                              only if that register gets earlier and no register
                                                              becomes earlier than the earliest was. Clock gates keep
                                                              LVT. Repeated until the spread is met or no swap helps
Early SRAM clock    An SRAM clock pin more than 35 ps ahead   A buffer beside the pin's driver, of BUFx2, BUFx3, BUFx4,
                    of the flip-flops' mean at SS or at FF    BUFx6f and BUFx12 the one that brings the worse corner
                                                              nearest 20 ps ahead, while the paths from the macro keep
                                                              20 ps of setup and neither corner falls below 0 ps
Late SRAM clock     An SRAM clock pin less than 5 ps ahead    The SLVT twin for the pin's driver, kept only if it
                    at SS or at FF                            brings the worse corner nearer 20 ps ahead
=================== ========================================= ==========================================================

The limits of 5 and 35 ps lie 5 ps inside the window at each end, which
leaves room for the route. A pin more than 35 ps ahead at one corner and
less than 5 ps at the other is reported and left, since no single cell
moves the two corners apart. The lead at FF is taken from the early
arrival over the loaded corners, which can differ from the clock report's
late arrival at FF by a few ps, inside the 5 ps left at each end. A swap
keeps every wire. A plan that adds a cell is routed again from the global
route (section 11.4), which moved run 18's final register arrivals by
0.9 ps (one standard deviation) and at most 7 ps, so the spread of 50 ps
leaves 10 ps of the 60 ps target for it. The final revision's ECO also
splits the wide nets that such a route could push over their slew limit
(section 11.5).

The skew is the spread of the late arrivals over the clock's flip-flops.
Sign-off keeps every register on a port path within 30 ps of the mean at
every corner, and every flip-flop can be on one, through scan if not
otherwise, so the window of 30 ps either side of the mean applies to all of
them. Skew also costs hold buffers. The scan chains are ordered by clock
leaf, but a shift path between leaves that arrive more than about 20 ps
apart at FF (the scan flip-flop's clock-to-output less its hold time and
the 10 ps of hold uncertainty) needs a delay cell. Most hold buffers serve
the SRAM inputs and short paths rather than skew, since a tree with 67.2 ps
of skew at SS in place of 96.6 ps, on run 14's placement, needed 4,665 of
them against 4,722. The SRAM clock pins are measured apart from the
flip-flops. Each must arrive no later than the flip-flops' mean, since its
inputs want about 50 ps of hold, and no more than 40 ps before it, since
the address and write-data paths into the macro lose what the read path
gains. The mean insertion delay is the block's clock latency seen by the
hub, and its spread between corners cannot be balanced by the hub's tree.

The targets and the figures of release 1.2 (run 24) are given in the table
below. ``make clock-report`` checks the targets on the final block at SS
and FF.

=========================== =============== ========================================== ======================================
Target                      Value           Base, SS / FF                              Final, SS / FF
=========================== =============== ========================================== ======================================
clk skew, flip-flops        60 ps           56.6 / 56.9 ps                             50.5 / 44.8 ps
ring_clk skew, flip-flops   60 ps           32.6 / 26.4 ps                             29.0 / 24.1 ps
clk mean insertion at SS    at most 360 ps  311.4 ps (187.3 ps at FF)                  350.5 ps (212.6 ps at FF)
SRAM clock lead on the mean 0 to 40 ps      **-25.4** to 32.6 / **-33.7** to 21.2 ps   25.4 to 34.5 / 4.5 to 19.2 ps
Clock-pin slew at TT        at most 60 ps   54.0 ps                                    59.7 ps
=========================== =============== ========================================== ======================================

Figures in bold miss their target. The base revision's lookup ways 0 to 3
are fed over 72 um of unbuffered wire from ``clkbuf_3_7_0_clk_regs`` to
the branch buffer ``clkbuf_branch_1_clk_regs`` (34.7 ps at SS, 34.2 ps at
FF). That delay does not shrink at FF as the register paths' cells do, so
the ways fall behind the mean most at FF, and the SLVT twin of their
drivers brings only ways 1 to 3 into the window, and only at SS.

Release 1.2's base block was built before the feed buffers. Release 1.3's
base block (run 29), whose tree stage and ECO judged the SRAM clock pins
at SS only, missed the SRAM target at FF: ways 0, 2 and 3 arrived 0.3,
4.0 and 3.8 ps after the mean, since the fed ways' leads fell by about
28 ps from SS to FF against about 12 ps for the other macros. The base
block of the committed views (run 33), whose tree stage and ECO judge
both corners, reads clk skew 49.6 / 45.4 ps, mean insertion 317.9 ps, a
clock-pin slew of 41.0 ps at TT, and SRAM clock pins 9.6 to 31.0 ps
ahead at SS and 4.6 to 21.6 ps at FF. The final block of the committed
views (run 30, release 1.3) reads clk skew 48.9 / 47.6 ps, mean
insertion 352.8 ps, SRAM clock pins 12.2 to 31.1 ps and 2.7 to 17.9 ps
ahead, and 45.7 ps at TT.

The ECO's balance in release 1.2 (run 24) is given in the table below, at
SS without derating, from the ECO's log.

=============================== ========================= =========================
Figure                          Base                      Final
=============================== ========================= =========================
clk before the balance          283.4 to 351.0 ps (67.6)  318.6 to 389.9 ps (71.3)
Clock buffers swapped to SLVT   55                        194
clk after the balance           283.4 to 333.2 ps (49.8)  318.6 to 368.2 ps (49.6)
SRAM clock drivers to SLVT      ways 0 to 3               ways 0 to 6
SRAM clock buffers              none                      way 7, BUFx6f, 26.6 ps ahead
=============================== ========================= =========================

The ECO's swap for clock-pin slew (section 11.6), which runs after the
balance, makes the base's earliest leaf 6.8 ps earlier again, so its
routed skew is 56.6 ps rather than the 49.8 ps that the balance leaves.

10.6 Power grid
---------------

The grid runs on M1 and M2 along the rows, with straps on M5 and M6 at a
5.4 um pitch, M7 at 10.8 um and M8 and M9 at 21.6 um. The block's supply
pins are its M9 straps, nine for VDD and nine for VSS, and the hub connects
to them from above. Each SRAM gets M5 straps at 2.7 um over its M4 pins.

Sign-off's static analysis feeds each rail over its nine M9 pin shapes as
ideal sources, with the cell power of the workload run (``test=workload``,
6.2 us of warm-up, 2,000 cycles of hits at one per cycle and mixed traffic)
at TT in func mode. The SRAMs' share, 68.3 mW, is only what their Liberty
view and the limits' 4 mW a macro give. The table below gives the results
of run 14's sign-off, 84.0 mW in all. Those of the committed blocks are
given in the Slider-IOAT integration notes, section 7.

====== ============ ========== =============================================
Rail   Worst drop   Of 0.7 V   Where
====== ============ ========== =============================================
VDD    6.9 mV       0.99%      clkbuf_5_16__f_clk_regs (46.98, 20.79 um)
VSS    7.36 mV      1.05%      clkload10 (46.82, 20.52 um)
====== ============ ========== =============================================

The limit is 3% of the supply. The drop is the block's own, so a hub that
feeds the M9 straps from bumps adds its package and bump drop to it.

11. Budgets
===========

11.1 Cycle
----------

The cycle at the slow corner is 1,000 ps less 30 ps of setup uncertainty
and about 50 ps of derate and setup time. The SRAM's clock-to-output is
218 ps, or 240 ps with the 10% derate for its typical-only view, so stage R
leaves about 680 ps for the compare and parity trees.

11.2 Ports
----------

The port budgets are in the table below. Each I/O delay counts from the
clock arrival of the register nearest the mean (section 11.4).

================= ========== ================== ==========================================================
Interface         I/O delay  Left for the block Longest path inside
================= ========== ================== ==========================================================
Channel           350 ps     about 570 ps       ``ch_rsp_ready`` to the output register's load enable
Memory            550 ps     about 370 ps       ``mem_arready`` to the AR output register's load enable
Quiesce           450 ps     about 470 ps       Input register at the pins
Ring              4 ns       about 5.9 ns       Input register at the pins
================= ========== ================== ==========================================================

11.3 Repair margins
-------------------

The flow repairs timing with margins that cover the difference between its
estimates and the extracted layout. They are set from flow run 13, the
first routed run of the frozen RTL, and are given in the table below.

========== ======================================= ==========================================================
Margin     Value                                   Basis
========== ======================================= ==========================================================
Setup      30 ps after the tree and global route   41 ps lost from global route to extraction (76 ps in run 10)
Setup      20 ps in the post-route threshold swap  kept in hand; the swap times the same extraction as sign-off
Hold       15 ps after the tree and global route   8.4 ps lost at FF from global route to extraction
Hold       +25 ps at global route, scan inputs     23.9 ps lost on scan_in[4] from global route to extraction
Hold       1 ps after routing, every path          0.7 ps between the flow and sign-off on a port path (run 14)
Slew       25% under the kit's 320 ps              extracted slew up to 25% over the estimate (401.7 ps)
========== ======================================= ==========================================================

A scan input reaches the first register of its chain through a port
buffer and a wire, and its hold counts from the port budgets' reference
register, so the capturing register's clock arrival decides it. In the
base revision those 16 registers are repaired at global route with 25 ps
more hold margin, 40 ps in all: in run 26, scan_in[4]'s register, behind
a walker table entry's clock gate, fell from +15.0 ps at global route to
-8.9 ps on the extracted block, and its delay cell cost a route of the
whole block again (section 11.4). The final revision leaves the margin
unset: on run 30's extracted final block its scan inputs' worst hold was
+17.5 ps at FF, above the ECO's 1 ps target.

11.4 Post-route ECO
-------------------

After routing, the ECO extracts the block as sign-off does and reads the
flow's SDC again, so that the port budgets count from the register nearest
the mean clock arrival on the extracted block. The flow chooses that
register with both corners loaded and sign-off with one corner at a time,
which can move a port path's hold by the 0.7 ps of section 11.3. The ECO
then balances the clock as section 10.5 describes, so that the repair sees
the tree as it will be, and swaps cells to their SLVT twins for setup, with
20 ps in hand, and for slew (section 11.5). Cells on a hold path under
15 ps at either corner are kept out of these swaps, and a swap that leaves
a hold path under 1 ps is undone.

Every endpoint still under 1 ps of hold at either corner then gets one
delay cell (HB1xp67 to HB4xp67, the smallest that lifts it to 1 ps while
its setup keeps 20 ps), legalized alone. The same 1 ps holds for port paths
and register paths. The target is low because a new cell costs a route
of the whole block. The threshold flavors share one layout apart from their
implant, so a plan of swaps alone goes onto the routed block and keeps
every wire. In run 17 the router stopped on a pin without an access point
when a few new nets were routed into the routed block, so a plan with a
new cell is applied to the global-route database and the whole block is
then routed again from scratch with the route stage's settings, and judged
by the route check of section 11.8. On run 26's
final block a route of the new cells on the routed block with its guides
kept ended clean in 35 minutes, but that block was not signed off and the
flow does not use it.

Hold is then reported in func and shift mode on the final block, and a
negative slack at either corner stops the flow. The ECO of release 1.2
(run 24) is given in the table below, from the ECO's log.

=============================== ========================================= =========================================
Figure                          Base                                      Final
=============================== ========================================= =========================================
Setup at SS, extracted          -4.8 ps before, +20.5 ps after the swaps  -6.9 ps before, +20.3 ps after the swaps
Threshold swaps                 66, of which 59 for the clock balance,    250, of which 201 for the clock balance,
                                6 for setup, 1 for clock-pin slew         47 for setup, 1 for slew, 1 for clock-pin
                                                                          slew
New cells                       none                                      1 SRAM clock buffer, 1 slew buffer,
                                                                          16 split buffers in 5 nets
Delay cells for hold            none                                      none
Route again                     none                                      from global route, 0 violations
Setup and hold at sign-off      +20.5 ps at SS, +10.2 ps at FF            +9.1 ps at SS, +3.2 ps at FF
=============================== ========================================= =========================================

11.5 Slew
---------

Slew is repaired before routing with the margin of section 11.3. A net
still over the kit's limit of 320 ps after the ECO's threshold swap, whose
driver has no faster twin, gets a BUFx12f beside its driver that takes
every load.

In the final revision every signal net of 16 loads or more whose slew in
the ECO's extraction exceeds 85% of the limit (272 ps) is also split. Its
loads, sorted along the longer side of their bounding box, go in two or
more groups of at most 32 to a BUFx6f at each group's centre, which the
legalizer moves into the nearest gap. A split that leaves a path through
the net under the 20 ps setup margin is taken out again. The new nets
and the split net have no extraction, so that check times them on
placement estimates. The route again from global route lengthened the slew of a wide net by 13% (net8933 in run
20, from 289 to 328 ps at FF), and a net at 85% of the limit that grows by
as much reaches about 308 ps, under the limit. In release 1.2 (run 24) five
nets were split, net8933 into four groups, and no pin of either revision
exceeds its slew limit at sign-off.

Flip-flops, latches and clock gates keep LVT in every swap.

11.6 Clock-pin slew
-------------------

Sign-off holds clock pins to 60 ps of slew at TT. The ECO therefore loads
the typical corner beside the slow and fast ones and guards the clock pins
of the registers and SRAMs at 55 ps at TT, after the clock balance and the
setup swaps. Sign-off's figure is the worst of those pins: on run 29's
routed base block it read 40.8 ps, which a session with TT alone reads at
``u_table_walker.g_engine[3].u_engine.request_tag[1]``. In the same session
the clock gate ``u_lookup.u_walker_table.g_entry[6].u_gate_walker.u_icg``,
about 127 um from its leaf buffer, reads 111.5 ps at its clock input, the
only one of the 60 clock gates over 60 ps. Sign-off's figure leaves the
clock gates' own clock inputs out, so the guard does too, and that pin is
an open item of the design.

The driver of a pin over the guard gets its SLVT twin. Where the driver
has its twin already, the loads nearer the far pins' centroid than the
driver move to a copy of the driver, placed at that centroid and fed from
the driver's own input net, as the tree stage splits far flip-flops
(section 10.5). The copy is kept only if every load of both nets reads at
most 55 ps on placement estimates, and it is routed with the route again
from global route.

The guard lies 5 ps under the limit. The margin is set from release 1.2's
final block, whose worst clock pin (a flip-flop of replay buffer slot 2)
sign-off read at 59.7 ps. The ECO's session, with three corners loaded,
read the same pin 1.5 ps lower than a session with TT alone (58.2 against
59.7 ps), and the route again from global route moved it by 0.4 ps. With
1 ps kept between the sign-off figure and its limit, 2.1 ps remain for a
leaf that a route again changes more. On run 30's final block the guard
found 9 register clock pins over 55 ps at TT (worst 66.8 ps), swapped one
driver and split a gated leaf of walk engine 10, and sign-off then read
45.7 ps.

11.7 Reset distribution
-----------------------

The three reset synchronizers sit in the north strip of the west arm
(section 10.3). ``core_reset`` and ``por_reset`` leave the pair on ``clk``
as one OR, which synthesis builds as three nets (``_20067_`` to
``_20069_`` in run 29's base netlist), and ``por_reset`` alone drives two more,
which reach the registers that only the power-on reset clears (sections
3.4 and 5.4) and ``mem_arvalid``. ``ring_reset``
on ``ring_clk`` drives two nets. The loads fall into three kinds of
branch: a clock gate's enable, which the reset opens so that the
registers behind it see their synchronous reset; an output that the reset
gates (``ch_req_ready``, ``ch_rsp_valid``, ``mem_arvalid``, ``mem_rready``,
``qui_ack``, ``qui_purge_ready``, ``qui_purge_done`` and
``ring_out_valid``); and the synchronous resets of registers.

Each branch is a one-cycle path from the synchronizer's clock edge. Its
budget, counted from the synchronizer's clock arrival, is the cycle less
the setup time, the 30 ps uncertainty and the derate, moved by the load's
clock arrival against the synchronizer's. A clock gate sits higher in the
tree than the registers, so the enables' branch has 638.7 to 654.0 ps in
the base block, and a gated output on ``clk`` has the port budget of
section 11.2, 312.1 to 394.2 ps. The nets are not built as a
planned tree: placement's repair buffers them as any other net, and a
planned tree with a budget of its own for each branch is an open item.
``make reset-branches`` reports each branch on a routed block; the table
below gives the base block of run 29 at SS with its extraction.

=================== ====== ========== ======== ======== ======= ======================
Branch              Loads  Buffers,   Arrival  Budget   Slack   Worst net
                           depth
=================== ====== ========== ======== ======== ======= ======================
OR, enables         60     21, 4      589.8    654.0    64.1    ``_20069_``
OR, gated outputs   7      5, 2       290.1    344.0    53.9    ``_20068_``
OR, registers       374    27, 4      605.2    668.0    62.8    ``_20069_``
por, gated output   1      2, 2       215.2    312.1    96.9    ``_25604_``
por, registers      32     7, 4       352.8    895.1    542.3   ``_25604_``
ring, all           33     2, 1       144.4    5,778.7  5,634.2 ``_20232_``
=================== ====== ========== ======== ======== ======= ======================

Arrival, budget and slack are in ps, and each row gives the worst load of
its nets. In the base block the gated outputs have the least slack.

11.8 Route check
----------------

The router counts its markers in the regions that its last iterations
route, and writes the block afterwards, so a wire that breaks a rule
outside those regions can stay unreported. The final block of commit
ff174ce shows it: after the ECO's route from global route the router's
report was empty, and sign-off found one M4 spacing and end-of-line
keep-out marker between VDD and ``_09493_`` at (29.601, 197.355) um. Every
detailed route that the flow accepts is therefore judged on the written
database in a session of its own (``flow/route_check.tcl``): the route
stage's block after its filler cells, and a block that the ECO routed
again.

The router's checker (``drt::check_drc``) runs over the die in tiles of
50 um that overlap by 1 um. It reports false markers where its own tiles
end, so a marker stands only if a check of a box 2 um round it reports it
again, with the same rule and layer. The signal nets at a standing marker
are routed again from their guides for 8 iterations, with every other
wire held: within 5 um of their guides as fixed special shapes, elsewhere
detached, and both attached again unchanged afterwards. The checker then
judges the routed nets' region and each earlier marker, for at most three
rounds. A standing marker without a signal net, or one that stands after
the third round, stops the flow. Sign-off's routing and DRC checks remain
the judges of the block.

``make test-route-check`` adds an M4 wire 12 nm from another net's M4
wire to a copy of a routed block (``tests/cases/route_check_damage.tcl``),
and requires the check to fail on that pair without its repair, to pass
with it, and to pass again on the repaired block.

12. Verification
================

The Python reference model in ``model/`` translates from a memory image by
the rules of the interface document. Two Murphi models check the protocol:
one of the messages between the lookup, the walkers, the memory port and the
purge engine with resets, and one of the lookup pipeline cycle by cycle. The
self-checking SystemVerilog testbench in ``tb/`` checks every response
against its own model of the interface document and prints the throughput
and latency figures.

12.1 Testbench runs
-------------------

Sign-off runs the testbench once for each run in the table below. Every run
starts with all three resets asserted, programs the registers over the ring
and waits for the initialization sweep before its traffic.

======================== =====================================================================================================
Run                      Contents
======================== =====================================================================================================
workload                 Warm-up, hit latency alone, 2,000 cycles of hits at one per cycle, then mixed traffic for power
misses                   Cold misses beyond the walk engines, walk sharing, pages of one set, walk-cache hits and their checks,
                         pages one address, token or subchannel bit apart, the AR arbiter's order, and the reads of each walk
backpressure             Responses held back with the walkers busy and requests parked
quiesce                  Table changes under quiesce and each kind of purge
errors                   A multiple hit, parity errors on every port, error responses, every exception status, translation
                         disabled, reads returned out of order and a beat with no read outstanding
ring                     Forwarding, every register, the counters and ``ERROR_LOG``, and data words zero to nine idle cycles
                         behind their headers
resets                   Core and power-on resets in mid-traffic, with reads outstanding, twice in quick succession, during a
                         quiesce and a purge, together with the ring reset, and asserted as an error response is taken
reset_ring               Ring reset alone, and a core or ring reset in each ring cycle of an access
random, seeds 1 and 2    Random traffic with quiesce, purges and ring reads
wakeup                   A miss that waits for reads left outstanding by a core reset
sram_parity              Entries stored with bit 77 inverted by the SRAM model, which must be treated as absent
======================== =====================================================================================================

The sign-off runs start every register from zero. ``make test`` also runs
the testbench, built with the same Verilator options, in three targets of its
own, ``reset-random`` (section 12.3), ``multi-hit`` (section 12.4) and
``fault-cases`` (section 12.5).

The ring monitor takes status 1 as the only answer to an access whose data
word comes more than one idle cycle after its header, or has not come by the
time the header leaves, unless a parity error was seen. An access answered
with any status but 0 must leave its data word and parity unchanged
(Slider-IOAT interface, section 3.5).

12.2 Reads per walk
-------------------

A walk reads both walk caches first and then, over the AXI port, only the
entries that they leave to read (section 5.1). The number of reads for one
walk is given in the table below, where DT is the designation type of the
token's ASCE.

============================= ======= ================================================================
Walk starts at                Reads   Entries read
============================= ======= ================================================================
The ASCE (both caches miss)   DT + 4  ASCE, DT region entries, segment entry, page entry, key word
A region-cache hit            3       Segment entry, page entry, key word
A segment-cache hit           2       Page entry, key word
============================= ======= ================================================================

The misses run starts one walk at a time for a new token of each DT, then
for another page of the same segment and for another segment under the same
region entry. It counts the AR handshakes of each walk and compares their
addresses with the end of the walk's full path.

12.3 Random start
-----------------

``make reset-random`` runs the resets and reset_ring runs from random start
states, with Verilator's ``--x-initial unique`` and ``+verilator+rand+reset+2``
and seeds 1, 2, 3, 8, 10, 21, 22 and 35. Every register, SRAM word and reset
synchronizer flip-flop then starts random, the synchronized resets included.
The testbench therefore holds the RTL's assertions off (``$assertoff``) until
both core resets have been applied for six edges, which clears every state
they read. Without that, seeds 8, 10, 21, 22 and 35 failed at the first
clock edge. A guard inside the RTL was tried first: wrapped in
``ifndef SYNTHESIS``, it took the assertions out of synthesis, which changed
the frozen netlist by four cells and gave ``u_purge.set_index`` reset logic
that stays unknown in the four-state reset simulation, so the RTL stays as
frozen.

12.4 Multiple hit
-----------------

Two ways of one set never hold the same token, subchannel and page, so a
multiple hit needs a fault in a macro. ``make multi-hit`` runs the errors
run with an SRAM model that takes ``+sram_flip_pair=17``. Each macro then
stores its first valid word after the initialization sweep with bits 17 and
18 inverted. Both bits are under the parity bit of bits 61:0, so the entry
keeps good parity and is stored under the page with virtual address bits 20
and 21 inverted. Two fills of one page leave that twin page in ways 0 and 1,
and six fills of other pages of the set spend the errors of ways 2 to 7. The
walk caches store their first entries under addresses that no later walk
looks up. For two requests to the twin page the run expects:

- status 8 with a zero real address, and no walk (``MISS_COUNT`` and
  ``WALK_COUNT`` stay 0, ``HIT_COUNT`` and ``EXCEPT_COUNT`` reach 2),
- ``ERROR_LOG`` bit 6 and no other bit, cleared by writing 1,
- both entries kept until a purge of all, after which the twin page is
  walked and translated.

The lookup's assertion that no two ways hit must fail once for each of the
two requests, and no other assertion may fail. The sign-off SRAM model has
no such error, so the sign-off errors run sends the same requests and
expects the twin page to be walked and translated.

12.5 Fault cases
----------------

``make fault-cases`` builds the testbench of each revision on a copy of its
RTL with one line broken, and requires the named run to fail with the
message given in the table below.

====================== ============================================================ ====== =========================================
Case                   Fault                                                        Run    Message
====================== ============================================================ ====== =========================================
``ring_take_response`` ``ioat_ring_node`` sets its response flag in every cycle     ring   ``idle cycles before its data word got
                       without an answer, so a late access reports the last                status 0, expected 1``
                       access's status
``rresp_reset``        ``ioat_axi_read`` leaves ``err_rresp`` out of its reset, so  resets ``register 00000008 reads 00000008,
                       an error response taken in the cycle before a core reset            expected 00000000``
                       is logged after it
====================== ============================================================ ====== =========================================

The first is seen only when a data word comes late, which no other run sends.
The second needs ``rst_n`` to fall exactly as the error beat is presented:
the beat is taken at the first edge of the reset synchronizer, ``err_rresp``
rises at the second, and the core reset holds it from the third. The resets
run does this once, with the error response on a page entry.

13. Final revision
==================

13.1 Design
-----------

The final revision adds large frames of 1 MB. A segment entry with its
large-frame bit (bit 10) set describes a whole 1 MB frame, so the walk stops
at that entry and reads neither a page entry nor a storage key. In the entry
format proposed for the firmware architects' approval, the entry carries the
frame's real address bits 51:20 in its bits 51:20, the frame's ACC in bits
19:16 and F in bit 15 (Slider-IOAT interface, section 8.1). The base revision
ends such a walk with a translation exception, and the final revision
translates it. Until the format is approved it may still change, so the base
revision goes to the first hub integration and both revisions are delivered.

Large-frame translations are cached in an array of eight fully associative
entries in flip-flops, in the lookup unit. The array is probed at stage R
beside the eight ways and joins the stage S merge as a ninth input, within
the five-cycle hit latency. Ports, pin order, register numbers, the outline,
the macros and every base parameter (NUM_WALKS = 12 included) are unchanged,
and ``IDENT`` reads revision 2. A
table with no large-frame entry is translated exactly as by the base
revision.

The final revision is a patch on the frozen base RTL. The modules that it
adds or changes are given in the table below.

======================  ================================================================================
Module                  Change
======================  ================================================================================
``ioat_large_frames``   New: the eight entries, their probe, fill, purge and initialization
``ioat_lookup``         Array instance, probe result in the stage R registers, fill flag, no way write for a large frame
``ioat_walk_engine``    Stop at a large-frame segment entry, limit check of the large frame, large flag
``ioat_table_walker``   Large flag carried through the completion arbiter and register
``ioat_pkg``            Array entry layout
``ioat_config``         ``IDENT`` revision 2
``slider_ioat``         Large flag and the initialization state wired to the lookup
======================  ================================================================================

13.2 Large-frame array
----------------------

Each entry is one 117-bit register. The fields of an entry are given in the
table below. An invalid entry is all zeros with both parity bits set, as a
TLB word written by a sweep is.

========= ====== ======================================================
Bits      Width  Field
========= ====== ======================================================
0         1      Valid
16:1      16     Token
60:17     44     Virtual address bits 63:20 (the segment)
76:61     16     Subchannel
108:77    32     Real address bits 51:20 of the large frame
112:109   4      ACC
113       1      F
114       1      Segment protection
115       1      Odd parity over bits 76:0 (the key)
116       1      Odd parity over bits 114:77 (the translation)
========= ====== ======================================================

A fill is compared with all eight entries on token, subchannel and virtual
address bits 63:20, and is written to one entry chosen in this order:

1. the valid entry that matches all three fields, which is rewritten in
   place, whatever its parity,
2. otherwise the lowest-numbered invalid entry,
3. otherwise the entry that a 3-bit replacement counter names, after which
   the counter advances by one, from 7 to 0 at the end.

The counter is cleared by the core reset and moves only in the third case.
From reset, eight fills of different segments take entries 0 to 7, and later
ones replace entries 0, 1, 2 and onwards in turn until a purge frees an entry.
The entries have no reset of their own. While the initialization sweep runs,
every entry is written with the invalid word in every cycle, which clears
their random power-up state before ``ch_req_ready`` first rises.

13.3 Probe and merge
--------------------

The probe uses the operation in the SRAM stage register, which also drives
the way slices' compare. In the cycle of stage R each entry compares its
token, subchannel and segment with the operation's, and an entry matches
when it is valid and all three fields are equal.

The parity of an entry is checked only when it matches, without a tree per
entry. The key bits of a matching entry equal the probe's key, so its key
parity bit must equal the odd parity of the probe's key, which is computed
once. The translation bits are selected by the match and checked by one tree
after the select. A probe hits when one entry matches and both of its parity
bits are good. If the one matching entry has a parity error, the probe
misses, the request walks as if the entry were absent, and ``ERROR_LOG`` bit
4 is set. The walk's fill then rewrites the entry. Two or more matching
entries are a multiple hit whatever their parity, so that the request gets
status 8 and is not walked. An entry with a parity error that no probe
matches stays until a fill rewrites or replaces it, a purge names it, or the
initialization sweep clears it. Fill compares and purge compares set no
error bit.

At the edge that ends stage R the lookup unit registers a hit bit, a
multiple-hit bit, a parity-error bit, and the selected translation ANDed
with the hit: the 4 KB frame ``{entry bits 108:77, vaddr[19:12]}``, ACC, F
and the segment protection bit as page protection. Only a new request or a
replay probes.

The work of each stage in the final revision is given in the table below,
for an operation issued at edge ``k+1``.

====== ====== =====================================================================================
Edge   Stage  Work of the final revision in the cycle before the edge
====== ====== =====================================================================================
k+1    A      A completion of a large-frame walk enables no way
k+2    (SRAM) No array work
k+3    R      Probe of a lookup, or fill compare of a completion, or purge compare of a sweep read; array written at this edge
k+4    S      Array hit and multi-hit bits join the way hit bits; the translation arrives through the ninth merge input
k+5    P      Unchanged
====== ====== =====================================================================================

The longest path of stage S runs from the way registers through the OR merge
of ACC and the key compare to the status register. The array adds no input to
that merge, because its registered translation shares the stage R register
that carries a completion's translation into the merge. A completion never
probes the array and a lookup carries no completion translation, so the two
are ORed before that register, and the merge at stage S keeps the nine inputs
of the base revision. The array's hit bit widens the hit OR of the eight ways
by one input, and its two multi-hit terms join the multi-hit tree, which is
shorter than the key path. Stage R has room for the probe: it starts from
flip-flops at the beginning of the cycle, while the ways wait about 240 ps
for their read data.

A request that hits both a way and an array entry, or two array entries,
gets status 8 and sets ``ERROR_LOG`` bit 6, as for two ways. With the hub's
purge rules (interface document, section 8.5) this does not happen.

13.4 Fills
----------

A large-frame walk ends with a completion that carries a large flag with its
frame, ACC, F and protection, and travels down the pipeline like any other.
At stage A it enables no way, and the way chosen for it at allocation is not
used. In the cycle of its stage R it is compared with the entries by the
probe's own comparators, and the fill is written at the edge that ends stage
R, the same edge that clears its walker's match bit. At stage S its request's
response is formed from its own translation, and when it leaves stage P its
walker's busy bit clears and the requests parked on that walker become ready
to replay. They then hit the array.

A fill must be seen by the next lookup of its segment, as a way fill is by
the next lookup of its set. The cases where a fill and a lookup of the same
segment meet in consecutive cycles are given in the table below, for a
completion issued at edge ``c``.

=====================================================  ================================================================================
Case                                                   Outcome
=====================================================  ================================================================================
Lookup issued at ``c+1`` or later                      Probes at ``c+2`` or later, after the fill is written, and hits
Lookup of the walk's own page issued at ``c-1``        Probes before the fill and misses, matches the walker, whose match bit clears only at ``c+2``, parks, and hits on its replay
Lookup of another page of the frame issued at ``c-1``  Misses and starts a walk of its own, whose fill later rewrites the same entry
Two completions of one segment at ``c`` and ``c+1``    The second is compared after the first is written, and rewrites that entry
=====================================================  ================================================================================

The first and second rows are the base revision's rules for a set. In the
third, every lookup of another page that misses before the first fill is
written starts a walk of its own, up to NUM_WALKS at once, and the rest park
for any walker and then hit on their replay. All get the same translation.
The walker table keeps its match per page, and a walk is not known to be
large until its segment entry returns. Sixteen pages of one frame requested
back to back made 12 walks in a scratch run of the base bench with large
frames added, and the 64 requests that followed made none.

13.5 Walk engines
-----------------

An engine reads the segment entry as in the base revision. If the entry is
valid and bit 10 is set, the walk stops there. The engine takes ACC, F and
the segment protection bit from the entry, and checks the highest 4 KB frame
of the large frame, ``{entry[51:20], 8'hFF}``, against ``LIMIT`` in the add
and check cycles that the page frame uses. If that frame is above the limit
the walk ends with status 3, so no page of a large frame that crosses the
limit is translated. Otherwise the completion carries the frame
``{entry[51:20], vaddr[19:12]}`` and the large flag. A large-frame walk makes
at most five reads: the ASCE, three region entries and the segment entry.

The region cache is written as in any walk, when the entry that gives the
segment-table origin has been read. A large-frame segment entry holds no
page-table origin, so it is never written to the segment cache, and a
segment-cache hit always leads to a page table. A later walk in the same
large frame therefore reads the segment entry again, after a region-cache hit
or from the ASCE.

13.6 Purge and initialization
-----------------------------

The array is purged by the read operations of a purge sweep. When a sweep
read is in the SRAM stage register, each entry compares its fields with the
sweep operand as the purge command selects, and every entry that matches is
written with the invalid word at the edge that ends stage R. The first read,
of set 0, removes all that the command names, and the other 255 find nothing
more. A command with a parity error makes no sweep read and leaves the array
as it was. The compare of each command is given in the table below.

================== ==================================================================
Command            Entries removed
================== ==================================================================
By subchannel      Subchannel equal to operand bits 15:0
By address space   Token equal to operand bits 15:0
By real frame      Real address bits 51:20 equal to operand bits 39:8, so every entry whose 1 MB frame holds the 4 KB frame named
All                Every entry
================== ==================================================================

A purge cannot meet a fill. A command is accepted only while ``qui_ack`` is
high, which needs an empty pipeline, no completion waiting and every walker
idle, and no request is accepted until the sweep has ended, so no walk and no
completion exists while the array is purged. An assertion in the lookup unit
checks that no walker is busy and no completion waits when a sweep read
reaches the array.

The initialization sweep clears the array in each of its cycles (section
13.2). A core reset in the middle of a walk, a completion or a purge
therefore leaves no large-frame entry behind.

13.7 Review findings
--------------------

DR-11 is answered by the fill compare of section 13.2. Two walks of pages in
one large frame fill the same entry, because the second fill matches the
first's token, subchannel and segment and rewrites it. The compare takes
place in the cycle before the write, against the array as already written,
so a fill in the next cycle sees the one before it. A duplicate would give
status 8 on every later hit in the frame, which the multi-hit assertion of
the lookup unit catches.

DR-12 is answered by the proposed entry format. The large-frame segment
entry carries one ACC and one F for the whole 1 MB frame and a large-frame
walk reads no key byte, so the cached key is exact. A 4 KB page entry that
names a frame inside a large frame still takes that frame's key byte, and a
change of that byte still needs the base revision's purge by real frame. A purge by real frame removes the entry
whose 1 MB frame holds the frame named, so the hub can purge a large frame by
any of its frames after it changes the entry.

13.8 Area and floorplan
-----------------------

The growth in logic was measured by a quick Yosys synthesis of the RTL of
commit 85eafe1 and of the base RTL, outside the flow: ``read_slang``,
``synth -flatten``, and ABC mapping to the kit's LVT cells at the TT corner
with a 1,000 ps target, at NUM_WALKS = 12. The counts are given in the
table below.

==================================================  ==============
Netlist                                             Cells
==================================================  ==============
Base revision                                       36,750
Final revision                                      39,722
Growth                                              2,972 (8.1%)
``ioat_large_frames`` alone                         2,831
Flip-flops and clock gates in it                    939 and 8
==================================================  ==============

The generic gates of ``synth -flatten`` alone grew from 47,286 to 51,684
(9.3%). A first version of the array, which checked the parity of every
entry with a tree of its own, grew the mapped netlist by 11.6%, and the
check of section 13.3 removed most of the difference. At 8.1%, the standard
cells grow from the 7,265 um2 placed in flow run 12 to about 7,850 um2, or
55.4% of the 14,187 um2 that the L core leaves beside the macros (sections
10.2 and 14). The flow measured more: 44,091 synthesized cells against the
base's 42,073 (4.8%), 7,826 um2 placed, or 55.2% over the L core less the
macros (runs 17 and 18), and 52,438 cells routed (run 18). The base outline and
every pin position are kept.

The array and its comparators are placed beside the stage S merge, in the
north-east part of the south-west quadrant next to the inside corner, where
the SRAM stage register that feeds the probe and the stage R registers that
take its result already are. The probe's key comes from the SRAM stage
register, which also feeds the way slices' compare, so a lookup issued at
``k+1`` is probed in the cycle before ``k+3``. Its result is registered
before it travels, so the only new wires into the merge are its hit bits.

13.9 Build and sign-off
-----------------------

The base RTL in ``rtl/`` stays as frozen, so that the base revision's
database can still be rebuilt. ``eco/final_rtl.patch`` holds the final
revision's RTL as a patch on it, and ``make final-rtl`` applies it to a copy
in ``build/final/rtl/``. The testbench's patch, ``eco/final_tb.patch``, is
applied in the same way by ``make final-tb``. The final revision is built
from the base revision's floorplan and signed off by its own configuration,
``slider_ioat_final``, whose locked limits are the base revision's with two
large-frame goals (``bench_lf_hit_mtps`` at least 1,000 and
``bench_lf_hit_latency_cycles`` at most 5) and a ceiling of 110,000 cells.
Its ``[frozen]`` table holds the ports, pin shapes, pin order and outline to
those of the base revision's final database.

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
