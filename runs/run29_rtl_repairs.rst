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

3. Layout run
=============

Run 29 is ``make signoff THREADS=12`` from a clean clone of 7fb36c4 with
``build/`` linked to an empty folder. It was started at 00:38:57 and ended
at 05:30:03 (4 h 51 min) without a stop, with exit status 2. Its stage times
are given in the table below, from the flow's logs and their file times.
The base revision's flow stages ran at 8 threads and the final revision's
at 4, side by side, and every detailed route at 12 under the route lock.

====================== ================ ================ ==============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ ==============================================
Synthesis              1 min 9 s        1 min 8 s        43,087 / 44,903 cells
Placement              4 min 17 s       5 min 8 s        setup -3.6 / +16.1 ps before the tree
Clock tree and repair  16 min 52 s      17 min 10 s      setup +32.6 / -44.8 ps at SS
Global route           6 min 25 s       22 min 21 s      0 overflow; setup +29.6 / +22.2 ps
Detailed route         57 min 6 s       1 h 13 min 32 s  0 violations, 23.7 / 24.8 GB peak
ECO plan               6 min 48 s       9 min 22 s       95 / 145 threshold swaps; final 14 new cells
ECO route              15 s, swaps      1 h 18 min       the final's new cells routed again
Final report, GDS      3 min 21 s       3 min 52 s
Views, sign-off        about 30 min     about 32 min     rebuilt failed against the old views
Own checks             5 min            5 min            the base's SRAM lead at FF fails
====================== ================ ================ ==============================================

The final revision's detailed route waited for the base's under the lock
and started at 02:05:20, as the base's ended. The final revision's ECO
planned 5 delay cells for hold, 8 SRAM clock buffers and one split clock
leaf, so it was routed again from global route, from 03:30 to 04:48.
Beside the run, the base's ``signoff run --release`` ran from 02:51 to
03:27 at three threads, and CI in a clean clone from 03:35 to 03:47.

4. Sign-off and own checks
==========================

Sign-off in the run read::

    SIGNOFF FAIL slider_ioat (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL slider_ioat_final (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: antenna, levels, faults, record

``rebuilt`` compared the new blocks with the committed views of runs 27
and 26. With the base views of run 29 committed (432a453), ``signoff run
signoff/slider_ioat.toml --release`` on the run's build, from a clone of
that commit with the run's ``runs/signoff.csv``, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults

The final revision's ``electrical`` failure is slew at SS on two of the
five hold delay cells that its ECO added::

    fail slew/func/SS: 2 pins over; worst hold_eco_115490/Y 0.3887 ns (at most 0.32), hold_eco_015489/Y 0.3661 ns (at most 0.32)

Both are HB1xp67 cells on SRAM way 3's ``wd_in[98]`` and ``wd_in[102]``.
The ECO route placed a delay cell at the endpoint instance's origin, which
for an SRAM is the macro's lower left corner at (81.0, 105.5) um, while the
pins lie at y = 173.0 and 174.1 um. Each cell so drove 67 um of wire. With
the extracted parasitics an SLVT twin still read 333.9 ps, and swapping the
cells' drivers (AND2x2) to SLVT changed that by 0.2 ps, so no threshold
swap can mend it. The hold slack through the two cells was +110.7 and
+112.8 ps at FF. Commit a0e492f places a delay cell beside its endpoint
pin. The final block of run 29 stays the one described here until a block
built with that commit is signed off.

Every own check of the final revision passed, and every one of the base
revision but the SRAM clock lead at FF, as given in the table below.

=============================== ========================================= =========================================
Check                           Base                                      Final
=============================== ========================================= =========================================
Utilization over the L          51.6% placed, 57.6% routed                62.3% routed
Vt mix                          19.8% SLVT placed, 18.1% routed           4.8% SLVT routed
Scan                            16 chains of 637, 638 and 434, flushed    16 chains of 701, 702 and 434, flushed
Reset                           26 of 26                                  26 of 26
clk skew SS / FF                49.9 / 46.7 ps                            50.4 / 48.8 ps
clk mean insertion SS           316.3 ps                                  352.2 ps
SRAM lead SS                    23.8 to 33.1 ps                           11.5 to 30.1 ps
SRAM lead FF                    ways 0, 2, 3 0.3, 4.0, 3.8 ps late        1.8 to 17.2 ps
ring_clk skew SS / FF           50.8 / 40.1 ps                            31.5 / 26.5 ps
=============================== ========================================= =========================================

The base's SRAM lead at FF is listed in ``signoff/pending``. The ECO judges
the lead at SS only. It gave the clock buffers of ways 0 to 3, which were
11.5 to 19.6 ps ahead at SS, their SLVT twins, and those gain less at FF
than the LVT register tree. The four buffers hang on
``clknet_3_5_0_clk_regs``, whose driver is SLVT already.

5. Figures
==========

The figures of both blocks are given in the table below, from sign-off
(the base's ``--release`` run, the final's run in ``make signoff``).

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +29.7 ps                                +13.1 ps
Hold SS / TT / FF    +17.1 / +9.7 / +3.1 ps                  +24.7 / +17.9 / +8.4 ps
Clock-pin slew, TT   40.8 ps                                 45.3 ps
IR drop, worst rail  1.04% (7.31 mV)                         1.23%
Power                84.4 mW (leakage 1.48 mW)               85.7 mW (leakage 1.41 mW)
Cells                43,087 synthesized, 50,425 placed       44,903 synthesized, 53,524 placed
Coverage             99.38% lines, 98.54% branches           99.41% lines, 98.61% branches (bench of 7fb36c4)
Mutants              29 of 30, 19 of 20 in control           27 of 30, 18 of 20 in control (bench of 7fb36c4)
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

The base synthesis maps 10,739 of 43,087 cells (24.9%) to SLVT. The same
flow gave 3,788 of 42,073 (9.0%) on the RTL of b3ae6a4, 3,646 of 42,624
with the quiesce repair alone and 3,616 of 42,808 with the AR and beat
repairs alone, each synthesized in a scratch clone with one thread. The
final revision's synthesis gave 3,926 of 44,903 (8.7%). The cause inside
ABC's mapping was not traced.

6. Worst paths
==============

The worst path of each check of the base block, from sign-off's reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), is given in the table
below. The func and shift hold reports name the same path.

=========== ======= ========================================================== ====================================================== =========
Check       Corner  Start point                                                End point                                              Slack
=========== ======= ========================================================== ====================================================== =========
func setup  SS      ``u_table_walker.g_engine[3].u_engine.state_q[0]``         ``u_table_walker.cmp_vaddr[44]/D``                     +29.7 ps
shift setup SS      ``por_n`` (bound)                                          ``u_table_walker.u_axi.outstanding_q[0]``              +213.5 ps
hold        FF      ``qui_purge_valid`` (input)                                ``u_purge.command_valid``                              +3.1 ps
=========== ======= ========================================================== ====================================================== =========

7. Open
=======

- The final revision is not signed off. Its block must be built again with
  commit a0e492f, from its ECO stage. Run 30 does so
  (``run30_rebuild.rst``).
- The base's SRAM clock lead at FF (section 4).
- The base's hold of +3.1 ps at FF, under the 4 to 6 ps that flat timing at
  a top took from a block's hold in the sign-off tool's notes on closing.
- The base's SLVT share at synthesis (section 5).
- The final revision's mutants were drawn and run with the bench of
  7fb36c4, before the tests of section 2 were added to it.
