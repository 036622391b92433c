# Netlist simulations

NETSIM_DIR ?= $(BUILD)/netsim
# The release 1.3 top holds primitive_valid low from 25 cycles after the
# power-off request until 28 cycles after power_off_ack falls
NETSIM_POWER_PLUSARGS ?= +valid_rule=1.3
NETSIM_PLUSARGS ?=
NETSIM_BENCHES := tests/netsim
NETSIM_SCRIPTS := $(NETSIM_BENCHES)/netlist.py $(NETSIM_BENCHES)/probes.py

KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/$(SRAM_2P).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/$(SRAM_1P).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_PACKAGES := $(PACKAGE) tb/l0tp_model_pkg.sv tb/l0tp_stimulus_pkg.sv

# Each level's last netlist: the routed Verilog, else a netlist written from
# the routed DEF, else from the placed DEF. NETSIM_STAGE=place (or another
# stage) takes that stage's netlist or DEF instead.
NETSIM_STAGES := $(if $(NETSIM_STAGE),$(NETSIM_STAGE),final place)
netsim_source = $(firstword $(wildcard $(foreach stage,$(NETSIM_STAGES),$(BUILD)/$(1)/$(stage).v $(BUILD)/$(1)/$(stage).def)))

# Copies and netlists in the simulation folder keep the flow's own targets
# out of these runs, so a simulation never starts a stage of the flow
NETSIM_TOP := $(NETSIM_DIR)/$(TOP).v
NETSIM_TOP_LEVEL ?= $(RELEASE_TOP)
NETSIM_PARTITION := $(NETSIM_DIR)/$(PARTITION).v

# Take a level's netlist, or write it from the DEF: level, netlist
define netsim_take_netlist
	@test -n "$(call netsim_source,$(1))" || { echo "netsim: no netlist or DEF of $(1), run make flow first"; exit 1; }
	@echo "netlist: $(1) from $(call netsim_source,$(1))"
	@$(if $(filter %.v,$(call netsim_source,$(1))),cp $(call netsim_source,$(1)) $(2),\
	  NETSIM_LEVEL=$(1) NETSIM_DEF=$(call netsim_source,$(1)) NETSIM_NETLIST=$(2) \
	  openroad -no_init -no_splash -exit $(NETSIM_BENCHES)/netlist.tcl > $(2:.v=.log) 2>&1 \
	  || { tail -n 20 $(2:.v=.log); exit 1; })
endef

$(NETSIM_DIR)/%.netlist.stamp: FORCE
	@$(STAMP) $@ --text '$(call netsim_source,$*)' $(call netsim_source,$*) $(NETSIM_BENCHES)/netlist.tcl flow/common.tcl

$(NETSIM_TOP): $(NETSIM_DIR)/$(NETSIM_TOP_LEVEL).netlist.stamp
	$(call netsim_take_netlist,$(NETSIM_TOP_LEVEL),$@)

$(NETSIM_PARTITION): $(NETSIM_DIR)/$(PARTITION).netlist.stamp
	$(call netsim_take_netlist,$(PARTITION),$@)

# Probes into a pair of netlists: folder, top, partition
define netsim_probes
$(1)/probes.svh: $(2) $(3) $(NETSIM_SCRIPTS)
	@mkdir -p $(1)
	@python3 -B $(NETSIM_BENCHES)/probes.py --top $(2) --partition $(3) --out $$@
endef

# Faulty netlists that the benches must reject
NETSIM_BAD := $(NETSIM_DIR)/bad
NETSIM_BAD_NETLISTS := $(addprefix $(NETSIM_BAD)/,bad_scan_partition.v bad_reset_top.v bad_clamp_top.v bad_valid_top.v)

$(NETSIM_BAD_NETLISTS) &: $(NETSIM_TOP) $(NETSIM_PARTITION) tests/cases/make_bad_netlists.py $(NETSIM_SCRIPTS)
	@python3 -B tests/cases/make_bad_netlists.py --top $(NETSIM_TOP) --partition $(NETSIM_PARTITION) --out $(NETSIM_BAD)

$(eval $(call netsim_probes,$(NETSIM_DIR)/probes,$(NETSIM_TOP),$(NETSIM_PARTITION)))
$(eval $(call netsim_probes,$(NETSIM_BAD)/clamp,$(NETSIM_BAD)/bad_clamp_top.v,$(NETSIM_PARTITION)))

# Run a bench: name, bench, top netlist, partition netlist, probe folder,
# plusargs
define netsim_simulate
	@echo "$(1): $(2) on $(3) and $(4)"
	@$(call simulate_netlist,$(KIT_MODELS) $(BENCH_PACKAGES) $(4) $(3) $(NETSIM_BENCHES)/$(2),\
	  $(5) $(NETSIM_BENCHES),$(basename $(2)),$(NETSIM_DIR)/$(1).log,$(6))
endef

# A run passes on the bench's pass line and a clean exit
define netsim_verdict
	@if grep -q '^simulator exit 0$$' $(NETSIM_DIR)/$(1).log && grep -q '^NETSIM PASS' $(NETSIM_DIR)/$(1).log; then \
	  echo "$(1): pass"; \
	else \
	  echo "$(1): FAIL, log in $(NETSIM_DIR)/$(1).log"; exit 1; \
	fi
endef

# A faulty input must fail its bench for the expected reason: name, test
# of the log, reason. As with the floorplan check's bad input, the target
# fails when, and only when, the bench rejects the input for that reason.
define netsim_reject
	@if grep -q '^NETSIM FAIL' $(NETSIM_DIR)/$(1).log && $(2); then \
	  echo "$(1): rejected for $(strip $(3))"; exit 1; \
	else \
	  echo "$(1): not rejected for $(strip $(3))"; \
	fi
endef

.PHONY: netsim netsim-scan netsim-reset netsim-bist netsim-power \
  netsim-bad netsim-scan-bad netsim-scan-mode-bad netsim-reset-bad netsim-bist-bad netsim-power-bad \
  netsim-power-valid-bad

NETSIM_INPUTS := $(NETSIM_TOP) $(NETSIM_PARTITION) $(NETSIM_DIR)/probes/probes.svh

netsim-scan: $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,scan_shift_tb.sv,$(NETSIM_TOP),$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,$(NETSIM_PLUSARGS))
	$(call netsim_verdict,$@)

netsim-reset: $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,reset_x_tb.sv,$(NETSIM_TOP),$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,$(NETSIM_PLUSARGS))
	$(call netsim_verdict,$@)

netsim-bist: $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,bist_tb.sv,$(NETSIM_TOP),$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,$(NETSIM_PLUSARGS))
	$(call netsim_verdict,$@)

netsim-power: $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,power_cycle_tb.sv,$(NETSIM_TOP),$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,$(NETSIM_POWER_PLUSARGS) $(NETSIM_PLUSARGS))
	$(call netsim_verdict,$@)

# All four, each run whatever the others gave
netsim:
	@passed=0; failed=0; \
	for run in scan reset bist power; do \
	  if $(MAKE) --no-print-directory netsim-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "netsim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Faulty inputs
# The bad scan netlist runs with the probes of the good one, since its
# chain 2 forks at the scan input, which the probes refuse, and the bench
# must find that chain one flop short
NETSIM_BAD_SCAN_INPUTS := $(NETSIM_TOP) $(NETSIM_BAD)/bad_scan_partition.v $(NETSIM_DIR)/probes/probes.svh
NETSIM_BAD_CLAMP_INPUTS := $(NETSIM_BAD)/bad_clamp_top.v $(NETSIM_PARTITION) $(NETSIM_BAD)/clamp/probes.svh

netsim-scan-bad: $(NETSIM_BAD_SCAN_INPUTS)
	$(call netsim_simulate,$@,scan_shift_tb.sv,$(NETSIM_TOP),$(NETSIM_BAD)/bad_scan_partition.v,$(NETSIM_DIR)/probes,)
	$(call netsim_reject,$@,[ $$(grep -c '^FAIL' $(NETSIM_DIR)/$@.log) -eq 4 ] \
	  && [ $$(grep -Ec '^FAIL .*chain (2|6|10|14): ' $(NETSIM_DIR)/$@.log) -eq 4 ],\
	  a flop missing from chain 2 of each partition and no other fault)

netsim-scan-mode-bad: $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,scan_shift_tb.sv,$(NETSIM_TOP),$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,+scan_mode_low)
	$(call netsim_reject,$@,grep -q 'clamp enables not 1' $(NETSIM_DIR)/$@.log \
	  && grep -q 'reset pin . during the shift' $(NETSIM_DIR)/$@.log,\
	  clamps closing and partition resets asserting while scan_mode is 0)

netsim-reset-bad: $(NETSIM_BAD)/bad_reset_top.v $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,reset_x_tb.sv,$(NETSIM_BAD)/bad_reset_top.v,$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,)
	$(call netsim_reject,$@,grep -Eq '^FAIL .*control outputs unknown.*power_off_ack' $(NETSIM_DIR)/$@.log,\
	  power_off_ack unknown behind the sequencer without reset)

netsim-bist-bad: $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,bist_tb.sv,$(NETSIM_TOP),$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,+stuck_sram=7)
	$(call netsim_reject,$@,[ $$(grep -c '^FAIL' $(NETSIM_DIR)/$@.log) -eq 1 ] \
	  && grep -q '^FAIL .*SRAM 7: BIST reports 1' $(NETSIM_DIR)/$@.log,\
	  SRAM 7 alone with a read data bit held at 0)

netsim-power-bad: $(NETSIM_BAD_CLAMP_INPUTS)
	$(call netsim_simulate,$@,power_cycle_tb.sv,$(NETSIM_BAD)/bad_clamp_top.v,$(NETSIM_PARTITION),$(NETSIM_BAD)/clamp,$(NETSIM_POWER_PLUSARGS))
	$(call netsim_reject,$@,grep -q 'always-on flop unknown: u_sectors' $(NETSIM_DIR)/$@.log,\
	  an unknown from partition 1 in the sector flops behind the missing clamp)

# The top with the primitive gate's lanes_complete flag loading 1, so that
# primitive_valid is 1 in the hold-off after the clamps open and while
# hit_mask is set, judged by the rule of release 1.3. Both must be found.
netsim-power-valid-bad: $(NETSIM_BAD)/bad_valid_top.v $(NETSIM_INPUTS)
	$(call netsim_simulate,$@,power_cycle_tb.sv,$(NETSIM_BAD)/bad_valid_top.v,$(NETSIM_PARTITION),$(NETSIM_DIR)/probes,$(NETSIM_POWER_PLUSARGS))
	$(call netsim_reject,$@,grep -q '^FAIL .*primitive_valid wrong in [0-9]* of [0-9]* cycles (rule of release 1.3): [1-9][0-9]* with hit_mask set. [1-9][0-9]* in the hold-off' $(NETSIM_DIR)/$@.log,\
	  primitive_valid at 1 with hit_mask set and in the hold-off)

# Every faulty input, each run whatever the others gave. A run counts as
# rejected only on its verdict line, so that a run that stops on an error
# of its own counts as not rejected.
netsim-bad:
	@mkdir -p $(NETSIM_DIR)
	@rejected=0; missed=0; \
	for run in scan scan-mode reset bist power power-valid; do \
	  $(MAKE) --no-print-directory netsim-$$run-bad > $(NETSIM_DIR)/netsim-$$run-bad.verdict 2>&1; \
	  cat $(NETSIM_DIR)/netsim-$$run-bad.verdict; \
	  if grep -q "^netsim-$$run-bad: rejected for" $(NETSIM_DIR)/netsim-$$run-bad.verdict; then \
	    rejected=$$((rejected + 1)); else missed=$$((missed + 1)); fi; \
	done; \
	echo "netsim-bad: $$rejected rejected, $$missed not rejected"; \
	[ $$missed -eq 0 ]
