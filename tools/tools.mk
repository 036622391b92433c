# Tool command lines

SYNTH := gatesyn
LAYOUT := laypnr

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# Versions enter every stage stamp, so a tool update reruns the flow
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null) $(shell $(LAYOUT) -version 2>/dev/null) \
  $(shell sha256sum tools/layout_options.tcl)

# Synthesize: top, RTL files, SDC, Liberty files (slow cells first), LEF files,
# black boxes, reset ports, netlist
synthesize = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
  SYNTH_LEFS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_RESETS='$(7)' SYNTH_NETLIST='$(8)' \
  SYNTH_THREADS='$(SYNTH_THREADS)' \
  $(SYNTH) tools/synth.tcl > $(dir $(8))synth.log 2>&1 \
  || { tail -n 30 $(dir $(8))synth.log; exit 1; }; \
  grep -h 'FLOW-040' $(dir $(8))synth.log

# Run one layout script: script, log. The layout scripts read the repair
# options that only laypnr has from tools/layout_options.tcl.
layout = FLOW_LAYOUT_OPTIONS=tools/layout_options.tcl $(LAYOUT) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit -log $(2) $(1) \
  > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }

# Run a bench on netlists in four states from X, with the kit's cell models
# and no timing: sources, include folders, top, log, plusargs. The output
# reaches the terminal and the log as it comes, and the log ends with the
# simulator's exit status, which the caller checks.
SIMULATOR := poppy

simulate_netlist = { $(SIMULATOR) sim -nospecify -DFUNCTIONAL $(addprefix +incdir+,$(2)) $(1) \
  --top $(3) --seed 1 $(5) 2>&1; echo "simulator exit $$?"; } | tee $(4)

# Fail early when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(LAYOUT) $(SIMULATOR) eqcheck openroad sta yosys verilator signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found"

# Equivalence of a level's last netlist with its RTL, in a run folder of its own
EQUIVALENCE := eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 3600

# Synthesize again with the stages that guide eqcheck: the arguments of
# synthesize up to the resets, the flow's synthesis netlist, run folder. The
# run should give the flow's netlist byte for byte. Where it does not, the
# proof still holds, but the stages guide it less. With no flow netlist the
# run's own netlist in the run folder is the candidate.
synthesize_stages = rm -rf $(9)/in && mkdir -p $(9)/in && \
  SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
  SYNTH_LEFS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_RESETS='$(7)' SYNTH_NETLIST='$(9)/in/synth.v' \
  SYNTH_STAGES='$(9)/in/stages' SYNTH_THREADS='$(EQUIVALENCE_THREADS)' \
  $(SYNTH) tools/synth_stages.tcl > $(9)/synth.log 2>&1 \
  || { tail -n 30 $(9)/synth.log; exit 1; }; \
  if [ -z '$(8)' ]; then echo "equivalence $(1): stages and netlist written to $(9)/in"; \
  elif cmp -s $(9)/in/synth.v $(8); then echo "equivalence $(1): stages written, netlist equal to $(8)"; \
  else echo "equivalence $(1): stages written, netlist differs from $(8)"; fi

# Reference of the RTL for eqcheck: top, RTL files, Liberty files, black
# boxes, outputs that the netlist's copy leaves out, run folder
write_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(5)) --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) \
  > $(6)/reference.log 2>&1 || { tail -n 30 $(6)/reference.log; exit 1; }; \
  echo "equivalence $(1): reference of the RTL written$(if $(4), with $(4) as black box)"

# Prove a netlist against the reference: top, netlist, Liberty files, clocks,
# held inputs (NAME=VALUE), outputs left out, run folder, further options of
# tools/equivalence.py. Only eqcheck's exit 0 passes.
prove_equivalence = python3 tools/equivalence.py --top $(1) --netlist $(2) \
  $(addprefix --lib ,$(3)) $(addprefix --clock ,$(4)) $(addprefix --hold ,$(5)) \
  $(addprefix --remove-port ,$(6)) --threads $(EQUIVALENCE_THREADS) \
  --budget $(EQUIVALENCE_BUDGET_S) --checker $(EQUIVALENCE) $(8) $(7)

# Read every clock gate of the library as the load enable it stands for, in
# proofs between RTL with and without the gates
CLOCK_GATES_AS_ENABLES := --clock-gates-as-enables

# Take a reset that ends at a clock edge as having ended before it, as the
# synchronizers and the sequencer release every reset of the design
SYNCHRONOUS_RESET_RELEASE := --race-hold
