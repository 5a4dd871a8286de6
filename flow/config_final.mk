# ------------------------------------------------------------------------
# config_final.mk : ORFS settings for the final revision
# ------------------------------------------------------------------------

include flow/config.mk

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

# The patched copy that make final-rtl writes
FINAL_REVISION_DIR ?= build/final
export VERILOG_FILES = $(sort $(wildcard $(FINAL_REVISION_DIR)/rtl/*.sv))

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/final_array_place.tcl
