.. ----------------------------------------------------------------------------
.. function_final.rst : function group of the final revision
.. ----------------------------------------------------------------------------

========================================
Function group, final revision
========================================

1. Run
======

The final revision's bench is ``tb/`` with ``eco/final_tb.patch`` applied by
``make final-tb``, run on the RTL of ``eco/final_rtl.patch`` (commit 85eafe1)
applied by ``make final-rtl``. The run below is
``signoff run signoff/slider_ioat_final.toml --only lock,design,bench,coverage,mutants``
on the bench patch of commit adf0464::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 407 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  mutants      2 of 2 items passed, 727 s
    figures: bench_hit_mtps=1000 bench_hit_latency_cycles=5 bench_lf_hit_mtps=1000 bench_lf_hit_latency_cycles=5

The twelve runs take 4.65 s of simulation. The figures of the run are given
in the table below, against the goals of the final revision's locked limits.

=============================== ========= =============== ==================
Figure                          Value     Goal            Run
=============================== ========= =============== ==================
bench_hit_mtps                  1000      at least 1000   ``test=workload``
bench_hit_latency_cycles        5         at most 5       ``test=workload``
bench_lf_hit_mtps               1000      at least 1000   ``test=workload``
bench_lf_hit_latency_cycles     5         at most 5       ``test=workload``
Lines covered                   99.42 %   at least 90 %   all twelve
Branches covered                98.65 %   at least 90 %   all twelve
Mutants caught, all modules     27 of 30  26 of 30        all twelve
Mutants caught, control logic   18 of 20  14 of 20        all twelve
=============================== ========= =============== ==================

2. Bench runs
=============

The patch keeps twelve sign-off runs. ``test=large_frames`` takes the slot of
``test=wakeup``, whose case now runs at the end of ``test=resets``. The changes
to each run are given in the table below.

======================== =====================================================================================
Run                      Final revision
======================== =====================================================================================
workload                 Eight large frames, eight latency probes, 2,000 cycles of large-frame hits at one per
                         cycle, 1,000 cycles of mixed way and large-frame hits, every stream hit in 5 cycles
large_frames             New, section 3
resets                   Followed by the wakeup case
random, seeds 1 and 2    A quarter of the new pages are large frames, with new frames, ACC, F and protection
                         under each kind of purge
errors                   The segment entry with bit 10 set is also invalid (bit 5), for status 1
misses                   A purge of all before every way of three sets is filled
ring                     ``IDENT`` revision 2
======================== =====================================================================================

In every run the model walks a large-frame segment entry as interface
section 8.2 gives, and a read of a key word of a large frame fails the run
unless a 4 KB page names one of its frames. The misses run needed its purge
on the final RTL because its cold misses took a different random course and
one of them left an entry in set 0x70, so that the eighth fill of that set
evicted one of the seven before it (``MISS_COUNT`` 9 and ``HIT_COUNT`` 7
where 8 and 8 were due).

3. The large_frames run
=======================

The run covers these cases, in this order:

- reads per large-frame walk (5 from a DT 3 ASCE, 1 after a region-cache hit,
  2 from a DT 0 ASCE) beside 4 KB walks (3 and 2), and segment protection
  taken from each walk's own segment entry,
- ``LIMIT`` one below the highest frame of a large frame (status 3 and no
  fill for pages 0x00 and 0xFE) and at it (translated),
- an error response, a data parity error and an invalid large-frame entry on
  the segment entry, none of which fills the array,
- all sixteen keys with every access type across three large frames, an ACC
  and F change purged by another frame of the large frame, and the key
  table's bytes for the frames set to other values,
- review findings FR-1 (a 4 KB page aliasing a frame of a large frame takes
  its key byte), FR-2 (a segment table shared by two tokens), FR-3 (a purge
  by real frame removes the entries of two tokens and two subchannels, and
  purges by the frames on either side of the large frame remove none) and
  FR-5 (purge commands with a parity error leave the array as it was),
- 320 single requests over twelve segments, two tokens and two
  subchannels, from a core reset, each checked against a model of the
  eight entries and the replacement counter, with a table change and a purge
  of a random kind every 32 requests (a third of the operands one bit away
  from a cached entry),
- a second request to the same page or another page of the frame at each
  distance from 1 to 40 cycles behind the first, a page requested in every
  cycle of a walk, and a request that parks on the walker and hits on its
  replay,
- two walks of one frame followed by seven more frames, which must all fit,
- the fill order after a core reset and every entry invalid after a
  power-on reset,
- sixteen core resets across the end of a large-frame walk,
- ``qui_req`` and a purge command raised while a large-frame walk waits for
  its read, with a purge of all, of another token and by a frame of the
  large frame.

The second request behind a walk that answered 37 cycles after acceptance
walked as well up to 30 cycles behind, that is, when it was accepted 7 or
more cycles before the first answer, and hit from 31 cycles on. That is the
edge of specification section 13.4: a lookup issued in the cycle after the
completion hits.

4. Checks seen to fail
======================

The large_frames run was run on broken copies of the final RTL. The failures
are given in the table below. The run passes on the RTL of the patch.

============================================== ===========================================================================
RTL copy                                       First lines of the failing run
============================================== ===========================================================================
Base RTL (no large frames)                     ``status 1 raddr 0000000000000000, expected status 0``
Replacement counter kept through reset         ``1 reads, expected a hit on array entry 7``
Array left out of purge sweeps                 ``status 6 ... expected status 0`` after an ACC change and purge
Array written one edge late                    ``requests 31 cycles apart, the second 6 cycles before the first answer: 2 walks``
Segment level leaves ``segment_prot_q``        ``status 0 ..., expected status 5``, then ``status 5 ..., expected status 0``
============================================== ===========================================================================

5. Survivors
============

Five mutants survived, within the bars. None of them changes what the ports
can see, as the table below gives.

==== ====================================================== ===================================================================
No.  Mutant                                                 Reason
==== ====================================================== ===================================================================
16   Walk cache's access gate held open                     As in the base revision: its registers are read only after a valid access
21   ``segment_prot_q`` inverted where a large entry is     Every walk loads ``segment_prot_q`` before its page level reads it
     read
27   Large-frame done taken at any level of the check       ``large_q`` is cleared when the walk-cache result arrives, before the
                                                            first check, and set only with the frame level
104  Two matching array entries not a multiple hit          A fill rewrites the entry of its segment, so no two entries match
108  Walk-cache result taken without its valid              As in the base revision: an engine gets only its own result
==== ====================================================== ===================================================================

6. Not checked by sign-off
==========================

A way and an array entry that hit one request are the run
``test=double_hit``, which is not among the sign-off runs. The lookup's
assertion that no lookup hits twice fails at that request and stops the
run. With ``+verilator+error+limit+100`` on the sign-off build it passes::

    [1784000] %Error: ioat_lookup.sv:1028: Assertion failed in slider_ioat_tb.dut.u_lookup: 'assert' failed.
    Run double_hit: 6 requests answered, 12 reads, 0 late beats dropped, 38 ring words checked, 3748 cycles
    BENCH PASS

It checks status 8, ``ERROR_LOG`` bit 6, ``HIT_COUNT`` 1 and no walk, and the
translation after a purge by address space. ``make final-double-hit``
(commit cadd695, part of ``make test``) runs it on a bench of its own, built
as the base bench is (since commit 211130a with the hook below), and passes only on ``BENCH PASS`` with exactly one
failed assertion, at the multiple-hit assertion of the final
``ioat_lookup.sv`` (now line 1017), and no other error. It passed at that
commit, whose patches are those of 26501d6. The build took 2 min 14 s
on four jobs and the run 0.26 s. The target was seen to fail with
``+test=errors`` in place of ``+test=double_hit`` (no multiple hit), without
the error limit (no verdict) and with no assertion line found.

A parity error in an array entry is the bench run ``test=array_parity``,
which is not among the sign-off runs either. The entries are flip-flops,
every write computes their parity, and the sign-off bench may not reach
inside the design, so the error is put in by a hook that the testbench patch
adds as ``tb/large_frame_deposit.sv``. Only ``eco/eco.mk`` binds it into a
bench. It inverts one stored bit of an entry at a falling clock edge and
leaves the parity bits as they are. The run checks the rule of interface
section 8.4 in five rounds. Each of the first four starts from a purge of
all, with four frames of one token in entries 0 to 3 and the target
segment, alone under another token and subchannel, in entry 4. A
translation bit of entry 4 is inverted (frame, ACC, F, protection or a
parity bit, and outside the frame field in the round of the purge by real
frame), and the round then checks:

- eight hits on ways and on the other entries: ``HIT_COUNT`` 8,
  ``MISS_COUNT`` 0 and ``ERROR_LOG`` 0,
- a way fill and an array fill into entry 5: ``WALK_COUNT`` 2 and
  ``ERROR_LOG`` 0,
- a purge of the round's kind that names only other entries (by subchannel,
  by address space or by real frame, none in the round of the purge of all):
  ``ERROR_LOG`` 0 after it, then a request of the target segment that walks
  and gets the tables' translation, with ``MISS_COUNT`` 1, ``WALK_COUNT`` 1,
  ``HIT_COUNT`` 0 and ``ERROR_LOG`` 0x10, and another page of the segment
  that hits the rewritten entry with nothing logged, after which the bit is
  inverted again,
- a purge of the round's kind that names the entry: ``ERROR_LOG`` 0 after it,
  and a request of the segment that walks with nothing logged.

The fifth round inverts a segment bit of the entry's key, so that the entry
answers to a neighbouring segment mapped as another large frame. The
target's own segment then walks with nothing logged, the neighbour walks
with ``ERROR_LOG`` 0x10, and the next page of each hits. Every response is
checked against the tables as in the other runs. ``make final-array-parity``
(commit 211130a, part of ``make test``) runs it on the double_hit run's
bench, now built with the hook, and passes only on ``BENCH PASS`` with eight
bits inverted and no simulator error. It passed at that commit::

    Array entry 4: bit 101 inverted
    ...
    Array entry 0: bit 17 inverted
    Run array_parity: 94 requests answered, 103 reads, 0 late beats dropped, 256 ring words checked, 29598 cycles
    BENCH PASS

The run took 0.8 s and the build of the bench about one minute on three
jobs. Seeds 2 to 9 passed as well. On the bench that sign-off builds, which
has no hook, the run fails at its first inversion (``bit 101 of array entry
4 was not inverted``). ``make final-array-parity-bad`` runs it on two broken
copies of the final RTL, made by the patches in ``tests/cases/``, and passes
only when each run fails with the error named for its copy. Both failed as
the table below gives.

====================================== ===========================================================================================
RTL copy                               Failing run
====================================== ===========================================================================================
``array_parity_ignored.patch``         Every matching entry hits and no parity error is reported. Stopped at 20 errors, first
                                       ``status 0 raddr 000010002c6b2f4c, expected status 0 raddr 000000002c6b2f4c``
                                       and ``hit an entry with a parity error, expected a walk`` after the purge by
                                       subchannel, then ``ERROR_LOG`` 0 where 0x10 was due
``array_parity_every_probe.patch``     Any bad entry sets bit 4 at every lookup. 15 errors, first
                                       ``register 00000008 reads 00000010, expected 00000000`` after the way hits
====================================== ===========================================================================================

The run leaves unchecked two matching entries of which one is bad (status 8
whatever the parity), because the multiple-hit assertion would stop it, a
frame bit under a purge by real frame, the token, subchannel and valid
bits, and a replay that meets a bad entry. It does not count towards
sign-off's coverage or mutants. With its bench patch,
``signoff run signoff/slider_ioat_final.toml --only bench`` passed again
(16 of 16 items, 76 s). The design, coverage and mutant groups were not run
on it.

The sign-off runs leave 8 lines and 6 branches uncovered. The status 8
branch of the lookup (``ioat_lookup.sv`` lines 704 and 705) is among them, as
in the base revision, since no sign-off run makes a multiple hit.
