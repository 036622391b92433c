# Bench runs on the RTL of earlier releases

MENDS_DIR ?= $(BUILD)/mends
MENDS_RELEASE := 3876c62
MENDS_TREE := $(MENDS_DIR)/release
MENDS_BENCH := $(MENDS_DIR)/obj/l0tp_tb
MENDS_JOBS ?= 4
MENDS_PLUSARGS := +verilator+seed+1 +period_ns=6.4516
VERILATOR ?= verilator

# The sign-off command's bench options. The C++ is built without
# optimization, because the optimized build of the bench's runs takes
# several minutes and each run takes seconds.
MENDS_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
  --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O0
MENDS_MODELS := $(KIT)/sg13g2_sram/verilog/$(SRAM_1P).v $(KIT)/sg13g2_sram/verilog/$(SRAM_2P).v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/cells/sg13g2_cells.sv
MENDS_SOURCES := tb/l0tp_model_pkg.sv tb/l0tp_stimulus_pkg.sv tb/l0tp_tb.sv

# The runs that hold the tests of the six faults, and the messages of their
# checks as fixed strings. Each required message must appear in its run,
# and every mismatch of the run must contain one of the allowed ones.
MENDS_RUNS := accepts window_length power_cycle power_off resets reset_while_off

mends_faults_accepts := 1
mends_required_accepts := 'records not sent'
mends_allowed_accepts := 'copy and records:' 'copy under load:' 'records lost against the drop rule'

mends_faults_window_length := 2
mends_required_window_length := 'with the old gain nor' '(old gain) or low'
mends_allowed_window_length := 'with the old gain nor' '(old gain) or low' 'in different cycles' \
  'its lanes with the other'

mends_faults_power_cycle := 3
mends_required_power_cycle := 'while off after a write of'
# The reads through the save follow in the same run, and release 2.1 also
# answered a held MASKED read from the save before
mends_allowed_power_cycle := 'while off after a write of' 'save reads:'

mends_faults_power_off := 4 and 5
mends_required_power_off := 'windows opened from the request to the stop' 'records that never came out'
mends_allowed_power_off := 'windows opened from the request to the stop' 'records that never came out'

mends_faults_resets := 6
mends_required_resets := 'register readies not 0 a quarter cycle after the core reset asserted' \
  'address taken during the core reset' 'with its data taken before the core reset'
mends_allowed_resets := 'register readies not 0 a quarter cycle after the core reset asserted' \
  'register ready at an axil_clk edge during the core reset' 'address taken during the core reset' \
  'with its data taken before the core reset' 'after a write presented' 'after the reset, OKAY expected'

mends_faults_reset_while_off := 6
mends_required_reset_while_off := 'register readies not 0 a quarter cycle after the core reset asserted'
mends_allowed_reset_while_off := 'register readies not 0 a quarter cycle after the core reset asserted' \
  'register ready at an axil_clk edge during the core reset'

# Judge one run (name, log, required messages, allowed messages, fault): it
# must end in BENCH FAIL with a failing exit, and show the required messages
# and no mismatch without an allowed one
bench_verdict = { log=$(2); why=; \
  grep -q '^BENCH FAIL' $$log && ! grep -q '^simulator exit 0$$' $$log || why="it did not fail"; \
  for text in $(3); do grep -qF -- "$$text" $$log || why="$$why, no '$$text'"; done; \
  set --; for text in $(4); do set -- "$$@" -e "$$text"; done; \
  other=$$(grep '^MISMATCH cycle' $$log | grep -cvF "$$@"); \
  [ "$$other" -eq 0 ] || why="$$why, $$other other mismatches"; \
  if [ -z "$$why" ]; then \
    echo "$(1) rejected for $(5), $$(grep -c '^MISMATCH cycle' $$log) mismatches"; \
  else \
    echo "$(1) not rejected for $(5): $${why\#, }, log in $$log"; false; \
  fi; }

mends_verdict = $(call bench_verdict,mends-bad: $(1),$(MENDS_DIR)/$(1).log,$(mends_required_$(1)),\
  $(mends_allowed_$(1)),fault $(mends_faults_$(1)))

.PHONY: mends-bad

# Build the bench on rtl/ of release 2.1, run the six runs and judge each
mends-bad:
	@command -v $(VERILATOR) > /dev/null || { echo "mends-bad: $(VERILATOR) not found"; exit 1; }
	@echo "mends-bad: rtl/ of $(MENDS_RELEASE) into $(MENDS_TREE)"
	@rm -rf $(MENDS_TREE) $(MENDS_DIR)/obj && mkdir -p $(MENDS_TREE)
	@git archive $(MENDS_RELEASE) rtl | tar -x -C $(MENDS_TREE)
	@echo "mends-bad: building the bench on it"
	@$(VERILATOR) $(MENDS_OPTIONS) -j $(MENDS_JOBS) --top-module l0tp_tb --Mdir $(MENDS_DIR)/obj -o l0tp_tb \
	  $(MENDS_MODELS) $(MENDS_TREE)/rtl/l0tp_pkg.sv \
	  $$(ls $(MENDS_TREE)/rtl/common/*.sv $(MENDS_TREE)/rtl/partition/*.sv $(MENDS_TREE)/rtl/top/*.sv) \
	  $(MENDS_SOURCES) > $(MENDS_DIR)/build.log 2>&1 || { tail -n 30 $(MENDS_DIR)/build.log; exit 1; }
	@echo "mends-bad: running $(MENDS_RUNS), $(MENDS_JOBS) at a time"
	@printf '%s\n' $(MENDS_RUNS) | xargs -P $(MENDS_JOBS) -I RUN sh -c \
	  '{ $(MENDS_BENCH) +test=RUN $(MENDS_PLUSARGS) 2>&1; echo "simulator exit $$?"; } > $(MENDS_DIR)/RUN.log; \
	   echo "mends-bad: RUN done, $$(grep -c "^MISMATCH cycle" $(MENDS_DIR)/RUN.log) mismatches"'
	@rejected=0; missed=0; \
	$(foreach run,$(MENDS_RUNS),if $(call mends_verdict,$(run)); then rejected=$$((rejected + 1)); \
	  else missed=$$((missed + 1)); fi;) \
	echo "mends-bad: $$rejected rejected, $$missed not rejected"; \
	[ $$missed -eq 0 ]

# The merge of f6e3337 still asked for a word in the drain's last cycle, so
# that a word of a cut window section was neither sent nor counted in LOST.
# Its RTL is built with the merge's drain check bound in and assertions on,
# and the power_off run must stop on that check. The current RTL passes the
# same run in make bench-limit, which binds the same check.
DRAIN_RELEASE := f6e3337
DRAIN_DIR := $(MENDS_DIR)/drain
DRAIN_CHECK := flow/formal/l0tp_merge_drain.sv

.PHONY: drain-bad

drain-bad:
	@command -v $(VERILATOR) > /dev/null || { echo "drain-bad: $(VERILATOR) not found"; exit 1; }
	@echo "drain-bad: rtl/ of $(DRAIN_RELEASE) into $(DRAIN_DIR)/release, with the drain check of the merge bound in"
	@rm -rf $(DRAIN_DIR) && mkdir -p $(DRAIN_DIR)/release
	@git archive $(DRAIN_RELEASE) rtl | tar -x -C $(DRAIN_DIR)/release
	@echo "drain-bad: building the bench on it with assertions"
	@$(VERILATOR) $(MENDS_OPTIONS) --assert -j $(MENDS_JOBS) --top-module l0tp_tb --Mdir $(DRAIN_DIR)/obj -o l0tp_tb \
	  $(MENDS_MODELS) $(DRAIN_DIR)/release/rtl/l0tp_pkg.sv \
	  $$(ls $(DRAIN_DIR)/release/rtl/common/*.sv $(DRAIN_DIR)/release/rtl/partition/*.sv $(DRAIN_DIR)/release/rtl/top/*.sv) \
	  $(MENDS_SOURCES) $(DRAIN_CHECK) > $(DRAIN_DIR)/build.log 2>&1 || { tail -n 30 $(DRAIN_DIR)/build.log; exit 1; }
	@echo "drain-bad: running power_off"
	@{ $(DRAIN_DIR)/obj/l0tp_tb +test=power_off $(MENDS_PLUSARGS) 2>&1; echo "simulator exit $$?"; } > $(DRAIN_DIR)/power_off.log
	@log=$(DRAIN_DIR)/power_off.log; \
	if grep -q 'Assertion failed in .*u_merge.u_drain_check.no_word_after_drain' $$log && ! grep -q '^simulator exit 0$$' $$log; then \
	  echo "drain-bad: rejected, $$(grep -m 1 -o 'Assertion failed in [^:]*' $$log)," \
	    "$$(grep '^\[[0-9]*\] power-off requested' $$log | tail -n 1 | sed 's/^\[[0-9]*\] //')"; \
	else \
	  echo "drain-bad: not rejected, log in $$log"; exit 1; \
	fi

# Release 2.2 let records pause a copy 8 times only, so young windows
# copied beside busy channels lost records with the derandomizer nearly
# empty. The accepts run on its RTL must fail on the check of records
# beside young copies and on the drop rule, and on nothing else.
RECORDS_RELEASE := 19a9e81
RECORDS_DIR := $(MENDS_DIR)/records
RECORDS_REQUIRED := 'copy under load:' 'records lost against the drop rule'
# Release 2.2 holds the third and fourth accepts of a burst 34 cycles, within
# its own 35 but over the 29 of release 2.4, so the burst test's messages
# are allowed beside the record test's.
RECORDS_ALLOWED := $(RECORDS_REQUIRED) 'accept burst:'
RECORDS_FAULT := records lost beside young copies

.PHONY: records-bad

records-bad:
	@command -v $(VERILATOR) > /dev/null || { echo "records-bad: $(VERILATOR) not found"; exit 1; }
	@echo "records-bad: rtl/ of $(RECORDS_RELEASE) into $(RECORDS_DIR)/release"
	@rm -rf $(RECORDS_DIR) && mkdir -p $(RECORDS_DIR)/release
	@git archive $(RECORDS_RELEASE) rtl | tar -x -C $(RECORDS_DIR)/release
	@echo "records-bad: building the bench on it"
	@$(VERILATOR) $(MENDS_OPTIONS) -j $(MENDS_JOBS) --top-module l0tp_tb --Mdir $(RECORDS_DIR)/obj -o l0tp_tb \
	  $(MENDS_MODELS) $(RECORDS_DIR)/release/rtl/l0tp_pkg.sv \
	  $$(ls $(RECORDS_DIR)/release/rtl/common/*.sv $(RECORDS_DIR)/release/rtl/partition/*.sv $(RECORDS_DIR)/release/rtl/top/*.sv) \
	  $(MENDS_SOURCES) > $(RECORDS_DIR)/build.log 2>&1 || { tail -n 30 $(RECORDS_DIR)/build.log; exit 1; }
	@echo "records-bad: running accepts"
	@{ $(RECORDS_DIR)/obj/l0tp_tb +test=accepts $(MENDS_PLUSARGS) 2>&1; echo "simulator exit $$?"; } > $(RECORDS_DIR)/accepts.log
	@$(call bench_verdict,records-bad: accepts,$(RECORDS_DIR)/accepts.log,$(RECORDS_REQUIRED),$(RECORDS_ALLOWED),$(RECORDS_FAULT))
	@grep -m 1 -o 'copy under load: .*' $(RECORDS_DIR)/accepts.log | sed 's/^/records-bad: first, /'

# Build the bench on a copy of rtl/ in a folder (folder, channels a
# partition) and run accepts on it. The channel count is set in the copied
# package, so the bench reads it from there.
bench_channels = grep -q '^  localparam int CHANNELS_PER_PARTITION = [0-9]*;' $(1)/rtl/l0tp_pkg.sv \
  || { echo "no CHANNELS_PER_PARTITION line in $(1)/rtl/l0tp_pkg.sv"; exit 1; }; \
  sed -i 's/^\(  localparam int CHANNELS_PER_PARTITION = \)[0-9]*;/\1$(2);/' $(1)/rtl/l0tp_pkg.sv

bench_build = $(VERILATOR) $(MENDS_OPTIONS) -j $(MENDS_JOBS) --top-module l0tp_tb --Mdir $(1)/obj -o l0tp_tb \
  $(MENDS_MODELS) $(1)/rtl/l0tp_pkg.sv $$(ls $(1)/rtl/common/*.sv $(1)/rtl/partition/*.sv $(1)/rtl/top/*.sv) \
  $(MENDS_SOURCES) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }

# Run one test of a bench built in a folder (folder, test) into test.log there
bench_run = { $(1)/obj/l0tp_tb +test=$(2) $(MENDS_PLUSARGS) 2>&1; echo "simulator exit $$?"; } > $(1)/$(2).log

bench_accepts = $(call bench_run,$(1),accepts)

# The specification accepts four to eight channels a partition, and only
# above six can the records of one copy reach its pause limit. The accepts
# and save_reads runs on rtl/ at eight channels must pass.
EIGHT_DIR := $(MENDS_DIR)/eight
EIGHT_RUNS := accepts save_reads

.PHONY: bench-eight

bench-eight:
	@command -v $(VERILATOR) > /dev/null || { echo "bench-eight: $(VERILATOR) not found"; exit 1; }
	@echo "bench-eight: rtl/ into $(EIGHT_DIR) at 8 channels a partition"
	@rm -rf $(EIGHT_DIR) && mkdir -p $(EIGHT_DIR) && cp -R rtl $(EIGHT_DIR)/rtl
	@$(call bench_channels,$(EIGHT_DIR),8)
	@echo "bench-eight: building the bench on it"
	@$(call bench_build,$(EIGHT_DIR))
	@echo "bench-eight: running $(EIGHT_RUNS)"
	@$(foreach run,$(EIGHT_RUNS),$(call bench_run,$(EIGHT_DIR),$(run)) &) wait
	@failed=0; \
	for run in $(EIGHT_RUNS); do \
	  log=$(EIGHT_DIR)/$$run.log; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^simulator exit 0$$' $$log; then \
	    echo "bench-eight: $$run passed, $$(grep -m 1 -o '[0-9]* cycles, [0-9]* accepts' $$log)"; \
	  else \
	    echo "bench-eight: $$run failed, $$(grep -c '^MISMATCH cycle' $$log 2> /dev/null) mismatches, log in $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Release 2.3 let records pause a copy while an accept waited behind two
# requests, so that the accept waited up to 84 cycles at six channels and
# turned late, and at eight channels a late copy paused for as long as
# records came. The accepts run on its RTL must fail at six channels on the
# waits of the accept bursts, and at eight also on those of the long
# trains, and on nothing else.
WAITS_RELEASE := 6425637
WAITS_DIR := $(MENDS_DIR)/waits
WAITS_CHANNELS := 6 8

waits_required_6 := 'accept burst: partition 0: accept 3 (age 150 presented) waited' \
  'accept burst: partition 0: accept 3 (age 150 presented) taken late'
waits_allowed_6 := 'accept burst:'
waits_required_8 := $(waits_required_6) 'long trains: partition 0: accept 3 (age 200 presented) waited' \
  'long trains: partition 0: accept 4 (age 100 presented) waited'
waits_allowed_8 := 'accept burst:' 'long trains:'

waits_verdict = $(call bench_verdict,waits-bad: accepts at $(1) channels,$(WAITS_DIR)/$(1)/accepts.log,\
  $(waits_required_$(1)),$(waits_allowed_$(1)),accepts held behind copies that records paused)

.PHONY: waits-bad

waits-bad:
	@command -v $(VERILATOR) > /dev/null || { echo "waits-bad: $(VERILATOR) not found"; exit 1; }
	@rm -rf $(WAITS_DIR)
	@$(foreach count,$(WAITS_CHANNELS),echo "waits-bad: rtl/ of $(WAITS_RELEASE) into $(WAITS_DIR)/$(count) at $(count) channels a partition"; \
	  mkdir -p $(WAITS_DIR)/$(count) && git archive $(WAITS_RELEASE) rtl | tar -x -C $(WAITS_DIR)/$(count) || exit 1; \
	  $(call bench_channels,$(WAITS_DIR)/$(count),$(count)); \
	  echo "waits-bad: building the bench at $(count) channels"; \
	  $(call bench_build,$(WAITS_DIR)/$(count));)
	@echo "waits-bad: running accepts at $(WAITS_CHANNELS) channels"
	@$(foreach count,$(WAITS_CHANNELS),$(call bench_accepts,$(WAITS_DIR)/$(count)) &) wait
	@rejected=0; missed=0; \
	$(foreach count,$(WAITS_CHANNELS),if $(call waits_verdict,$(count)); then rejected=$$((rejected + 1)); \
	  else missed=$$((missed + 1)); fi;) \
	echo "waits-bad: $$rejected rejected, $$missed not rejected"; \
	[ $$missed -eq 0 ]

# Release 2.4 ended the wait of a partition status read on the save one
# step before the last saved word, MASKED, had loaded. A MASKED read that
# the save held was answered after power_off_ack rose with the count saved
# at the power-off before. The save_reads run on its RTL must fail at six
# and eight channels on those reads, and on nothing else.
SAVES_RELEASE := 967d25a
SAVES_DIR := $(MENDS_DIR)/saves
SAVES_CHANNELS := 6 8
SAVES_REQUIRED := 'the count saved at the power-off before'
SAVES_ALLOWED := $(SAVES_REQUIRED)

saves_verdict = $(call bench_verdict,saves-bad: save_reads at $(1) channels,$(SAVES_DIR)/$(1)/save_reads.log,\
  $(SAVES_REQUIRED),$(SAVES_ALLOWED),MASKED answered from the save before)

.PHONY: saves-bad

saves-bad:
	@command -v $(VERILATOR) > /dev/null || { echo "saves-bad: $(VERILATOR) not found"; exit 1; }
	@rm -rf $(SAVES_DIR)
	@$(foreach count,$(SAVES_CHANNELS),echo "saves-bad: rtl/ of $(SAVES_RELEASE) into $(SAVES_DIR)/$(count) at $(count) channels a partition"; \
	  mkdir -p $(SAVES_DIR)/$(count) && git archive $(SAVES_RELEASE) rtl | tar -x -C $(SAVES_DIR)/$(count) || exit 1; \
	  $(call bench_channels,$(SAVES_DIR)/$(count),$(count)); \
	  echo "saves-bad: building the bench at $(count) channels"; \
	  $(call bench_build,$(SAVES_DIR)/$(count));)
	@echo "saves-bad: running save_reads at $(SAVES_CHANNELS) channels"
	@$(foreach count,$(SAVES_CHANNELS),$(call bench_run,$(SAVES_DIR)/$(count),save_reads) &) wait
	@rejected=0; missed=0; \
	$(foreach count,$(SAVES_CHANNELS),if $(call saves_verdict,$(count)); then rejected=$$((rejected + 1)); \
	  else missed=$$((missed + 1)); fi;) \
	echo "saves-bad: $$rejected rejected, $$missed not rejected"; \
	[ $$missed -eq 0 ]
