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

![Routed block of flow run 14](doc/layout.png)

Routed block of flow run 14 after its ECO (`make signoff` from a clean clone
of commit 387d6d6, drawn by `make picture` from `6_final.odb`): SRAM macros
in grey as facing pairs in both arms, flip-flops dark blue, clock cells
orange, other cells light blue, signal pins red. The north-east quarter
belongs to the interrupt router.

## Targets and results

The RTL of commit 908dd61 is proposed for freeze with the 199.80 um outline
derived in section 14 of the specification. Flow run 14, `make signoff` from
a clean clone of commit 387d6d6, routed it with no router violation and
closed it with a post-route threshold swap of seven cells. Sign-off of that
block reads **SIGNOFF PASS** (27 groups: setup +20.6 ps, hold +0.3 ps at FF,
no slew miss, routing, drc, lvs, IR drop, gatesim and rtl among them), with
its figures in `runs/signoff.csv` and the run in `runs/run14_signoff.rst`. One project target is missed: clock skew over the whole
clk tree reads 95.3 ps at SS against the project's 60 ps, listed in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | +20.6 ps at sign-off after the ECO (7 cells swapped); -11.4 ps before it | flow run 14 |
| Hold at SS and FF | >= 0 | +15.0 ps at SS, +7.7 ps at TT, +0.3 ps at FF at sign-off, both modes | flow run 14 |
| Slew | sign-off's limits | no pin over at any corner (run 13: 78 at SS) | flow run 14 |
| Hit throughput | 1,000 million a second | `bench_hit_mtps` 1000 | bench on RTL 908dd61 |
| Hit latency without contention | at most 5 cycles | `bench_hit_latency_cycles` 5 | bench on RTL 908dd61 |
| Utilization over the L (section 10.2 of the specification) | 51% | 51.3% placed (7,278 um2 of cells, 28,232 um2 L core, 14,045 um2 macros); 57.4% routed | flow run 14 |
| Placed cells | about 51,000 | 43,041 at placement; 49,966 routed | flow run 14 |
| NUM_WALKS | 4 to 12, nearest 51,000 placed | 12 | run record `runs/run03_twelve_walkers.rst` |
| SLVT share of cells | at most 28% | 4.2% placed, 4.6% final | `make check-floorplan` on run 14 |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 632, 633 and 434 flip-flops, all flushed on the final block | `make scan-shift` on run 14 |
| Reset | no control output unknown after reset | 26 of 26 items pass | `make reset-sim` on run 14's synthesized netlist |
| Clock skew (project target) | 60 ps | missed: clk 95.3 ps SS, 70.4 ps FF; ring_clk 49.1 and 42.2 ps | `make clock-report` on run 14's final block |
| Line and branch coverage | 90% | 99.37% and 98.53% | sign-off coverage on RTL 908dd61 |
| Mutants caught | 85% over all, 70% in control | 96.7% and 95% (29 of 30, 19 of 20) | sign-off mutants on RTL 908dd61 |
| Global route overflow | 0 | 0 | flow run 14 |
| Detailed route | no violation | 0 after 8 iterations (21,085 after iteration 0), 2 h 37 min on eight threads | flow run 14 |
| Routing, DRC, LVS, IR drop, power | sign-off | all pass; 84.0 mW | flow run 14 |
| Die area (bounding box) | the frozen outline | 199.80 x 199.80 um, 39,920 um2, a goal in `signoff/slider_ioat.toml` | flow run 14 |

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
| `make test` | The test command: lock, the reference model's cases, sign-off's design, bench, coverage and mutant checks, the testbench's random-start and multiple-hit runs, and the flow through placement with its floorplan, reset and scan checks and `signoff run --early`. CI runs it as `make -j 8 -k test`, which took 16 min 1 s for commit bf7545f, against 26 min 10 s for a serial `make -k test` of the same commit |
| `make model` | The two Murphi models (outside CI, about two minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages, each saving its database |
| `make stamps` | Records the present inputs for every output of a `build/` folder made before the stamps, and runs nothing |
| `make eco` | The post-route threshold swap on the extracted block, whose database the final report and GDS come from |
| `make check-floorplan` | Utilization over the L, the notch, pin sides and order, macros, chains, routing layers and Vt mix |
| `make signoff` | The flow to GDS, then the whole sign-off run and the project's own checks |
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
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and run records |
| `tests/cases/` | Inputs written by the project: translation cases and the bad inputs of the own checks |
