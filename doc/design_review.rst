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
     - Final revision, not built yet
   * - DR-12
     - One key per large-frame entry could not cover 256 key bytes.
     - Serious, final revision
     - The proposed large-frame segment entry carries one key for the whole
       frame.
     - Final revision, not built yet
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
