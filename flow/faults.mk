# Bench runs under the fault harness

FAULTS_DIR ?= $(BUILD)/faults
FAULT_RUNS := bist_fault timestamp_wrap
FAULT_PLUSARGS := +seed=1 +period_ns=6.4516
FAULT_JOBS ?= 4
FAULT_CFLAGS ?= -O0
VERILATOR ?= verilator

BENCH_SOURCES := tb/bench.f tb/l0tp_fault_tb.sv $(wildcard tb/*_pkg.sv tb/l0tp_tb.sv tb/cells/*.sv)
RTL_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv)

# Build the harness with Verilator: file list, folder. The model is compiled
# without optimization, because each run takes seconds and the optimized
# build takes several minutes.
define build_fault_harness
	@command -v $(VERILATOR) > /dev/null || { echo "fault harness: $(VERILATOR) not found"; exit 1; }
	@echo "fault harness: building in $(2)"
	@rm -rf $(2)/obj && mkdir -p $(2)
	@$(VERILATOR) --binary --timing -Wno-fatal -j $(FAULT_JOBS) --top-module l0tp_fault_tb \
	  -CFLAGS $(FAULT_CFLAGS) -f $(1) tb/l0tp_fault_tb.sv -Mdir $(2)/obj -o l0tp_fault_tb > $(2)/build.log 2>&1 \
	  || { tail -n 30 $(2)/build.log; exit 1; }
endef

# Run the harness: binary, run, log. The log ends with the exit status,
# which the verdict checks.
define run_fault
	@{ $(1) +test=$(2) $(FAULT_PLUSARGS) 2>&1; echo "simulator exit $$?"; } > $(3)
endef

# A run passes on the bench's pass line and a clean exit: name, log
define fault_verdict
	@if grep -q '^simulator exit 0$$' $(2) && grep -q '^BENCH PASS' $(2); then \
	  echo "$(1): pass, $$(grep -m 1 '^[0-9]* cycles, ' $(2) | cut -d, -f1)"; \
	else \
	  echo "$(1): FAIL, log in $(2)"; exit 1; \
	fi
endef

# A mutant must fail its run for the expected reason: name, log, test of
# the log, reason. The target succeeds when, and only when, it does.
define fault_reject
	@if grep -q '^BENCH FAIL' $(2) && ! grep -q '^simulator exit 0$$' $(2) && $(3); then \
	  echo "$(1): rejected for $(strip $(4))"; \
	else \
	  echo "$(1): not rejected for $(strip $(4)), log in $(2)"; exit 1; \
	fi
endef

.PHONY: bench-faults $(addprefix bench-faults-,$(FAULT_RUNS)) \
  bench-faults-bad bench-faults-march-bad bench-faults-timestamp-bad

# Harness on the RTL
FAULT_HARNESS := $(FAULTS_DIR)/harness/obj/l0tp_fault_tb

$(FAULT_HARNESS): flow/faults.mk $(BENCH_SOURCES) $(RTL_SOURCES)
	$(call build_fault_harness,tb/bench.f,$(FAULTS_DIR)/harness)

$(addprefix bench-faults-,$(FAULT_RUNS)): bench-faults-%: $(FAULT_HARNESS)
	$(call run_fault,$(FAULT_HARNESS),$*,$(FAULTS_DIR)/$*.log)
	$(call fault_verdict,$*,$(FAULTS_DIR)/$*.log)

# Both runs, each whatever the other gave
bench-faults:
	@passed=0; failed=0; \
	for run in $(FAULT_RUNS); do \
	  if $(MAKE) --no-print-directory bench-faults-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bench-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Mutated copies of the RTL, each with a file list of its own
FAULT_MUTANTS := $(addprefix $(FAULTS_DIR)/,mutant_march mutant_timestamp)

$(addsuffix /bench.f,$(FAULT_MUTANTS)) &: tests/cases/make_fault_mutants.py tb/bench.f $(RTL_SOURCES)
	@python3 -B tests/cases/make_fault_mutants.py --rtl rtl --file-list tb/bench.f --out $(FAULTS_DIR)

$(FAULTS_DIR)/mutant_%/obj/l0tp_fault_tb: $(FAULTS_DIR)/mutant_%/bench.f flow/faults.mk $(BENCH_SOURCES)
	$(call build_fault_harness,$<,$(FAULTS_DIR)/mutant_$*)

bench-faults-march-bad: $(FAULTS_DIR)/mutant_march/obj/l0tp_fault_tb
	$(call run_fault,$<,bist_fault,$(FAULTS_DIR)/$@.log)
	$(call fault_reject,$@,$(FAULTS_DIR)/$@.log,\
	  [ $$(grep -c '^MISMATCH' $(FAULTS_DIR)/$@.log) -eq 1 ] \
	  && grep -q '^MISMATCH .*BIST failures 000400 after the fault was released' $(FAULTS_DIR)/$@.log,\
	  SRAM 10 still named in BIST_STATUS after the fault was released and no other fault)

bench-faults-timestamp-bad: $(FAULTS_DIR)/mutant_timestamp/obj/l0tp_fault_tb
	$(call run_fault,$<,timestamp_wrap,$(FAULTS_DIR)/$@.log)
	$(call fault_reject,$@,$(FAULTS_DIR)/$@.log,\
	  grep '^MISMATCH .*primitive_timestamp: expected 17179869184' $(FAULTS_DIR)/$@.log | grep -q ' seen 0$$' \
	  && grep -q '^MISMATCH .*TIMESTAMP_LOW read as 0000 ' $(FAULTS_DIR)/$@.log,\
	  the primitive timestamp and TIMESTAMP_HIGH back at 0 from the carry into bit 34)

# Both mutants, each run whatever the other gave
bench-faults-bad:
	@rejected=0; missed=0; \
	for mutant in march timestamp; do \
	  if $(MAKE) --no-print-directory bench-faults-$$mutant-bad; then rejected=$$((rejected + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	echo "bench-faults-bad: $$rejected rejected, $$missed not rejected"; \
	[ $$missed -eq 0 ]
