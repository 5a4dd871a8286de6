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
