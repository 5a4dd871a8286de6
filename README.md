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

![Routed final revision of flow run 18](doc/layout_final.png)

Routed final revision of flow run 18 (below), drawn by `make picture` from
its `6_final.odb`: SRAM macros in grey as facing pairs in both arms,
flip-flops dark blue, clock cells orange, other cells light blue, signal
pins red. The north-east quarter belongs to the interrupt router. The base
revision, the same block in runs 17c and 18, is drawn in `doc/layout.png`.

## Release 1.0

Release 1.0 is commit 464a8ac, built by flow run 18. **Both revisions are
signed off.** Run 18 was `make signoff THREADS=12` from a clean clone, both
revisions from RTL to GDS with their views, sign-off and the project's own
checks, started once and not stopped (4 h 39 min). Later commits add only its views, records and documents.

- Base: **SIGNOFF PASS** in the run (29 groups, lock and rebuilt
  included); run 18 rebuilt run 17c's block exactly. `signoff run
  --release` reads SIGNOFF PASS (30 groups).
- Final: **SIGNOFF PASS** with `signoff run --release` (31 groups, frozen,
  rebuilt and record included). In the run its sign-off failed only on the
  views committed from run 17c's tree and on the pending row of the
  clock-pin slew that run 18's tree cleared (61.4 ps in run 17c, 54.9 ps
  now). Its views were then committed and the row removed.
- The project's own checks pass except the clock report in both revisions,
  whose misses stay open in `signoff/pending`.

Still open after release 1.0:

- The clk skew misses the project's 60 ps in both revisions (74.4 ps base
  and 72.1 ps final at SS). The latest final registers are far flip-flops
  under the gated replay buffer slot clocks, which the tree stage's
  balancing does not move.
- The SRAM clock lead misses its window of 0 to 40 ps ahead of the
  flip-flops' mean: base ways 0 to 3 arrive late, and final way 7 arrives
  53.7 ps early at SS.
- The ECO gives the SLVT twin to the driver of any clock pin over 65 ps at
  SS. That guard is loose: in the base revision it swapped a leaf that met
  60 ps at TT and added 6.8 ps of skew. It was kept so that the base
  revision rebuilds its signed-off block.
- The final revision's hold margin is small (+4.2 ps at SS, +4.3 ps at FF).

The records are `runs/run18_release.rst` (stage times, verdicts, figures),
`runs/run17_release.rst` (the runs before it), the rows of `runs/runs.rst`
and `runs/signoff.csv`.

## Targets and results

The table below gives run 18's figures. Its base revision's block is run
17c's.

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | +20.5 ps (-4.8 before the ECO, 6 swaps) | +13.7 ps (-6.9 before the ECO, 68 swaps) | sign-off |
| Hold at SS, TT and FF | >= 0 | +23.5, +17.2, +10.2 ps | +4.2, +10.9, +4.3 ps | sign-off |
| Slew, capacitance, fanout | sign-off's limits | no pin over | no pin over (one slew buffer added by the ECO) | sign-off |
| Clock-pin slew at TT | 60 ps | 54.0 ps | 54.9 ps (run 17c: 61.4 ps, before the split join) | sign-off |
| Hit throughput and latency | 1,000 Mtps, at most 5 cycles | 1,000 Mtps, 5 cycles | 1,000 Mtps, 5 cycles; large-frame hits 1,000 Mtps, 5 cycles | bench, sign-off |
| Utilization over the L (specification 10.2) | 51% base, about 55% final | 51.3% placed, 57.5% routed | 55.2% placed, 61.6% routed | `make check-floorplan` |
| Cells | 110,000 at most (final) | 42,073 synthesized, 50,111 placed | 44,091 synthesized, 52,438 placed | sign-off |
| SLVT share of cells | at most 28% | 4.2% placed, 4.6% routed | 6.6% placed, 6.6% routed | `make check-floorplan` |
| Outline, pins, macros, supply | the base's | 199.80 x 199.80 um L | the base's, compared shape by shape; sign-off's frozen check passes | `make final-floorplan-check`, sign-off |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 632, 633 and 434, all flushed | 16 chains of 696, 697 and 434, all flushed | `make scan-shift` |
| Reset | no control output unknown after reset | 26 of 26 | 26 of 26 | `make reset-sim` |
| Clock skew over flip-flops (specification 10.5) | 60 ps | **missed**: 74.4 ps SS, 62.8 ps FF | **missed**: 72.1 ps SS, 52.8 ps FF (run 17c: 78.5 ps SS) | `make clock-report` |
| SRAM clock lead on the flip-flops' mean | 0 to 40 ps | **missed**: -44.6 to 33.3 ps SS (ways 0 to 3 late) | **missed**: 21.8 to 53.7 ps SS (way 7 early) | `make clock-report` |
| Mean clock insertion at SS | at most 360 ps | 312.1 ps | 354.3 ps | `make clock-report` |
| Line and branch coverage | 90% | 99.37%, 98.53% | 99.41%, 98.60% | sign-off |
| Mutants caught | 85% over all, 70% in control | 29 of 30, 19 of 20 | 27 of 30 (2 proved equivalent), 18 of 20 | sign-off |
| Global route overflow | 0 | 0 | 0 | flow |
| Detailed route | no violation | 0 after 10 iterations, 1 h 3 min on 12 threads | 0 after the ECO's route from global route, 8 iterations, 1 h 12 min on 12 threads, 23.9 GB | flow |
| Routing, DRC, LVS | sign-off | pass | pass | sign-off |
| IR drop over the nine M9 pin shapes of each rail, `test=workload` at TT | at most 3% | VDD 0.98%, VSS 1.05% | VDD 0.98%, VSS 1.01% | sign-off |
| Power | n/a | 84.1 mW | 85.3 mW | sign-off |
| Views, `[[rebuilt]]` | LEF and Liberty committed | pass, 4 of 4 | pass, 4 of 4 (after the views of run 18 were committed) | sign-off |
| CI time (`make -j 8 -k test`) | 20 minutes | 9 min 29 s (3717426), 7 min 20 s (0df810d) | | CI script in a clean clone |

## Using the repository

The project needs the machine's tools as installed: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout's Python module, and `rumur` (Debian
package) for the protocol models. `build/` holds every output; a clean
checkout builds from its own files.

Each flow stage, and each simulation build of the project's own checks,
keeps the checksums of its inputs, settings and tool versions in
`build/stamps/`. It runs again only when one of them changes or a stage
before it runs again. File dates are not compared, so a `build/` folder
brought beside a fresh checkout is used as it stands.

| Command | What it does |
|---|---|
| `make test` | The test command: lock, the reference model's cases, sign-off's design, bench, coverage and mutant checks, the testbench's random-start and multiple-hit runs, the final revision's double_hit run, and the flow through placement with its floorplan, reset and scan checks and `signoff run --early`. CI runs it as `make -j 8 -k test`, which took 10 min 28 s for commit 41b4504 and 14 min 7 s for commit 28d9915 (beside a detailed route), against 26 min 10 s for a serial `make -k test` of bf7545f |
| `make model` | The three Murphi models, the base's two and the final revision's pipeline (outside CI, about six minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages, each saving its database |
| `make stamps` | Records the present inputs for every output of a `build/` folder made before the stamps, and runs nothing |
| `make eco` | The post-route ECO on the extracted block: threshold swaps for setup and slew (never on flip-flops, latches or clock gates), the SLVT twin for the driver of a clock pin over 65 ps at SS, a delay cell on any endpoint under 1 ps of hold and a BUFx12f beside the driver of a net still over its slew limit. A plan of swaps goes onto the routed block; a plan with new cells goes onto the global-route database, which is routed again from scratch. The final report, hold reports and GDS come from its database |
| `make check-floorplan` | Utilization over the L, the notch, pin sides and order, macros, chains, routing layers and Vt mix |
| `make signoff` | Both revisions from RTL to sign-off: `make signoff-base` and `make signoff-final` side by side with `-k`, on two jobs unless `-j` is given. The final revision's detailed route starts only once the base's route and ECO route have ended, so that two routes of about 23 GB never run together. Each run's figures go to `runs/signoff.csv` under its configuration's name |
| `make signoff-base` | The base revision's flow to GDS, its hand-off views, the sign-off run of `signoff/slider_ioat.toml` into `build/signoff/full`, then the project's own checks. Every step runs even when one before it fails, and the target then fails |
| `make signoff-final` | The same for the final revision, which also needs the base's routed block: its flow to GDS, `make views VIEWS_REVISION=final`, the run of `signoff/slider_ioat_final.toml` into `build/signoff/final_full`, and its own checks (floorplan against the base, reset on its synthesized netlist, scan and clock tree on its final database) |
| `make reset-random`, `make multi-hit` | The testbench's random-start reset runs (eight seeds) and its multiple-hit run, both in `make test` |
| `make clock-report` | Clock skew over the flip-flops, the SRAM clock lead and the insertion delay at SS and FF against specification 10.5 |
| `make views` | GDS, abstract LEF, SS/TT/FF Liberty and SPEF, SDC per mode, netlist and pin order of a revision under `build/views/` |
| `make final-rtl`, `make final-tb` | The final revision's RTL and testbench: the patches in `eco/` applied to copies under `build/final/` |
| `make final-double-hit` | The final revision's bench run `test=double_hit` (a way and an array entry hit one request), which passes with exactly one multiple-hit assertion failure; in `make test` |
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
| `scripts/` | The project's own checks and the picture |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table and run records |
| `eco/` | The final revision's RTL and testbench patches and their make rules |
| `views/` | The hand-off views' scripts and checks, and the LEF and Liberty views of both revisions (`base/`, `final/`), generated by `make views` |
| `tests/cases/` | Inputs written by the project: translation cases and the bad inputs of the own checks |
