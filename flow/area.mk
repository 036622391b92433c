# Routed cell area by class and stage of origin

.PHONY: area-classes area-classes-bad

AREA_DIR ?= $(BUILD)/area
AREA_CLASSES := python3 scripts/area_classes.py
area_stages = $(foreach stage,$(2),$(stage)=$(1)/$(stage).def)
AREA_PARTITION_STAGES := floorplan place cts route eco final
AREA_TOP_STAGES := floorplan place cts grt route eco final

area-classes:
	@mkdir -p $(AREA_DIR)
	@$(AREA_CLASSES) $(PARTITION) --netlist $(PARTITION_DIR)/synth.v --hold \
	  --stages $(call area_stages,$(PARTITION_DIR),$(AREA_PARTITION_STAGES)) | tee $(AREA_DIR)/$(PARTITION).txt
	@$(AREA_CLASSES) $(TOP) --netlist $(TOP_DIR)/synth.v --lef $(PARTITION_DIR)/abstract.lef --hold \
	  --stages $(call area_stages,$(TOP_DIR),$(AREA_TOP_STAGES)) | tee $(AREA_DIR)/$(TOP).txt
	@grep -q '^area classes $(PARTITION): PASS$$' $(AREA_DIR)/$(PARTITION).txt \
	  && grep -q '^area classes $(TOP): PASS$$' $(AREA_DIR)/$(TOP).txt

# The bad layout is the top's final DEF with one hold buffer renamed to a
# name that no step gives. The target succeeds when, and only when, the
# report refuses it for exactly that cell.
area-classes-bad:
	@mkdir -p $(AREA_DIR)/bad
	@cell=$$(awk '/^COMPONENTS/,/^END COMPONENTS/' $(TOP_DIR)/final.def | awk '$$1 == "-" && $$2 ~ /^hold/ {print $$2; exit}'); \
	[ -n "$$cell" ] || { echo "area-classes-bad: no hold buffer in $(TOP_DIR)/final.def"; exit 1; }; \
	sed "s/^\( *\)- $$cell /\1- unnamed_cell /" $(TOP_DIR)/final.def > $(AREA_DIR)/bad/final.def; \
	$(AREA_CLASSES) $(TOP) --netlist $(TOP_DIR)/synth.v --lef $(PARTITION_DIR)/abstract.lef \
	  --stages $(call area_stages,$(TOP_DIR),$(filter-out final,$(AREA_TOP_STAGES))) final=$(AREA_DIR)/bad/final.def \
	  > $(AREA_DIR)/bad/report.txt; \
	cat $(AREA_DIR)/bad/report.txt; \
	if grep -q "^area classes $(TOP): FAIL, 1 cells of no class, such as unnamed_cell " $(AREA_DIR)/bad/report.txt; then \
	  echo "area-classes-bad: refused for the renamed cell $$cell"; \
	else \
	  echo "area-classes-bad: not refused for the renamed cell"; exit 1; \
	fi
