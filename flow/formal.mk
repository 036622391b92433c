# Formal proofs of the changes left to simulation

FORMAL_DIR ?= $(BUILD)/formal
FORMAL_PROOFS := derandomizer register_file sectors

# The file each proof changes and the patch that turns the change back
FORMAL_FILE_derandomizer := rtl/partition/l0tp_derandomizer.sv
FORMAL_PATCH_derandomizer := flow/undecided/derandomizer_read_enable.patch
FORMAL_FILE_register_file := rtl/top/l0tp_registers.sv
FORMAL_PATCH_register_file := flow/undecided/register_file_gates.patch
FORMAL_FILE_sectors := rtl/top/l0tp_sectors.sv
FORMAL_PATCH_sectors := flow/undecided/sector_gates.patch

# Bad inputs, each with its proof and the assertion that must fail
FORMAL_BAD := derandomizer_early_use derandomizer_overwrite register_file_baseline_gate sectors_pair_gate
FORMAL_BAD_derandomizer_early_use := derandomizer output_equal
FORMAL_BAD_derandomizer_overwrite := derandomizer no_overwrite
FORMAL_BAD_register_file_baseline_gate := register_file master_copy_equal
FORMAL_BAD_sectors_pair_gate := sectors pair_equal

# A proof that runs longer than this is a failure, not a pass
FORMAL_TIMEOUT ?= 960

.PHONY: formal formal-bad $(addprefix formal-,$(FORMAL_PROOFS)) $(addprefix formal-bad-,$(FORMAL_BAD))

# Lay out a run folder: folder, proof. The candidate is a copy of rtl/.
# The reference is rtl/ with the proof's patch reversed and its module
# renamed, so that both copies elaborate together.
formal_module = $(basename $(notdir $(FORMAL_FILE_$(1))))

formal_prepare = rm -rf $(1) && mkdir -p $(1)/golden $(1)/cells $(1)/reference && \
  cp -r rtl $(1)/rtl && cp -r rtl $(1)/reference/rtl && \
  cp flow/formal/*.sv flow/formal/$(2).sby $(1)/ && cp tb/cells/sg13g2_cells.sv $(1)/cells/ && \
  patch -d $(1)/reference -p1 -R -s --no-backup-if-mismatch < $(FORMAL_PATCH_$(2)) \
  || { echo "formal $(2): FAIL, $(FORMAL_PATCH_$(2)) does not come off rtl/"; exit 1; }

# Apply a bad input: folder, proof, patch. It goes into the reference as
# well where its lines are there, so that only a change of the gates
# themselves separates the two copies.
formal_mutate = patch -d $(1) -p1 -s --no-backup-if-mismatch < $(3) \
  || { echo "formal $(2): FAIL, $(3) does not apply to rtl/"; exit 1; }; \
  if patch -d $(1)/reference -p1 -s --dry-run < $(3) > /dev/null 2>&1; then \
    patch -d $(1)/reference -p1 -s --no-backup-if-mismatch < $(3) && echo "formal $(2): $(3) applied to both copies"; \
  else echo "formal $(2): $(3) applied to the gated copy"; fi

formal_rename = sed 's/^module $(call formal_module,$(2))$$/module $(call formal_module,$(2))_golden/' \
  $(1)/reference/$(FORMAL_FILE_$(2)) > $(1)/golden/$(call formal_module,$(2))_golden.sv && \
  grep -q '^module $(call formal_module,$(2))_golden$$' $(1)/golden/$(call formal_module,$(2))_golden.sv \
  || { echo "formal $(2): FAIL, no module $(call formal_module,$(2)) in the reference"; exit 1; }

# Run one task of a proof in its folder: folder, proof, task. Two solver
# processes at most (base case and induction), each on one thread.
formal_run = (cd $(1) && timeout $(FORMAL_TIMEOUT) sby -f -j 2 $(2).sby $(3) > $(3).log 2>&1); \
status=$$(cut -d ' ' -f 1 $(1)/$(2)_$(3)/status 2> /dev/null); \
status=$${status:-ERROR}

# Proofs

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	@$(call formal_prepare,$(abspath $(FORMAL_DIR))/$*,$*)
	@$(call formal_rename,$(abspath $(FORMAL_DIR))/$*,$*)
	@started=$$(date +%s); \
	$(call formal_run,$(abspath $(FORMAL_DIR))/$*,$*,proof); \
	elapsed=$$(( $$(date +%s) - started )); \
	log=$(abspath $(FORMAL_DIR))/$*/$*_proof/logfile.txt; \
	if [ "$$status" = PASS ] && grep -q 'successful proof by k-induction' $$log; then \
	  echo "formal $*: PASS in $$elapsed s, k-induction to depth $$(sed -n 's/^proof: depth //p' flow/formal/$*.sby)"; \
	else \
	  echo "formal $*: FAIL after $$elapsed s ($$status)"; \
	  grep -h 'failed assertion' $$log | sed 's/^.*summary: */  /' | head -n 10; \
	  exit 1; \
	fi

formal:
	@passed=0; failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  if $(MAKE) --no-print-directory formal-$$proof; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bad inputs. Each runs the bounded task of its proof from reset, which
# leaves out the assertions that only help the induction, so that the
# counterexample names the property itself. A target passes only when its
# assertion fails with a counterexample.

$(addprefix formal-bad-,$(FORMAL_BAD)): formal-bad-%:
	@$(call formal_prepare,$(abspath $(FORMAL_DIR))/bad/$*,$(word 1,$(FORMAL_BAD_$*)))
	@$(call formal_mutate,$(abspath $(FORMAL_DIR))/bad/$*,$(word 1,$(FORMAL_BAD_$*)),flow/formal/bad_$*.patch)
	@$(call formal_rename,$(abspath $(FORMAL_DIR))/bad/$*,$(word 1,$(FORMAL_BAD_$*)))
	@proof=$(word 1,$(FORMAL_BAD_$*)); label=$(word 2,$(FORMAL_BAD_$*)); \
	folder=$(abspath $(FORMAL_DIR))/bad/$*; \
	$(call formal_run,$(abspath $(FORMAL_DIR))/bad/$*,$(word 1,$(FORMAL_BAD_$*)),bad); \
	log=$$folder/$${proof}_bad/logfile.txt; \
	step=$$(sed -n "s/.*failed assertion [a-z_0-9]*\.$$label at .* step \([0-9]*\)$$/\1/p" $$log | head -n 1); \
	if [ "$$status" = FAIL ] && [ -n "$$step" ] && [ -f $$folder/$${proof}_bad/engine_0/trace.vcd ]; then \
	  echo "formal-bad $*: refuted, $$label fails at step $$step ($$folder/$${proof}_bad/engine_0/trace.vcd)"; \
	else \
	  echo "formal-bad $*: FAIL, not refuted on $$label ($$status)"; \
	  grep -h 'failed assertion' $$log 2> /dev/null | sed 's/^.*summary: */  /' | head -n 10; \
	  exit 1; \
	fi

formal-bad:
	@refuted=0; missed=0; \
	for bad in $(FORMAL_BAD); do \
	  if $(MAKE) --no-print-directory formal-bad-$$bad; then refuted=$$((refuted + 1)); \
	  else missed=$$((missed + 1)); fi; \
	done; \
	echo "formal-bad: $$refuted refuted, $$missed not refuted"; \
	[ $$missed -eq 0 ]

# The derandomizer proof's writer limit, checked in every bench run: the
# bench and the fault harness built with the limit's assertion bound into
# each derandomizer. A run passes on the bench's pass line, a clean exit and
# no failed assertion.
LIMIT_DIR ?= $(BUILD)/bench_limit
LIMIT_CHECK := flow/formal/l0tp_derandomizer_limit.sv flow/formal/l0tp_merge_drain.sv
LIMIT_TESTS := workload accepts window_length power_off power_cycle amplitudes baseline_step \
  full_rate resets registers bist late_accepts reset_while_off
LIMIT_FAULT_TESTS := bist_fault timestamp_wrap
LIMIT_JOBS ?= 4

.PHONY: bench-limit bench-limit-bad $(addprefix bench-limit-,$(LIMIT_TESTS) $(LIMIT_FAULT_TESTS))

# Build a bench with a bound check: top, check file, folder
define build_limit_bench
	@command -v $(VERILATOR) > /dev/null || { echo "bench limit: $(VERILATOR) not found"; exit 1; }
	@echo "bench limit: building $(1) with $(2) in $(3)"
	@rm -rf $(3) && mkdir -p $(3)
	@$(VERILATOR) --binary --timing --assert -Wno-fatal -j $(LIMIT_JOBS) --top-module $(1) \
	  -CFLAGS $(FAULT_CFLAGS) -f tb/bench.f $(if $(filter l0tp_fault_tb,$(1)),tb/l0tp_fault_tb.sv) $(2) \
	  -Mdir $(3) -o $(1) > $(3)/build.log 2>&1 || { tail -n 30 $(3)/build.log; exit 1; }
endef

$(LIMIT_DIR)/bench/l0tp_tb: $(LIMIT_CHECK) $(BENCH_SOURCES) $(RTL_SOURCES) flow/formal.mk
	$(call build_limit_bench,l0tp_tb,$(LIMIT_CHECK),$(LIMIT_DIR)/bench)

$(LIMIT_DIR)/harness/l0tp_fault_tb: $(LIMIT_CHECK) $(BENCH_SOURCES) $(RTL_SOURCES) flow/formal.mk
	$(call build_limit_bench,l0tp_fault_tb,$(LIMIT_CHECK),$(LIMIT_DIR)/harness)

limit_verdict = if grep -q '^simulator exit 0$$' $(2) && grep -q '^BENCH PASS' $(2) && ! grep -q 'Assertion failed' $(2); then \
  echo "bench limit $(1): pass"; else echo "bench limit $(1): FAIL, log in $(2)"; exit 1; fi

$(addprefix bench-limit-,$(LIMIT_TESTS)): bench-limit-%: $(LIMIT_DIR)/bench/l0tp_tb
	@{ $< +test=$* $(FAULT_PLUSARGS) 2>&1; echo "simulator exit $$?"; } > $(LIMIT_DIR)/$*.log
	@$(call limit_verdict,$*,$(LIMIT_DIR)/$*.log)

$(addprefix bench-limit-,$(LIMIT_FAULT_TESTS)): bench-limit-%: $(LIMIT_DIR)/harness/l0tp_fault_tb
	@{ $< +test=$* $(FAULT_PLUSARGS) 2>&1; echo "simulator exit $$?"; } > $(LIMIT_DIR)/$*.log
	@$(call limit_verdict,$*,$(LIMIT_DIR)/$*.log)

# Every run, each whatever the others gave
bench-limit:
	@mkdir -p $(LIMIT_DIR)
	@$(MAKE) --no-print-directory $(LIMIT_DIR)/bench/l0tp_tb $(LIMIT_DIR)/harness/l0tp_fault_tb
	@$(MAKE) --no-print-directory -k -j$(LIMIT_JOBS) $(addprefix bench-limit-,$(LIMIT_TESTS) $(LIMIT_FAULT_TESTS)) \
	  > $(LIMIT_DIR)/all.log 2>&1; \
	grep -h '^bench limit [a-z_]*: ' $(LIMIT_DIR)/all.log; \
	passed=$$(grep -c ': pass$$' $(LIMIT_DIR)/all.log); \
	failed=$$(( $(words $(LIMIT_TESTS) $(LIMIT_FAULT_TESTS)) - passed )); \
	echo "bench limit: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bad input is the check with the limit lowered to 150 entries, which
# the writers pass in full_rate. The target succeeds when, and only when,
# that run fails on the assertion.
bench-limit-bad:
	@mkdir -p $(LIMIT_DIR)/bad
	@sed 's/< DERANDOMIZER_ENTRIES)/< 150)/' $(LIMIT_CHECK) > $(LIMIT_DIR)/bad/limit_150.sv
	@grep -q '< 150)' $(LIMIT_DIR)/bad/limit_150.sv || { echo "bench-limit-bad: the limit was not lowered"; exit 1; }
	$(call build_limit_bench,l0tp_tb,$(LIMIT_DIR)/bad/limit_150.sv,$(LIMIT_DIR)/bad/bench)
	@{ $(LIMIT_DIR)/bad/bench/l0tp_tb +test=full_rate $(FAULT_PLUSARGS) 2>&1; echo "simulator exit $$?"; } \
	  > $(LIMIT_DIR)/bad/full_rate.log
	@if grep -q 'Assertion failed in .*u_writer_limit.writer_limit' $(LIMIT_DIR)/bad/full_rate.log \
	  && ! grep -q '^simulator exit 0$$' $(LIMIT_DIR)/bad/full_rate.log; then \
	  echo "bench-limit-bad: rejected, $$(grep -m 1 -o 'Assertion failed in [^:]*' $(LIMIT_DIR)/bad/full_rate.log)"; \
	else \
	  echo "bench-limit-bad: not rejected, log in $(LIMIT_DIR)/bad/full_rate.log"; exit 1; \
	fi
