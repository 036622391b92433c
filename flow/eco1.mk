# Metal-only ECO 1 of the top: primitive_valid low while the lanes are clamped

ECO1 := l0tp_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_PATCH := eco/primitive_valid.patch
ECO1_SRC := $(ECO1_DIR)/src
ECO1_NEW_RTL := rtl/top/l0tp_primitive_gate.sv
ECO1_TOP_RTL := $(addprefix $(ECO1_SRC)/,$(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv) $(ECO1_NEW_RTL)))
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/*.f tb/cells/*.sv))

.PHONY: eco1 eco1-src synth-eco1 layout-eco1 gds-eco1 route-check-eco1 equivalence-eco1

# The reference netlist, the routed and filled layout and its GDS
eco1: synth-eco1 layout-eco1 gds-eco1

eco1-src: $(ECO1_SRC)/patched

synth-eco1: $(ECO1_DIR)/synth.v

layout-eco1: $(ECO1_DIR)/final.odb

gds-eco1: $(ECO1_DIR)/final.gds

# Copy the frozen RTL and testbench and apply the change to the copy
$(ECO1_DIR)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCH) $(ECO1_SOURCES)

$(ECO1_SRC)/patched: $(ECO1_DIR)/src.stamp
	@echo "eco 1: applying $(ECO1_PATCH) to a copy of rtl/ and tb/"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -a rtl tb $(ECO1_SRC)/
	@patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $(ECO1_PATCH)
	@touch $@

# The patched top synthesized as the top is, for the equivalence checks
$(ECO1_DIR)/synth.stamp: FORCE | $(ECO1_SRC)/patched
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' tools/synth.tcl $(ECO1_TOP_RTL) \
	  $(TOP_CONSTRAINTS) $(SLOW_CELLS) $(SLOW_SRAMS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  $(PARTITION_VIEW) $(PARTITION_DIR)/abstract.lef

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.stamp $(ECO1_SRC)/patched
	@echo "synthesis: $(TOP) with the change of ECO 1"
	@$(call synthesize,$(TOP),$(ECO1_TOP_RTL),$(TOP_SDC),$(SLOW_CELLS) $(SLOW_SRAMS) $(PARTITION_VIEW),\
	  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PARTITION_DIR)/abstract.lef,,rst_n axil_rst_n,$@)

# Spare cells joined by metal on the routed and filled top of release 1.1
$(ECO1_DIR)/final.stamp: FORCE | $(TOP_DIR)/final.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(TOP_DIR)/final.odb $(TOP_CORNER_VIEWS) \
	  $(TOP_LATE_SCRIPTS) flow/eco.tcl flow/top/eco_procedures.tcl flow/top/eco1.tcl $(TOP_CONSTRAINTS) \
	  $(TOP_SHIFT_SDC) $(KIT_VIEWS)

$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def $(ECO1_DIR)/final.v: LAYOUT_THREADS = $(TOP_THREADS)
$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.def $(ECO1_DIR)/final.v &: $(ECO1_DIR)/final.stamp $(TOP_DIR)/final.odb
	@echo "eco 1: $(TOP)"
	@mkdir -p $(ECO1_DIR)
	@FLOW_SDC=$(TOP_SDC) FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) FLOW_ECO_DIR=$(ECO1_DIR) \
	  $(call layout,flow/top/eco1.tcl,$(ECO1_DIR)/eco.log)
	@grep -h '^eco: \(round\|cells\|[0-9]* nets\)\|^final timing' $(ECO1_DIR)/eco.log

$(ECO1_DIR)/gds.stamp: FORCE | $(ECO1_DIR)/final.def
	@$(STAMP) $@ $(ECO1_DIR)/final.def $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(PARTITION_GDS) \
	  $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/gds.stamp $(ECO1_DIR)/final.def
	@echo "gds: $(ECO1)"
	$(call merge_top_gds,$(ECO1_DIR),$@)

# Router markers, slack and unrouted nets of the ECO's layout
route-check-eco1:
	@python3 scripts/route_check.py $(ECO1) --dir $(ECO1_DIR) $(ROUTE_CHECK_LEFS) \
	  --lef $(PARTITION_DIR)/abstract.lef --drc-report eco_drc.rpt --timing-log eco.log

# The ECO's routed netlist against the patched RTL, and the release 1.1 top
# against rtl/ as before (equivalence-top)
equivalence-eco1: $(ECO1_SRC)/patched
	@test -f $(ECO1_DIR)/final.v || { echo "equivalence $(ECO1): FAIL, no netlist $(ECO1_DIR)/final.v"; exit 1; }
	@echo "equivalence $(ECO1): $(ECO1_DIR)/final.v against the patched RTL, $(PARTITION) compared at its pins"
	@$(call synthesize_stages,$(TOP),$(ECO1_TOP_RTL),$(TOP_SDC),$(TOP_STAGE_LIBS),$(TOP_STAGE_LEFS),\
	  ,rst_n axil_rst_n,$(ECO1_DIR)/synth.v,$(EQUIVALENCE_DIR)/$(ECO1))
	@$(call write_reference,$(TOP),$(ECO1_TOP_RTL) $(PARTITION_PORTS),$(REFERENCE_LIBS),$(PARTITION),\
	  $(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/$(ECO1))
	@$(call prove_equivalence,$(TOP),$(ECO1_DIR)/final.v,$(REFERENCE_LIBS),clk axil_clk,\
	  $(SCAN_HOLD),$(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/$(ECO1))

# Mutants of the new logic against the patched bench. The run fails unless
# every mutant is caught but those that its table gives as equivalent.
ECO1_MUTANTS_DIR ?= $(ECO1_DIR)/mutants
ECO1_MUTANTS_JOBS ?= 4

.PHONY: eco1-mutants eco1-mutants-bad

eco1-mutants: SHELL := /bin/bash
eco1-mutants: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_MUTANTS_DIR)
	@python3 -B scripts/eco_mutants.py --change 1 --rtl $(ECO1_SRC)/rtl --tb $(ECO1_SRC)/tb --out $(ECO1_MUTANTS_DIR) \
	  --jobs $(ECO1_MUTANTS_JOBS) 2>&1 | tee $(ECO1_MUTANTS_DIR).log; exit $${PIPESTATUS[0]}

# The bad bench is the patched one that judges no value of primitive_valid,
# which leaves only its count of edges. The target
# succeeds when, and only when, the run rejects it for mutants that the full
# bench catches.
ECO1_MUTANTS_BAD_DIR ?= $(ECO1_DIR)/mutants_bad
ECO1_MUTANTS_BAD_SET := G01,G02,G36,G37,T02

eco1-mutants-bad: $(ECO1_SRC)/patched
	@rm -rf $(ECO1_MUTANTS_BAD_DIR) && mkdir -p $(ECO1_MUTANTS_BAD_DIR)
	@python3 -B tests/cases/make_bad_eco_bench.py --tb $(ECO1_SRC)/tb --out $(ECO1_MUTANTS_BAD_DIR)/tb
	@python3 -B scripts/eco_mutants.py --rtl $(ECO1_SRC)/rtl --tb $(ECO1_MUTANTS_BAD_DIR)/tb \
	  --out $(ECO1_MUTANTS_BAD_DIR)/run --jobs $(ECO1_MUTANTS_JOBS) --only $(ECO1_MUTANTS_BAD_SET) \
	  > $(ECO1_MUTANTS_BAD_DIR).log 2>&1; \
	tail -n 3 $(ECO1_MUTANTS_BAD_DIR).log; \
	if grep -q '^eco_mutants: FAIL, [0-9]* of [0-9]* mutants caught' $(ECO1_MUTANTS_BAD_DIR).log \
	  && grep -q '^survived: ' $(ECO1_MUTANTS_BAD_DIR).log; then \
	  echo "eco1-mutants-bad: rejected, mutants survive the bench that judges no valid"; \
	else \
	  echo "eco1-mutants-bad: not rejected"; exit 1; \
	fi

# Picture of the ECO's nets over the north strip, committed with this rule.
# Highlights need the GUI, which runs offscreen.
$(ECO1_DIR)/eco1.png: $(ECO1_DIR)/final.def flow/common.tcl flow/top/eco1_picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen FLOW_ECO_DIR=$(ECO1_DIR) \
	  openroad -no_init -no_splash -gui flow/top/eco1_picture.tcl > $(ECO1_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/picture.log; exit 1; }

runs/eco1.png: $(ECO1_DIR)/eco1.png
	cp $< $@
