# ----------------------------------------------------------------------------
# Makefile : test, flow and sign-off targets of Slider-IOAT
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG       := signoff/slider_ioat.toml
FINAL_CONFIG := signoff/slider_ioat_final.toml
PYTHON  ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
THREADS ?= 8

# The stage files named below come from these, so they are read before any
# rule that depends on them
include flow/flow.mk
include scripts/scripts.mk
include model/murphi/model.mk
include tb/bench.mk
include eco/eco.mk
include tb/fault_cases.mk
include views/views.mk
include flow/final.mk

.DEFAULT_GOAL := test
.PHONY: test lock function model-test flow-test own-checks final-own-checks picture signoff \
	signoff-base signoff-final

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command: lock, design, bench and mutants, the reference model's
# own cases, and the flow through global placement with its checks
test: lock model-test function flow-test reset-random multi-hit fault-cases final-double-hit final-array-parity \
	final-array-parity-bad

lock:
	signoff lock

model-test:
	$(PYTHON) model/ioat_model.py --self-test
	$(PYTHON) model/ioat_model.py --self-test --revision final

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

flow-test: place check-floorplan test-floorplan-check early reset-sim test-reset-sim scan-shift test-scan-shift

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own checks of what sign-off does not measure. Utilization is
# judged on the placed base netlist, everything else on the final database
# as well. Each check runs even when one before it fails.
own-checks: $(FINAL_ODB)
	status=0; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_ODB=$(FINAL_ODB) CHECK_UTILIZATION=report || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) scan-shift SCAN_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) clock-report || status=1; \
	exit $$status

# The final revision's own checks, on its synthesized netlist for reset and
# on its final database otherwise. Its simulations get their own work
# folder, so they can run beside the base's.
FINAL_SCRIPTS_WORK := $(SCRIPTS_WORK)/final

final-own-checks: $(FINAL_FLOW_SYNTH) $(FINAL_FLOW_FINAL)
	status=0; \
	$(MAKE) final-floorplan-check FINAL_FLOORPLAN_CHECK_ODB=$(FINAL_FLOW_FINAL) || status=1; \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_ODB=$(FINAL_FLOW_FINAL) CHECK_UTILIZATION=report || status=1; \
	$(MAKE) reset-sim SCRIPTS_WORK=$(FINAL_SCRIPTS_WORK) RESET_NETLIST=$(FINAL_FLOW_SYNTH) || status=1; \
	$(MAKE) scan-shift SCRIPTS_WORK=$(FINAL_SCRIPTS_WORK) SCAN_ODB=$(FINAL_FLOW_FINAL) \
		SCAN_CHAINS=$(FINAL_FLOW_RESULTS)/4_scan_chains.txt || status=1; \
	$(MAKE) clock-report SCRIPTS_WORK=$(FINAL_SCRIPTS_WORK) CLOCK_ODB=$(FINAL_FLOW_FINAL) \
		CLOCK_SPEF=$(FINAL_FLOW_RESULTS)/6_final.spef || status=1; \
	exit $$status

# Views go ahead of the sign-off run, whose rebuilt check compares them with
# the committed ones. A failed step is written to the revision's .failed
# file, the later steps still run, and the target fails at the end. The
# steps stay on separate lines so that make -n prints the sign-off run
# rather than starting it.
signoff_failed = build/signoff/$(1).failed

# The views' timing sessions (one corner and kind each, single-threaded,
# about 1.2 GB) run three at a time, beside the other revision's detailed
# route of 12 threads. In run 26 the base's took 42 minutes on the two jobs
# of make signoff.
VIEWS_JOBS ?= 3

signoff-base: $(FINAL_GDS)
	mkdir -p build/signoff && rm -f $(call signoff_failed,base)
	$(MAKE) -j $(VIEWS_JOBS) views || echo views >> $(call signoff_failed,base)
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/full || \
		echo "signoff run" >> $(call signoff_failed,base)
	$(MAKE) -k own-checks || echo own-checks >> $(call signoff_failed,base)
	@if [ -s $(call signoff_failed,base) ]; then \
		echo "signoff-base failed: $$(paste -sd , $(call signoff_failed,base))"; exit 1; \
	fi

# The final configuration also reads the base's 6_final.odb and the final
# testbench's SRAM model. --record replaces only the rows of its own
# configuration's name in runs/signoff.csv, so the two runs keep theirs.
signoff-final: $(FINAL_FLOW_GDS) $(FINAL_ODB) final-tb
	mkdir -p build/signoff && rm -f $(call signoff_failed,final)
	$(MAKE) -j $(VIEWS_JOBS) views VIEWS_REVISION=final || echo views >> $(call signoff_failed,final)
	signoff run $(FINAL_CONFIG) -j $(THREADS) --record --out build/signoff/final_full || \
		echo "signoff run" >> $(call signoff_failed,final)
	$(MAKE) -k final-own-checks || echo final-own-checks >> $(call signoff_failed,final)
	@if [ -s $(call signoff_failed,final) ]; then \
		echo "signoff-final failed: $$(paste -sd , $(call signoff_failed,final))"; exit 1; \
	fi

# Both revisions side by side, on two jobs unless make was given -j, so the
# final revision's stages to global route run during the base's routes.
# With -k a failure in one revision leaves the other running.
SIGNOFF_JOBS ?= 2

signoff:
	$(MAKE) -k $(if $(filter -j%,$(MAKEFLAGS)),,-j $(SIGNOFF_JOBS)) signoff-base signoff-final

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/layout.png and doc/layout_final.png are generated by this target, from
# the placed base database unless PICTURE_ODB names another:
#   make picture PICTURE_ODB=build/flow/results/asap7/slider_ioat/base/6_final.odb
#   make picture PICTURE_ODB=build/flow/results/asap7/slider_ioat/final/6_final.odb PICTURE_PNG=doc/layout_final.png
PICTURE_ODB ?= $(PLACE_ODB)
PICTURE_PNG ?= doc/layout.png

picture: $(PICTURE_ODB)
	mkdir -p build/picture
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_BOXES=build/picture/boxes.txt \
		openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/picture/boxes.log
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/boxes.txt $(PICTURE_PNG)

