.. ----------------------------------------------------------------------------
.. model_murphi.rst : Murphi models of the messages and the lookup pipeline
.. ----------------------------------------------------------------------------

=====================================
Murphi protocol models
=====================================

``make model`` compiles both models with rumur, builds the verifiers with
``cc -O2 -mcx16`` and runs them with two threads (commit 97ee20e).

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
