# ------------------------------------------------------------------------
# flow.mk : make targets from synthesis to GDS
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= build/flow
FLOW_CONFIG  ?= flow/config.mk
# Runs repeat exactly only at a fixed thread count
FLOW_CORES   := 8
# Detailed routing is over half the run: 2 h 37 min at 8 threads in run
# 14. It gets 12, pinned like the rest.
ROUTE_CORES  := 12
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/slider_ioat/base

# The platform's own list is replaced on the command line, where it must be
# given whole. DFFHQx4 has no scan twin, so Yosys must not map to it, and
# flip-flops stay on LVT when repair swaps Vt.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* \
	DFF*_ASAP7_75t_SL

# do-floorplan and do-place hand several steps to one ORFS make as goals,
# which make -j would start together, so ORFS always runs with -j1
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := $(wildcard constraints/*.sdc)

SYNTH_NETLIST := $(FLOW_RESULTS)/1_synth.v
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_ODB     := $(FLOW_RESULTS)/3_place.odb
CTS_ODB       := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB       := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_DRT_ODB := $(FLOW_RESULTS)/5_2_route.odb
ROUTE_ODB     := $(FLOW_RESULTS)/5_route.odb
ECO_ROUTE_ODB := $(FLOW_RESULTS)/5_5_eco_route.odb
ECO_ODB       := $(FLOW_RESULTS)/6_1_fill.odb
FINAL_ODB     := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds

# Everything besides the input files that can change a stage's result.
# The tool versions and a sum over the ORFS scripts are read once, and only
# when a stage is checked.
FLOW_VARIABLES := FLOW_HOME FLOW_CONFIG FLOW_CORES ROUTE_CORES FLOW_DONT_USE FLOW_ARGS FLOW_TOOLS

FLOW_TOOLS = $(eval FLOW_TOOLS := $$(shell openroad -version; yosys -V; klayout -v; \
	cat $(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.*) | sha1sum | cut -d " " -f 1))$(FLOW_TOOLS)

# ------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------

# $(call stamped,OUTPUT,INPUTS,VARIABLES) on a rule's prerequisite line
# runs the rule again when the content of an input or the value of a named
# variable has changed since its last run, or when a stamped input is
# rebuilt. Once an output has its stamp, dates are not compared, so a
# copied build folder stays current. OUTPUT is deleted before the recipe and after a failed one, so
# a failed run leaves nothing to be taken as current. A changed recipe
# alone is not seen: delete the output's stamp.

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PHONY: stamp-force stamps

STAMP_DIR ?= build/stamps

stamp_file  = $(STAMP_DIR)/$(patsubst build/%,%,$(1)).sum
stamp_quote = '$(subst ','\'',$(1))'
stamp_sums  = { $(if $(STAMP_INPUTS.$(1)),sha1sum $(STAMP_INPUTS.$(1)) &&) printf '%s\n' \
	$(foreach name,$(STAMP_VARIABLES.$(1)),$(call stamp_quote,$(name)=$($(name)))); }

stamped = $(eval $(call stamp_rule,$(1),$(2),$(3)))$$(if $$(call stamp_stale,$(1)),$(call stamp_file,$(1))) | $(2)

define stamp_rule
STAMPED += $(1)
STAMP_INPUTS.$(1)    := $(2)
STAMP_VARIABLES.$(1) := $(3)

$(call stamp_file,$(1)): stamp-force | $(2)
	@mkdir -p $$(@D)
	$$(call stamp_sums,$(1)) > $$@.new && mv $$@.new $$@
	rm -f $(1)
endef

# Decided once for each output, by the first rule that asks
stamp_stale = $(if $(filter undefined,$(origin STAMP_STALE.$(1))),$(eval STAMP_STALE.$(1) := $$(call stamp_check,$(1))))$(STAMP_STALE.$(1))

# An output made before the stamps, without one of its own, is judged by
# dates as it was until it is rebuilt or `make stamps` records it
stamp_check = $(or $(strip $(foreach input,$(filter $(STAMPED),$(STAMP_INPUTS.$(1))),$(call stamp_stale,$(input)))),$(shell \
	if [ -e $(call stamp_file,$(1)) ]; then $(call stamp_sums,$(1)) 2> /dev/null | cmp -s - $(call stamp_file,$(1)); \
	else [ -z "$$(find $(STAMP_INPUTS.$(1)) -newer $(1) 2> /dev/null)" ]; fi && test -e $(1) || echo changed))

# For a build folder made before the stamps: the present inputs are
# recorded for every output found, and nothing runs. Use it only where
# those outputs are known to come from the present sources.
stamps:
	$(foreach output,$(wildcard $(STAMPED)),$(call stamp_adopt,$(output)))

define stamp_adopt
@mkdir -p $(dir $(call stamp_file,$(1)))
$(call stamp_sums,$(1)) > $(call stamp_file,$(1))

endef

stamp-force:

# ------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route eco final gds early check-floorplan test-floorplan-check

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
final: $(FINAL_ODB) $(FINAL_GDS)
gds: $(FINAL_GDS)

$(SYNTH_NETLIST): $(call stamped,$(SYNTH_NETLIST),$(FLOW_RTL) $(FLOW_SDC) $(FLOW_CONFIG),$(FLOW_VARIABLES))
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

$(FLOORPLAN_ODB): $(call stamped,$(FLOORPLAN_ODB),$(SYNTH_NETLIST) flow/scan_swap.tcl flow/pins.tcl \
		flow/pin_order.txt flow/macro_place.tcl flow/macro_pin_access.tcl flow/tapcell.tcl \
		flow/pdn.tcl flow/layer_rc.tcl,$(FLOW_VARIABLES))
	$(ORFS) do-floorplan

$(PLACE_ODB): $(call stamped,$(PLACE_ODB),$(FLOORPLAN_ODB) flow/post_global_place.tcl flow/scan_stitch.tcl \
		flow/place_report.tcl,$(FLOW_VARIABLES))
	$(ORFS) do-place

$(CTS_ODB): $(call stamped,$(CTS_ODB),$(PLACE_ODB) $(FLOW_CONFIG) flow/cts_prepare.tcl flow/cts_balance.tcl \
		flow/cts_repair.tcl flow/scan_reorder.tcl flow/stage_summary.tcl,$(FLOW_VARIABLES))
	$(ORFS) do-cts

# The scan inputs' registers are repaired with this much more hold margin
# (global_route.tcl, specification 11.3). The final revision leaves it
# unset: on its extracted block in run 26 the scan inputs' worst hold was
# +4.0 ps, above the ECO's 1 ps target.
INPUT_HOLD_MARGIN := 25
$(GRT_ODB): $(call stamped,$(GRT_ODB),$(CTS_ODB) flow/global_route.tcl flow/global_route_report.tcl,$(FLOW_VARIABLES) \
		INPUT_HOLD_MARGIN)
	$(ORFS) INPUT_HOLD_MARGIN=$(INPUT_HOLD_MARGIN) do-5_1_grt

# A detailed route holds about 23 GB of the machine's 47, and there is no
# swap, so each detailed route of either revision runs under this lock and
# they take turns. An ECO route takes it only when its plan has new cells
# (eco_lock), since a plan of swaps alone keeps the routed block's wires.
ROUTE_LOCK := $(FLOW_WORK)/route.lock
eco_lock = $$(grep -qv '^swap ' $(1) && echo flock $(ROUTE_LOCK))

# Detailed route
$(ROUTE_DRT_ODB): $(call stamped,$(ROUTE_DRT_ODB),$(GRT_ODB),$(FLOW_VARIABLES))
	mkdir -p $(FLOW_WORK)
	flock $(ROUTE_LOCK) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route

# Filler cells, then the route check (route_check.tcl), which writes
# 5_route.odb in place of the stock copy of 5_3_fillcell.odb. It runs
# outside the route lock: its route again holds only the nets at a marker.
$(ROUTE_ODB): $(call stamped,$(ROUTE_ODB),$(ROUTE_DRT_ODB) flow/route_check.tcl,$(FLOW_VARIABLES))
	$(ORFS) do-5_3_fillcell
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/route_check.tcl \
		RUN_LOG_NAME_STEM=5_3_route_check ROUTE_CHECK_IN=5_3_fillcell.odb ROUTE_CHECK_OUT=5_route.odb
	$(ORFS) do-5_route.sdc
	test -f $@

# Post-route repair on the extracted block (eco.tcl): threshold swaps for
# setup and slew, and a delay cell on each endpoint under the hold target.
# eco_route.tcl applies that plan to a fresh copy of the routed block,
# legalizes the new cells alone and routes again, and writes
# 5_5_eco_route.odb. The route check then writes 6_1_fill.odb in place of
# the stock fill step, which the kit's lack of metal fill makes a copy. The
# final report and GDS come from the repaired block. Each database is
# written last, so its presence means its scripts ended.
#
# The ECO first balances the clock again on the extracted block
# (eco_clock.tcl): SLVT twins for buffers on the latest flip-flops' clock
# paths until clk spreads over at most ECO_CLOCK_SKEW ps at SS; for an SRAM
# clock pin more than 35 ps ahead of the flip-flops' mean at SS or FF, a
# buffer that brings the worse corner nearest ECO_SRAM_LEAD ps ahead (the
# window's centre), and for one less than 5 ps ahead at either corner the
# SLVT twin of its driver. Run 18 read 74.4 ps of clk skew at SS in the
# base and 72.1 ps in the final revision, against 60 ps (specification
# 10.5); the tree stage balances on placement estimates, which missed the
# extracted arrivals by 7 ps (one standard deviation) and up to 34 ps. The
# target leaves 10 ps for a route again from global route, which moved the
# final revision's register arrivals in run 18 by at most 7 ps. The driver
# of a clock pin over ECO_CLOCK_SLEW ps at TT gets its SLVT twin, so the
# ECO loads the typical corner beside the slow and fast ones. The final
# revision's ECO adds a split of wide nets near their slew limit
# (final.mk).
ECO_CLOCK_ARGS := ECO_CLOCK_SKEW=50 ECO_SRAM_LEAD=20 ECO_CLOCK_SLEW=55 CORNERS="slow typical fast"
$(ECO_ROUTE_ODB): $(call stamped,$(ECO_ROUTE_ODB),$(ROUTE_ODB) flow/eco.tcl flow/eco_clock.tcl flow/eco_split.tcl \
		flow/eco_route.tcl flow/stage_summary.tcl \
		$(FLOW_SDC),$(FLOW_VARIABLES) ECO_CLOCK_ARGS)
	rm -f $@
	$(ORFS) $(ECO_CLOCK_ARGS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call eco_lock,$(FLOW_RESULTS)/5_4_eco_plan.tcl) $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/eco_route.tcl \
		RUN_LOG_NAME_STEM=5_5_eco_route
	test -f $@

# A block that the ECO routed again goes through the route check. A plan of
# swaps alone keeps the checked wires of 5_route.odb, and its block is
# copied.
$(ECO_ODB): $(call stamped,$(ECO_ODB),$(ECO_ROUTE_ODB) flow/route_check.tcl,$(FLOW_VARIABLES))
	if grep -qv '^swap ' $(FLOW_RESULTS)/5_4_eco_plan.tcl; then \
		$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=flow/route_check.tcl \
			RUN_LOG_NAME_STEM=5_6_eco_route_check ROUTE_CHECK_IN=5_5_eco_route.odb ROUTE_CHECK_OUT=6_1_fill.odb; \
	else \
		cp $(ECO_ROUTE_ODB) $@; \
	fi
	test -f $@

# The final SDC is the ECO's, whose port budgets count from the reference
# register chosen on the extracted block. Hold is then reported in each
# sign-off mode, and a negative slack stops the flow.
$(FINAL_ODB): $(call stamped,$(FINAL_ODB),$(ECO_ODB) flow/final_prepare.tcl flow/final_report.tcl \
		flow/hold_report.tcl $(FLOW_SDC),$(FLOW_VARIABLES))
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) do-6_report elapsed
	$(ORFS) run RUN_SCRIPT=flow/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_func HOLD_MODE=func
	$(ORFS) run RUN_SCRIPT=flow/hold_report.tcl RUN_LOG_NAME_STEM=6_hold_shift HOLD_MODE=shift

# Streamed from the DEF that the final report writes beside the database
$(FINAL_GDS): $(call stamped,$(FINAL_GDS),$(FINAL_ODB),$(FLOW_VARIABLES))
	$(ORFS) do-gds

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

early: $(PLACE_ODB)
	signoff run signoff/slider_ioat.toml --early $(PLACE_ODB)

CHECK_FLOORPLAN = FLOW_CONFIG=$(FLOW_CONFIG) PIN_ORDER_FILE=flow/pin_order.txt \
	openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

# CHECK_FLOORPLAN_ODB=$(FINAL_ODB) CHECK_UTILIZATION=report checks the routed
# block, whose utilization includes the tree and repair buffers
CHECK_FLOORPLAN_ODB ?= $(PLACE_ODB)
CHECK_UTILIZATION   ?= judge

check-floorplan: $(CHECK_FLOORPLAN_ODB)
	CHECK_ODB=$(CHECK_FLOORPLAN_ODB) CHECK_UTILIZATION=$(CHECK_UTILIZATION) $(CHECK_FLOORPLAN)

# A copy of the placed database with one TLB way moved into the notch must
# fail the check.
test-floorplan-check: $(PLACE_ODB)
	mkdir -p $(FLOW_WORK)/tests
	GOOD_ODB=$(PLACE_ODB) BAD_ODB=$(FLOW_WORK)/tests/macro_in_notch.odb \
		openroad -no_init -no_splash -exit tests/cases/macro_in_notch.tcl
	@if CHECK_ODB=$(FLOW_WORK)/tests/macro_in_notch.odb $(CHECK_FLOORPLAN) \
		> $(FLOW_WORK)/tests/macro_in_notch.log 2>&1; then \
		echo "check_floorplan passed a macro in the notch"; exit 1; \
	fi
	@grep '^FAIL notch' $(FLOW_WORK)/tests/macro_in_notch.log || \
		{ echo "check_floorplan failed, but not on the notch"; exit 1; }
	@echo "check_floorplan rejected a macro in the notch"

# ------------------------------------------------------------------------
# Route check's own test
# ------------------------------------------------------------------------

# A copy of a routed block with one M4 wire added 12 nm from another net's
# (tests/cases/route_check_damage.tcl) must fail the route check without
# its repair, on markers of the two nets; with the repair it must pass, and
# the repaired block must pass the check again. Outside CI: it needs a
# routed block, and the three runs take about as long as three checks.
ROUTE_CHECK_TEST_ODB  ?= $(ROUTE_ODB)
ROUTE_CHECK_TEST_WORK := $(FLOW_WORK)/tests/route_check
ROUTE_CHECK_ENV = RESULTS_DIR=$(abspath $(ROUTE_CHECK_TEST_WORK)) REPORTS_DIR=$(abspath $(ROUTE_CHECK_TEST_WORK)) \
	DETAILED_ROUTE_ARGS="$(shell sed -n 's/^export DETAILED_ROUTE_ARGS *= *//p' $(FLOW_CONFIG))"
ROUTE_CHECK_RUN = openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/route_check.tcl

.PHONY: test-route-check

test-route-check: $(ROUTE_CHECK_TEST_ODB)
	rm -rf $(ROUTE_CHECK_TEST_WORK) && mkdir -p $(ROUTE_CHECK_TEST_WORK)
	DAMAGE_IN=$(ROUTE_CHECK_TEST_ODB) DAMAGE_OUT=$(ROUTE_CHECK_TEST_WORK)/damaged.odb \
		openroad -no_init -no_splash -exit tests/cases/route_check_damage.tcl \
		> $(ROUTE_CHECK_TEST_WORK)/damage.log 2>&1
	grep '^DAMAGE ' $(ROUTE_CHECK_TEST_WORK)/damage.log
	@if $(ROUTE_CHECK_ENV) ROUTE_CHECK_IN=damaged.odb ROUTE_CHECK_OUT=unrepaired.odb ROUTE_CHECK_NO_REPAIR=1 \
		$(ROUTE_CHECK_RUN) > $(ROUTE_CHECK_TEST_WORK)/unrepaired.log 2>&1; then \
		echo "the route check passed the damaged block"; exit 1; \
	fi
	@victim=$$(sed -n 's/^DAMAGE victim \([^ ]*\) aggressor \([^ ]*\) .*/\1/p' $(ROUTE_CHECK_TEST_WORK)/damage.log); \
	aggressor=$$(sed -n 's/^DAMAGE victim \([^ ]*\) aggressor \([^ ]*\) .*/\2/p' $(ROUTE_CHECK_TEST_WORK)/damage.log); \
	grep -F "stands: " $(ROUTE_CHECK_TEST_WORK)/unrepaired_markers.rpt | grep -F "net:$$victim" | \
		grep -F "net:$$aggressor" > /dev/null || \
		{ echo "the route check failed, but not on a marker of $$victim and $$aggressor"; exit 1; }
	@echo "the route check rejected the damaged block without its repair"
	$(ROUTE_CHECK_ENV) ROUTE_CHECK_IN=damaged.odb ROUTE_CHECK_OUT=repaired.odb \
		$(ROUTE_CHECK_RUN) > $(ROUTE_CHECK_TEST_WORK)/repaired.log 2>&1
	$(ROUTE_CHECK_ENV) ROUTE_CHECK_IN=repaired.odb ROUTE_CHECK_OUT=rechecked.odb ROUTE_CHECK_NO_REPAIR=1 \
		$(ROUTE_CHECK_RUN) > $(ROUTE_CHECK_TEST_WORK)/rechecked.log 2>&1
	grep -E 'FLW-11(05|08|12)' $(ROUTE_CHECK_TEST_WORK)/repaired.log $(ROUTE_CHECK_TEST_WORK)/rechecked.log
	@echo "the route check repaired the damaged block, and the repaired block passed it again"
