# The kit's DRC decks on windows cut round every SRAM edge (scripts/drc_cuts.py)

.PHONY: drc-cuts drc-cuts-partition drc-cuts-top drc-cuts-bad

DRC_CUTS_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_CUTS_DIR ?= $(BUILD)/drc_cuts
DRC_CUTS_JOBS ?= 4
DRC_CUTS_PARTS ?= 2
drc_cuts = $(DRC_CUTS_PYTHON) scripts/drc_cuts.py $(1) --name $(2) --out $(DRC_CUTS_DIR)/$(2) \
  --expect-srams $(3) --jobs $(DRC_CUTS_JOBS) --parts $(DRC_CUTS_PARTS)

# Five SRAMs in a partition; the top holds its two readout SRAMs and the
# four partitions' twenty
drc-cuts-partition:
	@$(call drc_cuts,$(PARTITION_DIR)/final.gds,$(PARTITION),5)

drc-cuts-top:
	@$(call drc_cuts,$(RELEASE_TOP_DIR)/final.gds,$(RELEASE_TOP),22)

# Both levels, each run whatever the other gave
drc-cuts:
	@passed=0; failed=0; \
	for level in partition top; do \
	  if $(MAKE) --no-print-directory drc-cuts-$$level; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "drc cuts: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bad input is two of the kit's history SRAMs abutted north edge to
# north edge, as the partition's pairs stood before they were parted. As
# with the other bad inputs, the target fails when, and only when, the
# check rejects it for exactly the two rules that the abutment breaks.
DRC_CUTS_BAD_DIR ?= $(BUILD)/drc_cuts_bad

drc-cuts-bad:
	@rm -rf $(DRC_CUTS_BAD_DIR)
	@mkdir -p $(DRC_CUTS_BAD_DIR)
	@$(DRC_CUTS_PYTHON) tests/cases/make_bad_drc_cuts.py --out $(DRC_CUTS_BAD_DIR)/bad_pair.gds
	@$(DRC_CUTS_PYTHON) scripts/drc_cuts.py $(DRC_CUTS_BAD_DIR)/bad_pair.gds --name bad_pair \
	  --out $(DRC_CUTS_BAD_DIR)/run --expect-srams 2 --jobs $(DRC_CUTS_JOBS) --parts $(DRC_CUTS_PARTS) \
	  | tee $(DRC_CUTS_BAD_DIR)/drc_cuts.log; \
	if grep -q '^drc cuts bad_pair: FAIL, [0-9]* markers of 2 rules on the SRAM edges: M2.b, NW.b$$' \
	  $(DRC_CUTS_BAD_DIR)/drc_cuts.log; then \
	  echo "drc-cuts-bad: rejected for NW.b and M2.b where the two SRAMs abut"; exit 1; \
	else \
	  echo "drc-cuts-bad: not rejected for the expected rules"; \
	fi
