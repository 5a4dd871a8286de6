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

![Routed final revision of flow run 30](doc/layout_final.png)

Routed final revision of flow run 30, the block of the committed final
views (release 1.3), drawn by `make picture` from its `6_final.odb`
(commit 2580d2d): SRAM macros in grey as facing pairs in both arms,
flip-flops dark blue, clock cells orange, other cells light blue, signal
pins red. The north-east quarter belongs to the interrupt router. The
routed base revision of flow run 33, the block of the committed base
views, is drawn the same way in `doc/layout.png` (commit f69c9b5).

## Present layout: flow runs 33 and 34

Flow run 33 laid out both revisions with the flow of commit ff174ce: the
tree stage clocks again every SRAM clock pin outside the window of 0 to
40 ps ahead of the flip-flops' mean at SS or FF, and the post-route ECO
acts on one outside 5 to 35 ps ahead at either corner (specification
section 10.5). Its stages to global route come from
`make signoff THREADS=12` of ff174ce in a clean clone; the base's detailed
route and every later stage ran from that build, as
`runs/run33_layout.rst` gives. The flow at the head of main is that flow
with the route check of specification section 11.8 after each detailed
route that it accepts (`flow/route_check.tcl`); flow run 34
(`runs/run34_route_check.rst`) is its first run, and has not laid out
either revision to the end.

**Base revision.** Run 33's base block is the block of the committed base
views (commit f69c9b5). `make signoff-base` in the run passed every
sign-off group but `rebuilt`, which found release 1.3's views committed,
and every own check passed, the clock report at SS and FF included.
`signoff run --release` of f69c9b5 on run 33's build read
**SIGNOFF PASS** (30 groups), with 0 router markers and 0 DRC
violations. The SRAM clock lead that stood in `signoff/pending` as
`sram_clock_lead` is met: all ten SRAM clock pins lie 9.6 to 31.0 ps
ahead of the flip-flops' mean at SS and 4.6 to 21.6 ps at FF. The block
has not been through the route check.

**Final revision.** The final block of the flow of ff174ce fails
sign-off on one M4 spacing fault. A clean `make signoff` of ff174ce
failed on two machines on the final block alone: sign-off's routing
check found one marker between VDD and net `_09493_` at (29.601,
197.355) um (`rules/Lef58EolKeepOut/M4` and `rules/Metal_Spacing/M4`),
and its DRC two `M4.S.1` markers (minimum vertical M4 spacing, 24 nm) at
(29.60, 197.35) and (29.60, 197.36) um, where stock blocks have none.
The wire comes from the ECO's detailed route of the whole block from
global route (`flow/eco_route.tcl`), which the final's plan of 200
threshold swaps, 2 SRAM clock buffers and 2 split nets calls for. The
router's own report after that route was empty, and the flow accepted the
route on that report alone. How the router came to leave the wire is not
located. The flow at the head of main no longer accepts a route on the
router's report: the route check runs the router's checker on the written
block and routes again the nets at any marker that stands. In flow run 34
the check passed the final's route-stage block (970 markers reported,
none of them reported again in a box of 2 um round it; 27 min), and the final
revision's ECO and its route again, which would show the check on this
fault, did not run. So the mended flow has not laid out the final
revision, and no final block of the head of main exists.
The three items stay in `signoff/pending` as misses until a final block
of the mended flow passes sign-off.

The last finished layout of the final revision that is signed off is
release 1.3's (commit fd3b45c, flow run 31, which rebuilt run 30's final
block byte for byte); its views stay committed.

| Figure | Base, run 33 | Final, runs 30 and 31 (release 1.3) |
|---|---|---|
| Setup at SS | +31.8 ps | +17.6 ps |
| Hold at SS, TT, FF | +17.7, +9.4, +3.9 ps | +24.3, +17.7, +7.9 ps |
| Clock-pin slew at TT (60 ps) | 41.0 ps | 45.7 ps |
| clk skew SS / FF (60 ps) | 49.6 / 45.4 ps | 48.9 / 47.6 ps |
| SRAM lead on the mean, SS / FF (0 to 40 ps) | 9.6 to 31.0 / 4.6 to 21.6 ps | 12.2 to 31.1 / 2.7 to 17.9 ps |
| clk mean insertion at SS (360 ps) | 317.9 ps | 352.8 ps |
| SLVT share, routed (28%) | 18.1% of 50,277 | 4.8% |
| Post-route ECO | 78 swaps (76 clock buffers, the SLVT twin for way 2's SRAM clock driver, one slew driver), no new cell | 145 swaps, 14 new cells, routed again from global route |
| Detailed route | 0 violations, 2 h 4 min on 12 threads | 0 violations |
| Routing, DRC | 0 router markers, 0 DRC violations | pass |
| IR drop, power | 1.04%, 84.4 mW | 1.23%, 85.7 mW |
| Mutants, all / control | 29 of 30, 19 of 20 | 27 of 30, 18 of 20 |

Still open:

- The final block: the M4 spacing fault above stays in `signoff/pending`
  until a final block of the flow at the head of main passes sign-off.
  The route check that mends the flow has not yet judged an ECO's route
  again, and how the router came to leave the wire is not located.
- The route check is slow on this block: drt::check_drc reports many
  false markers where its own tiles end, and each place with one costs a
  check of its own (27 min for the final's route stage in run 34).
  `make test-route-check` has run on a small trial block only
  (`runs/run34_route_check.rst`, section 1), not on a block of this
  design.
- Neither revision has been laid out to the end with the flow at the head
  of main; the base's committed block (run 33) has not been through the
  route check.
- The base block's hold at FF of +3.9 ps, under the 4 to 6 ps that hold
  inside a block lost in flat timing at a top in the sign-off tool's
  notes on closing. The ECO's hold target is 1 ps.
- The base synthesis maps 24.9% of its cells to SLVT (10,739 of 43,087),
  where the RTL before release 1.3's repairs gave 9.0%. The routed base
  holds 18.1%, under the limit of 28%. The cause inside ABC's mapping is
  not traced.
- A clock gate input outside sign-off's clock-pin figure (specification
  11.6), the planned reset tree and port buffers at the pins
  (specification 11.7), and the models' check with sign-off's BUFx4
  drivers (up to 9.3 ps optimistic on release 1.2's final block,
  `runs/run24_models.rst`), as before.

The records are `runs/run34_route_check.rst`, `runs/run33_layout.rst`, `runs/run31_release.rst`,
`runs/clock_tree_history.rst`, the rows of `runs/runs.rst` and
`runs/signoff.csv`.

## Release 1.3

Release 1.3 is commit fd3b45c, built by flow run 31
(`runs/run31_release.rst`), `make signoff THREADS=12` from a clean clone
with `build/` empty, in 4 h 44 min. Both revisions read SIGNOFF PASS in the
run and with `signoff run --release` on its build. Its own checks failed
only on the base's SRAM clock lead at FF, which run 33's base block meets.
Its final block is the committed final block above; its base block is
replaced by run 33's.

## Earlier releases

Release 1.2 was commit 728ea44, built by flow run 24 (`runs/run24_release.rst`)
in 4 h 10 min, SIGNOFF PASS for both revisions in the run and with
`signoff run --release`. Release 1.1 was commit fe54c4c (run 22) and
release 1.0 commit 464a8ac (run 18). Their RTL has the three faults that
commit 7fb36c4 mends.

## Targets and results

The table below gives the figures of the committed blocks: the base's from
flow run 33 and the final's from flow run 30 (commit 2580d2d, release
1.3). Sign-off figures are from the `--release` runs on each build, and
the other figures from the project's own checks in the runs.

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | +31.8 ps (+31.8 before the ECO; 78 swaps, 76 of them clock buffers) | +17.6 ps (-13.1 before the ECO; 145 swaps, 107 of them clock buffers) | sign-off |
| Hold at SS, TT and FF | >= 0 | +17.7, +9.4, +3.9 ps | +24.3, +17.7, +7.9 ps | sign-off |
| Slew, capacitance, fanout | sign-off's limits | no pin over | no pin over | sign-off |
| Clock-pin slew at TT | 60 ps | 41.0 ps | 45.7 ps | sign-off |
| Hit throughput and latency | 1,000 Mtps, at most 5 cycles | 1,000 Mtps, 5 cycles | 1,000 Mtps, 5 cycles; large-frame hits 1,000 Mtps, 5 cycles | bench, sign-off |
| Utilization over the L (specification 10.2) | 51% base, about 55% final | 51.6% placed, 57.6% routed (run 33) | 62.3% routed | `make check-floorplan` |
| Cells | 110,000 at most (final) | 43,087 synthesized, 50,409 placed | 44,903 synthesized, 53,524 placed | sign-off |
| SLVT share of cells | at most 28% | 19.8% placed, 18.1% routed | 4.2% placed, 4.8% routed | `make check-floorplan` |
| Outline, pins, macros, supply | the base's | 199.80 x 199.80 um L | the base's, compared shape by shape; sign-off's frozen check passes | `make final-floorplan-check`, sign-off |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 637, 638 and 434, all flushed | 16 chains of 701, 702 and 434, all flushed | `make scan-shift` |
| Reset | no control output unknown after reset | 26 of 26 | 26 of 26 | `make reset-sim` |
| Clock skew over flip-flops (specification 10.5) | 60 ps | 49.6 ps SS, 45.4 ps FF | 48.9 ps SS, 47.6 ps FF | `make clock-report` |
| SRAM clock lead on the flip-flops' mean | 0 to 40 ps | 9.6 to 31.0 ps SS, 4.6 to 21.6 ps FF | 12.2 to 31.1 ps SS, 2.7 to 17.9 ps FF | `make clock-report` |
| Mean clock insertion at SS | at most 360 ps | 317.9 ps | 352.8 ps | `make clock-report` |
| Line and branch coverage | 90% | 99.38%, 98.54% | 99.41%, 98.61% | sign-off |
| Mutants caught | 85% over all, 70% in control | 29 of 30, 19 of 20 | 27 of 30, 18 of 20 | sign-off |
| Global route overflow | 0 | 0 | 0 | flow |
| Detailed route | no violation | 0, 2 h 4 min on 12 threads, 23.7 GB (run 33) | 0, 1 h 11 min on 12 threads, 24.8 GB, and 0 after the ECO's route from global route, 1 h 9 min | flow |
| Routing, DRC, LVS | sign-off | pass | pass | sign-off |
| IR drop over the nine M9 pin shapes of each rail, `test=workload` at TT | at most 3% | worst rail 1.04% (7.31 mV, run 33) | worst rail 1.23% (8.60 mV) | sign-off |
| Power | n/a | 84.4 mW | 85.7 mW | sign-off |
| Views, `[[rebuilt]]` | LEF and Liberty committed | pass, 7 of 7 (views of run 33) | pass, 7 of 7 (views of run 30) | sign-off |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, `--release` of f69c9b5 on run 33's build | **SIGNOFF PASS**, `--release` on run 30's build | sign-off |
| CI time (`make -j 8 -k test`) | 20 minutes | 8 min 11 s (28e0552, on its own), 9 min 59 s (7bcbb60, beside the clock tree and route stages of a flow run of 12 threads) | | CI script in a clean clone |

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
| `make test` | The test command: lock, the reference model's cases, sign-off's design, bench, coverage and mutant checks, the testbench's random-start and multiple-hit runs, the fault cases, the final revision's double_hit and array_parity runs, and the flow through placement with its floorplan, reset and scan checks and `signoff run --early`. CI runs it as `make -j 8 -k test`, which took 10 min 28 s for commit 41b4504 and 14 min 7 s for commit 28d9915 (beside a detailed route), against 26 min 10 s for a serial `make -k test` of bf7545f |
| `make model` | The three Murphi models, the base's two and the final revision's pipeline (outside CI, about six minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages, each saving its database. `make route` is the detailed route (`5_2_route.odb`), filler cells and the route check (`flow/route_check.tcl`, specification 11.8), which writes `5_route.odb` |
| `make test-route-check` | The route check's own test on a routed block (`ROUTE_CHECK_TEST_ODB`, default the base's `5_route.odb`): a copy with one M4 wire added 12 nm from another net's must fail the check without its repair and pass with it, and the repaired copy must pass again; outside CI |
| `make stamps` | Records the present inputs for every output of a `build/` folder made before the stamps, and runs nothing |
| `make eco` | The post-route ECO on the extracted block: in both revisions the clock balanced again (SLVT twins for clock buffers until clk spreads over at most 50 ps at SS, a buffer for an SRAM clock pin more than 35 ps ahead of the flip-flops' mean at SS or FF, the SLVT twin for the driver of one less than 5 ps ahead at either corner, each kept only if it brings the worse corner nearer 20 ps ahead), threshold swaps for setup and slew (never on flip-flops, latches or clock gates), the SLVT twin for the driver of a clock pin over 55 ps at TT (sign-off's clock-pin slew corner, limit 60 ps), and where that driver is SLVT already a copy of it at the far loads' centroid, a delay cell on any endpoint under 1 ps of hold, a BUFx12f beside the driver of a net still over its slew limit, and in the final revision a split of every net of 16 loads or more over 85% of the slew limit. The splits are timed on placement estimates of the new nets' wires. A plan of swaps goes onto the routed block; a plan with new cells goes onto the global-route database, which is routed again from scratch and then judged by the route check. The final report, hold reports and GDS come from its database |
| `make check-floorplan` | Utilization over the L, the notch, pin sides and order, macros, chains, routing layers and Vt mix |
| `make signoff` | Both revisions from RTL to sign-off: `make signoff-base` and `make signoff-final` side by side with `-k`, on two jobs unless `-j` is given. Every detailed route of either revision, and an ECO route whose plan has new cells, runs under one lock (`build/flow/route.lock`), so that two routes of about 23 GB never run together, and the route checks run outside it; the views' timing sessions run three at a time. Each run's figures go to `runs/signoff.csv` under its configuration's name |
| `make signoff-base` | The base revision's flow to GDS, its hand-off views, the sign-off run of `signoff/slider_ioat.toml` into `build/signoff/full`, then the project's own checks. Every step runs even when one before it fails, and the target then fails |
| `make signoff-final` | The same for the final revision, which also needs the base's routed block: its flow to GDS, `make views VIEWS_REVISION=final`, the run of `signoff/slider_ioat_final.toml` into `build/signoff/final_full`, and its own checks (floorplan against the base, reset on its synthesized netlist, scan and clock tree on its final database) |
| `make reset-random`, `make multi-hit` | The testbench's random-start reset runs (eight seeds) and its multiple-hit run, both in `make test` |
| `make fault-cases` | Copies of each revision's RTL with one line broken (`tests/cases/fault_*.patch`: the ring node's response flag set without an answer, the error-response flag left out of the reset), each of which must fail a named bench run with a named message (specification 12.5); in `make test` |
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
