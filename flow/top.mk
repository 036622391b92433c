# Top-level floorplan, placement and floorplan check

TOP_FLOORPLAN_SCRIPTS := flow/common.tcl \
  $(addprefix flow/top/,settings.tcl procedures.tcl scan.tcl supply.tcl floorplan.tcl pins.tcl grid.tcl)
TOP_PLACE_SCRIPTS := flow/common.tcl \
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

# The bad layout holds a buffer in the keep-out and a turned SRAM. The target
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

# Small picture of the placed top for the README, committed with this rule
doc/layout.png: $(TOP_DIR)/place.grid.png
	cp $(TOP_DIR)/place.small.png $@
