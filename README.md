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

![Routed block of flow run 10](doc/layout.png)

Routed block of flow run 10 (commit 90df128, drawn by `make picture` from
`6_final.odb`): SRAM macros in grey as facing pairs in both arms, flip-flops
dark blue, clock cells orange, other cells light blue, signal pins red. The
north-east quarter belongs to the interrupt router.

## Targets and results

The design is **not signed off**. Flow run 10 took the trial netlist to a
routed database and GDS with no router violation, and one whole sign-off run
was made on it (`runs/signoff.csv`, `runs/signoff_first.rst`). Its misses
stand in `signoff/pending`: setup at SS by 75.6 ps on the walk-cache access
registers, 76 pins over the slew limit, seven ring_clk pins over the clock
slew limit at TT, the netlist simulations from random and all-ones starts
(`mem_arvalid` one edge late at power-on), 51 constant outputs and four scan
outputs with two drivers in the written netlist, and one scan input without a
buffer. The table gives each target of the specification with the figure
measured so far and the run that gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, WNS >= 0 | WNS -75.6 ps, 83 of 21,461 endpoints, TNS -1.79 ns (sign-off, extracted) | flow run 10, sign-off run of 90df128 |
| Hold at SS and FF | >= 0 | met in both modes (sign-off); flow +15.7 and +3.2 ps | flow run 10 |
| Hit throughput | 1,000 million a second | `bench_hit_mtps` 1000 | function run, e76ddc6 |
| Hit latency without contention | at most 5 cycles | `bench_hit_latency_cycles` 5 | function run, e76ddc6 |
| Utilization over the L (section 10.2 of the specification) | 51% | 50.4% placed (7,230 um2 of cells, 28,390 um2 L core, 14,045 um2 macros); 54.2% routed | flow run 10 |
| Placed cells | about 51,000 | 42,274 at placement; 46,031 routed | flow run 10 |
| NUM_WALKS | 4 to 12, nearest 51,000 placed | 12 | run record `runs/run03_twelve_walkers.rst` |
| SLVT share of cells | at most 28% | 4.2% routed | `make check-floorplan` on run 10's `6_final.odb` |
| Scan | full scan, 15 chains on clk, 1 on ring_clk | 16 chains of 640, 641 and 434 flip-flops, all flushed | `make scan-shift` on run 10's `6_final.odb` |
| Reset | no control output unknown after reset | 26 of 26 items pass | `make reset-sim` on the synthesized netlist of run 10 |
| Clock skew (project target) | 60 ps | clk 82.2 ps SS, 56.1 ps FF; ring_clk 33.8 and 34.7 ps | `make clock-report` on run 10 |
| Line and branch coverage | 90% | 99.37% and 98.53% | function run, e76ddc6 |
| Mutants caught | 85% over all, 70% in control | 96.7% and 95% (29 of 30, 19 of 20) | `runs/function_survivors.rst` |
| Global route overflow | 0 | 0 | flow run 10 |
| Routing, DRC, LVS, IR drop | sign-off | routing, drc, lvs and ir pass | sign-off run of 90df128 |

The RTL of commit e76ddc6 is proposed for freeze, with an outline of
199.80 um derived in section 14 of the specification. Run 10 was made in the
trial outline of 200.34 um.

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
