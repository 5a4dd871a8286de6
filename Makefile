# ----------------------------------------------------------------------------
# Makefile : test, flow and sign-off targets of Slider-IOAT
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/slider_ioat.toml
PYTHON  ?= python3
THREADS ?= 8

.PHONY: test lock function model-test flow-test signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command: lock, design, bench and mutants, the reference model's
# own cases, and the flow through global placement with its checks
test: lock model-test function flow-test

lock:
	signoff lock

model-test:
	$(PYTHON) model/ioat_model.py --self-test

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function

flow-test: place check-floorplan test-floorplan-check early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff:
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/full

include flow/flow.mk
include model/murphi/model.mk
