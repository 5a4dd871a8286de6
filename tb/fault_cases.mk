# ------------------------------------------------------------------------
# fault_cases.mk : one-line RTL faults that the bench runs must catch
# ------------------------------------------------------------------------

# Copies of each revision's RTL with one line broken (tests/cases/fault_*.patch),
# each of which must fail a named run of its revision's bench with the
# message given below. The final copies are built as the double-hit bench is.
FAULT_WORK       := build/fault_cases
FAULT_CASES      := ring_take_response rresp_reset
FAULT_BASE_BINS  := $(foreach case,$(FAULT_CASES),$(FAULT_WORK)/base/$(case)/obj/bench)
FAULT_FINAL_BINS := $(foreach case,$(FAULT_CASES),$(FAULT_WORK)/final/$(case)/obj/bench)

.PHONY: fault-cases

$(FAULT_BASE_BINS): $(FAULT_WORK)/base/%/obj/bench: tests/cases/fault_%.patch $(BENCH_SRAM) \
		tests/cases/icg_model.sv $(BENCH_RTL) tb/slider_ioat_tb.sv tb/fault_cases.mk
	rm -rf $(FAULT_WORK)/base/$*
	mkdir -p $(FAULT_WORK)/base/$*
	cp -r rtl $(FAULT_WORK)/base/$*/rtl
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-d $(FAULT_WORK)/base/$* < $<
	$(BENCH_VERILATOR) --top-module slider_ioat_tb --Mdir $(FAULT_WORK)/base/$*/obj \
		$(BENCH_SRAM) tests/cases/icg_model.sv $(addprefix $(FAULT_WORK)/base/$*/,$(BENCH_RTL)) \
		tb/slider_ioat_tb.sv > $(FAULT_WORK)/base/$*/verilate.log 2>&1 || \
		{ tail -20 $(FAULT_WORK)/base/$*/verilate.log; exit 1; }
	$(MAKE) -s -j $(BENCH_JOBS) -C $(FAULT_WORK)/base/$*/obj -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(FAULT_WORK)/base/$*/compile.log 2>&1 || { tail -20 $(FAULT_WORK)/base/$*/compile.log; exit 1; }

$(FAULT_FINAL_BINS): $(FAULT_WORK)/final/%/obj/bench: tests/cases/fault_%.patch \
		$(FINAL_REVISION_DIR)/rtl.stamp $(FINAL_REVISION_DIR)/tb.stamp tests/cases/icg_model.sv tb/fault_cases.mk
	rm -rf $(FAULT_WORK)/final/$*
	mkdir -p $(FAULT_WORK)/final/$*
	cp -r $(FINAL_REVISION_DIR)/rtl $(FAULT_WORK)/final/$*/rtl
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-d $(FAULT_WORK)/final/$* < $<
	$(call final_bench_build,$(FAULT_WORK)/final/$*,$(patsubst $(FINAL_REVISION_DIR)/%,$(FAULT_WORK)/final/$*/%,$(FINAL_DOUBLE_HIT_RTL)))

fault-cases: $(FAULT_BASE_BINS) $(FAULT_FINAL_BINS)
	@status=0; \
	for revision in base final; do \
		for case in $(FAULT_CASES); do \
			case $$case in \
				ring_take_response) run=ring;   expect='idle cycles before its data word got status 0, expected 1' ;; \
				rresp_reset)        run=resets; expect='register 0*8 reads 00000008, expected 00000000' ;; \
				*)                  run=none;   expect='no failure named for this case' ;; \
			esac; \
			log=$(FAULT_WORK)/$$revision/$$case/$$run.log; \
			rm -f $$log; \
			$(FAULT_WORK)/$$revision/$$case/obj/bench +test=$$run +period_ns=1 > $$log 2>&1; \
			code=$$?; \
			found=$$(grep -c -e "$$expect" $$log); \
			if grep -q '^BENCH FAIL' $$log && ! grep -q '%Error' $$log && [ "$$found" -gt 0 ]; then \
				echo "PASS fault-cases: $$revision $$case failed the $$run run, $$found times '$$expect'"; \
			else \
				echo "FAIL fault-cases: $$revision $$case (exit status $$code), '$$expect' in a failed $$run run expected, found $$found times"; \
				grep -m 5 -e '%Error' -e '^ERROR' -e '^BENCH' $$log; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status
