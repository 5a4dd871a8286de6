.. ----------------------------------------------------------------------------
.. function_survivors.rst : better tests for the surviving mutants
.. ----------------------------------------------------------------------------

=========================================
Function group, after the survivor tests
=========================================

The seven survivors of the first run (``function_first.rst``) each got a
directed check, and two runs were added (``test=wakeup`` and
``test=sram_parity``), which makes twelve, the limit. All twelve take 1.74 s
of simulation. ``signoff run --only design,bench,coverage,mutants`` on the
bench of commit cbb7822::

    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 143 s    (lines 99.37 %, branches 98.526 %)
    PASS  mutants      2 of 2 items passed, 405 s
            all:     96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught

The table gives each survivor and what catches it now.

==== ================================================ =================================================================
No.  Mutant                                           Check
==== ================================================ =================================================================
7    AR arbiter pointer (``ioat_round_robin.sv:51``)  ``test=misses``: AR IDs come in round-robin turn with ``mem_arready`` slowed
10   Segment-cache sweep phase                        ``test=quiesce``: a purge by address space keeps another token's segment entry
14   Walk-cache access gate held open                 Not observable: the registers load in idle cycles and are read only after a valid access
24   Completion status select, bit 2                  ``test=errors``: a parity status of one engine must not reach another's completion
91   Entry parity ignored in the hit                  ``test=sram_parity``: the SRAM model stores one bit inverted; the entry must be treated as absent
95   Enable ignored in the hit counter                ``test=errors``: no hit is counted while translation is disabled
106  Walk-cache result taken without its valid        Not observable: an engine receives only its own walk-cache result and waits for it
==== ================================================ =================================================================

Mutants 14 and 106 survived all twelve runs and stay listed here as weaknesses
that no test at the ports can reach. The deadlock test ``test=wakeup`` was
seen to fail, with three errors, on a copy of the RTL without the wake-up on a
cleared read flag. ERROR_LOG bit 6 (multiple hit) is still never provoked.
