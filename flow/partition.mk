# Partition clock tree, routing, fill, GDS and views

# The top is built beside the partition, so the partition's layout stages
# take six threads
PARTITION_THREADS ?= 6

PARTITION_CTS_SCRIPTS := flow/common.tcl $(addprefix flow/partition/,procedures.tcl cts.tcl)
PARTITION_SHIFT_SDC := constraints/$(PARTITION).scan_shift.sdc
PARTITION_ROUTE_SCRIPTS := flow/common.tcl $(addprefix flow/partition/,procedures.tcl route.tcl)
PARTITION_ECO_SCRIPTS := flow/common.tcl flow/eco.tcl $(addprefix flow/partition/,procedures.tcl eco.tcl)
PARTITION_FINISH_SCRIPTS := flow/common.tcl $(addprefix flow/partition/,procedures.tcl finish.tcl)
PARTITION_GDS_INPUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_2P).gds
PARTITION_KLAYOUT_TECH := $(PLATFORM)/sg13g2.lyt
PARTITION_KLAYOUT_MAP := $(PLATFORM)/sg13g2.map

# Spare cells go in at placement
PLACE_SCRIPTS += flow/spares.tcl

# SRAM views that hold no layout of their own
PARTITION_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: cts-partition route-partition eco-partition gds-partition pictures-partition

cts-partition: $(PARTITION_DIR)/cts.odb

route-partition: $(PARTITION_DIR)/route.odb

eco-partition: $(PARTITION_DIR)/eco.odb

gds-partition: $(PARTITION_DIR)/final.gds

$(PARTITION_DIR)/cts.odb $(PARTITION_DIR)/route.odb $(PARTITION_DIR)/eco.odb $(PARTITION_DIR)/final.odb \
  $(PARTITION_VIEWS): LAYOUT_THREADS = $(PARTITION_THREADS)

# Clock tree, with setup and hold repair at both corners
$(PARTITION_DIR)/cts.stamp: FORCE | $(PARTITION_DIR)/place.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(PARTITION_DIR)/place.odb \
	  $(PARTITION_CTS_SCRIPTS) $(PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC) $(KIT_VIEWS)

$(PARTITION_DIR)/cts.odb $(PARTITION_DIR)/cts.def &: $(PARTITION_DIR)/cts.stamp $(PARTITION_DIR)/place.odb
	@echo "clock tree: $(PARTITION)"
	@$(call partition_layout,cts)
	@cat $(PARTITION_DIR)/cts_clock.rpt $(PARTITION_DIR)/cts_timing.txt

# Global and detailed routing
$(PARTITION_DIR)/route.stamp: FORCE | $(PARTITION_DIR)/cts.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(PARTITION_DIR)/cts.odb \
	  $(PARTITION_ROUTE_SCRIPTS) $(PARTITION_CONSTRAINTS) $(KIT_VIEWS)

$(PARTITION_DIR)/route.odb $(PARTITION_DIR)/route.def &: $(PARTITION_DIR)/route.stamp $(PARTITION_DIR)/cts.odb
	@echo "routing: $(PARTITION)"
	@$(call partition_layout,route)
	@cat $(PARTITION_DIR)/global_route_timing.txt $(PARTITION_DIR)/route_timing.txt

# Timing of the routed layout in both modes, repaired where an endpoint fails
$(PARTITION_DIR)/eco.stamp: FORCE | $(PARTITION_DIR)/route.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(PARTITION_DIR)/route.odb \
	  $(PARTITION_ECO_SCRIPTS) $(PARTITION_CONSTRAINTS) $(PARTITION_SHIFT_SDC) $(KIT_VIEWS)

$(PARTITION_DIR)/eco.odb $(PARTITION_DIR)/eco.def &: $(PARTITION_DIR)/eco.stamp $(PARTITION_DIR)/route.odb
	@echo "eco: $(PARTITION)"
	@$(call partition_layout,eco)
	@grep -h '^eco' $(PARTITION_DIR)/eco.log

# Fill, final database, DEF and netlist
$(PARTITION_DIR)/final.stamp: FORCE | $(PARTITION_DIR)/eco.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(PARTITION_DIR)/eco.odb \
	  $(PARTITION_FINISH_SCRIPTS) $(PARTITION_CONSTRAINTS) $(KIT_VIEWS)

$(PARTITION_DIR)/final.odb $(PARTITION_DIR)/final.def $(PARTITION_DIR)/final.v &: \
  $(PARTITION_DIR)/final.stamp $(PARTITION_DIR)/eco.odb
	@echo "fill: $(PARTITION)"
	@$(call partition_layout,finish)
	@cat $(PARTITION_DIR)/final_timing.txt

# GDS, merged from the final DEF and the kit's cell and SRAM layouts. The
# stock technology file takes every LEF beside the DEF, which would bring in
# the partition's own abstract, and the vias are lost with only a warning
# where a LEF is missing. The merge gets a copy that names each LEF instead.
$(PARTITION_DIR)/gds.stamp: FORCE | $(PARTITION_DIR)/final.def
	@$(STAMP) $@ $(PARTITION_DIR)/final.def $(PARTITION_GDS_INPUTS) $(PARTITION_KLAYOUT_TECH) $(PARTITION_KLAYOUT_MAP) \
	  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

$(PARTITION_DIR)/final.gds: $(PARTITION_DIR)/gds.stamp $(PARTITION_DIR)/final.def
	@echo "GDS: $(PARTITION)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PARTITION_KLAYOUT_TECH) \
	  --output $(PARTITION_DIR)/final.lyt --lef-files $(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)) \
	  --reference-dir $(abspath $(PARTITION_DIR)) --map-files $(abspath $(PARTITION_KLAYOUT_MAP))
	@sed -i 's|<read-lef-with-def>true|<read-lef-with-def>false|' $(PARTITION_DIR)/final.lyt
	@GDS_ALLOW_EMPTY='$(PARTITION_GDS_EMPTY)' klayout -zz -rd design_name=$(PARTITION) \
	  -rd in_def=$(PARTITION_DIR)/final.def -rd in_files='$(PARTITION_GDS_INPUTS)' \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(PARTITION_DIR)/final.lyt \
	  -rd out_file=$(PARTITION_DIR)/final.gds -r $(FLOW_HOME)/util/def2stream.py \
	  > $(PARTITION_DIR)/gds.log 2>&1 || { tail -n 20 $(PARTITION_DIR)/gds.log; exit 1; }
	@grep -h '\[ERROR\]\|orphan' $(PARTITION_DIR)/gds.log

# The views and the abstract follow the routed layout
$(PARTITION_VIEWS): $(PARTITION_DIR)/final.odb

# Pictures of the later stages
pictures-partition: $(foreach stage,cts route final,$(PARTITION_DIR)/$(stage).png)

$(PARTITION_DIR)/cts.png $(PARTITION_DIR)/route.png $(PARTITION_DIR)/final.png: $(PARTITION_DIR)/%.png: \
  $(PARTITION_DIR)/%.def flow/common.tcl flow/partition/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(PARTITION) FLOW_STAGE=$* \
	  openroad -no_init -no_splash -exit flow/partition/picture.tcl > $(PARTITION_DIR)/$*_picture.log 2>&1 \
	  || { tail -n 20 $(PARTITION_DIR)/$*_picture.log; exit 1; }
