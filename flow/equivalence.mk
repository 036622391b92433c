# Equivalence of the final netlists

EQUIVALENCE_DIR ?= $(BUILD)/equivalence
EQUIVALENCE_PARTITION_NETLIST ?= $(PARTITION_DIR)/final.v
EQUIVALENCE_TOP_NETLIST ?= $(TOP_DIR)/final.v
REFERENCE_LIBS := $(SLOW_CELLS) $(SLOW_SRAMS)

# Scan is swapped in and stitched during layout. The proof holds the shift
# enable low and leaves out the chain outputs, which the RTL does not drive
# from any chain.
SCAN_HOLD := scan_enable=0
SCAN_OUTPUTS := scan_out

# The top's stages come from the same inputs as its synthesis: the
# partition's slow view where it exists, else its ports as a black box
TOP_STAGE_VIEW := $(wildcard $(PARTITION_VIEW))
TOP_STAGE_RTL := $(TOP_RTL) $(if $(TOP_STAGE_VIEW),,$(PARTITION_PORTS))
TOP_STAGE_LIBS := $(SLOW_CELLS) $(SLOW_SRAMS) $(TOP_STAGE_VIEW)
TOP_STAGE_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(if $(TOP_STAGE_VIEW),$(PARTITION_DIR)/abstract.lef)
TOP_STAGE_BOXES := $(if $(TOP_STAGE_VIEW),,$(PARTITION))

.PHONY: equivalence equivalence-partition equivalence-top equivalence-bad

equivalence-partition:
	@test -f $(EQUIVALENCE_PARTITION_NETLIST) \
	  || { echo "equivalence $(PARTITION): FAIL, no netlist $(EQUIVALENCE_PARTITION_NETLIST)"; exit 1; }
	@echo "equivalence $(PARTITION): $(EQUIVALENCE_PARTITION_NETLIST) against the RTL"
	@$(call synthesize_stages,$(PARTITION),$(PARTITION_RTL),$(PARTITION_SDC),$(SLOW_CELLS) $(SLOW_SRAMS),\
	  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),,rst_n,$(PARTITION_DIR)/synth.v,$(EQUIVALENCE_DIR)/$(PARTITION))
	@$(call write_reference,$(PARTITION),$(PARTITION_RTL),$(REFERENCE_LIBS),,$(SCAN_OUTPUTS),\
	  $(EQUIVALENCE_DIR)/$(PARTITION))
	@$(call prove_equivalence,$(PARTITION),$(EQUIVALENCE_PARTITION_NETLIST),$(REFERENCE_LIBS),clk,\
	  $(SCAN_HOLD),$(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/$(PARTITION))

# The partition stays a black box in the top's reference and netlist, so its
# copies are compared at their pins
equivalence-top:
	@test -f $(EQUIVALENCE_TOP_NETLIST) \
	  || { echo "equivalence $(TOP): FAIL, no netlist $(EQUIVALENCE_TOP_NETLIST)"; exit 1; }
	@echo "equivalence $(TOP): $(EQUIVALENCE_TOP_NETLIST) against the RTL, $(PARTITION) compared at its pins"
	@$(call synthesize_stages,$(TOP),$(TOP_STAGE_RTL),$(TOP_SDC),$(TOP_STAGE_LIBS),$(TOP_STAGE_LEFS),\
	  $(TOP_STAGE_BOXES),rst_n axil_rst_n,$(TOP_DIR)/synth.v,$(EQUIVALENCE_DIR)/$(TOP))
	@$(call write_reference,$(TOP),$(TOP_RTL) $(PARTITION_PORTS),$(REFERENCE_LIBS),$(PARTITION),\
	  $(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/$(TOP))
	@$(call prove_equivalence,$(TOP),$(EQUIVALENCE_TOP_NETLIST),$(REFERENCE_LIBS),clk axil_clk,\
	  $(SCAN_HOLD),$(SCAN_OUTPUTS),$(EQUIVALENCE_DIR)/$(TOP))

# Both levels, each run whatever the others gave
equivalence:
	@passed=0; failed=0; \
	for level in partition top; do \
	  if $(MAKE) --no-print-directory equivalence-$$level; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "equivalence: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The bad netlist is the top's with one clamp replaced by a buffer, as the
# netlist simulations use it. The target fails when, and only when, the
# proof finds it not equivalent.
EQUIVALENCE_BAD_DIR ?= $(BUILD)/equivalence_bad

equivalence-bad:
	@mkdir -p $(EQUIVALENCE_BAD_DIR)
	@$(MAKE) --no-print-directory $(NETSIM_BAD)/bad_clamp_top.v
	@$(MAKE) --no-print-directory equivalence-top EQUIVALENCE_TOP_NETLIST=$(NETSIM_BAD)/bad_clamp_top.v \
	  EQUIVALENCE_DIR=$(EQUIVALENCE_BAD_DIR) > $(EQUIVALENCE_BAD_DIR)/equivalence.log 2>&1; \
	grep '^equivalence $(TOP): ' $(EQUIVALENCE_BAD_DIR)/equivalence.log | tail -n 2; \
	if grep -q '^equivalence $(TOP): FAIL, .*(not equivalent)' $(EQUIVALENCE_BAD_DIR)/equivalence.log; then \
	  echo "equivalence-bad: rejected the netlist with a clamp replaced by a buffer"; exit 1; \
	else \
	  echo "equivalence-bad: not rejected as not equivalent"; \
	fi
