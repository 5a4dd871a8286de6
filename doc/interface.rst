.. ----------------------------------------------------------------------------
.. interface.rst : Slider-IOAT ports, registers and ordering rules
.. ----------------------------------------------------------------------------

=============================
Slider-IOAT interface
=============================

Slider-IOAT translates the 64-bit virtual addresses of channel programs into
real addresses. This document gives everything that is seen at its ports and
in its registers, fully enough to verify the block from it. Sections 1 to 7
give the base revision, and section 8 gives what the final revision changes.
The internal design is in the Slider-IOAT specification.

1. Conventions
==============

All times are in cycles of the clock named for the port group. A transfer on
a valid and ready pair takes place at a rising edge at which both are high.
The sender holds valid and the payload stable until the transfer. Bit 0 is
the least significant bit of every field and byte ``i`` of a field is its
bits ``8i+7`` to ``8i``. Real addresses are 52 bits wide, a frame number is
real address bits 51 to 12, and the upper 12 bits of every 64-bit address
output are zero.

Every port group carries one odd parity bit for each byte of its payload. A
parity bit is the complement of the exclusive OR of its byte, so that the
byte and its parity bit together hold an odd number of ones. Control fields
are packed into bytes as the tables in section 3 give, with unused bits zero.

2. Clocks and resets
====================

The block has two clocks and three resets. The resets are sampled by
two-stage synchronizers in their own clock domain, so a reset takes effect
at the second rising edge of its clock at which the reset input is seen low,
and ends at the second rising edge at which it is seen high. Both edges are
synchronous to the clock, so outputs change only just after a clock edge.
The clock must run while a reset is asserted.

The table below lists the clocks and resets.

==============  =====  ====================================================
Port            Type   Function
==============  =====  ====================================================
``clk``         clock  Core clock, 1.0 ns
``ring_clk``    clock  Configuration ring clock, 10 ns, asynchronous to clk
``rst_n``       reset  Core reset, active low, on clk
``por_n``       reset  Power-on reset, active low, on clk
``ring_rst_n``  reset  Ring reset, active low, on ring_clk
``test_mode``   test   1 in scan test: the synchronizers are bypassed
``scan_en``     test   Scan shift enable
==============  =====  ====================================================

2.1 Core reset
--------------

``rst_n`` must be held low for at least 4 rising edges of ``clk``. The core
reset clears the request and response queues, the lookup pipeline, the walk
engines, the purge engine and the configuration registers. From the edge at
which it takes effect, ``ch_req_ready``, ``ch_rsp_valid``, ``mem_rready``,
``qui_ack``, ``qui_purge_ready`` and ``qui_purge_done`` are low. The memory
port is not reset with the core. An AR request that is presented when the
reset takes effect stays presented, unchanged, until ``mem_arready``
accepts it, and the block keeps a record of every read that is still
outstanding on each ID. After the reset the block accepts and drops the data
beats of those reads, and no walk uses an ID until its read has returned.

After the reset ends, the block writes every entry of its caches as invalid
(256 cycles) before ``ch_req_ready`` rises. A request offered in the first
cycle in which ``ch_req_ready`` is high is accepted and translated normally.

The configuration ring keeps running during a core reset. A ring access
that reaches the block while the core is in reset is answered with status 1
(core not available) and has no effect.

2.2 Power-on reset
------------------

``por_n`` must be held low for at least 4 rising edges of ``clk``, and until
``ring_rst_n`` has been low at 4 rising edges of ``ring_clk``. It does
everything that the core reset does and also clears the AR output register
and the record of outstanding reads, so ``mem_arvalid`` is low from the edge
at which it takes effect. It must be asserted once after power is applied,
together with the memory system's reset, and is not used otherwise.

A ring access made while ``por_n`` is low is answered with status 1 if the
power-on reset still holds the core when the response must leave the node,
and may still be carried out when the reset ends. A read that is still
outstanding when ``por_n`` is asserted alone may later be taken as the answer
to a new read on its ID.

2.3 Ring reset
--------------

``ring_rst_n`` must be held low for at least 4 rising edges of ``ring_clk``.
It clears the ring node, whose words in flight are lost, and holds
``ring_out_valid`` low. The core and the configuration registers are not
affected. A register access that was crossing to the core when the ring reset
took effect either completes or does not, and is not answered.

3. Ports
========

3.1 Channel request
-------------------

The channel offers translation requests on the west edge.

====================== === ==== ==================================================
Signal                 Dir Bits Function
====================== === ==== ==================================================
``ch_req_valid``       in  1    Request valid
``ch_req_ready``       out 1    Request accepted at an edge where valid is high
``ch_req_vaddr``       in  64   Virtual address
``ch_req_subch``       in  16   Subchannel number
``ch_req_key``         in  4    Access key
``ch_req_access``      in  2    Bit 0: 1 for a store, 0 for a fetch. Bit 1: translate only, with no protection check
``ch_req_token``       in  16   Address-space token
``ch_req_tag``         in  8    Tag, returned with the response
``ch_req_par``         in  14   Odd parity, see below
====================== === ==== ==================================================

The parity bits of the request cover these bytes.

============== =================================================
Parity bit     Byte
============== =================================================
0 to 7         ``ch_req_vaddr`` bytes 0 to 7
8, 9           ``ch_req_subch`` bytes 0, 1
10, 11         ``ch_req_token`` bytes 0, 1
12             ``ch_req_tag``
13             ``{2'b00, ch_req_access, ch_req_key}``
============== =================================================

``ch_req_ready`` is low during a reset and until the initialization sweep has
ended. When ``qui_req`` is sampled high at edge n, a request can still be
accepted at edge n+1, and ``ch_req_ready`` is low from just after edge n+1
until ``qui_ack`` has fallen again (section 3.4). It may also fall when the
request queue is full. The block holds up to 8 requests, its input register
included. With ``ch_rsp_ready`` held low it therefore accepts 17 requests that
hit: 8 held here, 8 responses in the response queue and one in the output
register.

3.2 Channel response
--------------------

The block returns one response for every accepted request on the west edge.

====================== === ==== ==================================================
Signal                 Dir Bits Function
====================== === ==== ==================================================
``ch_rsp_valid``       out 1    Response valid
``ch_rsp_ready``       in  1    The channel takes the response at an edge where valid is high
``ch_rsp_raddr``       out 64   Real address, zero when the status is not 0
``ch_rsp_tag``         out 8    The request's tag
``ch_rsp_status``      out 4    Result, see section 4.4
``ch_rsp_par``         out 10   Odd parity: bits 0 to 7 over ``ch_rsp_raddr`` bytes 0 to 7, bit 8 over the tag, bit 9 over ``{4'b0000, ch_rsp_status}``
====================== === ==== ==================================================

``ch_rsp_ready`` may be held low for any time. Responses leave in any order.

3.3 Memory read port
--------------------

The block reads table entries and storage keys over an AXI4 read port on the
south edge. Every read is one beat of 8 bytes.

====================== === ==== ==================================================
Signal                 Dir Bits Function
====================== === ==== ==================================================
``mem_arvalid``        out 1    Read address valid
``mem_arready``        in  1    Read address accepted
``mem_arid``           out 4    Walk engine number
``mem_araddr``         out 64   Byte address, a multiple of 8, upper 12 bits zero
``mem_arlen``          out 8    Always 0 (one beat)
``mem_arsize``         out 3    Always 3 (8 bytes)
``mem_arburst``        out 2    Always 1 (INCR)
``mem_arprot``         out 3    Always 0
``mem_arcache``        out 4    Always 2 (normal, non-cacheable)
``mem_arpar``          out 11   Odd parity, see below
``mem_rvalid``         in  1    Read data valid
``mem_rready``         out 1    Read data accepted, high except during a reset and in the cycle after it ends
``mem_rid``            in  4    ID of the read
``mem_rdata``          in  64   Read data, little-endian
``mem_rresp``          in  2    0 for OKAY; any other value is an error
``mem_rlast``          in  1    Last beat
``mem_rpar``           in  9    Odd parity, see below
====================== === ==== ==================================================

The parity bits of the memory port cover these bytes.

========================= ============================================================
Parity bit                Byte
========================= ============================================================
``mem_arpar[7:0]``        ``mem_araddr`` bytes 0 to 7
``mem_arpar[8]``          ``mem_arlen``
``mem_arpar[9]``          ``{mem_arprot, mem_arburst, mem_arsize}``
``mem_arpar[10]``         ``{mem_arcache, mem_arid}``
``mem_rpar[7:0]``         ``mem_rdata`` bytes 0 to 7
``mem_rpar[8]``           ``{mem_rid, mem_rresp, mem_rlast, 1'b0}``
========================= ============================================================

Each walk engine has at most one read outstanding, on its own ID, so reads
of different IDs may return in any order. A read is accepted at the edge of
its address handshake, and its beat is expected from the next edge. A beat
with a parity error ends the walk that it answers with status 4. A beat with
an error response ends the walk with status 3. A beat with both a parity
error and an error response ends the walk with status 4 and sets
``ERROR_LOG`` bits 2 and 3.

A beat on an ID with no accepted read is dropped and logged (``ERROR_LOG``
bit 7). This includes a beat on the ID of a read that is presented but not
yet accepted, and a beat at the edge of its read's own address handshake.
Such a beat leaves that read outstanding, and the read's own beat is still
expected.

3.4 Quiesce port
----------------

The hub quiesces the block before it changes storage keys or translation
tables, and then purges the cached translations. The port is on the north
edge of the west arm.

========================== === ==== ==================================================
Signal                     Dir Bits Function
========================== === ==== ==================================================
``qui_req``                in  1    Quiesce request, a level
``qui_ack``                out 1    The block is quiesced
``qui_purge_valid``        in  1    Purge command valid
``qui_purge_ready``        out 1    Purge command accepted
``qui_purge_op``           in  2    0 by subchannel, 1 by address space, 2 by real frame, 3 all
``qui_purge_operand``      in  40   Subchannel (bits 15:0), token (bits 15:0) or frame number (bits 39:0)
``qui_purge_par``          in  6    Odd parity: bits 0 to 4 over operand bytes 0 to 4, bit 5 over ``{6'b0, qui_purge_op}``
``qui_purge_done``         out 1    One-cycle pulse when a purge has ended
========================== === ==== ==================================================

The sequence is:

1. The hub raises ``qui_req`` and keeps taking responses.
2. The block stops accepting requests, answers every accepted request, and
   raises ``qui_ack`` once no request, walk, lookup or response is left in
   it, its initialization sweep has ended and every read left outstanding by
   a core reset has returned. With ``qui_req`` sampled high at edge n,
   ``qui_ack`` rises just after edge n+2 at the earliest, or just after edge
   n+1 if ``ch_req_ready`` was already low at edge n+1.
3. While ``qui_ack`` is high the hub may issue purge commands.
   ``qui_purge_ready`` is high when a command can be accepted. Each accepted
   command is followed by exactly one ``qui_purge_done`` pulse, after which
   the cached translations that it names are gone.
4. The hub lowers ``qui_req`` after the last done pulse. With ``qui_req``
   sampled low at edge n, ``qui_ack`` is low from just after edge n+1 and
   ``ch_req_ready`` is high from just after edge n+2.

   The hub may also lower ``qui_req`` before ``qui_ack`` rises. If ``qui_ack``
   is low just after the edge n at which ``qui_req`` is sampled low, it stays
   low and ``ch_req_ready`` rises just after edge n+1, unless the request
   queue is full.

A purge by subchannel removes the translation-cache entries of that
subchannel. A purge by address space removes the translation-cache entries
and the walk-cache entries of that token. A purge by real frame removes the
translation-cache entries whose frame is the operand. A purge of all removes
every cached translation. A command with a parity error purges nothing, is
still followed by a done pulse, and sets ``ERROR_LOG`` bit 1.

If a core reset interrupts a purge, the initialization sweep after the reset
removes every cached translation. If ``qui_req`` is high when that sweep ends,
the block pulses ``qui_purge_done`` once and then raises ``qui_ack``. The hub
ignores a done pulse for which it has no command outstanding.

3.5 Configuration ring
----------------------

The ring carries 32-bit words on ``ring_clk`` through the four blocks of the
hub. It is on the north edge of the west arm.

====================== === ==== ==================================================
Signal                 Dir Bits Function
====================== === ==== ==================================================
``ring_in_valid``      in  1    Word valid
``ring_in_data``       in  32   Word
``ring_in_par``        in  4    Odd parity over the word's bytes
``ring_out_valid``     out 1    Word valid
``ring_out_data``      out 32   Word
``ring_out_par``       out 4    Odd parity over the word's bytes
====================== === ==== ==================================================

Every word is forwarded with a fixed latency: a word on ``ring_in_*`` at
rising edge ``n`` of ``ring_clk`` is on ``ring_out_*`` from just after edge
``n+8`` until edge ``n+9``. Idle cycles (valid low) are forwarded the same
way. A word that the node does not change keeps its parity bits, even if they
are wrong. A word that the node changes gets new, correct parity.

A frame is a header word followed in the next valid word by a data word. A
header has bit 31 set. A valid word with bit 31 clear that does not follow a
header is forwarded unchanged. The header fields are given in the table below.

========= ==================================================================
Bits      Field
========= ==================================================================
31        1: header
30        1: write, 0: read
29        1: response, set by the node that carried out the access
28:27     Status in a response (0 done, 1 core not available, 2 parity error, 3 no such register), ignored in a request
26:24     Zero
23:16     Hop count
15:8      Zero
7:0       Register number
========= ==================================================================

The node handles a header as follows:

- Response bit set: the frame is forwarded unchanged.
- Response bit clear and hop count not zero: the hop count is decremented and
  the frame is forwarded, the data word unchanged.
- Response bit clear and hop count zero: the frame is addressed to this block.
  The node carries out the register access and forwards the frame with the
  response bit and the status set. The data word carries the register's value
  for a read and the data word as received for a write.

The data word must follow its header directly or after one idle cycle. A
frame addressed to this block whose data word comes later gets status 1 and
is not carried out. An access addressed to this block is not carried out if
either word has a parity error (status 2), if the core is in reset or the
previous access has not finished crossing to the core (status 1), or if the
register number is not in section 5 (status 3). A frame that arrives while
the previous access is still crossing gets status 1 whatever its parity.
Otherwise a parity error comes before status 1, and status 1 before status 3.
An access that is not carried out leaves its data word unchanged. Each access
crosses to the core clock by a four-phase handshake, which ends within the
eight cycles of the node's latency.

4. Translation
==============

4.1 Tables
----------

The block translates by region, segment and page tables in real storage,
rooted in an address-space control entry (ASCE) for each token. The ASCE of
token ``t`` is the 8-byte entry at ``ASTO * 4096 + t * 8``. Every table entry
is 8 bytes, read as a little-endian 64-bit value. The virtual address is split
into these indexes.

================ ============= ===========================================
Index            Bits of vaddr Table
================ ============= ===========================================
Region first     63:53         Region-first table, 2048 entries
Region second    52:42         Region-second table, 2048 entries
Region third     41:31         Region-third table, 2048 entries
Segment          30:20         Segment table, 2048 entries
Page             19:12         Page table, 256 entries
Byte             11:0          Byte in the 4 KB page
================ ============= ===========================================

The fields of the table entries are given below. Bits not named are ignored.

================ ===========================================================================
Entry            Fields
================ ===========================================================================
ASCE             51:12 origin of the top table (frame), 5 invalid, 3:2 designation type DT, 1:0 table length TL
Region entry     51:12 origin of the next table (frame), 5 invalid, 1:0 table length TL of the next table
Segment entry    51:11 page-table origin (2 KB units), 10 large frame (must be 0 in this revision), 9 segment protection, 5 invalid
Page entry       51:12 frame, 9 page protection, 5 invalid
Key byte         7:4 access-control key ACC, 3 fetch protection F, 2:0 ignored
================ ===========================================================================

DT selects the top table: 3 region first, 2 region second, 1 region third,
0 segment table. The virtual address bits above the top table's index must be
zero. A table of region or segment entries holds ``(TL + 1) * 512`` entries,
so an index whose bits 10:9 exceed the TL that designates the table is beyond
its end. The entry of index ``i`` of a table with origin frame ``o`` is at
``o * 4096 + i * 8``; a page table's entry ``i`` is at ``pto * 2048 + i * 8``.

The storage key of frame ``f`` is the byte at ``SKTO * 4096 + f``. The block
reads the aligned 8-byte word that holds it and takes byte ``f mod 8``.

4.2 Walk
--------

A walk reads the ASCE, the region entries from the top table down, the
segment entry, the page entry and the key byte, in that order, one at a time.
Section 4.4 gives the exception that ends a walk. The translation is the page
entry's frame, with the page protection bit ORed with the segment entry's,
and the key byte's ACC and F. The walk caches let a walk start at the segment
entry or the page entry, so the number of reads for one translation is not
fixed. Every read address lies on the walk's full path, and the block never
reads an address beyond the real-storage limit.

4.3 Protection
--------------

A translate-only request (``ch_req_access[1]`` set) gets no protection check.
Otherwise, in this order:

1. A store to a page whose protection bit is set gets status 5.
2. A store with an access key that is neither 0 nor ACC gets status 6.
3. A fetch with an access key that is neither 0 nor ACC, from a frame whose F
   bit is set, gets status 6.

4.4 Status codes
----------------

The response status takes one of the values in the table below. Where several
apply, the row nearest the top wins, except that the walk exceptions (1 to 4)
are reported in the order in which the walk meets them.

====== ============================ =================================================================
Status Name                         Cause
====== ============================ =================================================================
7      Request parity error         A parity error in the request; it is not translated
9      Translation disabled         ``CONTROL`` bit 0 is clear
8      Translation cache error      Two entries of the translation cache match the request
1      Translation exception        An invalid ASCE, region, segment or page entry, a large-frame segment entry, or nonzero address bits above the top table
2      Length exception             A region or segment index beyond its table's length
3      Addressing exception         A read address or the page frame above the real-storage limit, or an AXI error response
4      Memory parity error          A parity error in a read data beat
5      Page protection              Section 4.3
6      Key-controlled protection    Section 4.3
0      Translated                   ``ch_rsp_raddr`` = ``{12'b0, frame, vaddr[11:0]}``
====== ============================ =================================================================

At the ASCE, nonzero address bits above the top table come before a top-table
index beyond its length. A read address is above the real-storage limit when
its bits 51:12 exceed ``LIMIT``. Status 8 should never be seen; it reports a
fault of the block.

4.5 Caching
-----------

The block caches successful translations, keyed by token, subchannel and
page (virtual address bits 63 to 12), and walk results keyed by token and
virtual address. A walk that ends in an exception fills no translation-cache
entry, but the walk caches keep the region and segment results that it read
without fault. The entry that gives the segment-table origin is not kept when
the walk's segment index is beyond that table's length. Cached translations
are used until a purge removes them, so the hub must quiesce and purge after
it changes a table entry or a storage key (section 3.4).
A translation-cache entry or walk-cache entry with a parity error is treated
as absent and logged (``ERROR_LOG`` bits 4 and 5).

5. Registers
============

The registers are 32 bits wide, read and written over the ring, and cleared
by the core reset and the power-on reset. Fields not named read as zero and
ignore writes.

====== ============== ====== ================================================================
Number Name           Access Fields
====== ============== ====== ================================================================
0x00   IDENT          RO     31:16 0x10A7, 15:8 revision (1 for the base revision), 7:0 NUM_WALKS
0x01   CONTROL        RW     0 enable translation
0x02   ASTO_LO        RW     Address-space table origin, real address bits 43:12
0x03   ASTO_HI        RW     7:0 address-space table origin, real address bits 51:44
0x04   SKTO_LO        RW     Storage-key table origin, real address bits 43:12
0x05   SKTO_HI        RW     7:0 storage-key table origin, real address bits 51:44
0x06   LIMIT_LO       RW     Highest valid frame number, bits 31:0
0x07   LIMIT_HI       RW     7:0 highest valid frame number, bits 39:32
0x08   ERROR_LOG      RW1C   Sticky error bits, each cleared by writing 1 (table below)
0x09   STATUS         RO     0 initialization sweep ended, 1 ``qui_ack``, 2 purge command in progress
0x0A   HIT_COUNT      RC     Lookups of new requests and replays that hit, except those answered 7 or 9; any write clears it
0x0B   MISS_COUNT     RC     Lookups of new requests and replays that missed, except those answered 7 or 9; any write clears it
0x0C   WALK_COUNT     RC     Walks started; any write clears it
0x0D   EXCEPT_COUNT   RC     Responses with a nonzero status; any write clears it
====== ============== ====== ================================================================

The counters wrap at 2\ :sup:`32`. The bits of ``ERROR_LOG`` are listed below.

=== ===========================================
Bit Set by
=== ===========================================
0   A request parity error
1   A purge command parity error
2   A read data parity error
3   A read data error response
4   A translation-cache entry parity error
5   A walk-cache entry parity error
6   A translation-cache multiple hit, whatever the request's status
7   A read data beat on an ID with no accepted read (section 3.3)
=== ===========================================

With ``LIMIT`` at its reset value of 0, only frame 0 is valid, so the hub
must set the limit and both origins before it sets ``CONTROL`` bit 0.

6. Performance
==============

A request that hits in the translation cache, offered with no other traffic
in the block, is answered 5 cycles after it is accepted: accepted at edge
``k``, ``ch_rsp_valid`` rises just after edge ``k+5``. A stream of hits with
``ch_rsp_ready`` held high is accepted and answered at one per cycle,
1,000 million translations a second. A miss costs one lookup slot for its
completion. Up to NUM_WALKS walks run at once.

7. Requests that meet
=====================

The outcome where requests can meet on one address or resource is as follows.

======================================================  ===================================================================================================================================================================================
Case                                                    Outcome
======================================================  ===================================================================================================================================================================================
Two requests for one token, subchannel and page         Both get the same translation. At most one walk is made for the page at a time; the later request waits for it and then uses its result. Their responses may leave in either order.
Requests for one page under different subchannels       Each subchannel has its own cached translation and its own walk.
Requests for pages of one set                           Each is translated. A set holds at most one entry for a token, subchannel and page.
A fill and a lookup of the same set                     A lookup accepted after the fill's walk has ended sees the fill. One that is already in the pipeline waits for the walk and then uses it.
A walk that ends in an exception with requests waiting  The waiting requests are looked up again and each walks on its own.
More misses than walk engines                           The extra misses wait for a free engine. Every request is answered.
Responses held back by the channel                      Requests are still accepted until the queues are full. Nothing is lost or answered twice.
A purge and channel traffic                             Cannot meet: purges are accepted only while the block is quiesced.
A ring access and a core reset                          The access gets status 1 and has no effect.
A ring access and a ring reset                          The access may or may not be carried out and is not answered.
A core reset and outstanding memory reads               The reads are drained after the reset. Their data is never used.
Several reads outstanding on different IDs              Their data may return in any order.
======================================================  ===================================================================================================================================================================================

8. Final revision
=================

The final revision translates large frames of 1 MB, each described by one
segment entry. Its ports, pin order, register numbers, resets and port
timing are those of the base revision, and whatever this section does not
name is unchanged. A table with no valid segment entry that has bit 10 set
is translated by the final revision exactly as by the base revision.

8.1 Large-frame segment entry
-----------------------------

A valid segment entry with bit 10 set describes a large frame. Its format is
proposed and awaits the firmware architects' approval. The proposed fields
are given in the table below. Bits not named are ignored.

========= ==================================================================
Bits      Field
========= ==================================================================
51:20     Real address bits 51:20 of the 1 MB frame
19:16     Access-control key ACC of every byte of the frame
15        Fetch protection F of every byte of the frame
10        1: large frame
9         Segment protection, which protects every page of the frame
5         Invalid
========= ==================================================================

An entry with bit 5 set is invalid whatever bit 10 holds, and ends the walk
with status 1.

8.2 Walk and translation
------------------------

A walk that reads a valid segment entry with bit 10 set stops there and
reads no page entry and no key byte. A large-frame walk therefore reads the
ASCE, the region entries and the segment entry, in that order, or only the
segment entry when it starts from a cached region result. Up to the segment
entry the walk and its checks are those of the base revision. A large-frame
walk reads no key byte. A 4 KB page entry whose frame lies inside a large
frame is translated as in the base revision, with that frame's key byte.

A large frame is above the real-storage limit when its highest frame number,
``{entry[51:20], 8'hFF}``, exceeds ``LIMIT``. The walk then ends with status
3, whichever page of the frame it was made for. Otherwise the translation of
a page in the frame is given in the table below.

============================ ===================================================
Item                         Value
============================ ===================================================
Frame                        ``{entry[51:20], vaddr[19:12]}``
``ch_rsp_raddr``             ``{12'b0, entry[51:20], vaddr[19:0]}`` for status 0
Page protection bit          Entry bit 9
ACC and F                    Entry bits 19:16 and 15
============================ ===================================================

The protection check of section 4.3 is applied to this translation
unchanged.

8.3 Status codes
----------------

The status codes of the final revision are given in the table below. Their
values, order and precedence are those of section 4.4, and only the causes
of 1, 3 and 8 differ.

====== ============================ =================================================================
Status Name                         Cause
====== ============================ =================================================================
7      Request parity error         A parity error in the request; it is not translated
9      Translation disabled         ``CONTROL`` bit 0 is clear
8      Translation cache error      Two entries of the translation cache match the request, counting its ways and its large-frame entries (section 8.4)
1      Translation exception        An invalid ASCE, region, segment or page entry, or nonzero address bits above the top table
2      Length exception             A region or segment index beyond its table's length
3      Addressing exception         A read address, the page frame or the large frame above the real-storage limit, or an AXI error response
4      Memory parity error          A parity error in a read data beat
5      Page protection              Section 4.3
6      Key-controlled protection    Section 4.3
0      Translated                   ``ch_rsp_raddr`` = ``{12'b0, frame, vaddr[11:0]}``
====== ============================ =================================================================

8.4 Caching
-----------

Besides the translation cache of section 4.5, the final revision keeps eight
large-frame entries, keyed by token, subchannel and virtual address bits 63
to 20. A request whose token, subchannel and address bits 63:20 match an
entry is translated from it without a walk. A large-frame walk that ends
without an exception fills one entry and no translation-cache way, and a
walk of a 4 KB page fills a way as before. A fill goes to:

1. the entry with the fill's token, subchannel and address bits 63:20, which
   is rewritten, so that no token, subchannel and segment ever has two
   entries,
2. otherwise the lowest-numbered invalid entry,
3. otherwise the entry numbered by a replacement count, which then advances
   by one, from 7 back to 0.

The count is 0 after a core reset or power-on reset and moves only in the
third case. Every entry is invalid after either reset and after a purge of
all. A fill is used by every request accepted after the walk's response has
been offered on ``ch_rsp_*``, until a purge or a later fill removes it. A
request for the same page accepted earlier waits for the walk as in section
7. A request for another page of the same frame accepted earlier may make a
walk of its own, whose fill rewrites the same entry.

A request whose one matching entry has a parity error is translated by a
walk, as if the entry were absent, and sets ``ERROR_LOG`` bit 4. The walk's
fill rewrites that entry. For large-frame entries only such a request sets
bit 4, and fills and purges do not. Two entries that match one request give
status 8 whatever their parity. A purge removes an entry with a parity error
only when the command names it.

8.5 Purge
---------

Every purge command also removes large-frame entries, as given in the table
below, besides the translation-cache and walk-cache entries of section 3.4.

====== ================= ==========================================================================
Op     Purge             Large-frame entries removed
====== ================= ==========================================================================
0      By subchannel     Those of that subchannel
1      By address space  Those of that token
2      By real frame     Every entry whose 1 MB frame holds the frame named: entry bits 51:20 equal to ``qui_purge_operand[39:8]``
3      All               Every entry
====== ================= ==========================================================================

After it changes a segment entry from or to a large frame, or the real
address of a large frame, the hub must purge by address space every token
whose tables lead to that entry (several tokens can share one segment
table), or purge all, because the translation cache and the segment cache
may hold results of the old entry. After it changes only the ACC, F or
protection bit of a large frame, a purge by real frame of any frame inside
the large frame is enough, since it removes the entries of every token and
subchannel that hold that frame.

8.6 Registers
-------------

The registers and their numbers are those of section 5. The changes are
given in the table below.

=================== ==================================================================
Register            Final revision
=================== ==================================================================
``IDENT`` 15:8      Revision 2, so that firmware can tell whether segment entries with bit 10 set are translated
``ERROR_LOG`` bit 4 A translation-cache entry parity error, in a way or in a large-frame entry that matches a request
``ERROR_LOG`` bit 6 A translation-cache multiple hit, counting large-frame entries, whatever the request's status
``HIT_COUNT``       Counts lookups that hit a way or a large-frame entry, except those answered 7 or 9
``MISS_COUNT``      Counts lookups that hit neither, except those answered 7 or 9
``WALK_COUNT``      Counts large-frame walks too
=================== ==================================================================

8.7 Performance
---------------

A request that hits a large-frame entry is answered 5 cycles after it is
accepted, as a translation-cache hit is, and a stream of such hits with
``ch_rsp_ready`` held high is accepted and answered at one per cycle, 1,000
million translations a second. Hits on ways and on large-frame entries may be
mixed in such a stream at the same rate.

8.8 Requests that meet
----------------------

The outcomes of section 7 hold for the final revision. The cases that large
frames add are given in the table below.

=======================================================  ===========================================================================================================================================
Case                                                     Outcome
=======================================================  ===========================================================================================================================================
Requests for different pages of one large frame          Each gets the frame's translation. Those that miss before the first walk ends may each walk, and their fills leave one entry for the frame.
One large frame under different subchannels              Each subchannel has its own entry and its own walk.
More than eight large frames in use                      Each fill beyond eight replaces an entry by the rule of section 8.4, and a request to a replaced frame walks again.
A page in a way and its frame in a large-frame entry     Happens only if the hub changes a table without the purge of section 8.5. The request gets status 8 and ``ERROR_LOG`` bit 6 is set.
A purge and a large-frame fill                           Cannot meet: purges are accepted only while the block is quiesced, with no walk in progress.
A core reset during a large-frame walk                   No entry is left from the walk. Every entry is invalid when ``ch_req_ready`` rises.
=======================================================  ===========================================================================================================================================
