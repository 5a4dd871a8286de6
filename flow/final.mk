# ------------------------------------------------------------------------
# final.mk : final revision's flow from the base floorplan
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------

FINAL_FLOW_CONFIG  ?= flow/config_final.mk
# Four threads, so that the final revision's stages to global route run
# beside the base's eight without oversubscribing the machine's cores
FINAL_FLOW_CORES   ?= 4
FINAL_ROUTE_CORES  ?= $(ROUTE_CORES)
FINAL_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/slider_ioat/final

ORFS_FINAL = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FINAL_FLOW_CONFIG) \
	FLOW_VARIANT=final \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FINAL_FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	FINAL_REVISION_DIR=$(FINAL_REVISION_DIR) \
	$(FLOW_ARGS)

FINAL_FLOW_RTL_INPUTS := $(FLOW_RTL) $(FINAL_REVISION_RTL_PATCH) $(FINAL_REVISION_DIR)/rtl.stamp

FINAL_FLOW_SYNTH     := $(FINAL_FLOW_RESULTS)/1_synth.v
FINAL_FLOW_FLOORPLAN := $(FINAL_FLOW_RESULTS)/2_floorplan.odb
FINAL_FLOW_PLACE     := $(FINAL_FLOW_RESULTS)/3_place.odb
FINAL_FLOW_CTS       := $(FINAL_FLOW_RESULTS)/4_cts.odb
FINAL_FLOW_GRT       := $(FINAL_FLOW_RESULTS)/5_1_grt.odb
FINAL_FLOW_DRT       := $(FINAL_FLOW_RESULTS)/5_2_route.odb
FINAL_FLOW_ROUTE     := $(FINAL_FLOW_RESULTS)/5_route.odb
FINAL_FLOW_ECO_ROUTE := $(FINAL_FLOW_RESULTS)/5_5_eco_route.odb
FINAL_FLOW_ECO       := $(FINAL_FLOW_RESULTS)/6_1_fill.odb
FINAL_FLOW_FINAL     := $(FINAL_FLOW_RESULTS)/6_final.odb
FINAL_FLOW_GDS       := $(FINAL_FLOW_RESULTS)/6_final.gds

# The thread count is a variable of its own, so that the base stages keep
# their stamps when the final revision runs on fewer cores
FINAL_FLOW_VARIABLES := FLOW_HOME FLOW_CONFIG FINAL_FLOW_CONFIG FINAL_FLOW_CORES FLOW_DONT_USE FLOW_ARGS FLOW_TOOLS

# ------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------

.PHONY: final-synth final-floorplan final-place final-cts final-grt final-route final-eco final-report \
	final-gds final-floorplan-check test-final-floorplan-check

final-synth: $(FINAL_FLOW_SYNTH)
final-floorplan: $(FINAL_FLOW_FLOORPLAN)
final-place: $(FINAL_FLOW_PLACE)
final-cts: $(FINAL_FLOW_CTS)
final-grt: $(FINAL_FLOW_GRT)
final-route: $(FINAL_FLOW_ROUTE)
final-eco: $(FINAL_FLOW_ECO)
final-report: $(FINAL_FLOW_FINAL)
final-gds: $(FINAL_FLOW_GDS)

$(FINAL_FLOW_SYNTH): $(call stamped,$(FINAL_FLOW_SYNTH),$(FINAL_FLOW_RTL_INPUTS) $(FLOW_SDC) $(FLOW_CONFIG) \
		$(FINAL_FLOW_CONFIG),$(FINAL_FLOW_VARIABLES))
	$(ORFS_FINAL) clean_synth
	$(ORFS_FINAL) synth
	cp $(FINAL_FLOW_RESULTS)/1_2_yosys.v $@

# The outline, rows, tracks, pins, macros, taps, blockages and supply grid
# are the base's own objects. The stock first step reads the final netlist
# and swaps in the scan flip-flops exactly as for the base, and
# final_floorplan.tcl moves that netlist into a copy of the base's
# 2_floorplan.odb. The copy is then held to the base before any later stage
# can read it.
$(FINAL_FLOW_FLOORPLAN): $(call stamped,$(FINAL_FLOW_FLOORPLAN),$(FINAL_FLOW_SYNTH) $(FLOORPLAN_ODB) \
		flow/scan_swap.tcl flow/layer_rc.tcl flow/final_floorplan.tcl \
		flow/final_floorplan_check.tcl,$(FINAL_FLOW_VARIABLES))
	rm -f $(FINAL_FLOW_RESULTS)/2_*
	$(ORFS_FINAL) do-2_1_floorplan
	$(ORFS_FINAL) run RUN_SCRIPT=flow/final_floorplan.tcl RUN_LOG_NAME_STEM=2_2_final_floorplan \
		BASE_FLOORPLAN_ODB=$(abspath $(FLOORPLAN_ODB))
	test -f $@
	cp $(FINAL_FLOW_RESULTS)/2_1_floorplan.sdc $(FINAL_FLOW_RESULTS)/2_floorplan.sdc
	$(call final_floorplan_check,$@)

$(FINAL_FLOW_PLACE): $(call stamped,$(FINAL_FLOW_PLACE),$(FINAL_FLOW_FLOORPLAN) $(FINAL_FLOW_CONFIG) \
		flow/final_array_place.tcl flow/post_global_place.tcl flow/scan_stitch.tcl \
		flow/place_report.tcl,$(FINAL_FLOW_VARIABLES))
	$(ORFS_FINAL) do-place

$(FINAL_FLOW_CTS): $(call stamped,$(FINAL_FLOW_CTS),$(FINAL_FLOW_PLACE) $(FLOW_CONFIG) $(FINAL_FLOW_CONFIG) \
		flow/cts_prepare.tcl flow/cts_balance.tcl flow/cts_repair.tcl flow/scan_reorder.tcl \
		flow/stage_summary.tcl,$(FINAL_FLOW_VARIABLES))
	$(ORFS_FINAL) do-cts

$(FINAL_FLOW_GRT): $(call stamped,$(FINAL_FLOW_GRT),$(FINAL_FLOW_CTS) flow/global_route.tcl \
		flow/global_route_report.tcl,$(FINAL_FLOW_VARIABLES))
	$(ORFS_FINAL) do-5_1_grt

# Detailed route on the base's thread count
$(FINAL_FLOW_DRT): $(call stamped,$(FINAL_FLOW_DRT),$(FINAL_FLOW_GRT),$(FINAL_FLOW_VARIABLES) FINAL_ROUTE_CORES)
	mkdir -p $(FLOW_WORK)
	flock $(ROUTE_LOCK) $(ORFS_FINAL) NUM_CORES=$(FINAL_ROUTE_CORES) do-5_2_route

# Filler cells, then the route check, as for the base (flow.mk)
$(FINAL_FLOW_ROUTE): $(call stamped,$(FINAL_FLOW_ROUTE),$(FINAL_FLOW_DRT) flow/route_check.tcl,$(FINAL_FLOW_VARIABLES) \
		FINAL_ROUTE_CORES)
	$(ORFS_FINAL) do-5_3_fillcell
	$(ORFS_FINAL) NUM_CORES=$(FINAL_ROUTE_CORES) run RUN_SCRIPT=flow/route_check.tcl \
		RUN_LOG_NAME_STEM=5_3_route_check ROUTE_CHECK_IN=5_3_fillcell.odb ROUTE_CHECK_OUT=5_route.odb
	$(ORFS_FINAL) do-5_route.sdc
	test -f $@

# The route takes its turn with the base's under the route lock (flow.mk)

# The base's post-route repair, plan and then its application to a fresh
# copy of the routed block. The database is written last.
#
# The final revision's ECO balances the clock as the base's does
# (ECO_CLOCK_ARGS of flow.mk), and splits every net of 16 loads or more
# whose slew exceeds 85% of the limit (eco_split.tcl). In run 20 the
# balance took the final block's clk skew from 71.3 to 51.0 ps at SS and
# every SRAM into its window, but the route again from global route that
# its clock buffer and slew buffer need left net8933 (a BUFx10 driving 122
# loads) at 328.2 ps of slew at FF against 320, where the ECO's extraction
# before that route had read 289 ps (+13%; run 18: 312.1 ps after the
# same route). 85% of 320 ps is 272 ps, below 289.
FINAL_ECO_ARGS := $(ECO_CLOCK_ARGS) ECO_SLEW_SPLIT=0.85 ECO_SPLIT_FANOUT=16
$(FINAL_FLOW_ECO_ROUTE): $(call stamped,$(FINAL_FLOW_ECO_ROUTE),$(FINAL_FLOW_ROUTE) flow/eco.tcl flow/eco_clock.tcl \
		flow/eco_split.tcl flow/eco_route.tcl flow/stage_summary.tcl $(FLOW_SDC) \
		$(FINAL_FLOW_CONFIG),$(FINAL_FLOW_VARIABLES) FINAL_ROUTE_CORES FINAL_ECO_ARGS)
	rm -f $@
	$(ORFS_FINAL) $(FINAL_ECO_ARGS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call eco_lock,$(FINAL_FLOW_RESULTS)/5_4_eco_plan.tcl) $(ORFS_FINAL) NUM_CORES=$(FINAL_ROUTE_CORES) \
		run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	test -f $@

# The route check of a block that the ECO routed again, as for the base
$(FINAL_FLOW_ECO): $(call stamped,$(FINAL_FLOW_ECO),$(FINAL_FLOW_ECO_ROUTE) flow/route_check.tcl,$(FINAL_FLOW_VARIABLES) \
		FINAL_ROUTE_CORES)
	if grep -qv '^swap ' $(FINAL_FLOW_RESULTS)/5_4_eco_plan.tcl; then \
		$(ORFS_FINAL) NUM_CORES=$(FINAL_ROUTE_CORES) run RUN_SCRIPT=flow/route_check.tcl \
			RUN_LOG_NAME_STEM=5_6_eco_route_check ROUTE_CHECK_IN=5_5_eco_route.odb ROUTE_CHECK_OUT=6_1_fill.odb; \
	else \
		cp $(FINAL_FLOW_ECO_ROUTE) $@; \
	fi
	test -f $@

# The final SDC is the ECO's, as for the base. The final block is held to
# the base floorplan once more, as sign-off holds its pins to the base's.
$(FINAL_FLOW_FINAL): $(call stamped,$(FINAL_FLOW_FINAL),$(FINAL_FLOW_ECO) flow/final_prepare.tcl \
		flow/final_report.tcl flow/hold_report.tcl flow/final_floorplan_check.tcl \
		$(FLOW_SDC),$(FINAL_FLOW_VARIABLES))
	cp $(FINAL_FLOW_RESULTS)/6_1_fill.sdc $(FINAL_FLOW_RESULTS)/6_final.sdc
	$(ORFS_FINAL) do-6_report elapsed
	$(ORFS_FINAL) run RUN_SCRIPT=flow/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_func HOLD_MODE=func
	$(ORFS_FINAL) run RUN_SCRIPT=flow/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_shift HOLD_MODE=shift
	$(call final_floorplan_check,$@)

$(FINAL_FLOW_GDS): $(call stamped,$(FINAL_FLOW_GDS),$(FINAL_FLOW_FINAL),$(FINAL_FLOW_VARIABLES))
	$(ORFS_FINAL) do-gds

# ------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------

# $(call final_floorplan_check,DATABASE) compares the database with the
# base's floorplan and fails on any difference
final_floorplan_check = BASE_ODB=$(FLOORPLAN_ODB) CHECK_ODB=$(1) \
	openroad -no_init -no_splash -threads 1 -exit flow/final_floorplan_check.tcl

FINAL_FLOORPLAN_CHECK_ODB ?= $(FINAL_FLOW_FLOORPLAN)

final-floorplan-check: $(FLOORPLAN_ODB) $(FINAL_FLOORPLAN_CHECK_ODB)
	$(call final_floorplan_check,$(FINAL_FLOORPLAN_CHECK_ODB))

# A copy of the final floorplan with one channel pin moved a track north
# must fail on that pin alone
FINAL_FLOORPLAN_BAD := $(FLOW_WORK)/tests/final_pin_moved

test-final-floorplan-check: $(FLOORPLAN_ODB) $(FINAL_FLOW_FLOORPLAN)
	mkdir -p $(FINAL_FLOORPLAN_BAD)
	GOOD_ODB=$(FINAL_FLOW_FLOORPLAN) BAD_ODB=$(FINAL_FLOORPLAN_BAD)/final_pin_moved.odb \
		openroad -no_init -no_splash -threads 1 -exit tests/cases/final_pin_moved.tcl
	@if $(call final_floorplan_check,$(FINAL_FLOORPLAN_BAD)/final_pin_moved.odb) \
		> $(FINAL_FLOORPLAN_BAD)/check.log 2>&1; then \
		echo "final_floorplan_check passed a moved pin"; exit 1; \
	fi
	@grep '^FAIL pin ch_req_valid:' $(FINAL_FLOORPLAN_BAD)/check.log || \
		{ echo "final_floorplan_check failed, but not on ch_req_valid"; exit 1; }
	@if grep '^FAIL' $(FINAL_FLOORPLAN_BAD)/check.log | grep -v '^FAIL pin ch_req_valid:'; then \
		echo "final_floorplan_check failed on more than the moved pin"; exit 1; \
	fi
	@echo "final_floorplan_check rejected the moved pin"
