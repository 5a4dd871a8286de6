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

![Routed block of flow run 13](doc/layout.png)

Routed block of flow run 13 before its ECO stage (commit e36ffca, drawn by
`make picture` from `5_route.odb`): SRAM macros in grey as facing pairs in
both arms, flip-flops dark blue, clock cells orange, other cells light blue,
signal pins red. The north-east quarter belongs to the interrupt router.

## Targets and results

The design is **not signed off**. The RTL of commit 908dd61 is proposed for
freeze with the 199.80 um outline derived in section 14 of the
specification. Flow run 13, `make signoff` from a clean clone of commit
e36ffca, routed it with no router violation. The post-route ECO now swaps
threshold flavors in the database, off every hold-critical path, and writes
the swaps into a fresh copy of the routed block (commit 821b3e2). On run
13's block, sign-off then met setup and hold at every corner in both modes
and passed routing, drc and lvs; slew stays open (33 pins at SS). Run 14,
`make signoff` from a clean clone with a 25% slew margin and this ECO, is
recorded in `runs/run14_signoff.rst`. What is open stands in
`signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | met at sign-off after the ECO (+23.0 ps in the flow's extraction, 18 cells swapped); -9.4 ps before it | run 13 with the ECO of 821b3e2 |
| Hold at SS and FF | >= 0 | met at sign-off in both modes, +1.6 ps at FF | run 13 with the ECO of 821b3e2 |
| Slew | sign-off's limits | 33 pins over at SS (worst 378.7 ps against 320), 6 at TT, 28 at FF | run 13 with the ECO of 821b3e2 |
| Hit throughput | 1,000 million a second | `bench_hit_mtps` 1000 | bench on RTL 908dd61 |
| Hit latency without contention | at most 5 cycles | `bench_hit_latency_cycles` 5 | bench on RTL 908dd61 |
| Utilization over the L (section 10.2 of the specification) | 51% | 51.2% placed (7,265 um2 of cells, 28,232 um2 L core, 14,045 um2 macros); 55.0% after the tree | flow run 13 |
| Placed cells | about 51,000 | 42,950 at placement; 46,768 routed | flow run 13 |
| NUM_WALKS | 4 to 12, nearest 51,000 placed | 12 | run record `runs/run03_twelve_walkers.rst` |
| SLVT share of cells | at most 28% | 4.3% placed | `make check-floorplan` on run 13 |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 632, 633 and 434 flip-flops, all flushed on the placed and on the routed block | `make scan-shift` on run 13 |
| Reset | no control output unknown after reset | 26 of 26 items pass | `make reset-sim` on run 13's synthesized netlist |
| Clock skew (project target) | 60 ps | clk 88.6 ps SS, 65.7 ps FF; ring_clk 35.8 and 30.2 ps | `make clock-report` on run 13's routed block |
| Line and branch coverage | 90% | 99.37% and 98.53% | sign-off coverage on RTL 908dd61 |
| Mutants caught | 85% over all, 70% in control | 96.7% and 95% (29 of 30, 19 of 20) | sign-off mutants on RTL 908dd61 |
| Global route overflow | 0 | 0 | flow run 13 |
| Detailed route | no violation | 0 after 8 iterations (19,715 after iteration 0) | flow run 13 |
| Routing, DRC, LVS, IR drop | sign-off | routing, drc and lvs pass; ir passed on the same cells and nets | run 13 with the ECO of 821b3e2 (ir: 37217b4) |
| Die area (bounding box) | the frozen outline | 199.80 x 199.80 um, 39,920 um2, a goal in `signoff/slider_ioat.toml` | flow run 13 |

## Using the repository

The project needs the machine's tools as installed: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout's Python module, and `rumur` (Debian
package) for the protocol models. `build/` holds every output; a clean
checkout builds from its own files.

| Command | What it does |
|---|---|
| `make test` | The test command run by CI: lock, the reference model's cases, sign-off's design, bench, coverage and mutant checks, and the flow through placement with its floorplan, reset and scan checks and `signoff run --early` |
| `make model` | The two Murphi models (outside CI, about two minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages, each saving its database |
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
