# ------------------------------------------------------------------------
# bench.mk : random-start and multiple-hit runs of the testbench
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------

BENCH_WORK ?= build/bench
BENCH_JOBS ?= 4
BENCH_RTL  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SRAM := $(BENCH_WORK)/fakeram_256x128_model.v
BENCH_BIN  := $(BENCH_WORK)/obj/bench

# The sign-off bench's Verilator options. The C++ is compiled at -O0, about
# a minute on four jobs against six at -O1, for runs of one to two seconds.
BENCH_VERILATOR := verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--x-initial unique --x-assign unique --cc --main --exe --prefix Vbench -o bench

# The SRAM model with the double-bit store error of the multiple-hit run
$(BENCH_SRAM): tb/fakeram_256x128_model.v tests/cases/sram_flip_pair.patch
	mkdir -p $(@D)
	cp tb/fakeram_256x128_model.v $@
	patch -s --no-backup-if-mismatch $@ tests/cases/sram_flip_pair.patch

$(BENCH_BIN): $(BENCH_SRAM) tests/cases/icg_model.sv $(BENCH_RTL) tb/slider_ioat_tb.sv tb/bench.mk
	rm -rf $(BENCH_WORK)/obj
	$(BENCH_VERILATOR) --top-module slider_ioat_tb --Mdir $(BENCH_WORK)/obj \
		$(BENCH_SRAM) tests/cases/icg_model.sv $(BENCH_RTL) tb/slider_ioat_tb.sv \
		> $(BENCH_WORK)/verilate.log 2>&1 || { tail -20 $(BENCH_WORK)/verilate.log; exit 1; }
	$(MAKE) -s -j $(BENCH_JOBS) -C $(BENCH_WORK)/obj -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(BENCH_WORK)/compile.log 2>&1 || { tail -20 $(BENCH_WORK)/compile.log; exit 1; }

# $(1) log. A run passes as in sign-off: it prints BENCH PASS, and neither
# BENCH FAIL nor a simulator error.
bench_passed = grep -q '^BENCH PASS' $(1) && ! grep -q -e '^BENCH FAIL' -e '%Error' $(1)

.PHONY: reset-random multi-hit

# ------------------------------------------------------------------------
# Resets from a random start
# ------------------------------------------------------------------------

# Every register, SRAM word and reset synchronizer starts random. Seeds 8,
# 10, 21, 22 and 35 start with the synchronized resets released, which made
# an RTL assertion fail at the first edge before the bench held the
# assertions off until reset.
RESET_SEEDS ?= 1 2 3 8 10 21 22 35

reset-random: $(BENCH_BIN)
	@status=0; \
	for seed in $(RESET_SEEDS); do \
		for run in resets reset_ring; do \
			log=$(BENCH_WORK)/$$run.seed$$seed.log; \
			$(BENCH_BIN) +verilator+seed+$$seed +verilator+rand+reset+2 +test=$$run +period_ns=1 \
				> $$log 2>&1; \
			if $(call bench_passed,$$log); then \
				echo "PASS $$run seed $$seed"; \
			else \
				echo "FAIL $$run seed $$seed: $$(grep -m 1 -e '%Error' -e '^ERROR' -e '^BENCH FAIL' $$log)"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------
# Multiple hit
# ------------------------------------------------------------------------

# The errors run with a duplicate entry planted through the SRAM model. The
# lookup's assertion that no two ways hit must fail once for each of the
# two requests that meet the duplicate, and nothing else may fail, so the
# run goes on past assertion errors.
MULTIHIT_LINE = $(shell grep -n 'assert (!(r_lookup && hit_multiple));' rtl/ioat_lookup.sv | cut -d: -f1)
MULTIHIT_LOG  := $(BENCH_WORK)/multi_hit.log

multi-hit: $(BENCH_BIN)
	@test -n "$(MULTIHIT_LINE)" || { echo "FAIL multi-hit: no multiple-hit assertion in ioat_lookup.sv"; exit 1; }
	@$(BENCH_BIN) +test=errors +sram_flip_pair=17 +verilator+error+limit+100 +period_ns=1 > $(MULTIHIT_LOG) 2>&1; \
	verdict=$$(grep -m 1 '^BENCH' $(MULTIHIT_LOG)); \
	multiple=$$(grep -c 'ioat_lookup.sv:$(MULTIHIT_LINE): Assertion failed' $(MULTIHIT_LOG)); \
	failed=$$(grep -c 'Assertion failed' $(MULTIHIT_LOG)); \
	if [ "$$verdict" = "BENCH PASS" ] && [ "$$multiple" = 2 ] && [ "$$failed" = 2 ]; then \
		echo "PASS multi-hit: status 8, ERROR_LOG bit 6, and the multiple-hit assertion failed twice"; \
	else \
		echo "FAIL multi-hit: '$${verdict:-no verdict}', $$multiple multiple-hit of $$failed assertion failures, expected 2 of 2"; \
		grep -m 5 -e '^ERROR' -e 'Assertion failed' $(MULTIHIT_LOG); \
		exit 1; \
	fi
