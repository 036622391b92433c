# Hand-off views for the chip integrator

.PHONY: handoff handoff-views handoff-readback handoff-bad

# Every view comes from the flow's final layouts, the sign-off runs of both
# levels (the folders given to --out) and the summed IR check. Nothing here
# names a target of the flow, so a missing input stops the hand-off instead
# of starting a stage.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_BAD_DIR ?= $(HANDOFF_DIR)_bad
HANDOFF_TOP_DIR ?= $(RELEASE_TOP_DIR)
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/$(RELEASE_TOP)
HANDOFF_PARTITION_RUN ?= $(BUILD)/signoff/$(PARTITION)
HANDOFF_IR_DIR ?= $(BUILD)/ir_rails
HANDOFF_JOBS ?= 4
HANDOFF_REQUIRE_PASS ?= 0
HANDOFF_PYTHON ?= python3 -B
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3) -B
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPT := $(HANDOFF_PYTHON) scripts/handoff.py

HANDOFF_TOP_MODES := functional channel_off scan_shift
HANDOFF_PARTITION_MODES := functional scan_shift
HANDOFF_TOP_RAILS := VDD_CH VDD_AON VSS
HANDOFF_PARTITION_RAILS := VDD_CH VSS

# Corners: extraction corner of the sign-off runs and the kit's Liberty
HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typ := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C
HANDOFF_KIT_slow := $(call corner_views,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_KIT_typ := $(call corner_views,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_KIT_fast := $(call corner_views,fast_1p32V_m40C,fast_1p32V_m55C)
handoff_spef = $(1)/parasitics/$(HANDOFF_EXTRACTION_$(2)).spef
comma := ,

# Views copied as they are: view=source
HANDOFF_COPIES := \
  $(TOP).gds=$(HANDOFF_TOP_DIR)/final.gds \
  $(PARTITION).gds=$(PARTITION_DIR)/final.gds \
  $(PARTITION).lef=$(PARTITION_DIR)/abstract.lef \
  $(foreach corner,$(CORNERS),$(PARTITION)_$(corner).lib=$(PARTITION_DIR)/$(PARTITION)_$(corner).lib) \
  $(TOP).v=$(HANDOFF_TOP_DIR)/final.v \
  $(PARTITION).v=$(PARTITION_DIR)/final.v \
  $(TOP).pg.v=$(HANDOFF_TOP_RUN)/layout/final.pg.v \
  $(PARTITION).pg.v=$(HANDOFF_PARTITION_RUN)/layout/final.pg.v \
  $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef=$(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner))) \
  $(foreach corner,$(CORNERS),$(PARTITION)_$(corner).spef=$(call handoff_spef,$(HANDOFF_PARTITION_RUN),$(corner))) \
  $(TOP).upf=constraints/$(TOP).upf \
  $(foreach rail,$(HANDOFF_TOP_RAILS),ir/$(TOP)_$(rail).voltage.csv=$(HANDOFF_IR_DIR)/$(TOP)/$(rail).voltage.csv) \
  $(foreach rail,$(HANDOFF_PARTITION_RAILS),ir/$(PARTITION)_$(rail).voltage.csv=$(HANDOFF_IR_DIR)/$(PARTITION)/$(rail).voltage.csv) \
  $(foreach rail,$(HANDOFF_TOP_RAILS),ir/signoff_$(TOP)_$(rail).log=$(HANDOFF_TOP_RUN)/ir/$(rail).log) \
  $(foreach rail,$(HANDOFF_PARTITION_RAILS),ir/signoff_$(PARTITION)_$(rail).log=$(HANDOFF_PARTITION_RUN)/ir/$(rail).log)

# Views written here: view=sources
HANDOFF_WRITTEN := \
  $(TOP).lef=$(HANDOFF_TOP_DIR)/final.odb \
  $(foreach corner,$(CORNERS),$(TOP)_$(corner).lib=$(HANDOFF_TOP_DIR)/final.odb,$(call handoff_spef,$(HANDOFF_TOP_RUN),$(corner)),$(PARTITION_DIR)/$(PARTITION)_$(corner).lib,$(TOP_SDC)) \
  $(foreach mode,$(HANDOFF_TOP_MODES),$(TOP).$(mode).sdc=constraints/$(TOP).$(mode).sdc) \
  $(foreach mode,$(HANDOFF_PARTITION_MODES),$(PARTITION).$(mode).sdc=constraints/$(PARTITION).$(mode).sdc) \
  $(foreach rail,$(HANDOFF_TOP_RAILS),ir_$(rail).rpt=$(HANDOFF_IR_DIR)/ir_rails.json,$(HANDOFF_IR_DIR)/ir_rails.txt)

HANDOFF_INPUTS := $(sort $(foreach pair,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(subst $(comma), ,$(lastword $(subst =, ,$(pair))))) \
  $(HANDOFF_TOP_DIR)/final.v $(TOP_CONSTRAINTS) $(PARTITION_CONSTRAINTS) \
  $(HANDOFF_TOP_RUN)/report.json $(HANDOFF_TOP_RUN)/layout/final.def \
  $(HANDOFF_PARTITION_RUN)/report.json $(HANDOFF_PARTITION_RUN)/layout/final.def \
  $(foreach corner,$(CORNERS),$(HANDOFF_KIT_$(corner))) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))

# The folder is emptied first, so that no view of an earlier hand-off stays
handoff:
	@if [ -d $(HANDOFF_DIR) ] && [ -n "$$(ls -A $(HANDOFF_DIR))" ] && [ ! -f $(HANDOFF_DIR)/MANIFEST.json ] \
	  && [ ! -d $(HANDOFF_WORK) ]; then \
	  echo "handoff: $(HANDOFF_DIR) holds files of something else, name another HANDOFF_DIR"; exit 1; \
	fi
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK) $(HANDOFF_DIR)/ir
	@date +%s > $(HANDOFF_WORK)/start
	@echo "handoff: views of $(HANDOFF_TOP_DIR) and $(PARTITION_DIR) into $(HANDOFF_DIR)"
	@$(HANDOFF_SCRIPT) inputs --run $(TOP)=$(HANDOFF_TOP_RUN) --run $(PARTITION)=$(HANDOFF_PARTITION_RUN) \
	  --level-dir $(TOP)=$(TOP_DIR) --level-dir $(notdir $(HANDOFF_TOP_DIR))=$(HANDOFF_TOP_DIR) \
	  --level-dir $(PARTITION)=$(PARTITION_DIR) --ir-dir $(HANDOFF_IR_DIR) \
	  --require-pass $(HANDOFF_REQUIRE_PASS) --out $(HANDOFF_WORK)/inputs.json $(HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) handoff-views \
	  || { echo "handoff: FAIL, a view could not be made"; exit 1; }
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) handoff-readback || true
	@$(HANDOFF_SCRIPT) summary --out $(HANDOFF_DIR)/readback.log $(HANDOFF_READ_LOGS)
	@$(HANDOFF_SCRIPT) manifest --dir $(HANDOFF_DIR) --inputs $(HANDOFF_WORK)/inputs.json \
	  --readback $(HANDOFF_DIR)/readback.log $(addprefix --view ,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN))
	@echo "handoff: done in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s, manifest in $(HANDOFF_DIR)/MANIFEST.txt"

# Views

HANDOFF_LIBERTY_VIEWS := $(addprefix handoff-liberty-,$(CORNERS))
HANDOFF_SDC_VIEWS := $(addprefix handoff-sdc-$(TOP)-,$(HANDOFF_TOP_MODES)) \
  $(addprefix handoff-sdc-$(PARTITION)-,$(HANDOFF_PARTITION_MODES))

.PHONY: handoff-copies handoff-abstract handoff-ir handoff-view-constraints \
  $(HANDOFF_LIBERTY_VIEWS) $(HANDOFF_SDC_VIEWS)

handoff-views: handoff-copies handoff-abstract handoff-ir $(HANDOFF_LIBERTY_VIEWS) $(HANDOFF_SDC_VIEWS)

handoff-copies:
	@for pair in $(HANDOFF_COPIES); do \
	  cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*} || exit 1; \
	done
	@echo "handoff: $(words $(HANDOFF_COPIES)) views copied"

# Top abstract, with the keep-out opened below TopMetal2
handoff-abstract: LAYOUT_THREADS = 1
handoff-abstract:
	@HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb HANDOFF_RAW_LEF=$(HANDOFF_WORK)/$(TOP).raw.lef \
	  HANDOFF_SHAPES=$(HANDOFF_WORK)/$(TOP).shapes.txt \
	  $(call layout,scripts/handoff_abstract.tcl,$(HANDOFF_LOGS)/abstract.log)
	@$(HANDOFF_SCRIPT) abstract --raw $(HANDOFF_WORK)/$(TOP).raw.lef --shapes $(HANDOFF_WORK)/$(TOP).shapes.txt \
	  --out $(HANDOFF_DIR)/$(TOP).lef

handoff-ir:
	@$(HANDOFF_SCRIPT) ir --top $(TOP) --partition $(PARTITION) --ir-dir $(HANDOFF_IR_DIR) --run $(TOP)=$(HANDOFF_TOP_RUN) \
	  --run $(PARTITION)=$(HANDOFF_PARTITION_RUN) --rails $(HANDOFF_TOP_RAILS) --out $(HANDOFF_DIR)

# The top's constraints without the port driving cells, which the view
# writer would add to every arc (as TIMING_VIEWS does for the partition)
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/constraints/$(notdir $(TOP_SDC))

handoff-view-constraints:
	@mkdir -p $(HANDOFF_WORK)/constraints
	@cp constraints/$(TOP).*.sdc constraints/$(TOP).common.tcl $(HANDOFF_WORK)/constraints/
	@sed -i '/^set_driving_cell /d' $(HANDOFF_WORK)/constraints/$(TOP).common.tcl
	@if grep -q 'set_driving_cell' $(HANDOFF_WORK)/constraints/*; then \
	  echo "handoff: set_driving_cell left in $(HANDOFF_WORK)/constraints"; exit 1; \
	fi

# One corner in each session, with the partition's view of the same corner
$(HANDOFF_LIBERTY_VIEWS): LAYOUT_THREADS = 1
$(HANDOFF_LIBERTY_VIEWS): handoff-liberty-%: handoff-view-constraints
	@HANDOFF_CORNER=$* HANDOFF_LEVEL=$(TOP) HANDOFF_DB=$(HANDOFF_TOP_DIR)/final.odb \
	  HANDOFF_LIBERTY='$(HANDOFF_KIT_$*) $(PARTITION_DIR)/$(PARTITION)_$*.lib' \
	  HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_TOP_RUN),$*) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP)_$*.lib \
	  $(call layout,scripts/handoff_liberty.tcl,$(HANDOFF_LOGS)/liberty_$*.log)
	@grep -h '^handoff liberty' $(HANDOFF_LOGS)/liberty_$*.log

# Each mode in a session of its own with all three corners, so that every
# port budget refers to the register nearest the mean clock arrival at all
# of them
handoff_level_libs = $(HANDOFF_KIT_$(2)) $(if $(filter $(TOP),$(1)),$(PARTITION_DIR)/$(PARTITION)_$(2).lib)
handoff_level_run = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_RUN),$(HANDOFF_PARTITION_RUN))
handoff_level_dir = $(if $(filter $(TOP),$(1)),$(HANDOFF_TOP_DIR),$(PARTITION_DIR))

define handoff_sdc_rule
handoff-sdc-$(1)-$(2):
	@HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(call handoff_level_dir,$(1))/final.v \
	  $(foreach corner,$(CORNERS),HANDOFF_LIBERTY_$(corner)='$(call handoff_level_libs,$(1),$(corner))' \
	    HANDOFF_SPEF_$(corner)=$(call handoff_spef,$(call handoff_level_run,$(1)),$(corner))) \
	  HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$(HANDOFF_DIR)/$(1).$(2).sdc \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	@grep -h '^handoff sdc' $(HANDOFF_LOGS)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_TOP_MODES),$(eval $(call handoff_sdc_rule,$(TOP),$(mode))))
$(foreach mode,$(HANDOFF_PARTITION_MODES),$(eval $(call handoff_sdc_rule,$(PARTITION),$(mode))))

# Read-back, each view in a fresh session. Every session writes its
# findings to read_<name>.txt, and a missing or failed file fails the
# hand-off.
HANDOFF_READ_TIMING := $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(CORNERS),handoff-read-timing-$(TOP)-$(mode)-$(corner))) \
  $(foreach mode,$(HANDOFF_PARTITION_MODES),$(foreach corner,$(CORNERS),handoff-read-timing-$(PARTITION)-$(mode)-$(corner)))
HANDOFF_READ_LEF := handoff-read-lef-$(TOP) handoff-read-lef-$(PARTITION)
HANDOFF_READ := handoff-read-gds handoff-read-supply handoff-read-isolation handoff-read-sdc handoff-read-views \
  $(HANDOFF_READ_LEF) $(HANDOFF_READ_TIMING)
HANDOFF_READ_LOGS = $(patsubst handoff-read-%,$(HANDOFF_LOGS)/read_%.txt,$(HANDOFF_READ))

.PHONY: $(HANDOFF_READ)

handoff-readback: $(HANDOFF_READ)

handoff-read-gds:
	@$(HANDOFF_KLAYOUT_PYTHON) scripts/handoff.py gds --top $(TOP) --partition $(PARTITION) \
	  --gds $(TOP)=$(HANDOFF_DIR)/$(TOP).gds --gds $(PARTITION)=$(HANDOFF_DIR)/$(PARTITION).gds \
	  --def $(TOP)=$(HANDOFF_TOP_RUN)/layout/final.def --def $(PARTITION)=$(HANDOFF_PARTITION_RUN)/layout/final.def \
	  > $(HANDOFF_LOGS)/read_gds.txt 2>&1 \
	  || echo "read-back gds: FAIL, exit status $$?" >> $(HANDOFF_LOGS)/read_gds.txt; \
	cat $(HANDOFF_LOGS)/read_gds.txt

handoff-read-supply:
	@$(HANDOFF_SCRIPT) supply --top $(TOP) --upf $(HANDOFF_DIR)/$(TOP).upf --lef $(CELL_LEF) $(SRAM_LEFS) $(HANDOFF_DIR)/$(PARTITION).lef \
	  --netlist $(TOP)=$(HANDOFF_DIR)/$(TOP).pg.v,$(HANDOFF_DIR)/$(TOP).v \
	  --netlist $(PARTITION)=$(HANDOFF_DIR)/$(PARTITION).pg.v,$(HANDOFF_DIR)/$(PARTITION).v \
	  > $(HANDOFF_LOGS)/read_supply.txt 2>&1 \
	  || echo "read-back supply: FAIL, exit status $$?" >> $(HANDOFF_LOGS)/read_supply.txt; \
	cat $(HANDOFF_LOGS)/read_supply.txt

# Every name of the power intent against the delivered netlists, and each
# partition output through its clamp to the isolation control
HANDOFF_ISOLATION_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(HANDOFF_DIR)/$(PARTITION).lef
handoff_isolation = $(HANDOFF_SCRIPT) isolation --upf $(1) --lef $(HANDOFF_ISOLATION_LEFS) \
  --netlist $(HANDOFF_DIR)/$(TOP).v --pg-netlist $(HANDOFF_DIR)/$(TOP).pg.v

handoff-read-isolation:
	@$(call handoff_isolation,$(HANDOFF_DIR)/$(TOP).upf) > $(HANDOFF_LOGS)/read_isolation.txt 2>&1 \
	  || echo "read-back isolation: FAIL, exit status $$?" >> $(HANDOFF_LOGS)/read_isolation.txt; \
	cat $(HANDOFF_LOGS)/read_isolation.txt

# Requirement 3's clamp before any always-on cell, on the release layout:
# no buffer may stand between a partition output and its clamp
ISOLATION_PATHS_REPORT := $(BUILD)/isolation_paths.txt
ISOLATION_PATHS_LEFS = $(CELL_LEF) $(SRAM_LEFS) $(PARTITION_DIR)/abstract.lef
isolation_paths = $(HANDOFF_SCRIPT) isolation --paths --upf constraints/$(TOP).upf \
  --lef $(ISOLATION_PATHS_LEFS) --netlist $(1) --pg-netlist $(2)

.PHONY: isolation-paths isolation-paths-bad
isolation-paths:
	@$(call isolation_paths,$(RELEASE_TOP_DIR)/final.v,$(HANDOFF_TOP_RUN)/layout/final.pg.v) \
	  > $(ISOLATION_PATHS_REPORT) 2>&1; status=$$?; cut -c 1-240 $(ISOLATION_PATHS_REPORT); exit $$status

# The bad netlists are copies of the release top's two netlists with one
# always-on buffer between a partition output and its clamp. The target
# succeeds when, and only when, the read-back rejects them for exactly that
# output.
ISOLATION_BAD_DIR := $(BUILD)/isolation_bad

isolation-paths-bad:
	@mkdir -p $(ISOLATION_BAD_DIR)
	@python3 tests/cases/make_bad_isolation.py --netlist $(RELEASE_TOP_DIR)/final.v \
	  --pg-netlist $(HANDOFF_TOP_RUN)/layout/final.pg.v --lef $(ISOLATION_PATHS_LEFS) \
	  --out $(ISOLATION_BAD_DIR) | tee $(ISOLATION_BAD_DIR)/made.txt
	@$(call isolation_paths,$(ISOLATION_BAD_DIR)/final.v,$(ISOLATION_BAD_DIR)/final.pg.v) \
	  > $(ISOLATION_BAD_DIR)/report.txt 2>&1; \
	cut -c 1-240 $(ISOLATION_BAD_DIR)/report.txt; \
	output=$$(sed -n 's/^bad isolation: buffer between \([^ ]*\) and its clamp$$/\1/p' $(ISOLATION_BAD_DIR)/made.txt); \
	if [ -n "$$output" ] \
	  && grep -q '^read-back isolation: PASS' $(ISOLATION_BAD_DIR)/report.txt \
	  && grep -qx 'read-back isolation paths: FAIL, 1 of [0-9]* partition outputs pass an always-on buffer before their clamp' \
	    $(ISOLATION_BAD_DIR)/report.txt \
	  && grep -qxF "read-back isolation paths: first $$output" $(ISOLATION_BAD_DIR)/report.txt; then \
	  echo "isolation-paths-bad: rejected for the buffer in front of the clamp of $$output"; \
	else \
	  echo "isolation-paths-bad: not rejected for exactly the buffered output $$output"; exit 1; \
	fi

handoff-read-sdc:
	@$(HANDOFF_SCRIPT) sdc $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc) \
	  $(foreach mode,$(HANDOFF_PARTITION_MODES),$(HANDOFF_DIR)/$(PARTITION).$(mode).sdc) \
	  > $(HANDOFF_LOGS)/read_sdc.txt 2>&1 \
	  || echo "read-back sdc: FAIL, exit status $$?" >> $(HANDOFF_LOGS)/read_sdc.txt; \
	cat $(HANDOFF_LOGS)/read_sdc.txt

handoff-read-views:
	@$(HANDOFF_SCRIPT) complete --dir $(HANDOFF_DIR) \
	  $(foreach pair,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(firstword $(subst =, ,$(pair)))) \
	  > $(HANDOFF_LOGS)/read_views.txt 2>&1 \
	  || echo "read-back views: FAIL, exit status $$?" >> $(HANDOFF_LOGS)/read_views.txt; \
	cat $(HANDOFF_LOGS)/read_views.txt

# The abstracts with the kit's views, the netlist linked to them and the
# functional constraints read on top
$(HANDOFF_READ_LEF): handoff-read-lef-%:
	@HANDOFF_LEVEL=$* HANDOFF_PARTITION=$(PARTITION) \
	  HANDOFF_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(HANDOFF_DIR)/$(PARTITION).lef $(if $(filter $(TOP),$*),$(HANDOFF_DIR)/$(TOP).lef)' \
	  HANDOFF_LIBERTY='$(HANDOFF_KIT_slow) $(if $(filter $(TOP),$*),$(HANDOFF_DIR)/$(PARTITION)_slow.lib)' \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$*.v HANDOFF_SDC=$(HANDOFF_DIR)/$*.functional.sdc \
	  HANDOFF_DEF=$(call handoff_level_run,$*)/layout/final.def \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_read_lef.tcl > $(HANDOFF_LOGS)/lef_$*.log 2>&1; \
	  grep '^read-back' $(HANDOFF_LOGS)/lef_$*.log > $(HANDOFF_LOGS)/read_lef-$*.txt; \
	  grep -q '^read-back lef $*: PASS' $(HANDOFF_LOGS)/read_lef-$*.txt \
	    || { echo "read-back lef $*: FAIL, log in $(HANDOFF_LOGS)/lef_$*.log" >> $(HANDOFF_LOGS)/read_lef-$*.txt; \
	         tail -n 5 $(HANDOFF_LOGS)/lef_$*.log; }; \
	  cat $(HANDOFF_LOGS)/read_lef-$*.txt

# The level's Liberty as a cell, then its netlist linked to the kit's and
# the partition's Liberty with the written constraints and parasitics
define handoff_read_timing_rule
handoff-read-timing-$(1)-$(2)-$(3):
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_PARTITION=$(PARTITION) \
	  HANDOFF_LIBERTY='$(HANDOFF_KIT_$(3)) $(if $(filter $(TOP),$(1)),$(HANDOFF_DIR)/$(PARTITION)_$(3).lib)' \
	  HANDOFF_VIEW=$(HANDOFF_DIR)/$(1)_$(3).lib HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)_$(3).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1).$(2).sdc \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_read_timing.tcl > $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log 2>&1; \
	  grep '^read-back' $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log > $(HANDOFF_LOGS)/read_timing-$(1)-$(2)-$(3).txt; \
	  grep -q '^read-back timing $(1) $(2) $(3): PASS' $(HANDOFF_LOGS)/read_timing-$(1)-$(2)-$(3).txt \
	    || { echo "read-back timing $(1) $(2) $(3): FAIL, log in $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log" \
	           >> $(HANDOFF_LOGS)/read_timing-$(1)-$(2)-$(3).txt; \
	         tail -n 5 $(HANDOFF_LOGS)/timing_$(1)_$(2)_$(3).log; }; \
	  grep 'timing $(1) $(2) $(3): \(setup\|PASS\|FAIL\)' $(HANDOFF_LOGS)/read_timing-$(1)-$(2)-$(3).txt
endef
$(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_read_timing_rule,$(TOP),$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_PARTITION_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_read_timing_rule,$(PARTITION),$(mode),$(corner)))))

# The bad hand-off is a copy of the last one with the top's GDS cut to half
# its length and the partition's abstract removed. The target succeeds when,
# and only when, the read-back rejects it for exactly those two views.
handoff-bad:
	@test -f $(HANDOFF_DIR)/MANIFEST.json || { echo "handoff-bad: no hand-off in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	@$(HANDOFF_SCRIPT) bad --dir $(HANDOFF_DIR) --out $(HANDOFF_BAD_DIR) --cut $(TOP).gds --remove $(PARTITION).lef
	@{ $(HANDOFF_SCRIPT) verify --dir $(HANDOFF_BAD_DIR) --manifest $(HANDOFF_DIR)/MANIFEST.json; \
	  $(HANDOFF_KLAYOUT_PYTHON) scripts/handoff.py gds --top $(TOP) --partition $(PARTITION) \
	    --gds $(TOP)=$(HANDOFF_BAD_DIR)/$(TOP).gds --gds $(PARTITION)=$(HANDOFF_BAD_DIR)/$(PARTITION).gds \
	    --def $(TOP)=$(HANDOFF_TOP_RUN)/layout/final.def --def $(PARTITION)=$(HANDOFF_PARTITION_RUN)/layout/final.def; \
	} > $(HANDOFF_BAD_DIR)/readback.log 2>&1; \
	cat $(HANDOFF_BAD_DIR)/readback.log; \
	if grep -q '^read-back views: FAIL, 2 of [0-9]* views: $(TOP).gds differs, $(PARTITION).lef missing$$' $(HANDOFF_BAD_DIR)/readback.log \
	  && grep -q '^read-back gds $(TOP): FAIL, cannot be read' $(HANDOFF_BAD_DIR)/readback.log \
	  && grep -q '^read-back gds $(PARTITION): PASS' $(HANDOFF_BAD_DIR)/readback.log; then \
	  echo "handoff-bad: rejected for the missing $(PARTITION).lef and the cut $(TOP).gds"; \
	else \
	  echo "handoff-bad: not rejected for the expected views"; exit 1; \
	fi
	@sed -e 's/{clamp_enable\[0\]} -isolation_sense low/u_sequencer\/clamp_closed -isolation_sense high/' \
	  $(HANDOFF_DIR)/$(TOP).upf > $(HANDOFF_BAD_DIR)/$(TOP).missing_control.upf
	@sed -e '/ISO_CH2 /,/-isolation_sense/s/-isolation_sense low/-isolation_sense high/' \
	  $(HANDOFF_DIR)/$(TOP).upf > $(HANDOFF_BAD_DIR)/$(TOP).inverted_sense.upf
	@{ $(call handoff_isolation,$(HANDOFF_BAD_DIR)/$(TOP).missing_control.upf); \
	  $(call handoff_isolation,$(HANDOFF_BAD_DIR)/$(TOP).inverted_sense.upf); \
	} > $(HANDOFF_BAD_DIR)/isolation.log 2>&1; \
	cut -c 1-240 $(HANDOFF_BAD_DIR)/isolation.log; \
	if grep -q '^read-back isolation: FAIL, ISO_CH0: isolation signal u_sequencer/clamp_closed is no net of $(TOP).v$$' \
	    $(HANDOFF_BAD_DIR)/isolation.log \
	  && grep -q '^read-back isolation: FAIL, ISO_CH2: no clamp found; ISO_CH2: 224 faults: enable of clamp .* so the clamp isolates while clamp_enable\[2\] is low' \
	    $(HANDOFF_BAD_DIR)/isolation.log \
	  && [ $$(grep -c '^read-back isolation: FAIL' $(HANDOFF_BAD_DIR)/isolation.log) -eq 2 ]; then \
	  echo "handoff-bad: isolation read-back rejected the missing control and the inverted sense"; \
	else \
	  echo "handoff-bad: isolation read-back did not reject both power intents as expected"; exit 1; \
	fi

