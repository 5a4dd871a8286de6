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

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# A flip-flop more than 20 um from its leaf buffer joins a split buffer of
# the same parent net within this many um of it (cts_repair.tcl). Run 17c
# read 61.4 ps of clock slew at TT on two walker table registers 39 um from
# their leaf buffer and 1 um from such a split buffer. The base revision
# leaves it unset.
export CTS_SPLIT_JOIN = 10

# Its SRAM clocks met the lead in run 23 without feed buffers
export CTS_SRAM_FEED =
