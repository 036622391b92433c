# Tetbury-L0TP build

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

BUILD := build
PARTITION := l0tp_partition
TOP := l0tp
PARTITION_DIR := $(BUILD)/$(PARTITION)
TOP_DIR := $(BUILD)/$(TOP)
CORNERS := slow typ fast

STAMP := python3 scripts/stamp.py

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LEFS := $(KIT)/sg13g2_sram/lef/$(SRAM_2P).lef $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef
SLOW_SRAMS := $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib
corner_views = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM_2P)_$(2).lib $(KIT)/sg13g2_sram/lib/$(SRAM_1P)_$(2).lib
PLATFORM_RC := $(PLATFORM)/setRC.tcl
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PLATFORM_RC) \
  $(call corner_views,slow_1p08V_125C,slow_1p08V_125C) \
  $(call corner_views,typ_1p20V_25C,typ_1p20V_25C) \
  $(call corner_views,fast_1p32V_m40C,fast_1p32V_m55C)

# Sources
PACKAGE := rtl/l0tp_pkg.sv
COMMON_RTL := $(PACKAGE) $(sort $(wildcard rtl/common/*.sv))
PARTITION_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/partition/*.sv))
PARTITION_PORTS := rtl/partition/$(PARTITION).sv
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))

PARTITION_SDC ?= constraints/$(PARTITION).functional.sdc
TOP_SDC ?= constraints/$(TOP).functional.sdc
PARTITION_CONSTRAINTS := $(PARTITION_SDC) $(wildcard constraints/$(PARTITION).common.tcl)
TOP_CONSTRAINTS := $(TOP_SDC) $(wildcard constraints/$(TOP).common.tcl)

# The top that the release carries, on which the own checks and the hand-off run
RELEASE_TOP := $(TOP)
RELEASE_TOP_DIR := $(BUILD)/$(RELEASE_TOP)

.PHONY: flow synth-partition place-partition views-partition synth-top pictures ci signoff FORCE

# Run each level in turn, so that the top reads the partition's views
flow:
	$(MAKE) synth-partition place-partition views-partition gds-partition
	$(MAKE) synth-top place-top gds-top
	$(MAKE) pictures

# Partition synthesis
synth-partition: $(PARTITION_DIR)/synth.v

$(PARTITION_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' tools/synth.tcl $(PARTITION_RTL) \
	  $(PARTITION_CONSTRAINTS) $(SLOW_CELLS) $(SLOW_SRAMS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.stamp
	@echo "synthesis: $(PARTITION)"
	@$(call synthesize,$(PARTITION),$(PARTITION_RTL),$(PARTITION_SDC),\
	  $(SLOW_CELLS) $(SLOW_SRAMS),$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),,rst_n,$@)

# Partition floorplan and placement
FLOORPLAN_SCRIPTS := flow/common.tcl $(addprefix flow/partition/,floorplan.tcl pins.tcl scan_swap.tcl grid.tcl)
PLACE_SCRIPTS := flow/common.tcl $(addprefix flow/partition/,place.tcl scan_stitch.tcl)
VIEW_SCRIPTS := flow/common.tcl $(addprefix flow/partition/,views.tcl abstract.tcl)
partition_layout = FLOW_SDC=$(PARTITION_SDC) $(call layout,flow/partition/$(1).tcl,$(PARTITION_DIR)/$(1).log)

place-partition: $(PARTITION_DIR)/place.odb

$(PARTITION_DIR)/floorplan.stamp: FORCE | $(PARTITION_DIR)/synth.v
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(PARTITION_DIR)/synth.v \
	  $(FLOORPLAN_SCRIPTS) $(PARTITION_CONSTRAINTS) $(KIT_VIEWS)

$(PARTITION_DIR)/floorplan.odb: $(PARTITION_DIR)/floorplan.stamp $(PARTITION_DIR)/synth.v
	@echo "floorplan: $(PARTITION)"
	@$(call partition_layout,floorplan)

$(PARTITION_DIR)/place.stamp: FORCE | $(PARTITION_DIR)/floorplan.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(PARTITION_DIR)/floorplan.odb \
	  $(PLACE_SCRIPTS) $(PARTITION_CONSTRAINTS) $(KIT_VIEWS)

$(PARTITION_DIR)/place.odb $(PARTITION_DIR)/place.def &: $(PARTITION_DIR)/place.stamp $(PARTITION_DIR)/floorplan.odb
	@echo "placement: $(PARTITION)"
	@$(call partition_layout,place)
	@cat $(PARTITION_DIR)/place_timing.txt

# Partition views for the top, each corner in a session of its own
PARTITION_VIEWS := $(PARTITION_DIR)/abstract.lef \
  $(foreach corner,$(CORNERS),$(PARTITION_DIR)/$(PARTITION)_$(corner).lib $(PARTITION_DIR)/$(PARTITION)_$(corner).latency)

views-partition: $(PARTITION_VIEWS)

$(PARTITION_DIR)/views.stamp: FORCE | $(PARTITION_DIR)/place.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(PARTITION_DIR)/place.odb \
	  $(VIEW_SCRIPTS) $(PARTITION_CONSTRAINTS) $(KIT_VIEWS)

$(PARTITION_DIR)/abstract.lef: $(PARTITION_DIR)/views.stamp $(PARTITION_DIR)/place.odb
	@echo "abstract: $(PARTITION)"
	@$(call partition_layout,abstract)

$(PARTITION_DIR)/$(PARTITION)_%.lib $(PARTITION_DIR)/$(PARTITION)_%.latency: $(PARTITION_DIR)/views.stamp $(PARTITION_DIR)/place.odb
	@echo "timing view: $(PARTITION) $*"
	@FLOW_CORNER=$* FLOW_SDC=$(PARTITION_SDC) \
	  $(call layout,flow/partition/views.tcl,$(PARTITION_DIR)/views_$*.log)

# Top synthesis, with the partition as a black box: its slow view where the
# partition has been placed, else its ports from the RTL
PARTITION_VIEW := $(PARTITION_DIR)/$(PARTITION)_slow.lib

synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' tools/synth.tcl $(TOP_RTL) \
	  $(TOP_CONSTRAINTS) $(SLOW_CELLS) $(SLOW_SRAMS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) \
	  $(if $(wildcard $(PARTITION_VIEW)),$(PARTITION_VIEW) $(PARTITION_DIR)/abstract.lef,$(PARTITION_PORTS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@echo "synthesis: $(TOP) with the partition $(if $(wildcard $(PARTITION_VIEW)),view,stub)"
	@$(call synthesize,$(TOP),$(TOP_RTL) $(if $(wildcard $(PARTITION_VIEW)),,$(PARTITION_PORTS)),$(TOP_SDC),\
	  $(SLOW_CELLS) $(SLOW_SRAMS) $(wildcard $(PARTITION_VIEW)),\
	  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(if $(wildcard $(PARTITION_VIEW)),$(PARTITION_DIR)/abstract.lef),\
	  $(if $(wildcard $(PARTITION_VIEW)),,$(PARTITION)),rst_n axil_rst_n,$@)

# Top layout
-include $(wildcard flow/*.mk)

# Pictures of the placed levels
PICTURES := $(PARTITION_DIR)/place.png $(TOP_DIR)/place.png

pictures: $(PICTURES)

$(PICTURES:.png=.picture.stamp): $(BUILD)/%/place.picture.stamp: FORCE | $(BUILD)/%/place.def
	@$(STAMP) $@ $(BUILD)/$*/place.def flow/common.tcl flow/partition/picture.tcl

$(PICTURES): $(BUILD)/%/place.png: $(BUILD)/%/place.picture.stamp
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_STAGE=place \
	  openroad -no_init -no_splash -exit flow/partition/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }

# Checks run on every landing
ci:
	bash scripts/ci.sh

# Both levels to GDS, the sign-off command on each and the project's own checks
signoff:
	bash scripts/signoff.sh

FORCE:
