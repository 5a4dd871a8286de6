.. ----------------------------------------------------------------------------
.. run12_freeze.rst : the frozen RTL in the 199.80 um outline, from a clean clone
.. ----------------------------------------------------------------------------

==============================================================
Runs 12 and 13: the frozen RTL in the 199.80 um outline
==============================================================

Run 12 took the RTL proposed for freeze (commit 908dd61) and the flow of
commit d5f98ba from a clean clone through ``make route``. Run 13 is
``make signoff`` in another clean clone, of commit e36ffca, whose flow adds
the post-route ECO stage (``flow/eco.tcl``) and reads the makefiles in the
right order; nothing that the stages up to routing read differs between the
two commits.

What changed since run 10, and why
==================================

Each change below names the report line that asked for it and its file.

- ``mem_arvalid`` gated by the power-on reset. gatesim, all 24 items:
  "mem_arvalid is high while the power-on reset is in effect"
  (``rtl/ioat_axi_read.sv``).
- A constant parity bit for address byte 7. rtl: "1 of 229 outputs differ
  from the RTL: mem_arpar[7]" (``rtl/ioat_axi_read.sv``).
- Duplicate registers made wires from their twins. rtl: "only in the RTL:
  s_offset[11]", "wc_sweep_token[15]", "miss_vaddr[0]" and more
  (``rtl/ioat_lookup.sv``, ``rtl/ioat_purge.sv``).
- Replay slot registers declared in each slot's block. rtl: "only in the
  final netlist: u_lookup.u_replay_buffer.state[0][0]" and more
  (``rtl/ioat_replay_buffer.sv``).
- No state machine recoding (``-nofsm``). rtl: "134 registers of the RTL
  have no partner: u_table_walker.g_engine[9].u_engine.state_q[2]" and more
  (``flow/config.mk``).
- A buffer on every scan port. structure: scan_out[0], [5], [10] and [15]
  with drivers that can fight; electrical: "scan_in[6] meets logic with no
  buffer" (``flow/scan_stitch.tcl``, ``flow/scan_reorder.tcl``).
- Leaf clock buffers moved to their sinks. clocks: "94.161 ps (at most 60),
  u_ring_node.ring_write_data[12]" (``flow/cts_repair.tcl``).
- 30 ps of setup margin in repair. slack: -75.6 ps at sign-off against
  +0.6 ps at global route (``flow/config.mk``).
- Route reserve of 0.50, 0.40 and 0.20 on M2, M3 and M4. Run 10's detailed
  route: 23,854 violations after iteration 0 and 2 h 40 min in all
  (``flow/global_route.tcl``).
- A post-route ECO stage. slack -75.6 ps and 76 slew pins on the routed
  block (``flow/eco.tcl``, ``flow/flow.mk``).
- Constant outputs listed under ``[[allow]]`` with their reasons. structure:
  "51 constant outputs not listed" (``signoff/slider_ioat.toml``).
- The 199.80 um outline of specification section 14 (``flow/config.mk``).

The tree's far-leaf step found the ring node's gated tree with leaf buffers
97.5 and 40.8 um from their registers (``FLW-0944``) and moved them; on the
clk tree no leaf qualified.

Before the flow ran, the rtl check was run on run 12's floorplan netlist
(``signoff run`` with only ``rtl`` and ``equiv``, the database named in a
scratch copy of the configuration): both passed, rtl with 7 of 7 items and
360 of 31,435 compare points resting on 20,000 random cycles. The bench on
the changed RTL passed 16 of 16 items.

Results up to global route
==========================

Runs 12 and 13 gave the same synthesized netlist (byte for byte), the same
placement report and the same global-route report, at eight threads.

========================= ================= ================= =========== ============
Stage                     Setup SS / FF     Hold SS / FF      Cells       Utilization
========================= ================= ================= =========== ============
Placement (ideal clocks)  +10.2 ps          n/a               42,950      51.2%
Clock tree (repaired)     +27.9 / +122.7 ps +19.9 / +10.0 ps  46,644      55.0%
Global route              +31.5 / +138.8 ps +20.6 / +10.0 ps  46,768      55.0%
========================= ================= ================= =========== ============

Synthesis gave 42,073 standard cells (6,271 um2) and 10 macros. SLVT is 4.2%
of the placed cells. The tree added 1,809 hold buffers (run 10: 1,655).
Global route had no overflow; M2 is 47.5% used, M3 53.8%, M4 44.3%.

``make clock-report`` on run 12's ``5_1_grt.odb`` (placement parasitics,
clock wires on M5): clk skew 98.8 ps at SS and 72.3 ps at FF against the
project's 60 ps, insertion 293.6 / 337.5 / 392.4 ps; ring_clk 37.2 and 30.4 ps.
The earliest register is ``u_table_walker.cmp_token[10]``, the latest the
channel input register ``u_request_queue.in_par[7]``.

Detailed route
==============

Iteration 0 ended with 19,715 violations in both runs (run 10: 23,854).
Run 12 was stopped in iteration 1 to free memory: two detailed routes at
once held 21 and 10 GB, growing, on a 48 GB machine.

Run 13's detailed route ended with no violation after eight iterations
(19,715, 3,205, 2,501, 69, 8, 7, 7, 0) in 2 h 34 min on eight threads, at a
peak of 21.3 GB.

Routed block before the ECO stage
=================================

The ECO stage's extraction of run 13's ``5_route.odb`` (the kit's rules,
both corners) read:

========================= =================================================
Figure                    Value
========================= =================================================
Setup at SS               -9.4 ps, TNS -34.1 ps (run 10 at sign-off: -75.6)
Setup at FF               +171.4 ps
Hold at SS and FF         +1.7 and +1.6 ps
Slew violations           98 pins
Capacitance violations    0
========================= =================================================

The worst setup path of the flow SDC ran from ``u_ring_node.ring_register[1]``,
the last flip-flop of chain 15, to the output ``scan_out[15]``.
The stage's repair inserted 22 buffers on 16 nets for slew and resized 3
cells, swapped 9 cells to SLVT for setup (estimate +25.6 ps with 20 ps in
hand) and inserted 29 hold buffers: 51 cells added, 12 resized, 143 nets to
route again.

``make clock-report`` on ``5_route.odb`` with the stage's extraction: clk
skew 88.6 ps at SS and 65.7 ps at FF against the project's 60 ps, insertion
263.2 / 306.2 / 351.8 ps at SS, SRAMs 276.8 to 288.8 ps; ring_clk 35.8 and
30.2 ps. The earliest register is ``u_table_walker.cmp_vaddr[15]``, the
latest ``u_request_queue.in_par[7]``.

``make scan-shift`` on ``5_route.odb`` flushed all 16 chains (632, 633 and
434 flip-flops, each pattern out after exactly its length, non-inverting).

On run 13's placed block, ``signoff run --early`` passed placement,
exceptions, constrained and sdc, and ``make check-floorplan`` passed every item
(utilization 51.2%, SLVT 4.3% of 42,808 cells, 16 chains), and
``make scan-shift`` flushed all 16 chains. ``make reset-sim`` passed 26 of 26
items on its synthesized netlist. Each own check's bad input was rejected as
before (``test-floorplan-check``, ``test-reset-sim``, ``test-scan-shift``).

ECO stage on run 13
===================

With the full repair (commit e36ffca), run 13's ECO stage found 16 nets with
slew violations (22 buffers), 43 setup endpoints (9 cells to SLVT, estimate
+25.6 ps) and 29 hold endpoints (29 buffers): 51 cells added, 12 resized,
143 nets to route again. Its detailed route, in a new session, worked over
the whole block: iteration 0 stood at 804,912 violations at 30% after
10 minutes, on 21.8 GB. It was stopped.

The stage was then made a threshold swap by default (commits ad4423a and
8622a24, pulled into run 13's clone, whose earlier stages they do not touch): ``repair_timing -sequence vt_swap`` between an incremental start
and end of global routing, which changes guides only, so every wire stays.
The first try stopped with signal 11 in ``GlobalRouter::addDirtyNet``, as the
swap marks nets for a global router that held no routes; the follow-up
starts the incremental global route first. On run 13:

========================= ================= =================
Figure (flow extraction)  Before the swap   After the swap
========================= ================= =================
Setup at SS               -9.4 ps           +25.6 ps
Setup TNS at SS           -34.1 ps          0
Hold at SS                +1.7 ps           +1.7 ps
Hold at FF                +1.6 ps           -6.9 ps
Slew violations           98 pins           98 pins
Cells swapped             n/a               9
========================= ================= =================

The hold miss at FF is one endpoint, the scan input of
``u_table_walker.g_engine[2].u_engine.sum_q[14]`` (required 201.3 ps,
arrival 194.4 ps): a swapped cell sits on that chain's shift path as well as
on the setup path it was swapped for. The threshold swap does not check hold,
and the slew violations need buffers, which need routing; both are open.

Sign-off on run 13 after the threshold swap
===========================================

``make signoff THREADS=14`` in run 13's clone (commit 8622a24) built the final
report and GDS from the swapped block and ran sign-off. The lines read before
this record was written:

- passed: design, bench (16 of 16), coverage, crossings, equiv, macros,
  placement, grid, size, corners; structure passed every item (the 51
  constant outputs are listed; no net with two drivers), and port_buffers
  passed.
- slack: setup passed in both modes at every corner; hold failed at FF by
  6.9 ps and at TT by 4.3 ps, one endpoint (``g_engine[10].offset_q[11]`` to
  the scan input of ``g_engine[2].sum_q[14]``), in both modes.
- electrical: slew 78 pins over at SS (worst ``place7449/A`` 401.7 ps), 13 at
  TT and 32 at FF.
- parasitics: 35 of 47,509 nets without or with partial parasitics; lvs: the
  same 35 nets open (among them ``clknet_leaf_381_clk_regs``), and 13 wires,
  vias or pins of the database missing from the GDS.

Later lines: clocks passed all 16 measured items, the clock slew among them
(the ring node's far leaves are mended), and failed only on its pending row,
which is now removed; constrained, sdc and power
passed; routing failed 17 of 21 items, the same 35 opens among them; gatesim
passed 22 of 24 items, the power-on miss of run 10 gone, and failed
``test=sram_parity,sram_flip_bit=77`` on the synthesized netlist from seed 3
("ASCE read 1 times, expected 2") and on the final netlist from every seed,
not yet diagnosed.

The 35 open nets are taken to be those of the 9 swapped cells, whose wires
the swap's incremental global route left out; that is reasoning from the
counts and the net names, not yet traced. The remaining checks (drc, ir, rtl and the rest) had not reported when
this record was written. The ECO was then taken off the path to GDS
(``flow/flow.mk``): ``make final`` reads ``5_route.odb`` again, and
``make eco`` writes ``5_4_eco.odb`` beside the flow.

ECO trial on run 10
===================

The stage was first tried on run 10's routed database (scratch folder). Its
extraction read what sign-off read (setup -75.6 ps, TNS -1,788.5 ps, 76 slew
pins). Repair inserted 15 buffers on 11 nets for slew, resized 28 cells
(mostly to SLVT) and added 24 hold buffers; the extracted estimate then read
+11.1 ps. Its detailed route was stopped in iteration 0 after 18 minutes,
when it held 22 GB beside run 12's route, so that trial gave no routed
figures. A second round in the same session stopped in ``repair_design`` with
``EST-0104 inconsistent parasitics state``.
