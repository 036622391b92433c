# Own checks of the final layouts

# Flat timing reads each level's netlist and parasitics as a sign-off run
# exported them, from the final DEF that the flow wrote. Name other runs with
# FLAT_TOP_RUN and FLAT_PARTITION_RUN (the folders given to --out).
FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_TOP_RUN ?= $(BUILD)/signoff/$(RELEASE_TOP)
FLAT_PARTITION_RUN ?= $(BUILD)/signoff/$(PARTITION)
FLAT_THREADS ?= 4
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_typ := typ_1p20V_25C
FLAT_CORNER_fast := fast_1p32V_m40C
FLAT_LIBERTY_slow := $(call corner_views,slow_1p08V_125C,slow_1p08V_125C)
FLAT_LIBERTY_typ := $(call corner_views,typ_1p20V_25C,typ_1p20V_25C)
FLAT_LIBERTY_fast := $(call corner_views,fast_1p32V_m40C,fast_1p32V_m55C)
FLAT_MODES := functional channel_off scan_shift
FLAT_CORNERS := slow typ fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_JOBS ?= 3
flat_mode = $(firstword $(subst -, ,$(1)))
flat_corner = $(lastword $(subst -, ,$(1)))

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS)) tm2-spacing tm2-spacing-bad

# A run whose DEF is not the flow's final DEF describes an older layout
flat_fresh = cmp -s $(1)/layout/final.def $(2)/final.def \
  || { echo "flat timing $(3): FAIL, $(1)/layout/final.def is missing or differs from $(2)/final.def"; exit 1; }

# Each mode and corner in a session of its own, since with several corners
# loaded a generated clock's latency mixes them
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_TIMING_DIR)
	@$(call flat_fresh,$(FLAT_TOP_RUN),$(RELEASE_TOP_DIR),$*)
	@$(call flat_fresh,$(FLAT_PARTITION_RUN),$(PARTITION_DIR),$*)
	@echo "flat timing $*: $(FLAT_TOP_RUN) with $(FLAT_PARTITION_RUN)"
	@{ FLAT_CORNER=$* FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) \
	  FLAT_LIBERTY='$(FLAT_LIBERTY_$(call flat_corner,$*))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_RUN)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(FLAT_CORNER_$(call flat_corner,$*)).spef \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_RUN)/parasitics/$(FLAT_CORNER_$(call flat_corner,$*)).spef \
	  FLAT_SDC=constraints/$(TOP).$(call flat_mode,$*).sdc FLAT_REPORT=$(FLAT_TIMING_DIR)/$*.rpt \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1; \
	  echo "sta exit $$?"; } > $(FLAT_TIMING_DIR)/$*.log
	@grep '^flat timing' $(FLAT_TIMING_DIR)/$*.log
	@echo "flat timing $*: $$(grep -c '^Warning' $(FLAT_TIMING_DIR)/$*.log) warnings, log in $(FLAT_TIMING_DIR)/$*.log"
	@grep -q '^sta exit 0$$' $(FLAT_TIMING_DIR)/$*.log && grep -q '^flat timing $*: PASS$$' $(FLAT_TIMING_DIR)/$*.log

# Every mode at every corner, each run whatever the others gave
flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(addprefix flat-timing-,$(FLAT_RUNS)) \
	  > $(FLAT_TIMING_DIR)/all.log 2>&1; \
	passed=0; failed=0; \
	for run in $(FLAT_RUNS); do \
	  grep -h "^flat timing $$run: \(setup worst\|PASS\|FAIL\)" $(FLAT_TIMING_DIR)/$$run.log 2>/dev/null; \
	  if grep -q "^flat timing $$run: PASS$$" $(FLAT_TIMING_DIR)/$$run.log 2>/dev/null \
	    && grep -q '^sta exit 0$$' $(FLAT_TIMING_DIR)/$$run.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "flat timing $$run: did not pass"; \
	  fi; \
	done; \
	echo "flat timing: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# TopMetal2 spacing of the top's GDS, which holds the partitions' layouts too
TM2_GDS ?= $(RELEASE_TOP_DIR)/final.gds
TM2_PYTHON ?= $(or $(PYTHON_EXE),python3)

tm2-spacing:
	@$(TM2_PYTHON) scripts/tm2_spacing.py $(TM2_GDS)

# The bad layout holds one wide line too close to a thin one, beside pairs
# that keep the rule. As with the other bad inputs, the target fails when, and
# only when, the check rejects it for exactly that pair.
TM2_BAD_DIR ?= $(BUILD)/tm2_bad

tm2-spacing-bad:
	@mkdir -p $(TM2_BAD_DIR)
	@$(TM2_PYTHON) tests/cases/make_bad_tm2.py --out $(TM2_BAD_DIR)/bad_tm2.gds
	@$(TM2_PYTHON) scripts/tm2_spacing.py $(TM2_BAD_DIR)/bad_tm2.gds | tee $(TM2_BAD_DIR)/tm2_spacing.log; \
	if grep -q '^tm2 spacing: FAIL, 1 pairs' $(TM2_BAD_DIR)/tm2_spacing.log \
	  && grep -q 'violation: two lines 4.00 um apart along 120.00 um' $(TM2_BAD_DIR)/tm2_spacing.log; then \
	  echo "tm2-spacing-bad: rejected for the 2 um line 4 um from the 30 um trunk"; exit 1; \
	else \
	  echo "tm2-spacing-bad: not rejected for the expected pair"; \
	fi
