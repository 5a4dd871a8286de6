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

![Routed block of flow run 16](doc/layout.png)

Routed block of flow run 16 (`make signoff` from a clean clone of commit
b1d7f13, drawn by `make picture` from `6_final.odb`): SRAM macros in grey as
facing pairs in both arms, flip-flops dark blue, clock cells orange, other
cells light blue, signal pins red. The north-east quarter belongs to the
interrupt router.

## Targets and results

The base revision's RTL is frozen at commit 908dd61 in the 199.80 um outline
of section 14 of the specification. Flow run 16, `make signoff THREADS=12`
from a clean clone of commit b1d7f13, started once and not stopped or
resumed, reached GDS in 3 h 04 min and ended in 3 h 48 min
(`runs/run16_closure.rst`). Its own sign-off run failed only on a pending
row for the clock-pin slew that the run no longer failed; with that row
removed (commit c56cfb3, no input of the flow or of the design changed),
`signoff run` on run 16's build folder reads **SIGNOFF PASS** (27 groups,
setup +20.5 ps, hold +10.2 ps at FF; figures in `runs/signoff.csv`). The
project's own checks pass except the clock report, whose two misses are
listed in `signoff/pending`: clk skew over the flip-flops (67.6 ps at SS
against 60) and the SRAM clock lead (way 0 44.3 ps after the flip-flops'
mean at SS).

The table below gives run 16's figures unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | +20.5 ps at sign-off after the ECO (6 cells swapped); -4.8 ps before it | flow run 16 |
| Hold at SS, TT and FF | >= 0 | +21.5, +18.9 and +10.2 ps at sign-off, both modes; the flow reads +10.2 ps at FF | flow run 16 |
| Worst port path hold at FF | >= 0 | +14.5 ps func, +24.9 ps shift (inputs); outputs +51.1 and +45.9 ps | `flow/hold_report.tcl`, run 16 |
| Clock-pin slew at TT | 60 ps | 54.0 ps, no pin over (run 15: 85.3 ps on two ring node pins) | flow run 16 |
| Slew, capacitance, fanout | sign-off's limits | no pin over at any corner | flow run 16 |
| Hit throughput | 1,000 million a second | `bench_hit_mtps` 1000 | bench on RTL 908dd61 |
| Hit latency without contention | at most 5 cycles | `bench_hit_latency_cycles` 5 | bench on RTL 908dd61 |
| Utilization over the L (section 10.2 of the specification) | 51% | 51.3% placed; 57.5% routed | flow run 16 |
| Placed cells (section 10.4, corrected) | about 43,000 placed, 50,000 routed | 43,041 placed; 50,111 routed (4,998 hold buffers) | flow run 16 |
| SLVT share of cells | at most 28% | 4.2% placed, 4.6% routed | `make check-floorplan`, run 16 |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 632, 633 and 434 flip-flops, all flushed on the final block | `make scan-shift`, run 16 |
| Reset | no control output unknown after reset | 26 of 26 on the netlist of RTL 908dd61 | `make reset-sim`, run 16 |
| Clock skew over flip-flops (section 10.5) | 60 ps | missed: clk 67.6 ps SS, 61.6 ps FF (run 14: 95.3, 70.4); ring_clk 32.6 and 26.4 ps | `make clock-report`, run 16 |
| SRAM clock lead on the flip-flops' mean | 0 to 40 ps | missed: -44.3 to 33.6 ps at SS, -40.3 to 21.5 ps at FF (ways 0 to 3 late) | `make clock-report`, run 16 |
| Mean clock insertion at SS | at most 360 ps | 312.4 ps | `make clock-report`, run 16 |
| Line and branch coverage | 90% | 99.37% and 98.53% | sign-off, run 16 |
| Mutants caught | 85% over all, 70% in control | 96.7% and 95% (29 of 30, 19 of 20) | sign-off, run 16 |
| Global route overflow | 0 | 0 | flow run 16 |
| Detailed route | no violation | 0 after 10 iterations (20,645 after the first), 1 h 48 min on 12 threads, partly beside the final revision's runs, 23.2 GB (run 15: 1 h 32 min alone) | flow run 16 |
| Routing, DRC, LVS | sign-off | pass | flow run 16 |
| IR drop, fed over the nine M9 pin shapes of each rail, `test=workload` at TT | at most 3% | VDD 0.98% (6.89 mV), VSS 1.05% (7.35 mV) | flow run 16 |
| Power | n/a | 84.1 mW (`test=workload`, TT) | flow run 16 |
| Die area (bounding box) | 39,919 to 39,921 um2 | 199.80 x 199.80 um, 39,920 um2 | flow run 16 |
| CI time (`make -j 8 -k test`) | 20 minutes | 14 min 7 s (28d9915, beside a detailed route on 12 threads); 16 min 1 s (bf7545f) | CI script in a clean clone |

The final revision (large frames, specification section 13) is specified,
reviewed, modelled and patched (`eco/`), and its flow from the base's
floorplan database meets timing through global route (runs F1b and F2,
`runs/run_final01.rst`; F2 +28.6 ps, no overflow); it is not yet routed or
signed off, and its clock tree misses the skew and insertion targets at the
tree stage (82.4 ps and 372.5 ps at SS).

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
| `make test` | The test command: lock, the reference model's cases, sign-off's design, bench, coverage and mutant checks, the testbench's random-start and multiple-hit runs, the final revision's double_hit run, and the flow through placement with its floorplan, reset and scan checks and `signoff run --early`. CI runs it as `make -j 8 -k test`, which took 14 min 7 s for commit 28d9915 and 16 min 1 s for commit bf7545f, against 26 min 10 s for a serial `make -k test` of bf7545f |
| `make model` | The three Murphi models, the base's two and the final revision's pipeline (outside CI, about six minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages, each saving its database |
| `make stamps` | Records the present inputs for every output of a `build/` folder made before the stamps, and runs nothing |
| `make eco` | The post-route ECO on the extracted block: threshold swaps for setup and slew and a delay cell on any endpoint under 1 ps of hold, applied to a fresh copy of the routed block, whose database the final report and GDS come from; the final stage then reports hold in func and shift mode |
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
| `make picture` | `doc/layout.png` from the placed database |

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
| `views/` | The hand-off views' scripts and checks |
| `tests/cases/` | Inputs written by the project: translation cases and the bad inputs of the own checks |
