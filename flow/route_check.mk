# Checks of the routed layouts

.PHONY: route-check route-check-partition route-check-top route-check-bad

ROUTE_CHECK_LEFS := $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))
ROUTE_BAD_DIR ?= $(BUILD)/route_bad

route-check-partition:
	@python3 scripts/route_check.py $(PARTITION) --dir $(PARTITION_DIR) $(ROUTE_CHECK_LEFS)

route-check-top:
	@python3 scripts/route_check.py $(TOP) --dir $(TOP_DIR) $(ROUTE_CHECK_LEFS) \
	  --lef $(PARTITION_DIR)/abstract.lef

# Both levels, each run whatever the others gave
route-check:
	@passed=0; failed=0; \
	for level in partition top; do \
	  if $(MAKE) --no-print-directory route-check-$$level; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "route check: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bad level is the routed partition with one net's wires removed, one
# router marker and a setup miss. The target fails when, and only when, the
# check rejects it for exactly those three.
route-check-bad: $(PARTITION_DIR)/final.def
	@python3 tests/cases/make_bad_route.py --def $(PARTITION_DIR)/final.def --out $(ROUTE_BAD_DIR)
	@python3 scripts/route_check.py bad_route --dir $(ROUTE_BAD_DIR) $(ROUTE_CHECK_LEFS) \
	  | tee $(ROUTE_BAD_DIR)/route_check.log; \
	if grep -q '^route check bad_route: FAIL, 1 router violations; 1 router violations after the ECO; slow setup slack -0.042 ns, not listed in signoff/pending; 1 unrouted nets$$' \
	  $(ROUTE_BAD_DIR)/route_check.log; then \
	  echo "route-check-bad: rejected for the markers, the setup miss and the unrouted net"; exit 1; \
	else \
	  echo "route-check-bad: not rejected for the expected faults"; \
	fi
