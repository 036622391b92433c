# Masks that a metal-only change may alter

MASKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASKS_THREADS ?= 4

# Front-end masks and the layers drawn inside the cells, which a metal-only
# ECO leaves alone. Metal1 and Via1 are left out, because joining a spare
# cell's pins can add wires and vias on them.
MASKS_BASE_LAYERS := Substrate NWell PWell nBuLay Activ GatPoly PolyRes pSD nSD SalBlock ThickGateOx Cont \
  prBoundary DigiBnd Recog SRAM TEXT

masks_xor = $(MASKS_PYTHON) scripts/gds_xor.py $(1) $(2) --top $(TOP) --base '$(MASKS_BASE_LAYERS)' \
  --threads $(MASKS_THREADS) --out $(3)

.PHONY: masks masks-bad

# A metal-only change against its start: make masks MASKS_BEFORE=A.gds
# MASKS_AFTER=B.gds
MASKS_DIR ?= $(BUILD)/masks

masks:
	@test -n "$(MASKS_BEFORE)" -a -n "$(MASKS_AFTER)" \
	  || { echo "masks: give MASKS_BEFORE and MASKS_AFTER, the GDS files to compare"; exit 1; }
	@mkdir -p $(MASKS_DIR)
	@$(call masks_xor,$(MASKS_BEFORE),$(MASKS_AFTER),$(MASKS_DIR)/masks.tsv) 2>&1 \
	  | tee $(MASKS_DIR)/masks.log
	@grep -q '^gds xor: PASS$$' $(MASKS_DIR)/masks.log

# The bad GDS is the release top's with one spare flop moved 2.4 um east, so
# its front-end layers differ. As with the other bad inputs, the target fails
# when, and only when, the check rejects it for Activ, GatPoly and Cont.
MASKS_BAD_DIR ?= $(BUILD)/masks_bad

masks-bad: $(RELEASE_TOP_DIR)/final.gds
	@mkdir -p $(MASKS_BAD_DIR)
	@$(MASKS_PYTHON) tests/cases/make_bad_gds.py $(RELEASE_TOP_DIR)/final.gds $(MASKS_BAD_DIR)
	@$(call masks_xor,$(RELEASE_TOP_DIR)/final.gds,$(MASKS_BAD_DIR)/bad_top.gds,$(MASKS_BAD_DIR)/masks.tsv) 2>&1 \
	  | tee $(MASKS_BAD_DIR)/masks.log; \
	if grep -q '^gds xor: FAIL, base layers changed: .*Activ\.drawing 1/0' $(MASKS_BAD_DIR)/masks.log \
	  && grep -q '^gds xor: FAIL, base layers changed: .*GatPoly\.drawing 5/0' $(MASKS_BAD_DIR)/masks.log \
	  && grep -q '^gds xor: FAIL, base layers changed: .*Cont\.drawing 6/0' $(MASKS_BAD_DIR)/masks.log; then \
	  echo "masks-bad: rejected for the moved flop's Activ, GatPoly and Cont"; exit 1; \
	else \
	  echo "masks-bad: not rejected for the moved flop"; \
	fi
