.. ----------------------------------------------------------------------------
.. run24_release.rst : release 1.2, run 24
.. ----------------------------------------------------------------------------

=======================
Run 24: release 1.2
=======================

Run 24 is ``make signoff THREADS=12`` from a clean clone of commit 728ea44,
which builds both revisions from RTL to GDS, writes their views, runs
sign-off on ``signoff/slider_ioat.toml`` and ``signoff/slider_ioat_final.toml``
and runs the project's own checks. The clone sat in the project's tree, so
sign-off's lock check ran, and its ``build/`` folder started empty. It was
started at 19:23:46 and ended at 23:34:09 (4 h 10 min) without a stop, with exit
status 2: both revisions read SIGNOFF PASS, and the own checks failed
only on the base revision's SRAM clock lead, the one row of
``signoff/pending``.

Commit 728ea44 builds the base revision of release 1.1 and the final
revision of run 23, whose ECO balances the clock and splits wide nets near
their slew limit. Run 23 had built that final block on a copy of run 22's
build, so run 24 is the first single clean ``make signoff`` of the pair.
The base revision's routed database came out byte for byte as run 22's.
The final revision's placement and clock tree did too, and its global
route differed from run 22's in the order of a few records (14 bytes of
the database), with the same summary, the same detailed-route log and the
same ECO plan as run 23. Every figure that sign-off records in
``runs/signoff.csv`` came out as committed, and the rebuilt check found the
committed views of both revisions equal to the rebuilt ones.

1. Stage times
==============

The stage times of run 24 are given in the table below, from the flow's
logs and their file times. The base revision's flow stages ran at 8
threads and the final revision's at 4, side by side, and every detailed
route at 12. The final revision's detailed route waited for the base's
ECO.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 23 s       1 min 28 s       42,073 / 44,091 cells
Floorplan              42 s             57 s             the final revision's is a copy of the base's
Placement              3 min 49 s       4 min 6 s        as run 22
Clock tree and repair  11 min 26 s      14 min 39 s      as run 22
Global route           9 min 53 s       17 min 13 s      0 overflow, as run 22
Detailed route         55 min 48 s      1 h 3 min 40 s   0 violations, 22.5 / 23.3 GB peak
ECO plan               3 min 46 s       5 min 42 s       66 / 250 threshold swaps
ECO route              11 s, swaps      1 h 0 min 11 s   the final's new cells routed again, 24.3 GB
Final report, GDS      5 min            5 min 51 s
To GDS                 1 h 32 min       3 h 43 min
Views, sign-off        23 min           22 min           both SIGNOFF PASS
Own checks             5 min            5 min            the base's clock report fails (section 6)
Whole run              4 h 10 min                        exit status 2
====================== ================ ================ =============================================

The final revision's detailed route started at 20:50:57, once the base's
ECO had ended, and its ECO's route again from global route ran from
22:00:34 to 23:00:45. The final revision's ECO placed 16 split buffers, one
slew buffer and one SRAM clock buffer, as in run 23.

2. Sign-off
===========

Sign-off in the run read::

    SIGNOFF PASS slider_ioat: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS slider_ioat_final: 30 passed; not applicable: antenna, levels, faults, record

``signoff run --release`` of each configuration on run 24's build, from the
same clone after the run, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

Both ran at three threads each, side by side, from 23:37 to 00:10:43
(base) and 00:16:09 (final), beside run 25's detailed route (section 7). The final revision's equivalence check again notes
that 443 of 34,309 compare points rest on 20,000 random cycles rather than
a proof (SRAM write-data inputs).

3. Figures
==========

``--record`` wrote ``runs/signoff.csv`` in the clone with no change against
the committed file, so every figure that sign-off records equals the base
revision's of runs 20 and 22 and the final revision's of run 23. They are
given in the table below.

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +20.5 ps                                +9.1 ps
Hold SS / TT / FF    +20.2 / +16.7 / +10.2 ps                +9.7 / +9.7 / +3.2 ps
Clock-pin slew, TT   54.0 ps                                 59.7 ps
Port skew, worst     36.5 ps                                 23.6 ps
IR drop, worst rail  1.05% (7.35 mV)                         1.00% (7.02 mV)
Power                84.2 mW (SRAM 68.3 mW)                  85.4 mW
Cells                42,073 synthesized, 50,111 placed       44,091 synthesized, 52,455 placed
Coverage             99.37% lines, 98.53% branches           99.41% lines, 98.59% branches
Mutants              29 of 30, 19 of 20 in control           28 of 30, 18 of 20 in control
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

4. Worst paths
==============

Sign-off times the extracted block of each revision in func and shift mode
at SS, TT and FF, and writes a setup and a hold report for each
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under
``build/signoff/full`` and ``build/signoff/final_full``). Each report gives
the five worst paths of every path group (``clk``, ``ring_clk``, and
``path delay`` for the reset and ring-crossing paths that the SDC bounds to
1,000 ps), with the clock network expanded and the slew, load and fanout
of each stage. The worst setup path of every mode and revision lies at SS
and the worst hold path at FF. In both revisions the func and shift hold
reports are equal byte for byte, so one hold path stands for both modes in
the tables below. The base revision's twelve reports are equal byte for
byte to run 22's.

The reports list output pins only. The delay on a cell's line therefore
includes the wire ahead of its input, and only the line of the endpoint's
data pin or a clock pin gives a wire alone. The final revision's worst
setup path, which ends on the enable of a replay-buffer clock gate, reads::

     1    2.3030    0.0420    0.0314    0.4862 ^ _52627_/Y (INVx1_ASAP7_75t_L)
     1    1.2677    0.0246    0.0196    0.5058 v _52630_/Y (AOI21x1_ASAP7_75t_L)
     5   34.1028    0.0413    0.0362    0.5420 v place7660/Y (BUFx10_ASAP7_75t_L)
     3   14.3446    0.0328    0.0840    0.6260 v place7659/Y (BUFx6f_ASAP7_75t_L)
    14   35.6022    0.0834    0.0591    0.6851 v place7658/Y (BUFx4_ASAP7_75t_SL)
    10   34.0944    0.0877    0.0960    0.7810 v place7656/Y (BUFx4_ASAP7_75t_SL)
    28   44.8413    0.0864    0.0984    0.8794 v place7651/Y (BUFx5_ASAP7_75t_SL)
    22   28.4022    0.0658    0.0958    0.9752 v place7648/Y (BUFx5_ASAP7_75t_L)
     1   15.1060    0.1267    0.0911    1.0664 v _70717_/Y (AO21x1_ASAP7_75t_SL)
                    0.1329    0.0159    1.0823 v u_lookup.u_replay_buffer.g_slot[1].u_gate_slot.u_icg/ENA (ICGx1_ASAP7_75t_L)
    ...
                    0.0246    0.0023    1.1797 ^ u_lookup.u_replay_buffer.g_slot[1].u_gate_slot.u_icg/CLK (ICGx1_ASAP7_75t_L)
                             -0.0300    1.1497   clock uncertainty
                              0.0000    1.1497   clock reconvergence pessimism
                             -0.0583    1.0914   library setup time

The worst paths are given in the table below.

=========== =========== ======= ================================================================ ==================================================================== =========
Revision    Check       Corner  Start point                                                      End point                                                            Slack
=========== =========== ======= ================================================================ ==================================================================== =========
Base        func setup  SS      ``u_config.limit_high[3]$_DFF_P_``                               ``u_table_walker.g_engine[7].u_engine.offset_q[22]$_SDFFCE_PN0P_/D`` +20.5 ps
Base        shift setup SS      ``u_ring_node.ring_register[3]$_DFFE_PP_`` (``ring_clk``)        ``u_config.config_read_data[21]$_SDFFCE_PN0P_/D`` (bound)            +291.6 ps
Base        hold        FF      ``u_lookup.g_way[4].u_way.hit_fetch_prot$_DFF_P_``               ``u_table_walker.g_engine[1].u_engine.cache_protect$_DFFE_PP_/SI``   +10.2 ps
Final       func setup  SS      ``u_reset_sync_por.u_reset_sync_stages.data_out$_DFF_P_``        ``u_lookup.u_replay_buffer.g_slot[1].u_gate_slot.u_icg/ENA``         +9.1 ps
Final       shift setup SS      ``por_n`` (port)                                                 ``u_lookup.g_way[4].u_way.parity_error$_SDFF_PP0_/D`` (bound)        +250.5 ps
Final       hold        FF      ``u_table_walker.wc_access_walker[1]$_DFF_P_``                   ``u_walk_cache.access_walker_q[1]$_DFF_P_/D``                        +3.2 ps
=========== =========== ======= ================================================================ ==================================================================== =========

The stage delays of the same paths are given in the table below, in ps.
The launch clock is the arrival at the launch register's clock pin, and
the launch stage its clock-to-output (or, from a port, the port's own
delay). Repeaters are buffers and HB delay cells, and gates are every
other cell. Each cell's delay includes the wire ahead of it, and the number
of cells is given in parentheses. The capture clock is the insertion delay
to the capture register's clock pin, and a setup check takes the next edge,
at 1,000 ps. The bounded paths ignore clock latency, so they have no clock
arrival and no uncertainty, and their required time counts from the
1,000 ps bound. The parts add up to the arrival within 0.2 ps of rounding.

================= ====== ====== ============= ============= ====== ======= ======== =========== ====== ======= ======== ======
Path              Launch Launch Repeaters     Gates         Wire   Arrival Capture  Uncertainty CRPR   Library Required Slack
                  clock  stage                              to pin         clock                        time
================= ====== ====== ============= ============= ====== ======= ======== =========== ====== ======= ======== ======
Base func setup   309.4  135.7  302.6 (4)     472.4 (11)    0.0    1,220.2 296.0    -30.0       0.0    -25.3   1,240.7  +20.5
Base shift setup  none   68.5   274.1 (5)     345.0 (5)     0.1    687.6   none     none        none   -20.8   979.2    +291.6
Base hold         175.8  42.1   none          none          2.5    220.4   205.3    +10.0       -9.5   +4.4    210.2    +10.2
Final func setup  374.4  80.4   469.5 (6)     142.1 (3)     15.9   1,082.3 179.7    -30.0       0.0    -58.3   1,091.4  +9.1
Final shift setup none   2.9    552.0 (8)     165.7 (4)     0.1    720.5   none     none        none   -28.9   971.1    +250.5
Final hold        190.9  27.9   33.0 (1)      4.9 (1)       0.0    256.7   239.3    +10.0       0.0    +4.1    253.4    +3.2
================= ====== ====== ============= ============= ====== ======= ======== =========== ====== ======= ======== ======

The base revision's worst setup path runs from a configuration register
behind its clock gate through 15 stages into a walk engine's offset
register, and its launch clock arrives 13.4 ps after the capture clock. Its
repeater ``place6119`` (BUFx2, seven loads) takes 121.2 ps. The final
revision's worst setup path carries the synchronized power-on reset through
six repeaters, four of them at 84 to 98 ps with their wires, to a clock
gate's enable. The gate hangs high in the tree, so its clock arrives 194.7
ps before the reset synchronizer's, and the gate's setup time is 58.3 ps.

In shift mode both clocks run at 100 MHz, so the worst setup path lies in
the bounded group: the ring-to-core crossing in the base revision and, with
the reset synchronizers bypassed, ``por_n`` to a way slice's parity
register in the final revision. The worst clocked path in shift mode ends
at ``scan_out[9]`` with +4,651.9 ps in the base revision and at
``scan_out[10]`` with +4,602.6 ps in the final revision.

The base revision's worst hold path is a scan shift path from a way slice's
flip-flop straight into a walk engine's scan input over 2.5 ps of wire. Its
capture clock arrives 29.5 ps after the launch clock, and the 9.5 ps of
clock reconvergence pessimism on their common path is credited back. The
final revision's worst hold path runs from the table walker into the walk
cache through the delay cell ``hold10672`` (HB4xp67) and an inverter. Its
capture flip-flop hangs on the split buffer ``clkbuf_split_30`` behind the
walk cache's clock gate, 48.4 ps after the launch clock, and the two clock
paths share only the clock port.

5. Own checks
=============

The project's own checks of run 24 are given in the table below, from the
run's log. Every figure equals run 22's for the base revision and run
23's for the final revision.

=============================== ====================================== ======================================
Check                           Base                                   Final
=============================== ====================================== ======================================
Utilization over the L          51.3% placed, 57.5% routed             61.6% routed (routed block only)
Floorplan against the base      n/a                                    pass: die, core, rows, pins, macros, supply
Vt                              SLVT 4.2% placed, 4.7% routed          SLVT 7.0% routed (routed block only)
Reset simulation                26 of 26                               26 of 26
Scan shift                      16 chains (632, 633, 434)              16 chains (696, 697, 434)
clk skew SS / FF                56.6 / 56.9 ps                         50.5 / 44.8 ps
ring_clk skew SS / FF           32.6 / 26.4 ps                         29.0 / 24.1 ps
clk mean insertion SS           311.4 ps                               350.5 ps
SRAM lead SS                    **-25.4** to 32.6 ps (way 0)           25.4 to 34.5 ps
SRAM lead FF                    **-33.7** to 21.2 ps (ways 0 to 3)     4.5 to 19.2 ps
Views                           every check passes                     every check passes
=============================== ====================================== ======================================

Figures in bold miss their target, the row ``sram_clock_lead`` of
``signoff/pending``. ``make test-views-check`` of each revision on run 24's
views, after the run, saw the views check reject each of the seven damaged
views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order).

6. Misses
=========

- Base: the SRAM clock lead of ways 0 to 3, as in releases 1.0 and 1.1.
  Their feed net ``clknet_3_7_0_clk_regs`` carries 197 um of wire to eight
  loads, and way 0 hangs one stage lower behind a branch buffer 72 um
  away. The third attempt, a feed buffer of its own for each late SRAM
  clock buffer, is run 25 (``runs/run25_sram_feed.rst``). It is not part
  of this release.

7. Not run or not judged
========================

- The final revision's margins are run 23's: setup +9.1 ps, hold +3.2 ps
  at FF, and clock-pin slew 59.7 ps at TT against 60. The ECO's clock-slew
  guard acts only over 65 ps at SS.
- The ECO's split of wide nets checks setup on its new nets without
  parasitics, and the clock-slew guard after the balance added 6.8 ps of
  base skew in run 20. Neither was changed.
- Run 25's detailed routes of the base revision with feed buffers ran in
  another clone after run 24 had ended, beside the ``--release`` runs, and
  used no file of run 24's build. The first was killed for memory.
