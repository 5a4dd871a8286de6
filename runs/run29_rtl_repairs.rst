.. ----------------------------------------------------------------------------
.. run29_rtl_repairs.rst : RTL repairs of both revisions, run 29
.. ----------------------------------------------------------------------------

========================================
Run 29: RTL repairs of both revisions
========================================

Three faults were found by simulation at the ports, in RTL that the final
revision's patch leaves alone, so both revisions had them. Commit 7fb36c4
mends them, the testbench gains a test for each, and run 29 lays out both
revisions again from the new RTL with the flow of release 1.2's main line,
unchanged.

1. Faults and repairs
=====================

The faults and their repairs are given in the table below.

=== ================================================ ================================================ ==============================================
No. Fault                                            Cause                                            Repair
=== ================================================ ================================================ ==============================================
1   ``qui_ack`` rose at the edge that accepted a     ``ch_req_ready`` is registered and falls one     ``qui_ack`` rises only after a cycle in which
    request, which then walked and filled under      edge after ``qui_req`` is registered, and the    ``ch_req_ready`` was low (``ioat_purge``,
    quiesce. A purge by real frame then missed the   request queue's emptiness cannot show a          input ``request_ready``)
    fill, and the old frame stayed cached            request taken at the same edge
2   With reads waiting, the AR port took one read    The next-request register refilled only while    Two next-request slots used in turn, filled
    every second cycle (NUM_WALKS reads in           empty, and emptied at the edge that loaded the   and read by registered pointers, so no
    2 x NUM_WALKS - 1 cycles)                        AR output register                               arbitration sits behind ``mem_arready``
3   A beat on the ID of a read that was presented    The outstanding flag, set when a read enters     An accepted flag per ID, set one edge after
    but not yet accepted was taken as its data and   the AR output register, also decided whether a   the handshake, decides whether a beat is
    cleared the ID's outstanding flag                beat was expected                                expected; only an expected beat clears flags
=== ================================================ ================================================ ==============================================

With the repair, ``qui_ack`` rises at the earliest just after edge n+2 when
``qui_req`` is sampled high at edge n and ``ch_req_ready`` was still high
at edge n+1 (n+1 before). The hit path is untouched: sign-off's bench still
reads 1,000 million hits a second at 5 cycles. The Murphi model of the
messages takes a request in one atomic step guarded by ``qui_req`` and
``qui_ack``, and answers a read only after its AR handshake, so neither the
window of fault 1 nor the beat of fault 3 is reachable in it. It was not
changed.

The faster AR port also changed the bench's random draws, so that a
cold-miss page of the ``misses`` run landed in a set that the run then
fills way by way and expects to hit 8 times. The round read 7 hits and 9
misses. The run now purges every entry before those rounds, as the final
revision's bench already did.

2. Tests
========

Each fault has a test in an existing bench run, since the bench already
has sign-off's twelve runs. The testbench's quiesce monitor also fails a
run in which ``qui_ack`` is high while an accepted request is unanswered.
Each test was run on the new testbench with the three RTL files of
b3ae6a4 (the RTL before the repairs) in a scratch copy, and each failed as
given in the table below. Sign-off's bench then read 12 of 16 in both
revisions, failing ``misses``, ``quiesce``, ``errors`` and ``resets``.

============= ==================================================== ====================================================================
Run           Test                                                 Failure with the RTL of b3ae6a4
============= ==================================================== ====================================================================
``quiesce``   Request offered in the cycle after ``qui_req`` is    ``qui_ack is high with 1 accepted requests unanswered``, then the
              sampled high, its page entry read 400 cycles late;   old frame (``raddr ...c7d60fba, expected ...3c82ffba``)
              page table changed and purged by real frame under
              ``qui_ack``, page requested again
``quiesce``   The same after a drop of ``qui_req`` of one cycle,   The same messages for each race, one cycle after the request is
              and of two cycles                                    taken
``resets``    The same at the end of the initialization sweep,     The same messages (``raddr ...2369da9b, expected ...8baf9a9b``)
              request taken in the first ready cycle after a
              core reset
``misses``    12 misses held behind ``mem_arready`` for 300        ``12 waiting reads accepted over 22 edges, expected one at each
              cycles, then ``mem_arready`` high                    edge``
``errors``    A beat (OKAY, good parity, bit 5 set) on the ID of   ``status 1 raddr 0...0, expected status 0``; ``register 00000008
              a presented, unaccepted read, then ``mem_arready``   reads 00000000, expected 00000080``; ``AR on ID 0 while a read on
              high, and a second miss                              that ID is outstanding``
============= ==================================================== ====================================================================

In the final revision with the old RTL, the lookup unit's assertion that
no walker is busy when a sweep read reaches the array stopped the
``quiesce`` and ``resets`` runs at their first race. Run again with the
error limit raised, all three ``quiesce`` races gave the base's messages.

The new bench left one mutant of sign-off's draw alive that the old one had
caught by chance through the fragile hit count: the completion register's
load enable with its empty term stuck at 0, which delays a completion by a
cycle. The ``misses`` run now also times walk completions. It makes four
walks end 1, 2 and 3 cycles apart, and checks that each response is loaded
9 cycles after its walk's last beat, or 2 cycles after the response before
it. Specification section 4.5 gives the rule.

Sign-off's function groups of the base revision read as given in the table
below.

=============================== ============================== ==============================
Figure                          RTL of b3ae6a4, old bench      Repaired RTL, new bench
=============================== ============================== ==============================
Bench                           16 of 16                       16 of 16
Lines, branches                 99.37%, 98.53%                 99.4%, 98.5%
Mutants over all modules        29 of 30                       29 of 30
Mutants in control logic        19 of 20                       19 of 20
=============================== ============================== ==============================

The two mutants that still survive are those of earlier runs: the walk
cache's clock-gate enable stuck at 1, and a walk engine's case match on
``cache_result_valid`` stuck at 1.
