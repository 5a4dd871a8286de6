# ------------------------------------------------------------------------
# scripts.mk : scan shift, reset and clock tree checks
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------

SCRIPTS_WORK ?= build/scripts
FINAL_ODB    ?= $(FLOW_RESULTS)/6_final.odb

OPENROAD_SCRIPT = openroad -no_init -no_splash -threads 1 -exit

# The kit ships Verilog models for its RVT cells only (suffix _R). The
# netlists use LVT and SLVT cells (_L, _SL) with the same function, so the
# cell names are given the _R suffix in a copy of each netlist. SRAMs keep
# their names.
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQ_MODELS   := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_LIBRARY := $(filter-out $(SEQ_MODELS),$(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) \
	$(CELL_MODELS)/empty.v
KIT_NAMES     = sed -E 's/^(\s*\w+)_ASAP7_75t_S?L /\1_ASAP7_75t_R /'

# The kit's flip-flop and latch models switch their outputs with no delay.
# A run-time copy gives every Q and QN 10 ps, so that a flip-flop whose clock
# edge comes some delta cycles later, deeper in the tree or behind a gate,
# cannot take its neighbour's new value. The placed and CTS netlists shifted
# correctly without it, so it is a guard against event order.
SIM_SEQ_MODELS := $(SCRIPTS_WORK)/cells/seq_models.v
SIM_CELLS       = $(SIM_SEQ_MODELS) tb/fakeram_256x128_model.v $(addprefix -l ,$(CELL_LIBRARY))
SEQ_DELAY       = -e 's/buf (QN, int_fwire_IQN);/buf \#0.01 (QN, int_fwire_IQN);/' \
	-e 's/buf (Q, int_fwire_IQ);/buf \#0.01 (Q, int_fwire_IQ);/'

# Read once, and only when a simulation build is checked
SIM_TOOLS = $(eval SIM_TOOLS := $$(shell iverilog -V 2>&1 | head -n 1))$(SIM_TOOLS)

$(SIM_SEQ_MODELS): $(call stamped,$(SIM_SEQ_MODELS),$(SEQ_MODELS),SEQ_DELAY)
	mkdir -p $(@D)
	sed $(SEQ_DELAY) $(SEQ_MODELS) > $@

.PHONY: scan-shift test-scan-shift reset-sim test-reset-sim clock-report test-clock-report

# ------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------

# SCAN_ODB=$(FINAL_ODB) runs it on the routed block. The chains are
# reordered by clock leaf at CTS, so every later database has its list in
# 4_scan_chains.txt.
SCAN_ODB    ?= $(PLACE_ODB)
SCAN_CHAINS ?= $(FLOW_RESULTS)/$(if $(filter $(PLACE_ODB),$(SCAN_ODB)),,4_)scan_chains.txt
SCAN_WORK   := $(SCRIPTS_WORK)/scan_shift

# Netlist of database $(1) built into a simulation in folder $(2)
define build_scan_shift
mkdir -p $(2)
NETLIST_ODB=$(1) NETLIST_FILE=$(2)/netlist.v $(OPENROAD_SCRIPT) scripts/write_netlist.tcl > $(2)/netlist.log
$(KIT_NAMES) $(2)/netlist.v > $(2)/netlist_kit.v
iverilog -g2012 -o $(2)/scan_shift.vvp scripts/scan_shift_tb.sv $(2)/netlist_kit.v $(SIM_CELLS) \
	> $(2)/compile.log 2>&1 || { cat $(2)/compile.log; exit 1; }
endef

scan-shift: $(SCAN_ODB) $(SIM_SEQ_MODELS)
	$(call build_scan_shift,$(SCAN_ODB),$(SCAN_WORK))
	set -o pipefail; vvp -n $(SCAN_WORK)/scan_shift.vvp +chains=$(SCAN_CHAINS) | tee $(SCAN_WORK)/scan_shift.log

# A copy of the database with two scan inputs of chain 3 exchanged must fail
# on chain 3, which comes out 100 flip-flops short.
SCAN_BAD_WORK := $(SCRIPTS_WORK)/tests/scan_si_swapped

test-scan-shift: $(SCAN_ODB) $(SIM_SEQ_MODELS)
	mkdir -p $(SCAN_BAD_WORK)
	GOOD_ODB=$(SCAN_ODB) BAD_ODB=$(SCAN_BAD_WORK)/scan_si_swapped.odb SCAN_CHAINS_FILE=$(SCAN_CHAINS) \
		$(OPENROAD_SCRIPT) tests/cases/scan_si_swapped.tcl
	$(call build_scan_shift,$(SCAN_BAD_WORK)/scan_si_swapped.odb,$(SCAN_BAD_WORK))
	@if vvp -n $(SCAN_BAD_WORK)/scan_shift.vvp +chains=$(SCAN_CHAINS) > $(SCAN_BAD_WORK)/scan_shift.log 2>&1; then \
		echo "scan_shift passed a chain with two scan inputs exchanged"; exit 1; \
	fi
	@grep '^FAIL chain 3:' $(SCAN_BAD_WORK)/scan_shift.log || \
		{ echo "scan_shift failed, but not on chain 3"; exit 1; }
	@if grep '^FAIL chain \([0-24-9]\|1[0-5]\):' $(SCAN_BAD_WORK)/scan_shift.log; then \
		echo "scan_shift failed chains that were not changed"; exit 1; \
	fi
	@echo "scan_shift rejected the exchanged scan inputs"

# ------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------

# Icarus cannot read the RTL: it wants an explicit cast where a conditional
# of two enum constants is assigned to an enum (ioat_walk_engine.sv), and it
# rejects a size cast of a loop variable, 4'(index), in ioat_table_walker.sv.
# The synthesized netlist is simulated instead, with the kit's cells.
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_WORK    := $(SCRIPTS_WORK)/reset_sim

$(RESET_WORK)/reset_sim.vvp: $(call stamped,$(RESET_WORK)/reset_sim.vvp,$(RESET_NETLIST) scripts/reset_tb.sv \
		$(SIM_SEQ_MODELS) tb/fakeram_256x128_model.v $(CELL_LIBRARY),KIT_NAMES SIM_CELLS SIM_TOOLS)
	mkdir -p $(@D)
	$(KIT_NAMES) $(RESET_NETLIST) > $(@D)/netlist_kit.v
	iverilog -g2012 -o $@ scripts/reset_tb.sv $(@D)/netlist_kit.v $(SIM_CELLS) \
		> $(@D)/compile.log 2>&1 || { cat $(@D)/compile.log; exit 1; }

reset-sim: $(RESET_WORK)/reset_sim.vvp
	set -o pipefail; vvp -n $< | tee $(RESET_WORK)/reset_sim.log

# The same run with por_n never asserted must fail on mem_arvalid, which only
# the power-on reset clears.
test-reset-sim: $(RESET_WORK)/reset_sim.vvp tests/cases/reset_without_por.f
	@if vvp -n $< $$(grep -v '^#' tests/cases/reset_without_por.f) > $(RESET_WORK)/reset_without_por.log 2>&1; then \
		echo "reset_sim passed a run without the power-on reset"; exit 1; \
	fi
	@grep '^FAIL mem_arvalid:' $(RESET_WORK)/reset_without_por.log || \
		{ echo "reset_sim failed, but not on mem_arvalid"; exit 1; }
	@echo "reset_sim rejected the run without the power-on reset"

# ------------------------------------------------------------------------
# Clock tree figures
# ------------------------------------------------------------------------

# The final database is read with the SPEF of its final report. Any other
# database with a tree (4_cts.odb) gets parasitics estimated from placement.
CLOCK_ODB                ?= $(FINAL_ODB)
CLOCK_SDC                ?= constraints/slider_ioat_flow.sdc
CLOCK_SPEF               ?= $(if $(filter $(FINAL_ODB),$(CLOCK_ODB)),$(FLOW_RESULTS)/6_final.spef)
# Targets of specification section 10.5
CLOCK_SKEW_LIMIT_PS      ?= 60
RING_CLOCK_SKEW_LIMIT_PS ?= 60
CLOCK_INSERTION_LIMIT_PS ?= 360
SRAM_LEAD_MIN_PS         ?= 0
SRAM_LEAD_MAX_PS         ?= 40
CLOCK_WORK               := $(SCRIPTS_WORK)/clock_report

LIBERTY    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  := $(foreach vt,LVT SLVT,$(wildcard $(LIBERTY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(LIBERTY)/fakeram_256x128.lib
FAST_LIBS  := $(foreach vt,LVT SLVT,$(wildcard $(LIBERTY)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)) \
	$(LIBERTY)/fakeram_256x128.lib

# $(1) database, $(2) log folder. Both corners run before the verdict.
clock_report = set -o pipefail; status=0; \
	for corner in slow fast; do \
		libraries="$(SLOW_LIBS)"; [ $$corner = fast ] && libraries="$(FAST_LIBS)"; \
		CLOCK_ODB=$(1) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
		CLOCK_LIBS="$$libraries" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) RING_CLOCK_SKEW_LIMIT_PS=$(RING_CLOCK_SKEW_LIMIT_PS) \
		CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) SRAM_LEAD_MIN_PS=$(SRAM_LEAD_MIN_PS) \
		SRAM_LEAD_MAX_PS=$(SRAM_LEAD_MAX_PS) \
		$(OPENROAD_SCRIPT) scripts/clock_report.tcl > $(2)/$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|Clock tree)' $(2)/$$corner.log; \
	done; exit $$status

clock-report: $(CLOCK_ODB)
	mkdir -p $(CLOCK_WORK)
	$(call clock_report,$(CLOCK_ODB),$(CLOCK_WORK))

# A copy of the database with 24 buffers ahead of one register's clock pin
# must fail the clk skew limit.
CLOCK_BAD_WORK := $(SCRIPTS_WORK)/tests/clock_late_register

test-clock-report: $(CLOCK_ODB)
	mkdir -p $(CLOCK_BAD_WORK)
	GOOD_ODB=$(CLOCK_ODB) BAD_ODB=$(CLOCK_BAD_WORK)/clock_late_register.odb \
		$(OPENROAD_SCRIPT) tests/cases/clock_late_register.tcl
	@if ( $(call clock_report,$(CLOCK_BAD_WORK)/clock_late_register.odb,$(CLOCK_BAD_WORK)) ); then \
		echo "clock_report passed a register clocked 24 buffers late"; exit 1; \
	fi
	@grep '^FAIL clk slow:' $(CLOCK_BAD_WORK)/slow.log > /dev/null || \
		{ echo "clock_report failed, but not on clk at the slow corner"; exit 1; }
	@echo "clock_report rejected the late register"

# ------------------------------------------------------------------------
# Reset branches
# ------------------------------------------------------------------------

# A report for specification section 11.7, not a check: each synchronized
# reset net's branches by kind of load, their buffers, and the arrival,
# budget and slack at SS of the worst load, with the functional SDC.
RESET_BRANCH_ODB  ?= $(FINAL_ODB)
RESET_BRANCH_SPEF ?= $(if $(filter $(FINAL_ODB),$(RESET_BRANCH_ODB)),$(FLOW_RESULTS)/6_final.spef)
RESET_BRANCH_WORK := $(SCRIPTS_WORK)/reset_branches

.PHONY: reset-branches

reset-branches: $(RESET_BRANCH_ODB)
	mkdir -p $(RESET_BRANCH_WORK)
	RESET_ODB=$(RESET_BRANCH_ODB) RESET_SPEF=$(RESET_BRANCH_SPEF) RESET_SDC=constraints/slider_ioat_func.sdc \
		RESET_LIBS="$(SLOW_LIBS)" RESET_CORNER=SS RESET_OUTPUT=$(RESET_BRANCH_WORK)/slow.txt \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(OPENROAD_SCRIPT) scripts/reset_branches.tcl > $(RESET_BRANCH_WORK)/slow.log 2>&1 || \
		{ grep -E '^FAIL' $(RESET_BRANCH_WORK)/slow.log || tail -n 20 $(RESET_BRANCH_WORK)/slow.log; exit 1; }
	cat $(RESET_BRANCH_WORK)/slow.txt
