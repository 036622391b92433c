# Top-level floorplan, placement and floorplan check

TOP_FLOORPLAN_SCRIPTS := flow/common.tcl \
  $(addprefix flow/top/,settings.tcl procedures.tcl scan.tcl supply.tcl floorplan.tcl pins.tcl grid.tcl)
TOP_PLACE_SCRIPTS := flow/common.tcl flow/spares.tcl \
  $(addprefix flow/top/,settings.tcl procedures.tcl scan.tcl pins.tcl place.tcl)
TOP_PARTITION_VIEWS := $(PARTITION_DIR)/abstract.lef $(PARTITION_DIR)/$(PARTITION)_slow.lib
top_layout = FLOW_SDC=$(TOP_SDC) $(call layout,flow/top/$(1).tcl,$(TOP_DIR)/$(1).log)
top_picture = QT_QPA_PLATFORM=offscreen FLOW_STAGE=$(1) \
  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/$(1)_picture.log 2>&1 \
  || { tail -n 20 $(TOP_DIR)/$(1)_picture.log; exit 1; }

.PHONY: floorplan-top place-top pictures-top check-floorplan check-floorplan-top \
  check-floorplan-partition check-floorplan-bad

floorplan-top: $(TOP_DIR)/floorplan.odb

place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/floorplan.stamp: FORCE | $(TOP_DIR)/synth.v
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(TOP_DIR)/synth.v $(TOP_PARTITION_VIEWS) \
	  $(TOP_FLOORPLAN_SCRIPTS) $(TOP_CONSTRAINTS) $(KIT_VIEWS)

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.stamp $(TOP_DIR)/synth.v
	@echo "floorplan: $(TOP)"
	@$(call top_layout,floorplan)
	@grep -h '^floorplan:' $(TOP_DIR)/floorplan.log

$(TOP_DIR)/place.stamp: FORCE | $(TOP_DIR)/floorplan.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(TOP_DIR)/floorplan.odb $(TOP_PARTITION_VIEWS) \
	  $(TOP_PLACE_SCRIPTS) $(TOP_CONSTRAINTS) $(KIT_VIEWS)

$(TOP_DIR)/place.odb $(TOP_DIR)/place.def &: $(TOP_DIR)/place.stamp $(TOP_DIR)/floorplan.odb
	@echo "placement: $(TOP)"
	@$(call top_layout,place)
	@cat $(TOP_DIR)/place_timing.txt

# Pictures of the grid and the keep-out corner
pictures-top: $(TOP_DIR)/floorplan.grid.png $(TOP_DIR)/place.grid.png

$(TOP_DIR)/%.grid.png: $(TOP_DIR)/%.def flow/common.tcl flow/top/picture.tcl
	@echo "picture: $@"
	@$(call top_picture,$*)

# Floorplan check of both placed levels, and of a layout that must fail it
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py

check-floorplan: check-floorplan-partition check-floorplan-top

check-floorplan-partition: $(PARTITION_DIR)/place.def
	$(FLOORPLAN_CHECK) --level $(PARTITION) $(PARTITION_DIR)/place.def

check-floorplan-top: $(TOP_DIR)/place.def
	$(FLOORPLAN_CHECK) --level $(TOP) $(TOP_DIR)/place.def

# The bad layout holds a buffer in the keep-out and a turned SRAM, and no
# logic in its north strip, far below the utilization target. The target
# fails when the check rejects it for exactly those faults, as CI expects.
BAD_FLOORPLAN := tests/cases/bad_floorplan

$(BAD_FLOORPLAN).def $(BAD_FLOORPLAN)_partition.lef &: tests/cases/make_bad_floorplan.py
	python3 $<

check-floorplan-bad: $(BAD_FLOORPLAN).def $(BAD_FLOORPLAN)_partition.lef
	@mkdir -p $(TOP_DIR)
	@$(FLOORPLAN_CHECK) --level $(TOP) --lef $(BAD_FLOORPLAN)_partition.lef $(BAD_FLOORPLAN).def \
	  | tee $(TOP_DIR)/check_floorplan_bad.log; \
	if grep -q 'macro orientation .*FAIL' $(TOP_DIR)/check_floorplan_bad.log \
	  && grep -q 'keep-out cells .*FAIL' $(TOP_DIR)/check_floorplan_bad.log \
	  && grep -q '^13 passed, 2 failed' $(TOP_DIR)/check_floorplan_bad.log; then \
	  echo "check-floorplan-bad: rejected for the turned SRAM and the cell in the keep-out"; exit 1; \
	else \
	  echo "check-floorplan-bad: not rejected for the expected faults"; \
	fi

# Small picture of the routed top for the README, committed with this rule
doc/layout.png: $(TOP_DIR)/final.grid.png
	cp $(TOP_DIR)/final.small.png $@

# Clock tree, routing and finish of the top, timed at the slow and fast corners

TOP_CORNER_VIEWS := $(PARTITION_DIR)/abstract.lef \
  $(foreach corner,slow fast,$(PARTITION_DIR)/$(PARTITION)_$(corner).lib $(PARTITION_DIR)/$(PARTITION)_$(corner).latency)
TOP_LATE_SCRIPTS := flow/common.tcl $(addprefix flow/top/,settings.tcl procedures.tcl corners.tcl)
TOP_THREADS ?= 8
TOP_SHIFT_SDC := constraints/$(TOP).scan_shift.sdc
top_late_layout = FLOW_SHIFT_SDC=$(TOP_SHIFT_SDC) $(call top_layout,$(1))

.PHONY: cts-top route-top eco-top finish-top gds-top pictures-top-routed

cts-top: $(TOP_DIR)/cts.odb

route-top: $(TOP_DIR)/route.odb

eco-top: $(TOP_DIR)/eco.odb

finish-top: $(TOP_DIR)/final.odb

gds-top: $(TOP_DIR)/final.gds

pictures-top-routed: $(TOP_DIR)/cts.grid.png $(TOP_DIR)/final.grid.png

# The other level may run beside these stages, so they keep to their own share of the cores
$(addprefix $(TOP_DIR)/,cts.odb cts.def route.odb route.def eco.odb eco.def final.odb final.def final.v): \
  LAYOUT_THREADS = $(TOP_THREADS)

$(TOP_DIR)/cts.stamp: FORCE | $(TOP_DIR)/place.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(TOP_DIR)/place.odb $(TOP_CORNER_VIEWS) \
	  $(TOP_LATE_SCRIPTS) flow/top/cts.tcl $(TOP_CONSTRAINTS) $(TOP_SHIFT_SDC) $(KIT_VIEWS)

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.stamp $(TOP_DIR)/place.odb
	@echo "clock tree: $(TOP)"
	@$(call top_late_layout,cts)
	@grep -h '^clock report: slow\|^cts timing\|^cts:' $(TOP_DIR)/cts.log

# Routing saves grt.odb after the global route and stops there unless setup is nearly met
$(TOP_DIR)/route.stamp: FORCE | $(TOP_DIR)/cts.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(TOP_DIR)/cts.odb $(TOP_CORNER_VIEWS) \
	  $(TOP_LATE_SCRIPTS) flow/top/route.tcl $(TOP_CONSTRAINTS) $(TOP_SHIFT_SDC) $(KIT_VIEWS)

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/route.stamp $(TOP_DIR)/cts.odb
	@echo "routing: $(TOP)"
	@$(call top_late_layout,route)
	@grep -h '^route\(_global\)\? timing\|^grt timing\|^route:\|GRT-9010' $(TOP_DIR)/route.log

# Timing of the routed layout in both modes, repaired where an endpoint fails
$(TOP_DIR)/eco.stamp: FORCE | $(TOP_DIR)/route.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(TOP_DIR)/route.odb $(TOP_CORNER_VIEWS) \
	  $(TOP_LATE_SCRIPTS) flow/eco.tcl flow/top/eco.tcl $(TOP_CONSTRAINTS) $(TOP_SHIFT_SDC) $(KIT_VIEWS)

$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.def &: $(TOP_DIR)/eco.stamp $(TOP_DIR)/route.odb
	@echo "eco: $(TOP)"
	@$(call top_late_layout,eco)
	@grep -h '^eco' $(TOP_DIR)/eco.log

# Fill, final database, DEF and netlist
$(TOP_DIR)/final.stamp: FORCE | $(TOP_DIR)/eco.odb
	@$(STAMP) $@ --text '$(TOOL_VERSIONS)' $(TOP_DIR)/eco.odb $(TOP_CORNER_VIEWS) \
	  $(TOP_LATE_SCRIPTS) flow/top/finish.tcl $(TOP_CONSTRAINTS) $(KIT_VIEWS)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/final.stamp $(TOP_DIR)/eco.odb
	@echo "finish: $(TOP)"
	@$(call top_late_layout,finish)
	@grep -h '^final timing\|^finish:' $(TOP_DIR)/finish.log

# GDS merged by KLayout from the final DEF, the kit's cells and SRAMs and the
# partition's GDS. The technology file names its LEF files relative to the
# DEF's folder. Until the partition has a GDS, its cell stays empty.
TOP_GDS_LEFS := $(TECH_LEF) $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(SRAM_1P).lef $(PARTITION_DIR)/abstract.lef
TOP_GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_1P).gds
PARTITION_GDS := $(PARTITION_DIR)/final.gds
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(TOP_DIR)/gds.stamp: FORCE | $(TOP_DIR)/final.def
	@$(STAMP) $@ $(TOP_DIR)/final.def $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(wildcard $(PARTITION_GDS)) \
	  $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map

# Merge a top's final DEF into a GDS: folder, GDS
define merge_top_gds
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	  --output $(1)/final.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(1) \
	  --map-files $(PLATFORM)/sg13g2.map
	@GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)$(if $(wildcard $(PARTITION_GDS)),,|$(PARTITION))' \
	  klayout -zz -rd design_name=$(TOP) -rd in_def=$(1)/final.def \
	  -rd in_files="$(TOP_GDS_CELLS) $(wildcard $(PARTITION_GDS))" -rd seal_file="" \
	  -rd out_file=$(2) -rd tech_file=$(1)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 \
	  || { tail -n 20 $(1)/gds.log; exit 1; }
	@grep -h 'ERROR\|WARNING' $(1)/gds.log | sort | uniq -c | head -n 5
endef

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp $(TOP_DIR)/final.def
	@echo "gds: $(TOP)$(if $(wildcard $(PARTITION_GDS)),, with the partition cell empty, since $(PARTITION_GDS) does not exist yet)"
	$(call merge_top_gds,$(TOP_DIR),$@)
