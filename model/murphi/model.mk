# ----------------------------------------------------------------------------
# model.mk : Murphi protocol models checked with rumur
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := messages pipeline pipeline_final
MODEL_THREADS := 2
MODEL_TARGETS := $(MODEL_NAMES:%=model-%)

.PHONY: model $(MODEL_TARGETS)

model: $(MODEL_TARGETS)

# Never add -march=native here, because gcc 12 miscompiles the verifier under
# it on some hosts.
$(MODEL_TARGETS): model-%: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { grep -E "failed|violated|deadlock|^Startstate|^Rule" $(MODEL_BUILD)/$*.log; echo "model $* failed"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	@grep -A2 "^State Space Explored" $(MODEL_BUILD)/$*.log | tail -n 1
