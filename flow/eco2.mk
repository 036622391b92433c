# Metal-only ECO 2 of the top: primitive_valid low while a lane could lack a
# masked window's energy, on the routed top of ECO 1

ECO2 := l0tp_eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_PATCHES := $(ECO1_PATCH) eco/primitive_valid_masked.patch
ECO2_SRC := $(ECO2_DIR)/src
ECO2_TOP_RTL := $(addprefix $(ECO2_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv) $(ECO1_NEW_RTL)))

.PHONY: eco2 eco2-src synth-eco2 layout-eco2 gds-eco2 route-check-eco2 equivalence-eco2

# The reference netlist, the routed and filled layout and its GDS
eco2: synth-eco2 layout-eco2 gds-eco2

eco2-src: $(ECO2_SRC)/patched

synth-eco2: $(ECO2_DIR)/synth.v

layout-eco2: $(ECO2_DIR)/final.odb

gds-eco2: $(ECO2_DIR)/final.gds

# Copy the frozen RTL and testbench and apply both changes to the copy, in turn
$(ECO2_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO2_PATCHES) $(ECO1_SOURCES)

$(ECO2_SRC)/patched: $(ECO2_DIR)/src.stamp
	@echo "eco 2: applying $(ECO2_PATCHES) to a copy of rtl/ and tb/"
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -a rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# The twice-patched top synthesized as the top is, for the equivalence checks
$(ECO2_DIR)/synth.stamp: FORCE | $(ECO2_SRC)/patched
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' tools/synth.tcl $(ECO2_TOP_RTL) \
	  $(TOP_CONSTRAINTS) $(SLOW_CELLS) $(SLOW_SRAMS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  $(PARTITION_VIEW) $(PARTITION_DIR)/abstract.lef

$(ECO2_DIR)/synth.v: $(ECO2_DIR)/synth.stamp $(ECO2_SRC)/patched
	@echo "synthesis: $(TOP) with the changes of ECO 1 and ECO 2"
	@$(call synthesize,$(TOP),$(ECO2_TOP_RTL),$(TOP_SDC),$(SLOW_CELLS) $(SLOW_SRAMS) $(PARTITION_VIEW),\
	  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PARTITION_DIR)/abstract.lef,,rst_n axil_rst_n,$@)

# Spare cells joined by metal on the routed and filled top of ECO 1
$(ECO2_DIR)/final.stamp: FORCE | $(ECO1_DIR)/final.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(ECO1_DIR)/final.odb $(TOP_CORNER_VIEWS) \
	  $(TOP_LATE_SCRIPTS) flow/eco.tcl flow/top/eco_procedures.tcl flow/top/eco2.tcl \
	  $(TOP_CONSTRAINTS) $(TOP_SHIFT_SDC) $(KIT_VIEWS)

$(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v: LAYOUT_THREADS = $(TOP_THREADS)
$(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(ECO2_DIR)/final.v &: $(ECO2_DIR)/final.stamp $(ECO1_DIR)/final.odb
	@echo "eco 2: $(TOP)"
	@mkdir -p $(ECO2_DIR)
	@FLOW_SDC=$(TOP_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_ECO_DIR=$(ECO2_DIR) FLOW_ECO_START_DIR=$(ECO1_DIR) \
	  $(call layout,flow/top/eco2.tcl,$(ECO2_DIR)/eco.log)
	@grep -h '^eco: \(round\|cells\|[0-9]* nets\)\|^final timing' $(ECO2_DIR)/eco.log

$(ECO2_DIR)/gds.stamp: FORCE | $(ECO2_DIR)/final.def
	@$(STAMP) $@ $(ECO2_DIR)/final.def $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(PARTITION_GDS) \
	  $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/gds.stamp $(ECO2_DIR)/final.def
	@echo "gds: $(ECO2)"
	$(call merge_top_gds,$(ECO2_DIR),$@)

# Router markers, slack and unrouted nets of the ECO's layout
route-check-eco2:
	@python3 scripts/route_check.py $(ECO2) --dir $(ECO2_DIR) $(ROUTE_CHECK_LEFS) \
	  --lef $(PARTITION_DIR)/abstract.lef --drc-report eco_drc.rpt --timing-log eco.log

# The ECO's routed netlist against the twice-patched RTL
equivalence-eco2: $(ECO2_SRC)/patched
	@test -f $(ECO2_DIR)/final.v || { echo "equivalence $(ECO2): FAIL, no netlist $(ECO2_DIR)/final.v"; exit 1; }
	@echo "equivalence $(ECO2): $(ECO2_DIR)/final.v against the twice-patched RTL, $(PARTITION) compared at its pins"
	@$(call synthesize_stages,$(TOP),$(ECO2_TOP_RTL),$(TOP_SDC),$(TOP_STAGE_LIBS),$(TOP_STAGE_LEFS),\
	  ,rst_n axil_rst_n,$(ECO2_DIR)/synth.v,$(EQUIVALENCE_DIR)/$(ECO2))
	@$(call write_reference,$(TOP),$(ECO2_TOP_RTL) $(PARTITION_PORTS),$(REFERENCE_LIBS),$(PARTITION),\
	  $(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/$(ECO2))
	@$(call prove_equivalence,$(TOP),$(ECO2_DIR)/final.v,$(REFERENCE_LIBS),clk axil_clk,\
	  $(SCAN_HOLD),$(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/$(ECO2))

# Release 1.2 against the ECO's GDS
.PHONY: eco2-masks

eco2-masks:
	@mkdir -p $(ECO2_DIR)
	@$(call masks_xor,$(ECO1_DIR)/final.gds,$(ECO2_DIR)/final.gds,$(ECO2_DIR)/masks.tsv) 2>&1 \
	  | tee $(ECO2_DIR)/masks.log
	@grep -q '^gds xor: PASS$$' $(ECO2_DIR)/masks.log

# Picture of the ECO's nets over the north strip, committed with this rule
$(ECO2_DIR)/eco2.png: $(ECO2_DIR)/final.def flow/common.tcl flow/top/eco2_picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen FLOW_ECO_DIR=$(ECO2_DIR) \
	  openroad -no_init -no_splash -gui flow/top/eco2_picture.tcl > $(ECO2_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO2_DIR)/picture.log; exit 1; }

runs/eco2.png: $(ECO2_DIR)/eco2.png
	cp $< $@

# Mutants of the hold-off against the twice-patched bench. The run fails
# unless every mutant is caught but those that its table gives as equivalent.
ECO2_MUTANTS_DIR ?= $(ECO2_DIR)/mutants
ECO2_MUTANTS_JOBS ?= 4

.PHONY: eco2-mutants

eco2-mutants: SHELL := /bin/bash
eco2-mutants: $(ECO2_SRC)/patched
	@mkdir -p $(ECO2_MUTANTS_DIR)
	@python3 -B scripts/eco_mutants.py --change 2 --rtl $(ECO2_SRC)/rtl --tb $(ECO2_SRC)/tb --out $(ECO2_MUTANTS_DIR) \
	  --jobs $(ECO2_MUTANTS_JOBS) 2>&1 | tee $(ECO2_MUTANTS_DIR).log; exit $${PIPESTATUS[0]}

# The bad bench is the twice-patched one that judges no value of
# primitive_valid. The target succeeds when, and only when, the run rejects
# it for mutants that the full bench catches.
ECO2_MUTANTS_BAD_DIR ?= $(ECO2_DIR)/mutants_bad
ECO2_MUTANTS_BAD_SET := H02,H06,H42

.PHONY: eco2-mutants-bad eco2-bench-bad

eco2-mutants-bad: $(ECO2_SRC)/patched
	@rm -rf $(ECO2_MUTANTS_BAD_DIR) && mkdir -p $(ECO2_MUTANTS_BAD_DIR)
	@python3 -B tests/cases/make_bad_eco2_bench.py --tb $(ECO2_SRC)/tb --out $(ECO2_MUTANTS_BAD_DIR)/tb
	@python3 -B scripts/eco_mutants.py --change 2 --rtl $(ECO2_SRC)/rtl --tb $(ECO2_MUTANTS_BAD_DIR)/tb \
	  --out $(ECO2_MUTANTS_BAD_DIR)/run --jobs $(ECO2_MUTANTS_JOBS) --only $(ECO2_MUTANTS_BAD_SET) \
	  > $(ECO2_MUTANTS_BAD_DIR).log 2>&1; \
	tail -n 3 $(ECO2_MUTANTS_BAD_DIR).log; \
	if grep -q '^eco_mutants: FAIL, [0-9]* of [0-9]* mutants caught' $(ECO2_MUTANTS_BAD_DIR).log \
	  && grep -q '^survived: ' $(ECO2_MUTANTS_BAD_DIR).log; then \
	  echo "eco2-mutants-bad: rejected, mutants survive the bench that judges no valid"; \
	else \
	  echo "eco2-mutants-bad: not rejected"; exit 1; \
	fi

# The bench must fail a design or a model that lets valid be 1 with a
# masked or clamped lane: the release 1.2 RTL under the twice-patched bench,
# and the twice-patched RTL under a model with the release 1.2 rule. The
# target succeeds when, and only when, the power_cycle run rejects both for
# primitive_valid.
ECO2_BENCH_BAD_DIR ?= $(ECO2_DIR)/bench_bad

eco2-bench-bad: $(ECO1_SRC)/patched $(ECO2_SRC)/patched
	@rm -rf $(ECO2_BENCH_BAD_DIR) && mkdir -p $(ECO2_BENCH_BAD_DIR)/release_1_2 $(ECO2_BENCH_BAD_DIR)/model
	@cp -a $(ECO1_SRC)/rtl $(ECO2_BENCH_BAD_DIR)/release_1_2/rtl
	@cp -a $(ECO2_SRC)/tb $(ECO2_BENCH_BAD_DIR)/release_1_2/tb
	@cp -a $(ECO2_SRC)/rtl $(ECO2_BENCH_BAD_DIR)/model/rtl
	@python3 -B tests/cases/make_bad_eco2_model.py --tb $(ECO2_SRC)/tb --out $(ECO2_BENCH_BAD_DIR)/model/tb
	@for case in release_1_2 model; do \
	  echo "eco2-bench-bad: building $$case"; \
	  (cd $(ECO2_BENCH_BAD_DIR)/$$case && verilator --binary --timing -Wno-fatal -j 4 --top-module l0tp_tb \
	    -CFLAGS -O0 -f tb/bench.f -Mdir obj -o l0tp_tb > build.log 2>&1 \
	    && timeout 300 obj/l0tp_tb +test=power_cycle +seed=1 +period_ns=6.4516 > power_cycle.log 2>&1); \
	  grep -m 1 '^MISMATCH' $(ECO2_BENCH_BAD_DIR)/$$case/power_cycle.log | cut -c1-200; \
	  grep '^BENCH' $(ECO2_BENCH_BAD_DIR)/$$case/power_cycle.log; \
	done
	@if grep -q '^BENCH FAIL$$' $(ECO2_BENCH_BAD_DIR)/release_1_2/power_cycle.log \
	  && grep -q '^MISMATCH .*valid safety: primitive_valid 1, but the window opened by the masked sample' \
	    $(ECO2_BENCH_BAD_DIR)/release_1_2/power_cycle.log \
	  && grep -q '^BENCH FAIL$$' $(ECO2_BENCH_BAD_DIR)/model/power_cycle.log \
	  && grep -q '^MISMATCH .*primitive_valid 0 outside every power-off and core reset hold' \
	    $(ECO2_BENCH_BAD_DIR)/model/power_cycle.log; then \
	  echo "eco2-bench-bad: rejected the release 1.2 RTL and the release 1.2 model for primitive_valid"; \
	else \
	  echo "eco2-bench-bad: not rejected for primitive_valid"; exit 1; \
	fi
