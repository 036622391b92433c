# Tool command lines

SYNTH := gatesyn
LAYOUT := laypnr

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# Versions enter every stage stamp, so a tool update reruns the flow
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null) $(shell $(LAYOUT) -version 2>/dev/null)

# Synthesize: top, RTL files, SDC, Liberty files (slow cells first), LEF files,
# black boxes, reset ports, netlist
synthesize = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' \
  SYNTH_LEFS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_RESETS='$(7)' SYNTH_NETLIST='$(8)' \
  SYNTH_THREADS='$(SYNTH_THREADS)' \
  $(SYNTH) tools/synth.tcl > $(dir $(8))synth.log 2>&1 \
  || { tail -n 30 $(dir $(8))synth.log; exit 1; }; \
  grep -h 'FLOW-040' $(dir $(8))synth.log

# Run one layout script: script, log
layout = $(LAYOUT) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit -log $(2) $(1) \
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
