.. ----------------------------------------------------------------------------
.. run22_release.rst : release 1.1, run 22
.. ----------------------------------------------------------------------------

=======================
Run 22: release 1.1
=======================

Run 22 is ``make signoff THREADS=12`` from a clean clone of commit fe54c4c,
which builds both revisions from RTL to GDS, writes their views, runs
sign-off on ``signoff/slider_ioat.toml`` and ``signoff/slider_ioat_final.toml``
and runs the project's own checks. The clone sat in the project's tree, so
sign-off's lock check ran, and its ``build/`` folder started empty on a
machine that had not built the project before. It was started at 13:16:50
and ended at 17:22:58 (4 h 6 min) without a stop, with exit status 2: both
revisions read SIGNOFF PASS, and the own checks failed on the clock
targets listed in ``signoff/pending`` and in section 6.

Commit fe54c4c builds what commit a2162ce builds: the base revision's ECO
balances the clock again on the extracted block, and the final revision's
ECO leaves the balance out. Run 22 is therefore the first single clean
``make signoff`` of that pair. Run 20 (base) and run 21 (final, on run
20's build) had built the same blocks in two steps. Every figure that
sign-off records in ``runs/signoff.csv`` came out as there, and the rebuilt
check found the committed views of both revisions equal to the rebuilt
ones.

1. Stage times
==============

The stage times of run 22 are given in the table below, from the flow's
logs and their file times. The base revision's flow stages ran at 8
threads and the final revision's at 4, side by side, and every detailed
route at 12. The final revision's route waited for the base's ECO.

====================== ================ ================ =============================================
Stage                  Base             Final            Figures (base / final)
====================== ================ ================ =============================================
Synthesis              1 min 22 s       1 min 24 s       42,073 / 44,091 cells
Floorplan              36 s             54 s             the final revision's is a copy of the base's
Placement              3 min 12 s       3 min 26 s       as run 18
Clock tree and repair  10 min 54 s      13 min 51 s      as run 18
Global route           8 min 19 s       15 min 12 s      0 overflow, as run 18
Detailed route         52 min 52 s      1 h 4 min 33 s   0 violations, 23.1 / 23.0 GB peak
ECO                    3 min 56 s       3 min 47 s plan, 66 / 70 threshold swaps; the final's slew
                                        1 h 3 min 39 s   buffer routed again from global route
                                        route
Final report, GDS      5 min            5 min 22 s
To GDS                 1 h 26 min       3 h 39 min
Views, sign-off        23 min           22 min           both SIGNOFF PASS
Own checks             5 min            5 min            clock report fails in both (section 6)
Whole run              4 h 6 min                         exit status 2
====================== ================ ================ =============================================

The final revision's detailed route started at 14:38:14, once the base's
ECO had ended, and its ECO's route again from global route ended at
16:50:24.

2. Sign-off
===========

Sign-off in the run read::

    SIGNOFF PASS slider_ioat: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS slider_ioat_final: 30 passed; not applicable: antenna, levels, faults, record

``signoff run --release`` of each configuration on run 22's build, from the
same clone after the run, read::

    SIGNOFF PASS slider_ioat: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS slider_ioat_final: 31 passed; not applicable: antenna, levels, faults

Both ran at two threads each, beside another run's detailed route, and
ended at 18:13 and 18:18. The final revision's equivalence check notes that
443 of 34,309 compare points rest on 20,000 random cycles rather than a
proof (SRAM write-data inputs), as its note says in every run.

3. Figures
==========

The sign-off figures of both revisions are given in the table below
(``runs/signoff.csv`` and each run's ``report.json``). ``--record`` wrote
``runs/signoff.csv`` in the clone with no change against the committed
file.

==================== ======================================= =======================================
Figure               Base                                    Final
==================== ======================================= =======================================
Setup at SS          +20.5 ps                                +13.7 ps
Hold SS / TT / FF    +20.2 / +16.7 / +10.2 ps                +4.2 / +10.9 / +4.3 ps
Clock-pin slew, TT   54.0 ps                                 54.9 ps
Port skew, worst     36.5 ps                                 35.2 ps
IR drop VDD / VSS    0.98% / 1.05% (7.35 mV)                 0.98% / 1.01% (7.04 mV)
Power                84.2 mW (SRAM 68.3 mW)                  85.3 mW
Cells                42,073 synthesized, 50,111 placed       44,091 synthesized, 52,438 placed
Wire, vias           533,796 um, 0 router violations         571,555 um, 0 router violations
Coverage             99.37% lines, 98.53% branches           99.41% lines, 98.59% branches
Mutants              29 of 30, 19 of 20 in control           28 of 30, 18 of 20 in control
Goals                hit 1,000 Mtps, 5 cycles                also large-frame hits 1,000 Mtps, 5 cycles
==================== ======================================= =======================================

The final revision's mutant run caught 28 of 30, as in runs 17c and 20,
against 27 of 30 in run 18 on the same RTL and bench.

4. Worst paths
==============

Sign-off times the extracted block of each revision in func and shift mode
at SS, TT and FF, and writes a setup and a hold report for each
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under
``build/signoff/full`` and ``build/signoff/final_full``). Each report gives
the five worst paths of every path group (``clk``, ``ring_clk``, and
``path delay`` for the reset and ring-crossing paths that the SDC bounds to
1,000 ps), with the clock network expanded and the slew, load and fanout
of each stage. The worst setup path of every mode and revision lies at SS.
The worst hold path lies at FF in the base revision and at SS in the final
revision, where FF reads +4.3 ps. In both revisions the func and shift
hold reports are equal byte for byte, so one hold path stands for both
modes in the tables below. The base revision's twelve reports are equal
byte for byte to those of release 1.2 (run 24).

The reports list output pins only. The delay on a cell's line therefore
includes the wire ahead of its input, and only the line of the endpoint's
data pin or a clock pin gives a wire alone. The final revision's worst
hold path, from a scan input into a large-frame entry, reads::

                    0.0167    0.0006    0.3253 ^ u_lookup.a_frame[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.3253 v input external delay
     1    1.4329    0.0142    0.0022    0.3275 v scan_in[8] (in)
     2   26.3498    0.1327    0.0463    0.3739 v scan_in_buffer_8/Y (BUFx2_ASAP7_75t_L)
                    0.1904    0.0458    0.4196 v u_lookup.u_large_frames.g_entry[2].stored[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    ...
                    0.0195    0.0012    0.4021 ^ u_lookup.u_large_frames.g_entry[2].stored[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0100    0.4121   clock uncertainty
                              0.0000    0.4121   clock reconvergence pessimism
                              0.0033    0.4154   library hold time

The worst paths are given in the table below.

=========== =========== ======= ================================================================ ==================================================================== =========
Revision    Check       Corner  Start point                                                      End point                                                            Slack
=========== =========== ======= ================================================================ ==================================================================== =========
Base        func setup  SS      ``u_config.limit_high[3]$_DFF_P_``                               ``u_table_walker.g_engine[7].u_engine.offset_q[22]$_SDFFCE_PN0P_/D`` +20.5 ps
Base        shift setup SS      ``u_ring_node.ring_register[3]$_DFFE_PP_`` (``ring_clk``)        ``u_config.config_read_data[21]$_SDFFCE_PN0P_/D`` (bound)            +291.6 ps
Base        hold        FF      ``u_lookup.g_way[4].u_way.hit_fetch_prot$_DFF_P_``               ``u_table_walker.g_engine[1].u_engine.cache_protect$_DFFE_PP_/SI``   +10.2 ps
Final       func setup  SS      ``u_reset_sync_por.u_reset_sync_stages.data_out$_DFF_P_``        ``u_lookup.u_replay_buffer.g_slot[1].u_gate_slot.u_icg/ENA``         +13.7 ps
Final       shift setup SS      ``por_n`` (port)                                                 ``u_lookup.g_way[4].u_way.parity_error$_SDFF_PP0_/D`` (bound)        +256.1 ps
Final       hold        SS      ``scan_in[8]`` (port)                                            ``u_lookup.u_large_frames.g_entry[2].stored[0]$_DFF_P_/SI``          +4.2 ps
=========== =========== ======= ================================================================ ==================================================================== =========

The stage delays of the same paths are given in the table below, in ps.
The launch clock is the arrival at the launch register's clock pin, and
the launch stage its clock-to-output. A port's launch clock is the arrival
at the register from which its delay counts, and its launch stage the
port's own delay. Repeaters are buffers and HB delay cells, and gates are
every other cell. Each cell's delay includes the wire ahead of it, and the
number of cells is given in parentheses. The capture clock is the
insertion delay to the capture register's clock pin, and a setup check
takes the next edge, at 1,000 ps. The bounded paths ignore clock latency,
so they have no clock arrival and no uncertainty, and their required time
counts from the 1,000 ps bound. The parts add up to the arrival within
0.2 ps of rounding.

================= ====== ====== ============= ============= ====== ======= ======== =========== ====== ======= ======== ======
Path              Launch Launch Repeaters     Gates         Wire   Arrival Capture  Uncertainty CRPR   Library Required Slack
                  clock  stage                              to pin         clock                        time
================= ====== ====== ============= ============= ====== ======= ======== =========== ====== ======= ======== ======
Base func setup   309.4  135.7  302.6 (4)     472.4 (11)    0.0    1,220.2 296.0    -30.0       0.0    -25.3   1,240.7  +20.5
Base shift setup  none   68.5   274.1 (5)     345.0 (5)     0.1    687.6   none     none        none   -20.8   979.2    +291.6
Base hold         175.8  42.1   none          none          2.5    220.4   205.3    +10.0       -9.5   +4.4    210.2    +10.2
Final func setup  375.5  80.8   468.4 (6)     137.7 (3)     15.8   1,078.1 179.9    -30.0       0.0    -58.1   1,091.8  +13.7
Final shift setup none   2.9    546.6 (8)     165.3 (4)     0.1    714.9   none     none        none   -28.9   971.1    +256.1
Final hold        325.3  2.2    46.3 (1)      none          45.8   419.6   402.1    +10.0       0.0    +3.3    415.4    +4.2
================= ====== ====== ============= ============= ====== ======= ======== =========== ====== ======= ======== ======

The base revision's paths are those of release 1.2, described in its
record (Run 24: release 1.2, section 4). The final revision's worst setup path is also
the one of release 1.2: the synchronized power-on reset through six
repeaters to the enable of a replay-buffer clock gate, whose clock arrives
195.6 ps before the reset synchronizer's. Release 1.2 reads it 4.6 ps
lower.

The final revision's worst hold path starts at ``scan_in[8]``, whose
minimum input delay of 0 counts from the clock pin of
``u_lookup.a_frame[7]`` at 325.3 ps, the register that the port
constraints take as their reference. The scan input's buffer drives 2
loads, and the wire from it to the entry's scan input takes 45.8 ps. The
entry's flip-flop is clocked at 402.1 ps through the gated branch of its
large-frame entry, 76.8 ps after the reference register. At FF the worst
hold path, at +4.3 ps, is the walk-cache path that is release 1.2's worst
at FF (+3.2 ps).

5. Own checks
=============

The project's own checks of run 22 are given in the table below, from the
run's log. ``make test-views-check``, run on each revision's views after
the run, saw the views check reject each of the seven damaged views (GDS,
LEF, Liberty, netlist, SPEF, SDC, pin order) of both revisions.

=============================== ====================================== ======================================
Check                           Base                                   Final
=============================== ====================================== ======================================
Utilization over the L          51.3% placed, 57.5% routed             61.6% routed (routed block only)
Floorplan against the base      n/a                                    pass: die, core, rows, pins, macros, supply
Vt                              SLVT 4.2% placed, 4.7% routed          SLVT 6.6% routed (routed block only)
Reset simulation                26 of 26                               26 of 26
Scan shift                      16 chains (632, 633, 434)              16 chains (696, 697, 434)
clk skew SS / FF                56.6 / 56.9 ps                         **72.1** / 52.8 ps
ring_clk skew SS / FF           32.6 / 26.4 ps                         29.1 / 24.2 ps
clk mean insertion SS           311.4 ps                               354.3 ps
SRAM lead SS                    **-25.4** to 32.6 ps (way 0)           21.8 to **53.7** ps (way 7)
SRAM lead FF                    **-33.7** to 21.2 ps (ways 0 to 3)     0.7 to 28.7 ps
Views                           every check passes                     every check passes
=============================== ====================================== ======================================

Figures in bold miss their target; each is a row of ``signoff/pending``.

6. Misses
=========

- Base: the SRAM clock lead of ways 0 to 3. Their feed net
  ``clknet_3_7_0_clk_regs``, driven by the BUFx12 ``clkbuf_3_7_0_clk_regs``
  at (35.8, 124.7) um, carries 197 um of wire over M2 to M6 to eight
  loads: the SRAM buffers of ways 1 to 3, three branch buffers and two tree
  buffers. Way 0 hangs one stage lower, behind ``clkbuf_branch_1_clk_regs``
  72 um away at (3.9, 164.7) um. The wire's delay does not shrink at FF
  as the register paths' cells do, so the ways fall behind the mean most
  at FF. Two attempts are recorded in ``signoff/pending``.
- Final: clk skew 72.1 ps at SS and way 7's lead of 53.7 ps at SS, as in
  run 18, since the final revision's ECO leaves the clock balance out.

7. Not run or not judged
========================

- The base revision's SRAM clock lead has had two attempts, and the final
  revision's lead of way 7 one that was kept out of the block (run 20).
