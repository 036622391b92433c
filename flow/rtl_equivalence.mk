# Equivalence of rtl/ with earlier releases' RTL

# Release 1.3 as signed off: its rtl/ with both ECO patches of the same
# commit applied in turn
RELEASE_1_3_COMMIT ?= 58c5db0
RELEASE_1_3_PATCHES := eco/primitive_valid.patch eco/primitive_valid_masked.patch

# Release 1.2: the same rtl/ with the ECO 1 patch alone
RELEASE_1_2_PATCHES := eco/primitive_valid.patch

# Both patches folded into rtl/, the RTL that the power changes start from
FOLDED_COMMIT ?= 30a07d8

RTL_EQUIVALENCE_DIR ?= $(BUILD)/rtl_equivalence
RTL_RELEASE_1_3 := $(RTL_EQUIVALENCE_DIR)/release_1_3
RTL_RELEASE_1_2 := $(RTL_EQUIVALENCE_DIR)/release_1_2
RTL_FOLDED := $(RTL_EQUIVALENCE_DIR)/folded

# Changes that the checker leaves undecided, each with its reason in the
# patch's folder, are applied to the folded RTL before the power proofs, so
# that those proofs cover every other change. The locked testbench and the
# netlist simulations cover these.
RTL_UNDECIDED_PATCHES := $(sort $(wildcard flow/undecided/*.patch))
RTL_FOLDED_GOLDEN := $(RTL_EQUIVALENCE_DIR)/folded_golden
RTL_POWER_BAD := $(RTL_EQUIVALENCE_DIR)/power_bad

.PHONY: rtl-equivalence rtl-equivalence-fold rtl-equivalence-power \
  rtl-equivalence-fold-partition rtl-equivalence-fold-top \
  rtl-equivalence-power-partition rtl-equivalence-power-top \
  rtl-equivalence-bad rtl-equivalence-fold-bad rtl-equivalence-power-bad \
  rtl-source-release-1.3 rtl-source-release-1.2 rtl-source-folded \
  rtl-proof-inputs rtl-proof-partition rtl-proof-top

# Sources from git

# Extract rtl/ and tb/ of a commit of this clone's history: commit, folder.
# tb/ comes along because the ECO patches change both.
rtl_from_git = git merge-base --is-ancestor $(1) HEAD 2> /dev/null \
  || { echo "rtl-equivalence: FAIL, commit $(1) is not in the history of this clone"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2) && git archive $(1) rtl tb | tar -x -C $(2) && \
  echo "rtl-equivalence: rtl/ of $(1) extracted to $(2)"

# Apply patches as the commit holds them, in order: commit, folder, patches
rtl_patch = for patch in $(3); do \
  git show $(1):$$patch | patch -d $(2) -p1 -s --no-backup-if-mismatch \
  || { echo "rtl-equivalence: FAIL, $$patch of $(1) does not apply"; exit 1; }; \
  echo "rtl-equivalence: $$patch of $(1) applied"; \
  done

rtl-source-release-1.3:
	@$(call rtl_from_git,$(RELEASE_1_3_COMMIT),$(RTL_RELEASE_1_3))
	@$(call rtl_patch,$(RELEASE_1_3_COMMIT),$(RTL_RELEASE_1_3),$(RELEASE_1_3_PATCHES))

rtl-source-release-1.2:
	@$(call rtl_from_git,$(RELEASE_1_3_COMMIT),$(RTL_RELEASE_1_2))
	@$(call rtl_patch,$(RELEASE_1_3_COMMIT),$(RTL_RELEASE_1_2),$(RELEASE_1_2_PATCHES))

rtl-source-folded:
	@$(call rtl_from_git,$(FOLDED_COMMIT),$(RTL_FOLDED))
	@$(call rtl_from_git,$(FOLDED_COMMIT),$(RTL_FOLDED_GOLDEN))
	@for patch in $(RTL_UNDECIDED_PATCHES); do \
	  patch -d $(RTL_FOLDED_GOLDEN) -p1 -s --no-backup-if-mismatch < $$patch \
	  || { echo "rtl-equivalence: FAIL, $$patch does not apply to the folded RTL"; exit 1; }; \
	  echo "rtl-equivalence: $$patch applied to the folded RTL for the power proofs"; \
	done

# One proof

# Golden and candidate RTL trees, run folder and job options are set by the
# targets below, which call these in a make of their own, so that the
# extracted files can be listed
RTL_PROOF_GOLDEN ?=
RTL_PROOF_CANDIDATE ?= rtl
RTL_PROOF_DIR ?=
RTL_PROOF_OPTIONS ?=

# Files of one level, in the order of the Makefile: RTL tree, level
rtl_level_files = $(1)/l0tp_pkg.sv $(sort $(wildcard $(1)/common/*.sv)) $(sort $(wildcard $(1)/$(2)/*.sv))

RTL_PROOF_CANDIDATE_STUB := $(RTL_PROOF_CANDIDATE)/partition/$(PARTITION).sv
RTL_PROOF_GOLDEN_STUB := $(RTL_PROOF_GOLDEN)/partition/$(PARTITION).sv

rtl-proof-inputs:
	@test -n '$(RTL_PROOF_DIR)' && test -f '$(RTL_PROOF_GOLDEN)/l0tp_pkg.sv' \
	  && test -f '$(RTL_PROOF_CANDIDATE)/l0tp_pkg.sv' \
	  || { echo "rtl-equivalence: FAIL, no golden or candidate RTL or no run folder"; exit 1; }

rtl-proof-partition: rtl-proof-inputs
	@echo "equivalence $(PARTITION): $(RTL_PROOF_CANDIDATE) against $(RTL_PROOF_GOLDEN)"
	@$(call synthesize_stages,$(PARTITION),$(call rtl_level_files,$(RTL_PROOF_CANDIDATE),partition),$(PARTITION_SDC),\
	  $(SLOW_CELLS) $(SLOW_SRAMS),$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),,rst_n,,$(RTL_PROOF_DIR))
	@$(call write_reference,$(PARTITION),$(call rtl_level_files,$(RTL_PROOF_GOLDEN),partition),\
	  $(REFERENCE_LIBS),,,$(RTL_PROOF_DIR))
	@$(call prove_equivalence,$(PARTITION),$(RTL_PROOF_DIR)/in/synth.v,$(REFERENCE_LIBS),clk,\
	  $(SCAN_HOLD),,$(RTL_PROOF_DIR),$(RTL_PROOF_OPTIONS))

# The partition is a black box on both sides, taken from each tree's own
# ports, so its copies are compared at their pins
rtl-proof-top: rtl-proof-inputs
	@echo "equivalence $(TOP): $(RTL_PROOF_CANDIDATE) against $(RTL_PROOF_GOLDEN), $(PARTITION) compared at its pins"
	@$(call synthesize_stages,$(TOP),$(call rtl_level_files,$(RTL_PROOF_CANDIDATE),top) $(RTL_PROOF_CANDIDATE_STUB),$(TOP_SDC),\
	  $(SLOW_CELLS) $(SLOW_SRAMS),$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(PARTITION),rst_n axil_rst_n,,$(RTL_PROOF_DIR))
	@$(call write_reference,$(TOP),$(call rtl_level_files,$(RTL_PROOF_GOLDEN),top) $(RTL_PROOF_GOLDEN_STUB),\
	  $(REFERENCE_LIBS),$(PARTITION),,$(RTL_PROOF_DIR))
	@$(call prove_equivalence,$(TOP),$(RTL_PROOF_DIR)/in/synth.v,$(REFERENCE_LIBS),clk axil_clk,\
	  $(SCAN_HOLD),,$(RTL_PROOF_DIR),$(RTL_PROOF_OPTIONS))

# Run one proof and time it: target name, level, golden tree, candidate
# tree, run folder, job options
rtl_proof = started=$$(date +%s); \
  $(MAKE) --no-print-directory rtl-proof-$(2) RTL_PROOF_GOLDEN=$(3) RTL_PROOF_CANDIDATE=$(4) \
  RTL_PROOF_DIR=$(5) RTL_PROOF_OPTIONS='$(6)'; status=$$?; \
  elapsed=$$(( $$(date +%s) - started )); \
  if [ $$status -eq 0 ]; then echo "$(1) $(2): PASS in $$elapsed s"; \
  else echo "$(1) $(2): FAIL after $$elapsed s"; fi; \
  exit $$status

# The folded RTL against release 1.3

rtl-equivalence-fold-partition rtl-equivalence-fold-top: rtl-equivalence-fold-%: rtl-source-release-1.3 rtl-source-folded
	@$(call rtl_proof,rtl-equivalence-fold,$*,$(RTL_RELEASE_1_3)/rtl,$(RTL_FOLDED)/rtl,$(RTL_EQUIVALENCE_DIR)/fold/$*,)

# Current RTL against the folded RTL, with clock gates read as enables

# The gates also pass the clock while their reset is asserted, so that
# every gated register sees an edge in reset. The resets are released by a
# synchronizer or the sequencer just after a clock edge, and sign-off times
# their recovery and removal, so the proofs take a release as settled before
# the edge it follows; otherwise a register could load at a release that
# coincides with an edge, which the design does not allow.
RTL_POWER_PROOF_OPTIONS := $(CLOCK_GATES_AS_ENABLES) $(SYNCHRONOUS_RESET_RELEASE)

rtl-equivalence-power-partition rtl-equivalence-power-top: rtl-equivalence-power-%: rtl-source-folded
	@$(call rtl_proof,rtl-equivalence-power,$*,$(RTL_FOLDED_GOLDEN)/rtl,rtl,$(RTL_EQUIVALENCE_DIR)/power/$*,\
	  $(RTL_POWER_PROOF_OPTIONS))

# Both levels of a comparison, each run whatever the other gave
rtl-equivalence-fold rtl-equivalence-power:
	@failed=0; \
	for level in partition top; do \
	  $(MAKE) --no-print-directory $@-$$level || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

rtl-equivalence:
	@passed=0; failed=0; \
	for proof in fold-partition fold-top power-partition power-top; do \
	  if $(MAKE) --no-print-directory rtl-equivalence-$$proof; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "rtl-equivalence: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Bad inputs. Each target fails when, and only when, the proof finds its
# input not equivalent.

# Release 1.2 lacks the ECO 2 hold-off of primitive_valid, which lies in
# the top alone
rtl-equivalence-fold-bad: rtl-source-release-1.2 rtl-source-folded
	@$(MAKE) --no-print-directory rtl-proof-top RTL_PROOF_GOLDEN=$(RTL_RELEASE_1_2)/rtl RTL_PROOF_CANDIDATE=$(RTL_FOLDED)/rtl \
	  RTL_PROOF_DIR=$(RTL_EQUIVALENCE_DIR)/fold_bad/top > $(RTL_EQUIVALENCE_DIR)/fold_bad.log 2>&1; \
	grep '^equivalence $(TOP): ' $(RTL_EQUIVALENCE_DIR)/fold_bad.log | tail -n 2; \
	if grep -q '^equivalence $(TOP): FAIL, .*(not equivalent)' $(RTL_EQUIVALENCE_DIR)/fold_bad.log; then \
	  echo "rtl-equivalence-fold-bad: rejected the release 1.2 RTL against the folded RTL"; exit 1; \
	else \
	  echo "rtl-equivalence-fold-bad: not rejected as not equivalent"; \
	fi

# A copy of rtl/ with one clock gate's enable inverted, proved at the level
# that holds the gate
rtl-equivalence-power-bad: SHELL := /bin/bash
rtl-equivalence-power-bad: rtl-source-folded
	@rm -rf $(RTL_POWER_BAD) && mkdir -p $(RTL_POWER_BAD)
	@python3 -B tests/cases/make_bad_clock_gate.py --rtl rtl --out $(RTL_POWER_BAD)/rtl \
	  | tee $(RTL_POWER_BAD)/edit.log; exit $${PIPESTATUS[0]}
	@level=$$(sed -n 's/^level: //p' $(RTL_POWER_BAD)/edit.log); \
	$(MAKE) --no-print-directory rtl-proof-$$level RTL_PROOF_GOLDEN=$(RTL_FOLDED_GOLDEN)/rtl \
	  RTL_PROOF_CANDIDATE=$(RTL_POWER_BAD)/rtl RTL_PROOF_DIR=$(RTL_POWER_BAD)/$$level \
	  RTL_PROOF_OPTIONS='$(RTL_POWER_PROOF_OPTIONS)' \
	  > $(RTL_POWER_BAD)/equivalence.log 2>&1; \
	grep '^equivalence [a-z_0-9]*: ' $(RTL_POWER_BAD)/equivalence.log | tail -n 2; \
	if grep -q '^equivalence [a-z_0-9]*: FAIL, .*(not equivalent)' $(RTL_POWER_BAD)/equivalence.log; then \
	  echo "rtl-equivalence-power-bad: rejected the $$level RTL with a wrong clock gate enable"; exit 1; \
	else \
	  echo "rtl-equivalence-power-bad: not rejected as not equivalent"; \
	fi

# Both bad inputs, each run whatever the other gave; fails when both are
# rejected, as the other bad-input targets do
rtl-equivalence-bad:
	@rejected=0; missed=0; \
	for run in fold power; do \
	  if $(MAKE) --no-print-directory rtl-equivalence-$$run-bad; then missed=$$((missed + 1)); else rejected=$$((rejected + 1)); fi; \
	done; \
	echo "rtl-equivalence-bad: $$rejected rejected, $$missed not rejected"; \
	[ $$missed -ne 0 ]
