<!-- ----------------------------------------------------------------------------
README.md : Slider-IOAT implementation repository
----------------------------------------------------------------------------- -->

# Slider-IOAT

Slider-IOAT is the I/O hub's combined virtual-to-real address translator for
channel programs. It takes a 64-bit virtual address with a subchannel, key,
access type, address-space token and tag, looks it up in an 8-way, 256-set
translation cache of ten 256x128 SRAM macros, checks the storage key and
protection, and returns the real address or an exception. Misses are walked
through region, segment and page tables by twelve table-walk engines over an
AXI4 read port. A purge engine removes cached translations under system
quiesce, and the configuration registers sit on a daisy-chained ring. The
block is hardened flat in ASAP7 at 1.0 GHz in an L-shaped outline around the
hub's interrupt router.

Two revisions share the outline, the pins and the floorplan. The base
revision goes to the first hub integration. The final revision adds 1 MB
large frames, held in an eight-entry array of flip-flops beside the lookup's
merge stage near the inside corner (specification section 13). Its RTL and
testbench are patches in `eco/` on the frozen base, and its flow starts from
the base's floorplan database.

![Routed final revision of flow run 26](doc/layout_final.png)

Routed final revision of flow run 26, the block of the committed final
views, drawn by `make picture` from its `6_final.odb` (commit d3f30f8):
SRAM macros in grey as facing pairs in both arms, flip-flops dark blue,
clock cells orange, other cells light blue, signal pins red. The
north-east quarter belongs to the interrupt router. The routed base
revision of flow run 27 (commit 24cac16's flow) is drawn the same way in
`doc/layout.png`.

## Release 1.2

Release 1.2 is commit 728ea44, built by flow run 24: `make signoff
THREADS=12` from a clean clone, both revisions from RTL to GDS with their
views, sign-off and the project's own checks, started once and not stopped
(4 h 10 min, exit status 2 from the base revision's own clock report).
Sign-off read **SIGNOFF PASS** for both revisions in the run (base 29
groups, final 30), and `signoff run --release` on its build read
**SIGNOFF PASS** for both (base 30 groups, final 31). Every figure that sign-off records equalled the
committed `runs/signoff.csv`, and the rebuilt check found the committed
views of both revisions equal to the rebuilt ones. Its record is
`runs/run24_release.rst`.

- Base: the block of release 1.1 (run 22), whose routed database run 24
  rebuilt byte for byte.
- Final: the block of run 23, whose ECO balances the clock again on the
  extracted block and splits every net of 16 loads or more over 85% of the
  320 ps slew limit into groups of at most 32 loads behind a BUFx6f
  (`flow/eco_split.tcl`, specification section 11). Every own check of the
  final revision passes: clk skew 50.5 ps at SS and 44.8 ps at FF, every
  SRAM clock pin 4.5 to 34.5 ps ahead of the flip-flops' mean (release
  1.1: 72.1 ps of skew, way 7 53.7 ps early).

Release 1.1 was commit fe54c4c, built by flow run 22 in 4 h 6 min
(`runs/run22_release.rst`), with run 18's final block. Release 1.0 was
commit 464a8ac, built by flow run 18 in 4 h 39 min
(`runs/run18_release.rst`). Both read SIGNOFF PASS for both revisions
with `signoff run --release`.

Still open in release 1.2:

- The base revision's SRAM clock lead misses its window of 0 to 40 ps ahead
  of the flip-flops' mean: way 0 arrives 25.4 ps after it at SS, and ways 0
  to 3 9.7 to 33.7 ps after it at FF. The tree stage could not hang their
  clock buffers on an earlier net without delaying its other sinks by more
  than 10 ps through the 65 um of wire to the ways' north ends. The third
  attempt, a feed buffer of its own beside the earlier net's nearest sink
  for each such SRAM clock buffer, was run 25 and is on the main line
  (below). It is not part of the release.
- The final revision's margins are small: setup +9.1 ps, hold +3.2 ps at
  FF, clock-pin slew 59.7 ps at TT against 60. The ECO's guard gives the
  SLVT twin to the driver of a clock pin only over 65 ps at SS, and in the
  base revision it added 6.8 ps of skew after the balance.
- The ECO's split of wide nets checks setup on its new nets without
  parasitics.

### On the main line after release 1.2

The main line holds the work towards release 1.3. None of it is released:
release 1.3 is one clean `make signoff` of a commit that holds the views
which that run rebuilds, and `signoff run --release` of both
configurations on its build.

- Liberty models measured on the routed block (`views/timing_view.tcl`):
  setup and hold at each input with the on-chip variation, clock-to-output
  and transition at each output for loads of 1 to 80 fF, and an early
  model `slider_ioat_<corner>_early.lib` beside each late one for the
  hub's min library. Each corner is written in a session of its own.
  `make check-models`, part of `make views`, times both against the
  block's port slacks and fails on more than 5 ps of optimism. On release
  1.2's blocks the new models equal the block within 0.1 ps at every port
  side and corner, where the present models were up to 289.2 ps optimistic
  (`runs/run24_models.rst`).
- An abstract with the L outline: an `OVERLAP` polygon of the die and no
  obstruction in the notch, read back by the views' check and compared
  with the routed die polygon.
- The base revision's SRAM clock feed buffers (commit 313108c, run 25's
  change on the main line, with way 7 left on its own net).
- The ECO's clock-pin slew guard at TT, 55 ps against sign-off's 60, on
  the registers' and SRAMs' clock pins, with a split of a leaf whose
  driver is SLVT already, and the wide-net split timed on placement
  estimates (specification 11.6).
- The final bench's `array_parity` run (`make final-array-parity`), the
  review's findings brought to their fixes, the release records' worst
  paths, specification 10.5 and 11 as a datasheet with the history in
  `runs/clock_tree_history.rst`, and the reset branches' report
  (`make reset-branches`, specification 11.7).
- The base revision's scan inputs repaired at global route with 25 ps
  more hold margin (specification 11.3), detailed routes taking turns
  under a lock, and the views timed three sessions at a time (commit
  24cac16).

The committed views come from two runs, and the table below gives their
blocks' figures from sign-off and the own checks, beside release 1.2's.
Run 26 (`runs/run26_signoff.rst`) is `make signoff THREADS=12` of the main
line from a clean clone, moved once to commit 33dc93f. Its final revision
was stopped in detailed route and later run to its end in the same build
folder. Run 27 (`runs/run27_scan_input_hold.rst`) rebuilt the base from
run 26's tree stage with the scan inputs' hold margin.

| Figure | Base, run 27 | Final, run 26 | Release 1.2, base / final |
|---|---|---|---|
| Setup at SS | +20.4 ps | +15.4 ps | +20.5 / +9.1 ps |
| Hold at SS, TT, FF | +31.2, +19.3, +9.9 ps | +9.1, +9.1, +2.4 ps | +20.2, +16.7, +10.2 / +9.7, +9.7, +3.2 ps |
| Clock-pin slew at TT (60 ps) | 53.2 ps | 53.4 ps | 54.0 / 59.7 ps |
| clk skew SS / FF (60 ps) | 49.4 / 45.0 ps | 49.8 / 43.6 ps | 56.6 / 56.9, 50.5 / 44.8 ps |
| SRAM lead on the mean, SS / FF (0 to 40 ps) | 25.1 to 32.6 / 8.2 to 19.1 ps | 26.2 to 35.1 / 4.7 to 19.5 ps | base missed (way 0 25.4 ps late) |
| Post-route ECO | 35 swaps, no new cell | 250 swaps, 21 new cells, routed again | 66 swaps / 250 swaps, 18 new cells |
| Models against the block (5 ps) | within 0.1 ps, 1,013 port sides a corner | within 0.1 ps | up to 289.2 ps optimistic |
| Sign-off | 28 passed, rebuilt failed against run 26's views | 29 passed, rebuilt failed against run 23's views | SIGNOFF PASS both |

Every sign-off figure of both blocks lies more than 1 ps from its limit,
the closest being the final revision's hold of +2.4 ps at FF. Every view,
the models' check, `make test-views-check` and the own checks passed on
both blocks, and `make notch-placement` gave on both abstracts the
outcomes that the integration notes, section 2, describe.

Release 1.3 is not yet run. From the stage times of runs 26 and 27, one
`make signoff THREADS=12` of this commit on an otherwise idle machine is
expected to take about 4 h 40 min: 51 min to the base's global route, its
detailed route (48 min), the final revision's detailed route under the
lock (1 h 12 min) while the base's ECO, views and sign-off run beside it,
the final ECO and its route again (1 h 11 min), and the final views,
sign-off and own checks (about 40 min). Run 26's flow, with the base's
route again and the final route waiting for it, would have taken about 7
h 20 min. The final revision's route again from global route stays, since
its ECO adds 21 cells. A probe that routed those cells on the routed block
with its guides kept took 35 minutes instead of an hour, with 5.1 ps more
setup and 1.6 ps more hold at FF (`runs/run26_signoff.rst`, section 3.3),
but its block has not been through sign-off.

Still open on the main line: release 1.3 itself; the final revision's
hold of +2.4 ps at FF, under the 4 to 6 ps that hold inside a block lost
in flat timing at a top in the sign-off tool's notes on closing, since the
ECO's hold target is 1 ps; a clock gate of the base
block with 98.5 ps of slew at its clock input at TT (run 27), outside
sign-off's clock-pin figure (specification 11.6); the synchronized resets'
planned tree and the port buffers fixed at their pins (specification
11.7); and the models' check with sign-off's BUFx4 drivers at the inputs,
under which the models were up to 9.3 ps optimistic on release 1.2's final
block (`ring_out_valid`, `runs/run24_models.rst`). The integration notes
give the committed views' figures (runs 27 and 26), to be printed again
from release 1.3's build.

The records are `runs/run27_scan_input_hold.rst`, `runs/run26_signoff.rst`,
`runs/run25_sram_feed.rst`, `runs/run24_models.rst`,
`runs/run24_release.rst`, `runs/run23_final_balance.rst`,
`runs/run22_release.rst`, `runs/run20_release.rst`,
`runs/run18_release.rst`, `runs/clock_tree_history.rst`, the rows of
`runs/runs.rst` and `runs/signoff.csv`.

## Targets and results

The table below gives the figures of release 1.2 (run 24), which equal the
base revision's of runs 20 and 22 and the final revision's of run 23. The
present commit's blocks are run 27's base and run 26's final (above).

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | +20.5 ps (-4.8 before the ECO; 66 swaps, 59 of them clock buffers) | +9.1 ps (-6.9 before the ECO; 250 swaps, 194 of them clock buffers; release 1.1: +13.7) | sign-off |
| Hold at SS, TT and FF | >= 0 | +20.2, +16.7, +10.2 ps | +9.7, +9.7, +3.2 ps (release 1.1: +4.2, +10.9, +4.3) | sign-off |
| Slew, capacitance, fanout | sign-off's limits | no pin over | no pin over (one slew buffer and five split nets added by the ECO) | sign-off |
| Clock-pin slew at TT | 60 ps | 54.0 ps | 59.7 ps (release 1.1: 54.9 ps) | sign-off |
| Hit throughput and latency | 1,000 Mtps, at most 5 cycles | 1,000 Mtps, 5 cycles | 1,000 Mtps, 5 cycles; large-frame hits 1,000 Mtps, 5 cycles | bench, sign-off |
| Utilization over the L (specification 10.2) | 51% base, about 55% final | 51.3% placed, 57.5% routed | 55.2% placed (run 18; the placement of runs 22 and 24 is the same), 61.6% routed | `make check-floorplan` |
| Cells | 110,000 at most (final) | 42,073 synthesized, 50,111 placed | 44,091 synthesized, 52,455 placed | sign-off |
| SLVT share of cells | at most 28% | 4.2% placed, 4.7% routed | 6.6% placed (run 18, the same placement), 7.0% routed | `make check-floorplan` |
| Outline, pins, macros, supply | the base's | 199.80 x 199.80 um L | the base's, compared shape by shape; sign-off's frozen check passes | `make final-floorplan-check`, sign-off |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 632, 633 and 434, all flushed | 16 chains of 696, 697 and 434, all flushed | `make scan-shift` |
| Reset | no control output unknown after reset | 26 of 26 | 26 of 26 | `make reset-sim` |
| Clock skew over flip-flops (specification 10.5) | 60 ps | 56.6 ps SS, 56.9 ps FF (run 18: 74.4, 62.8) | 50.5 ps SS, 44.8 ps FF (release 1.1: 72.1, 52.8) | `make clock-report` |
| SRAM clock lead on the flip-flops' mean | 0 to 40 ps | **missed**: -25.4 to 32.6 ps SS (way 0 late), -33.7 to 21.2 ps FF (ways 0 to 3 late) | 25.4 to 34.5 ps SS, 4.5 to 19.2 ps FF (release 1.1: way 7 53.7 ps early) | `make clock-report` |
| Mean clock insertion at SS | at most 360 ps | 311.4 ps | 350.5 ps | `make clock-report` |
| Line and branch coverage | 90% | 99.37%, 98.53% | 99.41%, 98.59% | sign-off |
| Mutants caught | 85% over all, 70% in control | 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off |
| Global route overflow | 0 | 0 | 0 | flow |
| Detailed route | no violation | 0, 56 min on 12 threads, 22.5 GB (run 24) | 0, 1 h 4 min on 12 threads, 23.3 GB, and 0 after the ECO's route from global route, 1 h 0 min, 24.3 GB (run 24) | flow |
| Routing, DRC, LVS | sign-off | pass | pass | sign-off |
| IR drop over the nine M9 pin shapes of each rail, `test=workload` at TT | at most 3% | VDD 0.98%, VSS 1.05% | worst rail 1.00% (7.02 mV) | sign-off |
| Power | n/a | 84.2 mW | 85.4 mW | sign-off |
| Views, `[[rebuilt]]` | LEF and Liberty committed | pass, 4 of 4 (views of run 20) | pass, 4 of 4 (views of run 23) | sign-off |
| CI time (`make -j 8 -k test`) | 20 minutes | 6 min 26 s (b9bf5cd, on its own), 6 min 9 s (dfd8982, beside a global route of 4 threads), 12 min 11 s (c559403); release 1.2: 8 min 43 s (50075f4), 8 min 14 s (996b548) | | CI script in a clean clone |

## Using the repository

The project needs the machine's tools as installed: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
OpenSTA (`sta`, for the models' check), Verilator, Icarus Verilog, KLayout's Python module, and `rumur` (Debian
package) for the protocol models, and `flock` (util-linux) for the flow's route lock. `build/` holds every output; a clean
checkout builds from its own files.

Each flow stage, and each simulation build of the project's own checks,
keeps the checksums of its inputs, settings and tool versions in
`build/stamps/`. It runs again only when one of them changes or a stage
before it runs again. File dates are not compared, so a `build/` folder
brought beside a fresh checkout is used as it stands.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, the reference model's cases, sign-off's design, bench, coverage and mutant checks, the testbench's random-start and multiple-hit runs, the final revision's double_hit and array_parity runs, and the flow through placement with its floorplan, reset and scan checks and `signoff run --early`. CI runs it as `make -j 8 -k test`, which took 10 min 28 s for commit 41b4504 and 14 min 7 s for commit 28d9915 (beside a detailed route), against 26 min 10 s for a serial `make -k test` of bf7545f |
| `make model` | The three Murphi models, the base's two and the final revision's pipeline (outside CI, about six minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages, each saving its database |
| `make stamps` | Records the present inputs for every output of a `build/` folder made before the stamps, and runs nothing |
| `make eco` | The post-route ECO on the extracted block: in both revisions the clock balanced again (SLVT twins for clock buffers until clk spreads over at most 50 ps at SS, a buffer for an SRAM clock pin more than 35 ps ahead of the flip-flops' mean, the SLVT twin for the driver of one less than 25 ps ahead), threshold swaps for setup and slew (never on flip-flops, latches or clock gates), the SLVT twin for the driver of a clock pin over 55 ps at TT (sign-off's clock-pin slew corner, limit 60 ps), and where that driver is SLVT already a copy of it at the far loads' centroid, a delay cell on any endpoint under 1 ps of hold, a BUFx12f beside the driver of a net still over its slew limit, and in the final revision a split of every net of 16 loads or more over 85% of the slew limit. The splits are timed on placement estimates of the new nets' wires. A plan of swaps goes onto the routed block; a plan with new cells goes onto the global-route database, which is routed again from scratch. The final report, hold reports and GDS come from its database |
| `make check-floorplan` | Utilization over the L, the notch, pin sides and order, macros, chains, routing layers and Vt mix |
| `make signoff` | Both revisions from RTL to sign-off: `make signoff-base` and `make signoff-final` side by side with `-k`, on two jobs unless `-j` is given. Every detailed route of either revision, and an ECO route whose plan has new cells, runs under one lock (`build/flow/route.lock`), so that two routes of about 23 GB never run together; the views' timing sessions run three at a time. Each run's figures go to `runs/signoff.csv` under its configuration's name |
| `make signoff-base` | The base revision's flow to GDS, its hand-off views, the sign-off run of `signoff/slider_ioat.toml` into `build/signoff/full`, then the project's own checks. Every step runs even when one before it fails, and the target then fails |
| `make signoff-final` | The same for the final revision, which also needs the base's routed block: its flow to GDS, `make views VIEWS_REVISION=final`, the run of `signoff/slider_ioat_final.toml` into `build/signoff/final_full`, and its own checks (floorplan against the base, reset on its synthesized netlist, scan and clock tree on its final database) |
| `make reset-random`, `make multi-hit` | The testbench's random-start reset runs (eight seeds) and its multiple-hit run, both in `make test` |
| `make reset-branches` | A report, not a check: each synchronized reset net's branches by kind of load (clock-gate enables, gated outputs, registers), their buffers and depth, and the worst load's arrival, budget and slack at SS (specification 11.7); `RESET_BRANCH_ODB` and `RESET_BRANCH_SPEF` name another block |
| `make clock-report` | Clock skew over the flip-flops, the SRAM clock lead and the insertion delay at SS and FF against specification 10.5 |
| `make views` | GDS, abstract LEF with the L outline (an `OVERLAP` polygon of the die, no obstruction in the notch), late and early SS/TT/FF Liberty models measured on the routed block, SPEF, SDC per mode, netlist and pin order of a revision under `build/views/`, each corner's model written in a session of its own; then the views' check (which reads the abstract back with OpenROAD and compares its outline with the die polygon) and the models' check |
| `make check-models` | The models' own check: at each corner, every timed input and output, setup and hold, the late and early model against the routed block's port slacks with the same SDC; fails where a model is more than 5 ps optimistic |
| `make test-views-check` | Damages each view in turn, the abstract's outline twice and the SS model's `mem_arvalid` arc, and requires the views' or the models' check to reject each |
| `make notch-placement` | A probe, not a check: what OpenROAD's detailed placement and `check_placement` make of the abstract's outline in a small hub with a macro in the notch |
| `make final-rtl`, `make final-tb` | The final revision's RTL and testbench: the patches in `eco/` applied to copies under `build/final/` |
| `make final-double-hit` | The final revision's bench run `test=double_hit` (a way and an array entry hit one request), which passes with exactly one multiple-hit assertion failure; in `make test` |
| `make final-array-parity` | The final revision's bench run `test=array_parity`, on the double_hit run's bench with a hook that inverts one bit of a large-frame entry: ERROR_LOG bit 4 after way hits, fills and every kind of purge (interface section 8.4); in `make test` |
| `make final-array-parity-bad` | The same run on two broken copies of the final RTL (`tests/cases/array_parity_*.patch`), each of which must fail it; in `make test` |
| `make final-synth` to `make final-gds` | The final revision's flow, from the base revision's floorplan database |
| `make picture` | `doc/layout.png` from the placed database, or `PICTURE_PNG` from `PICTURE_ODB` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `slider_ioat` |
| `tb/` | Self-checking top-level testbench and the SRAM model |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC by clock and interface for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power grid, scan and clock tree scripts |
| `scripts/` | The project's own checks, the picture, and the printer of the integration notes' figures (`integration_figures.py`) |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and run records |
| `eco/` | The final revision's RTL and testbench patches and their make rules |
| `views/` | The hand-off views' scripts and checks, and the LEF and Liberty views of both revisions (`base/`, `final/`), generated by `make views` |
| `tests/cases/` | Inputs written by the project: translation cases and the bad inputs of the own checks |
