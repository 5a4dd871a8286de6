.. ----------------------------------------------------------------------------
.. function_first.rst : first sign-off run of the function group
.. ----------------------------------------------------------------------------

=====================================
Function group, first passing run
=====================================

``signoff run signoff/slider_ioat.toml --only lock,design,bench,coverage,mutants``
on commit e76ddc6 with the ten bench runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        14 of 14 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 382 s
    figures: bench_hit_mtps=1000 bench_hit_latency_cycles=5

Coverage was 99.37% of lines (1,261 of 1,269) and 98.53% of branches (401 of
407). Mutants: 26 of 30 caught over all modules (86.7%, bar 85%, 3 more proved
equivalent) and 17 of 20 in control logic (85%, bar 70%).

Before it, the bench's ``test=errors`` run failed on the RTL::

    ERROR at 2969.5 ns: tag 34 token 034f subch 0010 vaddr 001e5a0ba4394000:
    status 0 raddr 0000000077872000, expected status 3 raddr 0000000000000000

A trace showed the walk's key-word read answered with ``mem_rresp = 2`` and
the beat flagged as an error, after which the walk engine's key level
overwrote the beat's status with "translated". The fix (commit e76ddc6) lets
the key level take the beat status like every other level.

Seven mutants survived, within the bars. Each gets a better test:

- ``ioat_round_robin.sv:51``, the AR arbiter's pointer update
- ``ioat_walk_cache.sv:187``, the sweep phase of the segment cache
- ``ioat_clock_gate.sv:17``, the walk cache's access gate held open
- ``ioat_table_walker.sv:391``, one bit of the completion status select
- ``ioat_way_slice.sv:104``, the entry parity ignored in the hit
- ``ioat_lookup.sv:935``, the enable ignored in the hit counter
- ``ioat_walk_engine.sv:350``, the walk-cache result taken without its valid
