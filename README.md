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

![Routed final revision of flow run 17c](doc/layout_final.png)

Routed final revision of flow run 17c (below), drawn by `make picture` from
its `6_final.odb`: SRAM macros in grey as facing pairs in both arms,
flip-flops dark blue, clock cells orange, other cells light blue, signal
pins red. The north-east quarter belongs to the interrupt router. The base
revision of the same run is drawn in `doc/layout.png`.

## Release 1.0

Release 1.0 is the commit that records flow run 17c. **The base revision
is signed off. The final revision is not**: its sign-off misses the 60 ps
clock-pin slew on two registers, listed in `signoff/pending`.

- Run 17 was `make signoff THREADS=12` from a clean clone of commit
  41b4504, both revisions, started once and not stopped (3 h 40 min). Its
  base revision read SIGNOFF PASS in the run, with the lock check, and
  rebuilt run 16's database exactly. Its final revision reached GDS and
  failed sign-off on slew (one BUFx6f net of 98 loads) and clock-pin slew.
- Three ECO fixes followed (commits 4928624, 8cf0222 and 497b136), and run
  17c resumed `make signoff` of 497b136 on run 17's build folder. It redid
  the post-route ECO and every later step of both revisions (1 h 39 min).
  One uninterrupted `make signoff` from a clean clone of the release commit
  has therefore not been run.
- Base: SIGNOFF PASS. In run 17c the ECO's new clock-slew swap changed one
  leaf, so the views committed from run 17 no longer matched. The views of
  run 17c were committed, and `signoff run --release` then read SIGNOFF PASS
  (30 groups, rebuilt and record included).
- Final: SIGNOFF OPEN (29 groups pass; clocks open on the pending
  clock-pin slew row), and `signoff run --release` reads SIGNOFF FAIL on
  that item alone (30 groups pass, rebuilt and frozen included). Run 17's
  slew and Vt misses were fixed by the ECO. The clock-pin slew of two
  walker table registers (61.4 ps at TT against 60) remains after two
  attempts.
- The project's own checks pass except the clock report in both revisions
  (clk skew, SRAM clock lead), listed in `signoff/pending`.

The records are `runs/run17_release.rst`, the rows of `runs/runs.rst` and
`runs/signoff.csv`.

## Targets and results

The table below gives run 17c's figures unless a row names another run.
The final revision's stages before the ECO are those of run 17.

| Target | Specification | Base | Final | Source |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | +20.5 ps (-4.8 before the ECO, 6 swaps) | +18.2 ps (-17.0 before the ECO, 80 swaps) | sign-off |
| Hold at SS, TT and FF | >= 0 | +23.5, +17.2, +10.2 ps | +16.6, +12.9, +5.3 ps | sign-off |
| Slew, capacitance, fanout | sign-off's limits | no pin over | no pin over (two slew buffers added by the ECO; 25 pins over before) | sign-off |
| Clock-pin slew at TT | 60 ps | 54.0 ps | **61.4 ps on two pins, missed** (62.5 ps before the ECO's SLVT leaf) | sign-off |
| Hit throughput and latency | 1,000 Mtps, at most 5 cycles | 1,000 Mtps, 5 cycles | 1,000 Mtps, 5 cycles; large-frame hits 1,000 Mtps, 5 cycles | bench, sign-off |
| Utilization over the L (specification 10.2) | 51% base, about 55% final | 51.3% placed, 57.5% routed | 55.2% placed (run 17), 61.6% routed | `make check-floorplan` |
| Cells | 110,000 at most (final) | 42,073 synthesized, 50,111 placed | 44,091 synthesized, 52,463 placed | sign-off |
| SLVT share of cells | at most 28% | 4.2% placed, 4.6% routed | 6.6% placed, 6.7% routed | `make check-floorplan` |
| Outline, pins, macros, supply | the base's | 199.80 x 199.80 um L | the base's, compared shape by shape; sign-off's frozen check passes | `make final-floorplan-check`, sign-off |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 632, 633 and 434, all flushed | 16 chains of 696, 697 and 434, all flushed | `make scan-shift` |
| Reset | no control output unknown after reset | 26 of 26 | 26 of 26 | `make reset-sim` |
| Clock skew over flip-flops (specification 10.5) | 60 ps | **missed**: 74.4 ps SS, 62.8 ps FF (run 16: 67.6, 61.6) | **missed**: 78.5 ps SS, 58.1 ps FF | `make clock-report` |
| SRAM clock lead on the flip-flops' mean | 0 to 40 ps | **missed**: -44.6 to 33.3 ps SS (ways 0 to 3 late) | **missed**: 25.4 to 53.9 ps SS (way 7 early) | `make clock-report` |
| Mean clock insertion at SS | at most 360 ps | 312.1 ps | 355.2 ps | `make clock-report` |
| Line and branch coverage | 90% | 99.37%, 98.53% | 99.41%, 98.59% | sign-off |
| Mutants caught | 85% over all, 70% in control | 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | sign-off |
| Global route overflow | 0 | 0 | 0 | flow |
| Detailed route | no violation | 0 after 10 iterations, 1 h 3 min on 12 threads (run 17) | 0 after 6 iterations, 59 min 37 s on 12 threads, 23.6 GB (the ECO's route) | flow |
| Routing, DRC, LVS | sign-off | pass | pass | sign-off |
| IR drop over the nine M9 pin shapes of each rail, `test=workload` at TT | at most 3% | VDD 0.98%, VSS 1.05% | VDD 0.98%, VSS 0.96% | sign-off |
| Power | n/a | 84.1 mW | 85.3 mW | sign-off |
| Views, `[[rebuilt]]` | LEF and Liberty committed | pass, 4 of 4 | pass, 4 of 4 | sign-off |
| CI time (`make -j 8 -k test`) | 20 minutes | 7 min 20 s (0df810d), 10 min 28 s (41b4504) | | CI script in a clean clone |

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
