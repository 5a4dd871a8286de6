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

![Placement of flow run 7](doc/layout.png)

Placement of flow run 7 (commit 25ab73b, drawn by `make picture`): SRAM
macros in grey as facing pairs in both arms, flip-flops dark blue, other
cells light blue, signal pins red. The north-east quarter belongs to the
interrupt router.

## Targets and results

The design is **not signed off**. The trial netlist has been placed and taken
through the clock tree and global route (run 8, no overflow); detailed
routing, GDS and the whole sign-off run are still to come. The first detailed
route stopped on off-track macro pins, which the floorplan now avoids
(`runs/run08_cts_route.rst`). The table gives each target of the specification with the figure
measured so far and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | placed WNS +3.2 ps, TNS 0 (ideal clocks, placement parasitics) | flow run 7, 25ab73b |
| Hit throughput | 1,000 million a second | `bench_hit_mtps` 1000 | function run, e76ddc6 |
| Hit latency without contention | at most 5 cycles | `bench_hit_latency_cycles` 5 | function run, e76ddc6 |
| Utilization over the L (section 10.2 of the specification) | 51% | 50.4% (7,228 um2 of cells, 28,390 um2 L core, 14,045 um2 macros) | flow run 7, 25ab73b |
| Placed cells | about 51,000 | 42,274 at placement; 51,475 after the clock tree trial with its hold buffers | flow runs 7 and 5c |
| NUM_WALKS | 4 to 12, nearest 51,000 placed | 12 | run record `runs/run03_twelve_walkers.rst` |
| SLVT share of cells | at most 28% | 3.6% | flow run 7, 25ab73b |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 640, 641 and 434 flip-flops, all flushed | `make scan-shift` on run 7's placement |
| Reset | no control output unknown after reset | 26 of 26 items pass: an unknown start, the sweep, and 8 control and 16 scan outputs known after reset | `make reset-sim` on run 7's netlist |
| Line and branch coverage | 90% | 99.37% and 98.53% | function run, e76ddc6 |
| Mutants caught | 85% over all, 70% in control | 96.7% and 95% (29 of 30, 19 of 20) | `runs/function_survivors.rst` |
| Timing after the clock tree, global-route parasitics | WNS >= 0, hold >= 0 | setup -24.6 ps (TNS -89.3 ps) slow, +94.0 ps fast; hold +11.2 and +10.0 ps | flow run 8, 2859282 |
| Global route overflow | 0 | 0 | flow run 8, 2859282 |
| Routing, DRC, LVS, IR drop 3% per rail | sign-off | not run yet | |

Run 8's setup misses all start or end in the north strip of the west arm,
whose clock leaves arrive up to 130 ps after the bulk of the flip-flops; a
clock trunk with an early branch to that strip is the next fix. The chains
reordered by clock leaf cut the hold buffers from 7,347 in the first clock
tree trial to 1,655.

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
| `make check-floorplan` | Utilization over the L, the notch, pin sides and order, macros, chains, routing layers and Vt mix |
| `make signoff` | The whole sign-off run and the project's own checks |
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
