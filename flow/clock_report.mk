# Clock and utilization report of the final layouts

.PHONY: clock-report clock-report-bad

# Each level is read from a sign-off run (the folder given to --out): its
# final database, its netlist and its parasitics
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_TOP_RUN ?= $(BUILD)/signoff/$(RELEASE_TOP)
CLOCK_PARTITION_RUN ?= $(BUILD)/signoff/$(PARTITION)
CLOCK_THREADS ?= 4
CLOCK_PYTHON ?= python3 -B

CLOCK_CORNER_slow := slow_1p08V_125C
CLOCK_CORNER_fast := fast_1p32V_m40C
CLOCK_LIBERTY_slow := $(call corner_views,slow_1p08V_125C,slow_1p08V_125C)
CLOCK_LIBERTY_fast := $(call corner_views,fast_1p32V_m40C,fast_1p32V_m55C)
CLOCK_VIEW_slow := $(PARTITION_DIR)/$(PARTITION)_slow.lib
CLOCK_VIEW_fast := $(PARTITION_DIR)/$(PARTITION)_fast.lib

# Settings of the flow that the report judges against
CLOCK_SRAM_LEAD_$(PARTITION) := $(shell sed -n 's/^set sram_offset //p' flow/partition/cts.tcl)
CLOCK_SRAM_LEAD_$(TOP) := $(shell sed -n 's/^set sram_clock_offset //p' flow/top/cts.tcl)
# Growth of the cell area over the scan netlist that each outline was sized
# with: the partition's in the synthesis record, the top's in its settings
CLOCK_GROWTH := $(PARTITION)=1.15 $(TOP)=$(shell sed -n 's/^set repair_growth //p' flow/top/settings.tcl)
# A top built with another partition clock offset (1.0 in run 19) names it here
CLOCK_PARTITION_OFFSET ?= $(shell sed -n 's/^set partition_clock_offset //p' flow/top/cts.tcl)

# One session a level and corner: level, database, parasitics, SDC, corner,
# figures, further Liberty files, LEF files for a DEF. Old figures are removed
# first, so that a failed session leaves none to be judged.
define clock_session
	@rm -f $(6) $(6).part $(6:.txt=.log)
	@echo "clock report: $(1) $(5) from $(2)"
	@-CLOCK_LEVEL=$(1) CLOCK_DB=$(2) CLOCK_SPEF=$(3) CLOCK_SDC=$(4) CLOCK_CORNER=$(5) CLOCK_FIGURES=$(6) \
	  CLOCK_LIBERTY='$(CLOCK_LIBERTY_$(5)) $(7)' CLOCK_LEF='$(8)' \
	  CLOCK_PARTITION=$(PARTITION) \
	  openroad -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
	  > $(6:.txt=.log) 2>&1; \
	  grep '^clock report $(1) $(5)' $(6:.txt=.log) || tail -n 5 $(6:.txt=.log)
endef

# A level's session on its sign-off run: level, run, corner, SDC, partition
# view, folder
clock_spef = $(1)/parasitics/$(CLOCK_CORNER_$(2)).spef
clock_run = $(call clock_session,$(1),$(2)/layout/final.odb,$(call clock_spef,$(2),$(3)),$(4),$(3),$(6)/$(1)_$(3).txt,$(5),)

clock_judge = $(CLOCK_PYTHON) scripts/clock_report.py judge --out $(1) --levels $(2) \
  --final-def $(PARTITION)=$(PARTITION_DIR)/final.def $(TOP)=$(RELEASE_TOP_DIR)/final.def \
  --synth $(PARTITION)=$(PARTITION_DIR)/synth.v $(TOP)=$(RELEASE_TOP_DIR)/synth.v \
  --views slow=$(CLOCK_VIEW_slow) fast=$(CLOCK_VIEW_fast) \
  --liberty $(SLOW_CELLS) $(SLOW_SRAMS) --growth $(CLOCK_GROWTH) \
  --sram-lead $(PARTITION)=$(CLOCK_SRAM_LEAD_$(PARTITION)) $(TOP)=$(CLOCK_SRAM_LEAD_$(TOP)) \
  --offset $(CLOCK_PARTITION_OFFSET) $(3)

clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	$(call clock_run,$(PARTITION),$(CLOCK_PARTITION_RUN),slow,$(PARTITION_SDC),,$(CLOCK_REPORT_DIR))
	$(call clock_run,$(PARTITION),$(CLOCK_PARTITION_RUN),fast,$(PARTITION_SDC),,$(CLOCK_REPORT_DIR))
	$(call clock_run,$(TOP),$(CLOCK_TOP_RUN),slow,$(TOP_SDC),$(CLOCK_VIEW_slow),$(CLOCK_REPORT_DIR))
	$(call clock_run,$(TOP),$(CLOCK_TOP_RUN),fast,$(TOP_SDC),$(CLOCK_VIEW_fast),$(CLOCK_REPORT_DIR))
	@echo "clock report: $(CLOCK_PARTITION_RUN) and $(CLOCK_TOP_RUN), partition clock offset $(CLOCK_PARTITION_OFFSET) ns"
	@$(call clock_judge,$(CLOCK_REPORT_DIR),$(PARTITION) $(TOP),\
	  --run $(PARTITION)=$(CLOCK_PARTITION_RUN) $(TOP)=$(CLOCK_TOP_RUN)) > $(CLOCK_REPORT_DIR)/report.txt; \
	  status=$$?; cat $(CLOCK_REPORT_DIR)/report.txt; exit $$status

# The bad layout is the partition run's DEF with one register behind two
# delay cells in its clock. The target succeeds when, and only when, the check
# rejects it for exactly the skew of that register at both corners, and for
# the partition's utilization while signoff/pending lists that miss.
CLOCK_BAD_DIR ?= $(CLOCK_REPORT_DIR)/bad
CLOCK_BAD_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

clock-report-bad:
	@mkdir -p $(CLOCK_BAD_DIR)
	@$(CLOCK_PYTHON) scripts/clock_report.py bad-layout $(CLOCK_PARTITION_RUN)/layout/final.def \
	  $(CLOCK_BAD_DIR)/bad_clock.def | tee $(CLOCK_BAD_DIR)/bad_layout.log
	$(call clock_session,$(PARTITION),$(CLOCK_BAD_DIR)/bad_clock.def,$(call clock_spef,$(CLOCK_PARTITION_RUN),slow),$(PARTITION_SDC),slow,$(CLOCK_BAD_DIR)/$(PARTITION)_slow.txt,,$(CLOCK_BAD_LEFS))
	$(call clock_session,$(PARTITION),$(CLOCK_BAD_DIR)/bad_clock.def,$(call clock_spef,$(CLOCK_PARTITION_RUN),fast),$(PARTITION_SDC),fast,$(CLOCK_BAD_DIR)/$(PARTITION)_fast.txt,,$(CLOCK_BAD_LEFS))
	@-$(call clock_judge,$(CLOCK_BAD_DIR),$(PARTITION),) > $(CLOCK_BAD_DIR)/report.txt; \
	  cat $(CLOCK_BAD_DIR)/report.txt
	@pin=$$(sed -n 's/^clock report: \(.*\) behind two .*/\1/p' $(CLOCK_BAD_DIR)/bad_layout.log); \
	expected="$(PARTITION) slow clk skew, $(PARTITION) fast clk skew"; count=2; \
	if grep -q '^partition_utilization ' signoff/pending; then \
	  expected="$(PARTITION) utilization, $$expected"; count=3; \
	fi; \
	if [ -n "$$pin" ] \
	  && grep -q "^clock report: FAIL, $$count of [0-9]* figures: $$expected$$" \
	    $(CLOCK_BAD_DIR)/report.txt \
	  && [ $$(grep -F "latest $$pin " $(CLOCK_BAD_DIR)/report.txt | grep -c 'FAIL$$') -eq 2 ]; then \
	  echo "clock-report-bad: rejected for the skew of $$pin at both corners"; \
	else \
	  echo "clock-report-bad: not rejected for the expected register"; exit 1; \
	fi
