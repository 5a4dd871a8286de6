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

# The model is written in functional mode, in which the hub runs. Its
# clock-to-output arcs are the late paths, and slider_ioat_<corner>_outputs.txt
# beside it gives the early and late arrival at each output.
define views_liberty_rule
$(VIEWS_OUT)/slider_ioat_$(1).lib: $$(call stamped,$(VIEWS_OUT)/slider_ioat_$(1).lib,$(VIEWS_TIMING_INPUTS),VIEWS_TOOLS)
	$$(call views_timing,$(1),liberty,constraints/slider_ioat_func.sdc,$$@)
endef

# Each mode's SDC as sign-off reads it at that corner. The port budgets
# refer to the register nearest the mean clock arrival, which differs
# between corners.
define views_sdc_rule
$(VIEWS_OUT)/slider_ioat_$(2)_$(1).sdc: $$(call stamped,$(VIEWS_OUT)/slider_ioat_$(2)_$(1).sdc,$(VIEWS_TIMING_INPUTS),VIEWS_TOOLS)
	$$(call views_timing,$(1),sdc,constraints/slider_ioat_$(2).sdc,$$@)
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_spef_rule,$(corner))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty_rule,$(corner))))
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_rule,$(corner),$(mode)))))

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

VIEWS_FILES := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PINS) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/slider_ioat_$(corner).lib $(VIEWS_OUT)/slider_ioat_$(corner).spef \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/slider_ioat_$(mode)_$(corner).sdc))

VIEWS_CHECK = $(PYTHON_EXE) views/check_views.py --work $(VIEWS_WORK) --pin-order flow/pin_order.txt

.PHONY: views check-views test-views-check

views: $(VIEWS_FILES)
	$(VIEWS_CHECK) $(VIEWS_OUT)

check-views:
	$(VIEWS_CHECK) $(VIEWS_OUT)

# Each view in turn is damaged in a copy of the set, whose other files are
# links to the good ones, and the check must fail on that view
VIEWS_DAMAGED := $(VIEWS_WORK)/damaged
VIEWS_DAMAGES := gds lef liberty netlist spef sdc pin_order

test-views-check: $(VIEWS_FILES)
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
