# Static IR drop per rail at the specification's margin over the workload power

.PHONY: ir-rails ir-rails-bad

# Each level's grid and power come from a sign-off run (the folder given to
# --out). The partition's drop and the top's add on the rails they share.
IR_DIR ?= $(BUILD)/ir_rails
IR_TOP_RUN ?= $(BUILD)/signoff/$(RELEASE_TOP)
IR_PARTITION_RUN ?= $(BUILD)/signoff/$(PARTITION)
IR_SCALE ?= 1.25
IR_VOLTAGE ?= 1.2
IR_LIMIT_PCT ?= 2
IR_THREADS ?= 4
IR_PARTITION_MODEL ?= feeds

# Run the check: top run, partition run, output folder
ir_rails = python3 scripts/ir_rails.py --top $(TOP) --partition $(PARTITION) \
  --top-run $(1) --partition-run $(2) --out $(3) --build $(BUILD) \
  --top-config signoff/$(RELEASE_TOP).toml --partition-config signoff/$(PARTITION).toml \
  --scale $(IR_SCALE) --voltage $(IR_VOLTAGE) --limit-pct $(IR_LIMIT_PCT) \
  --threads $(IR_THREADS) --model $(IR_PARTITION_MODEL)

ir-rails: SHELL := /bin/bash
ir-rails:
	@mkdir -p $(IR_DIR)
	@$(call ir_rails,$(IR_TOP_RUN),$(IR_PARTITION_RUN),$(IR_DIR)) 2>&1 | tee $(IR_DIR)/ir_rails.log; \
	exit $${PIPESTATUS[0]}

# The bad case is the top run's layout with the VSS trunks over
# u_partition1 cut to 2 um, at twice the margin over the workload power.
# The target succeeds when, and only when, the check rejects it for VSS with
# its worst drop on a strap of that partition. The cut alone no longer
# fails the grid at 1.25 times (VSS 1.69%, and VDD_CH 1.12% with its
# trunks cut, whose pins also reach the spine through their bridges).
IR_BAD_DIR ?= $(IR_DIR)/bad
IR_BAD_RUN := $(IR_BAD_DIR)/$(TOP)_run

ir-rails-bad:
	@rm -rf $(IR_BAD_RUN) && mkdir -p $(IR_BAD_RUN)/layout $(IR_BAD_RUN)/power
	@test -f $(IR_TOP_RUN)/report.json || { echo "ir-rails-bad: $(IR_TOP_RUN) is no finished sign-off run"; exit 1; }
	@IR_BAD_SOURCE=$(IR_TOP_RUN)/layout/final.odb IR_BAD_OUT=$(IR_BAD_RUN)/layout/final.odb \
	  IR_BAD_PARTITION=u_partition1 IR_BAD_RAIL=VSS IR_BAD_WHERE=partition \
	  openroad -no_init -no_splash -exit tests/cases/make_bad_ir_grid.tcl > $(IR_BAD_DIR)/make_bad.log 2>&1 \
	  || { tail -n 20 $(IR_BAD_DIR)/make_bad.log; exit 1; }
	@grep '^bad ir grid' $(IR_BAD_DIR)/make_bad.log
	@cp $(IR_TOP_RUN)/report.json $(IR_BAD_RUN)/
	@cp $(IR_TOP_RUN)/power/instances.tsv $(IR_BAD_RUN)/power/
	@$(call ir_rails,$(IR_BAD_RUN),$(IR_PARTITION_RUN),$(IR_BAD_DIR)) --scale 2.5 > $(IR_BAD_DIR)/ir_rails.log 2>&1; \
	cat $(IR_BAD_DIR)/ir_rails.log; \
	if grep -q '^ir rails: FAIL, .*VSS' $(IR_BAD_DIR)/ir_rails.log \
	  && grep -q '^ir rail VSS: .* worst load of $(TOP) u_partition1/ir_feed_[0-9]* .*: FAIL$$' $(IR_BAD_DIR)/ir_rails.log; then \
	  echo "ir-rails-bad: rejected for VSS with its worst drop on a strap of u_partition1"; \
	else \
	  echo "ir-rails-bad: not rejected for the expected rail and place"; exit 1; \
	fi
