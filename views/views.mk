# ------------------------------------------------------------------------
# views.mk : hand-off views of one revision's routed block
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------

# VIEWS_RESULTS may name any folder that holds a revision's 6_final.odb,
# .gds, .spef and .v. A build folder outside the repository also needs its
# own VIEWS_OUT and STAMP_DIR.
VIEWS_REVISION ?= base
VIEWS_RESULTS  ?= $(FLOW_WORK)/results/asap7/slider_ioat/$(VIEWS_REVISION)
VIEWS_OUT      ?= build/views/$(VIEWS_REVISION)
VIEWS_WORK     ?= $(VIEWS_OUT)_work

VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

VIEWS_ODB  := $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF := $(VIEWS_RESULTS)/6_final.spef

VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
VIEWS_TOOLS    = $(eval VIEWS_TOOLS := $$(shell openroad -version))$(VIEWS_TOOLS)

# Every file that the mode SDC sources
VIEWS_SDC_INPUTS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# The final report writes these beside the database
$(VIEWS_SPEF) $(VIEWS_RESULTS)/6_final.v: $(VIEWS_ODB)

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# The cell groups of the flow's corners, at SS, TT or FF. The SRAM has one
# typical view, which serves every corner.
VIEWS_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM

views_libs = $(foreach vt,LVT SLVT,$(VIEWS_KIT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_KIT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(VIEWS_KIT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_KIT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(VIEWS_KIT)/fakeram_256x128.lib

# OpenSTA passes no rising edge through a clock gate whose CLK to GCLK arc
# keeps the kit's when condition while ENA or SE is held at 1, so in shift
# the gated registers would drop out of the mean clock arrival. Run-time
# copies of the sequential libraries leave out that one condition, one for
# each clock gate cell, as sign-off's own copies do.
VIEWS_SEQ_FIX := /timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}

define views_seq_rule
$(VIEWS_WORK)/lib/$(notdir $(1)): $$(call stamped,$(VIEWS_WORK)/lib/$(notdir $(1)),$(1),VIEWS_SEQ_FIX)
	mkdir -p $$(@D)
	sed '$$(VIEWS_SEQ_FIX)' $(1) > $$@
	test $$$$(( $$$$(wc -l < $(1)) - $$$$(wc -l < $$@) )) -eq $$$$(grep -c '^ *cell (ICG' $(1))
endef

$(foreach corner,$(VIEWS_CORNERS),$(foreach vt,LVT SLVT,$(eval $(call views_seq_rule,$(VIEWS_KIT)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))))

# ------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------

VIEWS_GDS     := $(VIEWS_OUT)/slider_ioat.gds
VIEWS_LEF     := $(VIEWS_OUT)/slider_ioat.lef
VIEWS_NETLIST := $(VIEWS_OUT)/slider_ioat.v
VIEWS_PINS    := $(VIEWS_OUT)/slider_ioat_pin_order.txt

$(VIEWS_GDS): $(call stamped,$(VIEWS_GDS),$(VIEWS_RESULTS)/6_final.gds,)
	mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.gds $@

$(VIEWS_NETLIST): $(call stamped,$(VIEWS_NETLIST),$(VIEWS_RESULTS)/6_final.v,)
	mkdir -p $(@D)
	cp $(VIEWS_RESULTS)/6_final.v $@

$(VIEWS_PINS): $(call stamped,$(VIEWS_PINS),flow/pin_order.txt,)
	mkdir -p $(@D)
	cp flow/pin_order.txt $@

$(VIEWS_LEF): $(call stamped,$(VIEWS_LEF),$(VIEWS_ODB) views/abstract.tcl,VIEWS_TOOLS)
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) views/abstract.tcl \
		> $(VIEWS_WORK)/slider_ioat.lef.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/slider_ioat.lef.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------------
# Parasitics and timing views
# ------------------------------------------------------------------------

# The kit has one set of extraction rules, so each corner's SPEF is the
# final report's extraction, as in sign-off
define views_spef_rule
$(VIEWS_OUT)/slider_ioat_$(1).spef: $$(call stamped,$(VIEWS_OUT)/slider_ioat_$(1).spef,$(VIEWS_SPEF),)
	mkdir -p $$(@D)
	cp $(VIEWS_SPEF) $$@
endef

# $(1) corner, $(2) liberty or sdc, $(3) mode SDC, $(4) output
views_timing = mkdir -p $(dir $(4)) $(VIEWS_WORK); \
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIBS="$(call views_libs,$(1))" \
	VIEWS_CORNER=$(1) VIEWS_KIND=$(2) VIEWS_SDC=$(3) VIEWS_OUTPUT=$(4) \
	VIEWS_TIMED=$(VIEWS_WORK)/slider_ioat_$(1).timed \
	$(VIEWS_OPENROAD) views/timing_view.tcl > $(VIEWS_WORK)/$(notdir $(4)).log 2>&1 || \
	{ tail -n 20 $(VIEWS_WORK)/$(notdir $(4)).log; exit 1; }; \
	test -s $(4)

VIEWS_TIMING_INPUTS = $(VIEWS_ODB) $(VIEWS_SPEF) $(call views_libs,$(1)) $(VIEWS_SDC_INPUTS) views/timing_view.tcl

# The models are written in functional mode, in which the hub runs. The
# late model's clock-to-output arcs are the late paths, and the early model
# beside it, which a hub reads as its min library, has the early paths.
# slider_ioat_<corner>_outputs.txt gives both arrivals at each output.
define views_liberty_rule
$(VIEWS_OUT)/slider_ioat_$(1).lib: $$(call stamped,$(VIEWS_OUT)/slider_ioat_$(1).lib,$(VIEWS_TIMING_INPUTS),VIEWS_TOOLS)
	$$(call views_timing,$(1),liberty,constraints/slider_ioat_func.sdc,$$@)

$(VIEWS_OUT)/slider_ioat_$(1)_early.lib: $(VIEWS_OUT)/slider_ioat_$(1).lib
endef

# Each mode's SDC as sign-off reads it at that corner. The port budgets
# refer to the register nearest the mean clock arrival, which differs
# between corners.
define views_sdc_rule
$(VIEWS_OUT)/slider_ioat_$(2)_$(1).sdc: $$(call stamped,$(VIEWS_OUT)/slider_ioat_$(2)_$(1).sdc,$(VIEWS_TIMING_INPUTS),VIEWS_TOOLS)
	$$(call views_timing,$(1),sdc,constraints/slider_ioat_$(2).sdc,$$@)
endef

# ------------------------------------------------------------------------
# Models against the block
# ------------------------------------------------------------------------

# The block's worst setup and hold slack at each port, with the functional
# SDC read as the models are written
define views_slacks_rule
$(VIEWS_WORK)/slider_ioat_$(1).slacks: $$(call stamped,$(VIEWS_WORK)/slider_ioat_$(1).slacks,$(VIEWS_ODB) $(VIEWS_SPEF) $(call views_libs,$(1)) $(VIEWS_SDC_INPUTS) views/block_slacks.tcl,VIEWS_TOOLS)
	mkdir -p $$(@D)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIBS="$(call views_libs,$(1))" VIEWS_CORNER=$(1) \
		VIEWS_SDC=constraints/slider_ioat_func.sdc VIEWS_OUTPUT=$$@ \
		$(VIEWS_OPENROAD) views/block_slacks.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	test -s $$@
endef

VIEWS_SLACKS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/slider_ioat_$(corner).slacks)

# $(1) view folder, $(2) corner, $(3) report folder. The same SDC on a top
# that holds the late and early model, against the block's slacks; a model
# slack over 5 ps above the block's fails.
views_check_models = mkdir -p $(3); \
	VIEWS_LIBS="$(call views_libs,$(2))" VIEWS_MODEL=$(1)/slider_ioat_$(2).lib \
	VIEWS_EARLY_MODEL=$(1)/slider_ioat_$(2)_early.lib VIEWS_NETLIST=$(1)/slider_ioat.v \
	VIEWS_SDC=constraints/slider_ioat_func.sdc VIEWS_SLACKS=$(VIEWS_WORK)/slider_ioat_$(2).slacks \
	VIEWS_CORNER=$(2) VIEWS_OUTPUT=$(3)/slider_ioat_$(2).models \
	sta -no_init -no_splash -exit views/check_models.tcl > $(3)/slider_ioat_$(2).models.log 2>&1; \
	result=$$?; \
	grep -E '^(models|PASS|FAIL) ' $(3)/slider_ioat_$(2).models.log || tail -n 20 $(3)/slider_ioat_$(2).models.log; \
	test $$result -eq 0

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_slacks_rule,$(corner))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_spef_rule,$(corner))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_rule,$(corner))))
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(corner),$(mode)))))

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

VIEWS_FILES := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PINS) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/slider_ioat_$(corner).lib $(VIEWS_OUT)/slider_ioat_$(corner)_early.lib \
		$(VIEWS_OUT)/slider_ioat_$(corner).spef $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/slider_ioat_$(mode)_$(corner).sdc))

VIEWS_CHECK = $(PYTHON_EXE) views/check_views.py --work $(VIEWS_WORK) --pin-order flow/pin_order.txt

.PHONY: views check-views check-models test-views-check

# Both checks run, and either fails the target
views: $(VIEWS_FILES) $(VIEWS_SLACKS)
	@status=0; \
	$(VIEWS_CHECK) $(VIEWS_OUT) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
		{ $(call views_check_models,$(VIEWS_OUT),$${corner},$(VIEWS_WORK)/models); } || status=1; \
	done; \
	exit $$status

check-views:
	$(VIEWS_CHECK) $(VIEWS_OUT)

check-models: $(VIEWS_FILES) $(VIEWS_SLACKS)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		{ $(call views_check_models,$(VIEWS_OUT),$${corner},$(VIEWS_WORK)/models); } || status=1; \
	done; \
	exit $$status

# Each view in turn is damaged in a copy of the set, whose other files are
# links to the good ones, and the check must fail on that view. Last, the
# SS model's clock-to-output at mem_arvalid is cut by 20 ps, and the models'
# check must fail on its setup there.
VIEWS_DAMAGED := $(VIEWS_WORK)/damaged
VIEWS_DAMAGES := gds lef liberty netlist spef sdc pin_order

test-views-check: $(VIEWS_FILES) $(VIEWS_SLACKS)
	@status=0; \
	for view in $(VIEWS_DAMAGES); do \
		rm -rf $(VIEWS_DAMAGED)/$$view; \
		$(PYTHON_EXE) tests/cases/damage_views.py $$view $(VIEWS_OUT) $(VIEWS_DAMAGED)/$$view || { status=1; continue; }; \
		if $(VIEWS_CHECK) $(VIEWS_DAMAGED)/$$view --only $$view > $(VIEWS_DAMAGED)/$$view.log 2>&1; then \
			echo "check_views passed a damaged $$view view"; status=1; \
		elif grep "^FAIL $$view" $(VIEWS_DAMAGED)/$$view.log; then \
			echo "check_views rejected the damaged $$view view"; \
		else \
			echo "check_views failed, but not on the $$view view"; status=1; \
		fi; \
	done; \
	rm -rf $(VIEWS_DAMAGED)/model; \
	if ! $(PYTHON_EXE) tests/cases/damage_views.py model $(VIEWS_OUT) $(VIEWS_DAMAGED)/model; then \
		status=1; \
	elif { $(call views_check_models,$(VIEWS_DAMAGED)/model,SS,$(VIEWS_DAMAGED)/model_check); } \
			> $(VIEWS_DAMAGED)/model.log 2>&1; then \
		echo "check_models passed a damaged model"; status=1; \
	elif grep "^FAIL models SS: setup at mem_arvalid:" $(VIEWS_DAMAGED)/model.log; then \
		echo "check_models rejected the damaged model"; \
	else \
		echo "check_models failed, but not on the damaged arc"; status=1; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------
# Abstract outline
# ------------------------------------------------------------------------

# The check reads the abstract back with the kit's technology LEF, to which
# it adds the OVERLAP layer, and compares it with the routed die polygon
VIEWS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_CHECK    += --odb $(VIEWS_ODB) --tech-lef $(VIEWS_TECH_LEF)

# An abstract with the notch obstructed on M5, and one whose OVERLAP
# outline is the bounding box, must each fail the outline check
.PHONY: test-views-outline

test-views-check: test-views-outline

test-views-outline: $(VIEWS_LEF)
	@status=0; \
	for damage in lef-notch lef-box; do \
		case $$damage in lef-notch) reason="in the notch";; lef-box) reason="not the routed block's die polygon";; esac; \
		rm -rf $(VIEWS_DAMAGED)/$$damage; \
		$(PYTHON_EXE) tests/cases/damage_views.py $$damage $(VIEWS_OUT) $(VIEWS_DAMAGED)/$$damage || { status=1; continue; }; \
		if $(VIEWS_CHECK) $(VIEWS_DAMAGED)/$$damage --only lef > $(VIEWS_DAMAGED)/$$damage.log 2>&1; then \
			echo "check_views passed the damaged abstract $$damage"; status=1; \
		elif grep "^FAIL lef outline: .*$$reason" $(VIEWS_DAMAGED)/$$damage.log; then \
			echo "check_views rejected the damaged abstract $$damage"; \
		else \
			echo "check_views failed on $$damage, but not for being $$reason"; status=1; \
		fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------
# Hub placement probe
# ------------------------------------------------------------------------

# Not a check of the block: it records what OpenROAD's detailed placement
# makes of the OVERLAP outline in a small hub beside the router
VIEWS_CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
NOTCH_WORK     := $(VIEWS_WORK)/notch_placement
NOTCH_RUNS     := router:overlap shifted:overlap cell:overlap cell:plain arm:overlap

.PHONY: notch-placement

notch-placement: $(VIEWS_LEF)
	@mkdir -p $(NOTCH_WORK); status=0; \
	for run in $(NOTCH_RUNS); do \
		scene=$${run%:*}; outline=$${run#*:}; log=$(NOTCH_WORK)/$${scene}_$$outline.log; \
		NOTCH_SCENE=$$scene NOTCH_OUTLINE=$$outline NOTCH_ABSTRACT=$(VIEWS_LEF) NOTCH_WORK=$(NOTCH_WORK) \
			NOTCH_TECH_LEF=$(VIEWS_TECH_LEF) NOTCH_CELL_LEF=$(VIEWS_CELL_LEF) \
			$(VIEWS_OPENROAD) tests/cases/notch_placement.tcl > $$log 2>&1 || status=1; \
		echo "$$scene, $$outline outline:"; \
		grep -E '^PROBE|^\[(WARNING|ERROR) (DPL|ODB)|^ [a-z_]+( \(|$$)' $$log | sed 's/^/    /'; \
		grep -q '^PROBE check_placement' $$log || { echo "    no placement check in $$log"; status=1; }; \
	done; \
	exit $$status
