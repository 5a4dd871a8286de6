.. ----------------------------------------------------------------------------
.. model_murphi.rst : Murphi models of the messages and the lookup pipeline
.. ----------------------------------------------------------------------------

=====================================
Murphi protocol models
=====================================

1. Base revision
================

``make model`` compiles the models with rumur, builds the verifiers with
``cc -O2 -mcx16`` and runs them with two threads. The base revision's two
models gave the figures below (commit 97ee20e).

============= ============ ========= ===========================================================
Model         States       Time      Checks
============= ============ ========= ===========================================================
messages.m    800,570      21-27 s   one entry per page, frames, each beat answers its own read, one read per ID, nothing in flight under qui_ack; every request answered, qui_ack and every done reached
pipeline.m    1,236,992    93-104 s  one entry and one walker per page, response frames, one response per request, response slots cover the pipeline; every request can be answered
============= ============ ========= ===========================================================

The message model found a deadlock in the first rules. With both walkers'
IDs still outstanding after a core reset, a request that missed parked
waiting for any walker, since allocation skips an engine whose ID is
outstanding. The stale beats then returned, were dropped and cleared the
flags, but no completion followed, so the request was never woken and the
quiesce handshake never completed. The specification (section 4.4) now wakes
requests parked for any walker when a free walker's outstanding-read flag
clears; removing that wake-up brings the deadlock back at 115,105 states. The
model also showed that the flags are only safe if the power-on reset comes
with the memory system's reset, which the interface document now states.

Each model was seen to fail on a broken rule: a completion issued without a
response slot fails "response with no free slot at stage P" in 12 cycles;
dropping the allocation's flag skip lets a stale beat reach a new walk;
dropping the sweep's done pulse deadlocks the hub after a reset during a
purge (DR-6).

Left out: the walk caches, the next-AR register, the purge sweep's detail,
parity and the key check (message model); the request queue, sweeps and
purges, parity, the key check and the walk caches (pipeline model). Among
several ready completions or replays the lowest goes first, and rumur checks
only that progress is reachable, so starvation is not checked.

2. Final revision
=================

2.1 Model
---------

``pipeline_final.m`` is the pipeline model with the large-frame array of the
Slider-IOAT specification, section 13, added beside the ways. It steps one
core cycle per rule with two ways, two walkers, two array entries, a
two-slot replay buffer, two response slots and two requests. Four pages lie
in three segments. Pages 0 and 1 share segment 0, so two walks can fill one
segment, and the three segments compete for two entries, so a fill can
replace another segment's entry. Every segment starts as a large frame.

A lookup or replay probes the array at the edge that ends its stage R, and a
large completion writes its fill at the edge that ends its own stage R, where
its walker's match bit also clears. The fill rewrites the entry of its
segment, or else takes the lowest invalid entry, or else the entry that the
replacement count names. A large completion enables no way. When it is
issued, its segment is marked as promised, and every lookup issued after
that must hit the array unless a later fill has replaced the entry.

The hub can raise ``qui_req`` in any cycle. Once ``qui_ack`` is high it
changes a table and issues the purge that the Slider-IOAT interface
(section 8.5) asks for. It can change segment 0 between a large frame and a
page table and then purge all. It can also change the ACC, F or protection
bit of a large frame and then purge by real frame of either of the
frame's pages. Entries made from the old table entry are marked stale. The
purge is one sweep read, which clears the named entries at its stage R and
the named ways at its stage S, and its done pulse at stage P ends the
quiesce.

The checks are given in the table below, besides those kept from the base
pipeline model (one way and one walker per page, response frames, one
response per request, response slots).

======================================================= ========== ==================================================
Check                                                   Kind       Rule checked
======================================================= ========== ==================================================
one large-frame entry per segment                       invariant  Fill rewrite on a matching segment
lookup after a large fill misses it                     assertion  Fill seen by the next lookup of its segment
two large-frame entries hit                             assertion  No multiple hit from the pipeline itself
a way and a large-frame entry both hit                  assertion  No multiple hit from the pipeline itself
no page in a way while its segment is in the array      invariant  Large and 4 KB results kept apart
ways hold only pages of 4 KB segments                   invariant  A large completion enables no way
array holds only large segments                         invariant  Only a large completion fills the array
hit on a way or entry of a changed table                assertion  The purges of interface section 8.5 suffice
no entry of a changed table once qui_req falls          invariant  The purges of interface section 8.5 suffice
purge sweep meets a walk, or a completion               assertion  Purge against a fill in flight
nothing in flight under qui_ack                         invariant  Purge against a fill in flight
request answered                                        liveness   Wake-up of parked requests on a large completion
quiesce and purge end                                   liveness   Every quiesce gets its done pulse
======================================================= ========== ==================================================

2.2 Runs
--------

All three models were run by ``make model`` on commit bc29499, with
``MODEL_BUILD`` set to a private folder and the make process pinned to two
cores by ``taskset``. The machine was shared with flow runs at a load average
of about 22 on 15 cores. The verifier's own figures are given in the table
below.

================= ============ ============ ======== =======================
Model             States       Rules fired  Time     Result
================= ============ ============ ======== =======================
messages.m        800,570      4,601,031    25 s     No error found
pipeline.m        1,236,992    9,674,456    94 s     No error found
pipeline_final.m  1,603,576    8,397,632    210 s    No error found
================= ============ ============ ======== =======================

``make model`` took 5 min 49 s in all. Of the final model's 210 s, the
search took about 66 s and the rest went to the liveness pass, which runs on
one thread.

The first version had three requests. It was stopped after 450 s with
10,410,000 states explored and 540,000 still queued, so the model was cut to
two requests, as given in the table below.

=============== ======================================= ========================
Requests        States                                  Time
=============== ======================================= ========================
3               over 10,410,000, search not finished    stopped at 450 s
2               1,603,576                               210 s
=============== ======================================= ========================

2.3 Findings
------------

No counterexample was found against the final revision's specification.
The cases of specification section 13.4 hold as written. A lookup of the
walk's own page issued one cycle before the completion misses, parks on the
walker whose match bit is still set, and hits on its replay. Lookups issued
after the completion hit. Two completions of one segment leave one entry,
back to back or apart. A purge never meets a walk or a completion, and the
purges of interface section 8.5 remove every entry made from a changed table
entry, including a purge by real frame of either page of segment 0.

The model also reaches a case that specification section 13.4 does not
describe. A request parked on a large walk can find, at its replay, that a
fill of another segment has replaced the entry. It then misses and walks
again, and it is still answered. Interface section 8.8 allows this
("a request to a replaced frame walks again").

2.4 Checks seen to fail
-----------------------

Every new check was seen to fail on a mutated copy of the model. The
mutants are given in the table below. The two liveness mutants were built
with ``--deadlock-detection off``, because the default check otherwise
stops them earlier as a stuttering deadlock.

============================================== ========================================================= ===========
Mutant                                         Check that failed                                         States
============================================== ========================================================= ===========
Array written at the edge that ends stage S    lookup after a large fill misses it                       2,561
No rewrite of a matching segment               one large-frame entry per segment                         4,714
Same, invariant removed                        two large-frame entries hit                               21,976
``qui_ack`` without idle walkers               purge sweep meets a walk                                  1,260
Same, without the walk assertion               purge sweep meets a completion                            8,019
``qui_ack`` on the pipeline alone              nothing in flight under qui_ack                           155
Purge of page 0 after changing segment 0       no entry of a changed table once qui_req falls            101,841
Same, invariant removed                        hit on a way of a changed table                           172,996
No purge after changing segment 0              no entry of a changed table once qui_req falls            2,570
Same, six other checks removed                 a way and a large-frame entry both hit                    507,838
Purge by real frame compared with the page     no entry of a changed table once qui_req falls            12,510
Same, invariant removed                        hit on a large-frame entry of a changed table             39,595
A 4 KB completion fills the array              no page in a way while its segment is in the array        51,775
Same, invariant removed                        array holds only large segments                           49,062
Every walk ends as a 4 KB walk                 ways hold only pages of 4 KB segments                     134
Match bit cleared when the completion issues   one walker per page                                       739
No wake-up on a walker's completion            request answered (liveness)                               1,623,192
No done pulse at the end of a sweep            quiesce and purge end (liveness)                          296,662
============================================== ========================================================= ===========

The first version of the late-write mutant wrote the array before the probe
of the same edge, and it passed. In that version the write was not late, so
the mutant was rebuilt with the write after the probe.

2.5 Left out
------------

The final model leaves out:

- the request queue, the initialization sweep and the resets,
- parity, the key check and the walk caches,
- purges by subchannel and by address space, because the model has one
  token and one subchannel,
- requests that wait for any walker, which two requests and two walkers
  cannot reach (the base pipeline model covers them),
- starvation, because rumur checks only that progress is reachable.

Replacement by the count is reached only while segment 0 is a large frame,
and with two entries the count takes two values.
