.. ----------------------------------------------------------------------------
.. design_review.rst : findings of the plan reviews and their fixes
.. ----------------------------------------------------------------------------

==========================
Slider-IOAT design review
==========================

1. Scope
========

The plan was reviewed twice against the requirements by reviewers who had no
part in it. The first review gave findings DR-1 to DR-13. The second gave five
cases, SR-1 to SR-5, found by reading the plan; each was checked against the
design and, where it held, fixed in the specification before or while the RTL
was written. The table below gives each finding with its failing case, its
severity, the fix, and the bench run or flow run that covers it. Bench runs
are named by their plusargs as sign-off names them.

2. Findings
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Response slots were reserved only for new requests, so completions and
       replays issued while the channel held ``ch_rsp_ready`` low could reach
       stage P with no slot.
     - Serious
     - Every response-producing operation reserves a slot at issue
       (specification 4.2).
     - ``test=backpressure``; Murphi pipeline model
   * - DR-2
     - With the walker table two registers away, two back-to-back misses to
       one page each started a walk and filled two ways of one set.
     - Serious
     - Walker table and allocation beside stage S, updated at its end; the miss
       carries its walker number (specification 4.4).
     - ``test=misses``, ``test=random +seed=1``; Murphi pipeline model
   * - DR-3
     - A request that parked while an exception walk's completion was in stage
       P was never woken.
     - Serious
     - Every walk end is a completion; the match holds until it leaves R, and a
       request parking in the wake-up cycle is ready at once.
     - ``test=misses``; Murphi pipeline model
   * - DR-4
     - After a core reset an engine reused its AXI ID and took an old beat as
       the answer to its new read.
     - Serious
     - Outstanding-read flag per ID kept through the core reset; beats of
       earlier reads are dropped (specification 5.4, replacing the marker
       reads of the plan, see SR-1).
     - ``test=resets``; Murphi message model
   * - DR-5
     - A reset reaching the flip-flops one edge late let a request be accepted
       and lost; a gated register kept its state through a reset.
     - Serious
     - The synchronized reset gates every ready and valid output, and the
       clock-gate wrapper ORs it into the enable.
     - ``test=resets``
   * - DR-6
     - A core reset during a purge left the hub waiting for a done pulse.
     - Serious
     - ``qui_ack`` stays low until the initialization sweep ends, which
       completes the purge and pulses ``qui_purge_done`` if ``qui_req`` is
       high.
     - ``test=resets``; Murphi message model
   * - DR-7
     - Single parity bits on the memory and quiesce ports missed two-byte
       errors, and the pin order is fixed at the base revision.
     - Serious
     - One parity bit per byte on every port.
     - ``test=errors``
   * - DR-8
     - Registered ready inputs made the output register hand a response or a
       read over twice.
     - Serious
     - ``ch_rsp_ready`` and ``mem_arready`` drive the output register's load
       enable directly.
     - ``test=workload``, ``test=backpressure``; placed timing of both paths
   * - DR-9
     - Tuning NUM_WALKS to a synthesized count of 51,000 ignored the cells that
       the flow adds.
     - Serious
     - NUM_WALKS is set from the placed count of the trial flow.
     - Trial-flow run record
   * - DR-10
     - Utilization counted with the macros could not move from 51% to 55%
       with 8% more logic, and the first floorplan did not fit the outline.
     - Serious
     - Utilization is standard-cell area over the L core less the macros
       (specification 10.2).
     - ``make check-floorplan`` on every placed run
   * - DR-11
     - Two walks in one large frame filled two array entries.
     - Serious, final revision
     - An array fill rewrites a matching entry.
     - ``test=large_frames``: two walks of one frame followed by seven more
       frames, which must all fit, and a second page of a frame requested
       at each distance behind the first
   * - DR-12
     - One key per large-frame entry could not cover 256 key bytes.
     - Serious, final revision
     - The proposed large-frame segment entry carries one key for the whole
       frame.
     - ``test=large_frames``: all sixteen keys with every access type across
       three large frames, whose key-table bytes hold other values
   * - DR-13
     - The walk caches did not fit against the east edge.
     - Minor
     - One facing pair in the south-west corner.
     - Trial placement; ``make check-floorplan``
   * - SR-1
     - After two core resets in quick succession, the first marker read's
       beats were taken for the second marker's, and the second's first beat
       then used as a table entry.
     - Serious
     - Marker reads removed; outstanding-read flags per ID kept through the
       core reset (specification 5.4).
     - ``test=resets``; Murphi message model
   * - SR-2
     - Entries were shared between subchannels, so a purge by subchannel left
       an entry that the purged subchannel still hit.
     - Serious
     - The subchannel is part of the hit compare and the walker match.
     - ``test=quiesce``
   * - SR-3
     - An asynchronously asserted reset dropped handshake outputs inside the
       running hub's setup window.
     - Serious
     - Reset assertion is synchronized too (specification 3.2).
     - ``test=resets``, ``test=reset_ring``; every run checks that ready and
       valid outputs fall at the edge at which a reset takes effect
   * - SR-4
     - No reset could clear an AR register that powered up presenting a
       random read.
     - Serious
     - Power-on reset input ``por_n`` clears the state that the core reset
       keeps.
     - ``test=resets``; ``make reset-sim``, whose bad input without
       ``por_n`` leaves ``mem_arvalid`` unknown
   * - SR-5
     - A region-cache hit skipped the segment-table length check.
     - Serious
     - The region cache keeps the segment-table length (specification 8.2).
     - ``test=misses``

3. Final revision
=================

The large-frame design of the final revision (Slider-IOAT specification,
section 13, with the base sections that it builds on, and Slider-IOAT
interface, section 8) was reviewed in the same way, by working cases through
the text. The RTL, the testbench and the models were not read. Every finding
was then fixed in the specification and the interface document, and where
needed in the final RTL (``eco/final_rtl.patch``). Findings FR-1 to FR-7 are
given in the table below with the fix as made and the bench run of the final
revision that covers it. Every run named is a sign-off run of the final
configuration except ``test=array_parity``, which ``make
final-array-parity`` runs on a bench of its own (Function group, final
revision, section 6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - Token 1 maps segment 1 (virtual 0x10_0000 to 0x1F_FFFF) as a large
       frame at real address 0x50_0000, which holds 4 KB frames 0x500 to
       0x5FF. Its page table maps virtual page 0x20_0000 to frame 0x505,
       whose key byte holds ACC 5 with F set. A fetch of that page with key
       5 walks, gets status 0 and fills a way with ACC 5. The hub then sets
       the key byte to ACC 3 and does not purge, because interface 8.2 and
       8.5 say that the key bytes of a large frame's frames have no effect
       and need no purge. The next fetch with key 5 hits the stale way and
       gets status 0, where the tables give status 6. The answer to DR-12 in
       specification 13.7 makes the same claim.
     - Serious
     - Made as proposed. Interface 8.2 and specification 13.7 say that a
       large-frame walk reads no key byte, and that a 4 KB page entry naming a
       frame inside a large frame takes that frame's key byte. Interface 8.5
       no longer exempts those key bytes from the purge, so a key change keeps
       the base revision's purge by real frame. The RTL needed no change,
       since a 4 KB walk reads its frame's key byte as in the base revision.
     - ``test=large_frames``: the case of the finding, in which a fetch with
       key 5 gets status 6 after the key byte changes from ACC 5 to ACC 3 and
       a purge by real frame, which also removes the large frame's array entry
   * - FR-2
     - The ASCEs of tokens 1 and 2 designate one segment table. Token 2,
       subchannel 7, translates virtual page 0x20_0000 through the page
       table of segment 2 and fills a way. The hub makes segment 2 a large
       frame and, as interface 8.5 asks, purges by address space for token
       1, whose table it changed. Token 2's way is left, so the next token 2
       request for the page gets the old 4 KB frame. Once another page of
       segment 2 has walked under token 2 and filled an array entry, the
       page gets status 8, which specification 13.3 says the purge rules
       prevent.
     - Minor
     - Made as proposed. Interface 8.5 asks for a purge by address space of
       every token whose tables lead to the changed entry, since several
       tokens can share one segment table, or a purge of all.
     - ``test=large_frames``: a segment table shared by two tokens, whose
       segment becomes a large frame and is purged by both tokens, after which
       each token gets the large frame's translation
   * - FR-3
     - Subchannels 1 and 2 of token 1 each translate a page of the large
       frame at real address 0x50_0000, which leaves one entry for each
       (interface 8.8). The hub changes the frame's ACC and purges by real
       frame with operand 0x512, which interface 8.5 says is enough. Its
       purge table removes "the one" entry whose frame holds 0x512, so a
       testbench written from it expects the second entry to stay, with the
       old ACC. Specification 13.6 removes every matching entry, which is
       the only reading under which the purge rule holds.
     - Minor
     - Made as proposed. Interface 8.5 and specification 13.6 remove every
       entry whose 1 MB frame holds the frame named (entry bits 51:20 equal to
       operand bits 39:8). The array compares every entry with the operand of
       the sweep read and invalidates each one that matches.
     - ``test=large_frames``: one large frame cached under two tokens and two
       subchannels, of whose four entries purges by frames of the 1 MB frames
       on either side remove none and a purge by a frame inside it removes all
       four
   * - FR-4
     - Array entry 5 takes a single-bit error in its frame field. Requests
       that hit ways only follow, and the hub clears ``ERROR_LOG`` bit 4
       after each read. Specification 13.3 registers a bad-parity bit on
       every probe, so every lookup of any address sets bit 4 again until a
       fill takes entry 5 or a purge clears it. Interface 8.4 says only that
       the entry is logged, and a way's error is seen only by a lookup of its
       set, so a testbench has no rule for which requests set the bit. Fill
       compares and sweep reads also see the entry, and neither document
       says whether they log it.
     - Minor
     - Made otherwise. The proposed rule would need a parity tree for every
       entry, which specification 13.8 removed. Specification 13.3 and
       interface 8.4 check an entry's parity only when it matches a new
       request or a replay. A request whose one matching entry is bad walks as
       if the entry were absent and sets bit 4, and the walk's fill rewrites
       the entry. Way hits, fill compares and purge compares set no bit, and a
       purge removes a bad entry only when the command names it.
     - ``test=array_parity``: one bit of an entry inverted, then bit 4 after
       way hits, fills, a purge of each kind that names other entries and one
       that names the bad entry, and after the requests that meet it. It fails
       on a copy of the RTL that ignores entry parity and on one that follows
       the proposed rule.
   * - FR-5
     - Array entry 3 belongs to subchannel 5 and entry 6 has bad parity.
       The hub sends a purge by subchannel with operand 5 and a wrong
       ``qui_purge_par[0]``. Interface 3.4 says that the command purges
       nothing, while interface 8.4 says that every purge removes a
       bad-parity entry. Specification 6.2 and 13.6 do not say whether the
       command's sweep reads run, or whether they compare. If they run,
       entry 3 (or the entry of whatever subchannel the bad operand names)
       is removed, and the next request for it walks and raises
       ``WALK_COUNT``.
     - Minor
     - Specification 13.6 states, as proposed, that a command with a parity
       error makes no sweep read and leaves the array as it was. Interface 8.4
       says instead that a purge removes a bad entry only when the command
       names it, which leaves the rule of interface 3.4, that a command with a
       parity error purges nothing, to cover the array. The purge engine was
       not changed.
     - ``test=large_frames``: purge commands with a parity error, by
       subchannel and by real frame naming a cached entry and of all, after
       which a request for the entry hits with no walk. No run gives such a
       command while an entry has a parity error.
   * - FR-6
     - By specification 13.3 a lookup issued at edge ``k+1`` probes from the
       SRAM stage register in the cycle before ``k+3``, and its result
       reaches the merge at stage S. Specification 13.8 says instead that
       the probe's key comes from the register of the walker table's
       compare, which holds the stage S operation (section 4.4). Built that
       way, the lookup is compared in the cycle before ``k+4``, after its own
       stage S has formed its status, so it misses and starts a walk while
       its hit lands on the operation behind it.
     - Minor
     - Made as proposed. Specification 13.3 and 13.8 name the SRAM stage
       register as the source of the probe's key, and the RTL keys the array
       from that register.
     - ``test=workload``: 2,000 cycles of large-frame hits at one per cycle
       over eight frames in turn, each translation checked and each answered
       in 5 cycles
   * - FR-7
     - Hub firmware reads ``IDENT`` as 0x10A7010C and must decide whether
       to write segment entries with bit 10 set. The base revision ends a
       walk through such an entry with status 1 (interface 4.4) and the
       final revision translates it, but interface 8.6 gives both revisions
       the same ``IDENT``. Both revisions are delivered and the first hub
       integration carries the base, so firmware can meet either, and no
       register tells them apart.
     - Minor
     - Made as proposed. The final revision reads 2 in the revision field,
       ``IDENT`` bits 15:8 (interface 5 and 8.6), and the base revision 1.
     - ``test=ring``: ``IDENT`` read with revision 2, and every ``IDENT`` read
       on the ring checked against it

The following cases were worked through the text and gave one correct answer
each: a fill and a lookup of one segment in consecutive cycles (the four rows
of specification 13.4, and lookups of either page issued two cycles before
the completion), two walks of pages in one large frame, a purge against a
fill in flight, a core reset during a large-frame walk and at the edge of its
fill, and the initialization sweep. The fill select and the probe were also
estimated in gate levels at 15 to 20 ps each, which is an estimate and not a
timing run. The probe and the fill select take about 23 levels (460 ps at
most) of the 920 ps that stage R leaves after uncertainty, derate and setup.
At stage S the array widens the hit OR from eight inputs to nine, which ASAP7
gates do in the same two levels, and adds one level to the multi-hit branch,
which joins the status priority at its last level. The placement of the array
beside the merge was not checked, because the specification gives no cell
density for the south-west quadrant and no placement report was read.
