# ------------------------------------------------------------------------
# config.mk : ORFS settings for the flat slider_ioat block
# ------------------------------------------------------------------------

export DESIGN_NAME     = slider_ioat
export DESIGN_NICKNAME = slider_ioat
export PLATFORM        = asap7

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = constraints/slider_ioat_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ORFS looks for the period only in SDC_FILE, which sources its clocks
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map at the slow corner. The first Vt gives flip-flops and clock buffers.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Adders go to ABC rather than to the kit's slow full-adder cells. State
# machines keep the RTL's encoding and register names (-nofsm), so that
# sign-off's rtl check pairs every register with the RTL's.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -nofsm

# ------------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------------

export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/layer_rc.tcl

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# L in a 199.80 um box (specification section 14), north-east quarter cut
# away, core 2.16 um inside every edge
export DIE_AREA  = 0 0  199.80 0  199.80 99.90  99.90 99.90  99.90 199.80  0 199.80
export CORE_AREA = 2.16 2.16  197.64 2.16  197.64 97.74  97.74 97.74  97.74 197.64  2.16 197.64

export POST_FLOORPLAN_TCL   = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(DESIGN_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/pins.tcl
export PIN_ORDER_FILE       = $(DESIGN_DIR)/pin_order.txt
export TAPCELL_TCL          = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL              = $(DESIGN_DIR)/pdn.tcl

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/post_global_place.tcl
export SCAN_CHAINS_FILE       = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/place_report.tcl

# The stock metrics take minutes a stage; place_report.tcl replaces them
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL, after the SDC is read again against
# the built tree
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Obstruction-aware placement pushes the H-tree's branch points off the
# 84 um tall macros to their south ends, 100 um from the north strip they
# serve. Without it they land on a macro and are legalized into the channel
# beside it, at most 8 um away.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
	-no_obstruction_aware

# After the tree, leaves whose registers arrive more than this after the
# mean move to an earlier branch, and a clock gate whose registers arrive
# more than this before it gets a buffer stage (cts_balance.tcl). Run 14's
# tree, built with a 40 ps threshold on the leaf buffers' own output, left
# about 100 registers 45 to 52 ps late and the gated branches 30 to 45 ps
# early, 95.3 ps of skew against the 60 ps of specification 10.5.
export CTS_LATE_MARGIN  = 20
export CTS_EARLY_MARGIN = 20

# An SRAM clock buffer whose best net misses its 30 ps lead by more than
# this many ps gets a feed buffer of its own (cts_repair.tcl). Run 25, at
# 10 ps, gave way 7 a feed for an error of 10.2 ps that the post-route ECO
# could have corrected, and left it 36.5 ps ahead on the routed block, over
# the ECO's 35 ps action limit.
export CTS_SRAM_FEED = 12

# Setup read 76 ps worse on the extracted layout than at global route in
# run 10 (the walk-cache access registers), and 41 ps worse in run 13, so
# repair after the tree and after global route keeps 30 ps in hand and the
# post-route threshold swap (eco.tcl) takes the rest. Hold fell from +10.0
# to +1.6 ps at the fast corner between global route and extraction in
# run 13, so the hold margin is 15 ps.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 30

# Slew read up to 25% over its global-route estimate on the extracted run 13
# block (place7449/A 401.7 ps at SS against the kit's 320 ps, 78 pins over),
# so every repair_design buffers to 25% under the limit
export SLEW_MARGIN = 25

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

# M8 and M9 carry only the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_report.tcl

# The stock arguments with a marker report after every iteration, so that
# the first iterations' markers can be located (run 14: 21,085 after the
# first, half of them on M2)
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# ------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
