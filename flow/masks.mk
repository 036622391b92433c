# Masks changed by ECO 1

MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_THREADS ?= 4

# Front-end masks and the layers drawn inside the cells, which a metal-only
# ECO leaves alone. Metal1 and Via1 are left out, because joining a spare
# cell's pins can add wires and vias on them.
MASKS_BASE_LAYERS := Substrate NWell PWell nBuLay Activ GatPoly PolyRes pSD nSD SalBlock ThickGateOx Cont \
  prBoundary DigiBnd Recog SRAM TEXT

masks_xor = $(MASKS_PYTHON) scripts/gds_xor.py $(1) $(2) --top $(TOP) --base '$(MASKS_BASE_LAYERS)' \
  --threads $(MASKS_THREADS) --out $(3)

.PHONY: eco1-masks eco1-masks-bad

# Release 1.1 against the ECO's GDS
eco1-masks:
	@mkdir -p $(ECO1_DIR)
	@$(call masks_xor,$(TOP_DIR)/final.gds,$(ECO1_DIR)/final.gds,$(ECO1_DIR)/masks.tsv) 2>&1 \
	  | tee $(ECO1_DIR)/masks.log
	@grep -q '^gds xor: PASS$$' $(ECO1_DIR)/masks.log

# The bad GDS is the ECO's with one spare flop moved 2.4 um east, so its
# front-end layers differ from release 1.1. As with the other bad inputs, the
# target fails when, and only when, the check rejects it for Activ, GatPoly
# and Cont.
MASKS_BAD_DIR ?= $(BUILD)/masks_bad

eco1-masks-bad:
	@mkdir -p $(MASKS_BAD_DIR)
	@$(MASKS_PYTHON) tests/cases/make_bad_eco_gds.py $(ECO1_DIR)/final.gds $(MASKS_BAD_DIR)
	@$(call masks_xor,$(TOP_DIR)/final.gds,$(MASKS_BAD_DIR)/bad_eco.gds,$(MASKS_BAD_DIR)/masks.tsv) 2>&1 \
	  | tee $(MASKS_BAD_DIR)/masks.log; \
	if grep -q '^gds xor: FAIL, base layers changed: .*Activ\.drawing 1/0' $(MASKS_BAD_DIR)/masks.log \
	  && grep -q '^gds xor: FAIL, base layers changed: .*GatPoly\.drawing 5/0' $(MASKS_BAD_DIR)/masks.log \
	  && grep -q '^gds xor: FAIL, base layers changed: .*Cont\.drawing 6/0' $(MASKS_BAD_DIR)/masks.log; then \
	  echo "eco1-masks-bad: rejected for the moved flop's Activ, GatPoly and Cont"; exit 1; \
	else \
	  echo "eco1-masks-bad: not rejected for the moved flop"; \
	fi
