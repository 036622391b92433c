// Four-state power cycle of the netlists

`timescale 1ns/1ps

module power_cycle_tb;

  import l0tp_pkg::*;
  import l0tp_model_pkg::*;
  import l0tp_stimulus_pkg::*;

  `include "netsim_harness.svh"
  `include "probes.svh"

  localparam int CONFIG_SETTLE = 16;
  localparam int OFF_CYCLES = 150;
  localparam int PULSE_CYCLES = 500;
  localparam int PRINT_LIMIT = 5;
  localparam int RESTORE_WRITES = 77;
  localparam int VALID_SETTLE = 32;
  localparam int EDGE_PRINT_LIMIT = 10;

  block_model model;
  sample_source source;
  sample_history history;
  power_timeline power;

  longint core_release = -1;
  bit ts_known = 0;
  longint ts_offset = 0;
  bit request_state = 0;
  longint request_rise_cycle = 0;
  bit flops_checked = 0;
  int primitive_mismatches = 0;
  int primitives_checked = 0;
  int hit_cycles = 0;
  int low_cycles = 0;
  int high_cycles = 0;
  int output_unknown_cycles = 0;
  int flop_unknown_cycles = 0;
  int flops_reported = 0;

  // primitive_valid by the rule of release 1.1, 1.2 or 1.3
  string valid_rule = "1.1";
  longint core_reset_cycle = 0;
  bit clamps_closed_history[$];
  bit clamps_closed = 1;
  longint clamps_changed_cycle = 0;
  logic valid_seen = 1'bx;
  int valid_edges = 0;
  int valid_checked = 0;
  int valid_in_reset = 0;
  int valid_blind = 0;
  int valid_settling = 0;
  int valid_wrong = 0;

  // hit_mask and the sequencer's lane flag for the rule of release 1.3
  bit hit_mask_history[$];
  logic [4:0] hold_off_count = '0;
  bit lanes_complete = 0;
  bit lanes_complete_before = 0;
  logic hit_mask_seen = 1'bx;
  logic ack_seen = 1'bx;
  longint ack_fall_cycle = -1;
  int hit_mask_faults = 0;
  int valid_masked = 0;
  int valid_hold_off = 0;
  int valid_wrong_masked = 0;
  int valid_wrong_hold_off = 0;

  // partition control while off, and configuration writes into each partition
  bit off_watched = 0;
  int off_faults = 0;
  int config_writes [PARTITIONS] = '{default: 0};
  wire [PARTITIONS-1:0] config_valid = {dut.u_partition3.config_valid, dut.u_partition2.config_valid,
                                        dut.u_partition1.config_valid, dut.u_partition0.config_valid};

  // register writes waiting to reach the working copy
  longint apply_cycle[$];
  int apply_address[$];
  int apply_value[$];

  // readout packets
  logic [63:0] packet[$];
  int window_packets = 0;
  int hit_packets = 0;
  longint accept_cycle[$];
  logic [47:0] accept_time[$];

  function automatic int pipeline_value(int window_length, int coincidence, int shift, int delay, int fraction);
    return window_length | ((coincidence - 1) << 4) | (shift << 7) | (delay << 10) | (fraction << 12);
  endfunction

  function automatic longint ts_of(longint n);
    return n + ts_offset;
  endfunction

  // Every top output, with the names of those that are unknown
  function automatic void check_outputs();
    string names;
    names = unknown_controls();
    if ($isunknown({primitive_timestamp, primitive_low, primitive_high, primitive_hit}))
      names = {names, " primitive_timestamp/low/high/hit"};
    if ($isunknown(readout_tdata))
      names = {names, " readout_tdata"};
    if ($isunknown({axil_bresp, axil_rdata, axil_rresp}))
      names = {names, " axil_bresp/rdata/rresp"};
    if ($isunknown(scan_out))
      names = {names, " scan_out"};
    if (names != "") begin
      output_unknown_cycles++;
      if (output_unknown_cycles <= PRINT_LIMIT)
        error($sformatf("unknown top outputs: %s", names));
    end
  endfunction

  // No always-on flop may be unknown once the partitions are switched off
  function automatic void check_flops();
    if (!flops_checked || !$isunknown(probe_flop))
      return;
    flop_unknown_cycles++;
    for (int i = 0; i < PROBE_FLOPS && flops_reported < PRINT_LIMIT; i++)
      if ($isunknown(probe_flop[i])) begin
        flops_reported++;
        error($sformatf("always-on flop unknown: %s", PROBE_FLOP_NAME[i]));
      end
  endfunction

  // Primitives against the model, with the time base learnt once
  function automatic void check_primitive();
    logic [SECTORS-1:0] low;
    logic [SECTORS-1:0] high;
    logic [CHANNELS-1:0] hit;
    if (core_release < 0)
      return;
    if (primitive_valid !== 1'b1 && valid_rule == "1.1") begin
      if (ts_known)
        error($sformatf("primitive_valid %b", primitive_valid));
      return;
    end
    if (!ts_known) begin
      if (cycle >= core_release + 32) begin
        ts_offset = longint'(primitive_timestamp) - (cycle - PRIMITIVE_LATENCY);
        ts_known = 1;
        $display("[%0d] timestamp 0 in cycle %0d", cycle, -ts_offset);
      end
      return;
    end
    primitives_checked++;
    if (primitive_timestamp !== 48'(ts_of(cycle - PRIMITIVE_LATENCY)))
      error($sformatf("primitive_timestamp %0d, expected %0d", primitive_timestamp, ts_of(cycle - PRIMITIVE_LATENCY)));
    model.predict(cycle, low, high, hit);
    hit_cycles += |hit;
    low_cycles += |low;
    high_cycles += |high;
    if (primitive_low !== low || primitive_high !== high || primitive_hit !== hit) begin
      primitive_mismatches++;
      if (primitive_mismatches <= PRINT_LIMIT)
        error($sformatf("primitive: expected low %03h high %03h hit %06h, seen low %03h high %03h hit %06h", low,
                        high, hit, primitive_low, primitive_high, primitive_hit));
    end
  endfunction

  // Release 1.2 holds primitive_valid at 0 while the primitive is formed
  // from lanes captured behind closed clamps. A clamp without an enable pin
  // has its probe at x and counts as open here.
  function automatic bit any_clamp_closed();
    for (int p = 0; p < PARTITIONS; p++)
      if ($countbits(probe_clamp_enable[p], 1'b0) != 0)
        return 1;
    return 0;
  endfunction

  // Record hit_mask and check its edges against the ports. It must rise 3
  // cycles after the request pin or in the core reset, and fall in the cycle
  // in which power_off_ack falls. An unknown counts as set.
  function automatic void track_hit_mask();
    bit timed;
    if (power_off_ack === 1'b0 && ack_seen === 1'b1)
      ack_fall_cycle = cycle;
    ack_seen = power_off_ack;
    hit_mask_history.push_back(probe_hit_mask !== 1'b0);
    if (hit_mask_history.size() > 3)
      void'(hit_mask_history.pop_front());
    if (cycle < core_reset_cycle + 2)
      return;

    if ($isunknown(probe_hit_mask)) begin
      if (++hit_mask_faults <= PRINT_LIMIT)
        error($sformatf("hit_mask %b", probe_hit_mask));
      hit_mask_seen = 1'bx;
      return;
    end
    if (probe_hit_mask === hit_mask_seen)
      return;
    if (hit_mask_seen !== 1'bx) begin
      if (probe_hit_mask) begin
        timed = core_release < 0 || request_state && cycle == request_rise_cycle + 3;
        $display("[%0d] hit_mask 1, %0d cycles after the request rose in cycle %0d", cycle,
                 cycle - request_rise_cycle, request_rise_cycle);
      end else begin
        timed = cycle == ack_fall_cycle;
        $display("[%0d] hit_mask 0, %0d cycles after power_off_ack fell in cycle %0d", cycle,
                 cycle - ack_fall_cycle, ack_fall_cycle);
      end
      if (!timed && ++hit_mask_faults <= PRINT_LIMIT)
        error($sformatf("hit_mask %b off its timing at the ports", probe_hit_mask));
    end
    hit_mask_seen = probe_hit_mask;
  endfunction

  // Step the lane flag as the sequencer does, from hit_mask of this cycle.
  // The flag clears 20 cycles after hit_mask rises and sets 28 cycles after
  // it falls, and the valid of each cycle takes the flag of the cycle before.
  function automatic void step_lanes_complete();
    bit hit_mask_set;
    logic [4:0] count;
    bit complete;
    hit_mask_set = hit_mask_history[hit_mask_history.size() - 1];
    count = hold_off_count;
    complete = lanes_complete;
    lanes_complete_before = lanes_complete;
    if (core_release < 0) begin
      hold_off_count = '0;
      lanes_complete = 0;
      return;
    end

    if (hit_mask_set != complete)
      hold_off_count = complete ? 5'd0 : 5'd4;
    else
      hold_off_count = count + 5'd1;
    if (hit_mask_set)
      lanes_complete = complete && !(count[4] && count[2]);
    else
      lanes_complete = complete || count == 5'd31;
  endfunction

  function automatic void check_valid();
    bit closed;
    bit blind;
    bit gated;
    bit masked;
    bit held;
    logic expected;
    string why;

    // record the clamps for the primitive six cycles on
    closed = any_clamp_closed();
    if (closed != clamps_closed) begin
      $display("[%0d] clamps %s", cycle, closed ? "closed" : "open");
      clamps_closed = closed;
      clamps_changed_cycle = cycle;
    end
    clamps_closed_history.push_back(closed);
    if (clamps_closed_history.size() > TOP_LATENCY + 1)
      void'(clamps_closed_history.pop_front());
    blind = clamps_closed_history.size() == TOP_LATENCY + 1 && clamps_closed_history[0];
    if (valid_rule == "1.3") begin
      gated = !lanes_complete_before;
      track_hit_mask();
      step_lanes_complete();
    end
    if (cycle < core_reset_cycle + 2)
      return;

    // lane flag clear, with hit_mask set two cycles back or in the hold-off
    masked = 0;
    held = 0;
    if (valid_rule == "1.3" && core_release >= 0 && gated) begin
      masked = hit_mask_history.size() == 3 && hit_mask_history[0];
      held = !masked;
    end

    // expected value, or x where only a known value is asked for
    if (core_release < 0) begin
      expected = 1'b0;
      why = "in the core reset";
      valid_in_reset++;
    end else if (masked) begin
      expected = 1'b0;
      why = $sformatf("with hit_mask set in cycle %0d", cycle - 2);
      valid_masked++;
    end else if (held) begin
      expected = 1'b0;
      why = "in the hold-off after hit_mask fell";
      valid_hold_off++;
    end else if (blind) begin
      valid_blind++;
      why = "with lanes captured behind closed clamps";
      if (valid_rule != "1.1")
        expected = 1'b0;
      else if (cycle >= core_release + VALID_SETTLE)
        expected = 1'b1;
      else
        expected = 1'bx;
    end else if (cycle >= core_release + VALID_SETTLE) begin
      expected = 1'b1;
      why = "with lanes captured behind open clamps";
    end else begin
      expected = 1'bx;
      why = "after the core reset";
      valid_settling++;
    end
    valid_checked++;

    if ($isunknown(primitive_valid) || expected !== 1'bx && primitive_valid !== expected) begin
      valid_wrong++;
      valid_wrong_masked += masked;
      valid_wrong_hold_off += held;
      if (valid_wrong <= PRINT_LIMIT)
        error($sformatf("primitive_valid %b %s, expected %s", primitive_valid, why,
                        expected === 1'bx ? "known" : $sformatf("%b", expected)));
    end

    // report each edge against the last clamp change
    if ($isunknown(primitive_valid))
      return;
    if (valid_seen !== 1'bx && primitive_valid !== valid_seen && ++valid_edges <= EDGE_PRINT_LIMIT) begin
      if (core_release < 0)
        $display("[%0d] primitive_valid %b in the core reset", cycle, primitive_valid);
      else if (valid_rule == "1.3" && primitive_valid)
        $display("[%0d] primitive_valid 1, %0d cycles after power_off_ack fell in cycle %0d", cycle,
                 cycle - ack_fall_cycle, ack_fall_cycle);
      else if (valid_rule == "1.3")
        $display("[%0d] primitive_valid 0, %0d cycles after the request rose in cycle %0d", cycle,
                 cycle - request_rise_cycle, request_rise_cycle);
      else
        $display("[%0d] primitive_valid %b, %0d cycles after the clamps %s in cycle %0d", cycle, primitive_valid,
                 cycle - clamps_changed_cycle, clamps_closed ? "closed" : "opened", clamps_changed_cycle);
    end
    valid_seen = primitive_valid;
  endfunction

  // Samples of this cycle into the ports, the history and the model
  function automatic void drive_samples();
    int value[CHANNELS];
    bit mask[PARTITIONS];
    while (apply_cycle.size() > 0 && apply_cycle[0] <= cycle) begin
      model.settings.apply(apply_address.pop_front(), apply_value.pop_front());
      void'(apply_cycle.pop_front());
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      value[ch] = source.sample(ch, cycle);
      adc_sample[SAMPLE_BITS*ch +: SAMPLE_BITS] = SAMPLE_BITS'(value[ch]);
    end
    history.write(cycle, value);
    for (int p = 0; p < PARTITIONS; p++)
      mask[p] = request_state && cycle >= request_rise_cycle + 4;
    model.step(cycle, value, mask);
    model.finished.delete();
  endfunction

  // Window packets: statuses from the power sequence, words from the history
  function automatic void check_window(logic [63:0] words[$]);
    longint m;
    logic [47:0] t;
    logic [63:0] expected[WINDOW_WORDS];
    int rows;
    int status;
    bit known;
    if (accept_cycle.size() == 0) begin
      error("window packet without an accept");
      return;
    end
    m = accept_cycle.pop_front();
    t = accept_time.pop_front();
    if (words[0][47:0] !== t)
      error($sformatf("window packet for T %0d, expected %0d", words[0][47:0], t));
    rows = power.rows_written(longint'(t) - ts_offset, m);
    for (int p = 0; p < PARTITIONS; p++) begin
      status = words[0][52 + 2 * p +: 2];
      known = history.words(p, longint'(t) - ts_offset, expected);
      if (power.running(m) == 0 && status != WINDOW_ABSENT)
        error($sformatf("window of cycle %0d, partition %0d: status %0d while off", m, p, status));
      else if (rows == 0 && status != WINDOW_ABSENT)
        error($sformatf("window of cycle %0d, partition %0d: rows before the reset, status %0d", m, p, status));
      else if (rows == 1 && power.running(m) == 1 && status != WINDOW_OK)
        error($sformatf("window of cycle %0d, partition %0d: status %0d, expected ok", m, p, status));
      for (int j = 0; j < WINDOW_WORDS; j++)
        if (words[1 + WINDOW_WORDS * p + j] !== (status == WINDOW_OK && known ? expected[j] : 64'd0)) begin
          error($sformatf("window of cycle %0d, partition %0d, status %0d: word %0d is %h", m, p, status, j,
                          words[1 + WINDOW_WORDS * p + j]));
          break;
        end
    end
    $display("[%0d] window of cycle %0d at age %0d: statuses %0d %0d %0d %0d", cycle, m,
             longint'(ts_of(m)) - longint'(t), words[0][53:52], words[0][55:54], words[0][57:56], words[0][59:58]);
  endfunction

  function automatic void take_readout();
    if (readout_tvalid !== 1'b1 || readout_tready !== 1'b1)
      return;
    packet.push_back(readout_tdata);
    if (readout_tlast === 1'b1) begin
      if (packet[0][63:60] == PACKET_WINDOW) begin
        window_packets++;
        check_window(packet);
      end else
        hit_packets++;
      packet.delete();
    end
  endfunction

  // While off, the clamps stay closed, the partition resets asserted, the
  // acknowledge high, and no configuration write reaches a partition
  function automatic void check_off();
    string what;
    what = "";
    if (power_off_ack !== 1'b1)
      what = {what, $sformatf(" power_off_ack %b", power_off_ack)};
    for (int p = 0; p < PARTITIONS; p++)
      if ($countbits(probe_clamp_enable[p], 1'b1) != 0)
        what = {what, $sformatf(" partition %0d clamp enables at 1", p)};
    if (probe_partition_reset_n !== 4'b0000)
      what = {what, $sformatf(" partition reset pins %b", probe_partition_reset_n)};
    if (config_valid !== '0)
      what = {what, $sformatf(" config_valid %b", config_valid)};
    if (what != "") begin
      off_faults++;
      if (off_faults <= PRINT_LIMIT)
        error($sformatf("while off:%s", what));
    end
  endfunction

  always @(tick) begin
    if (core_release >= 0 && cycle > core_release + 2)
      check_outputs();
    if (off_watched)
      check_off();
    for (int p = 0; p < PARTITIONS; p++)
      config_writes[p] += config_valid[p] === 1'b1;
    check_flops();
    check_valid();
    check_primitive();
    take_readout();
    drive_samples();
  end

  // Accept one window at the given age once accept_ready allows
  task automatic accept_once(int age);
    int waited;
    waited = 0;
    while (accept_ready !== 1'b1) begin
      @(tick);
      if (++waited > 3000) begin
        error($sformatf("accept at age %0d never taken", age));
        return;
      end
    end
    accept_valid = 1;
    accept_timestamp = 48'(ts_of(cycle) - age);
    accept_cycle.push_back(cycle);
    accept_time.push_back(accept_timestamp);
    @(tick);
    accept_valid = 0;
    cycles(4);
  endtask

  // Register writes that the model's working copy takes 16 cycles later
  task automatic write_setting(int address, int value);
    register_write(address, value);
    apply_cycle.push_back(cycle + CONFIG_SETTLE);
    apply_address.push_back(address);
    apply_value.push_back(value);
  endtask

  task automatic sync_channels(bit write_baselines);
    if (write_baselines)
      for (int ch = 0; ch < CHANNELS; ch++)
        register_write(REG_BASELINE + 4 * ch, 64 * source.pedestal[ch]);
    cycles(CONFIG_SETTLE + 2);
    for (int ch = 0; ch < CHANNELS; ch++)
      model.channel[ch].sync(source.pedestal[ch], 64 * source.pedestal[ch], model.settings);
    $display("[%0d] model channels in step at their pedestals", cycle);
  endtask

  task automatic pulses(int length);
    longint first;
    longint next;
    first = cycle + 10;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      next = first + $urandom_range(40);
      while (next < first + length) begin
        source.add(ch, next, 200 + $urandom_range(2800), $urandom_range(31));
        next += 20 + $urandom_range(20);
      end
    end
    hit_cycles = 0;
    low_cycles = 0;
    high_cycles = 0;
    cycles(length + 150);
    $display("[%0d] pulses sent: %0d cycles with hits, %0d above THRESHOLD_LOW, %0d above THRESHOLD_HIGH", cycle,
             hit_cycles, low_cycles, high_cycles);
    $display("[%0d] %0d primitives checked so far, %0d mismatches", cycle, primitives_checked,
             primitive_mismatches);
  endtask

  // Switch the partitions' outputs to unknown and lose their SRAMs
  task automatic switch_off();
    probe_float_outputs();
    for (int p = 0; p < PARTITIONS; p++)
      probe_lose_srams(p);
  endtask

  int ages[4] = '{192, 120, 40, 16};

  // Configure as the top-level bench does for its power cycle
  task automatic configure_block();
    write_setting(REG_PIPELINE, pipeline_value(12, 2, 4, 2, 13));
    write_setting(REG_THRESHOLD_LOW, 3000);
    write_setting(REG_THRESHOLD_HIGH, 20000);
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < SHAPE_ENTRIES; i++)
        write_setting((t == 0 ? REG_SHAPE0 : REG_SHAPE1) + 4 * i, source.shape[t].table_entry(i));
    for (int ch = 0; ch < CHANNELS; ch++)
      source.pedestal[ch] = 150 + $urandom_range(350);
    cycles(200);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source.detector[ch] = ch % 2;
      write_setting(REG_CHANNEL + 4 * ch, (40 + $urandom_range(20)) | ((128 + $urandom_range(272)) << 12)
                                         | ((ch % 2) << 22));
    end
    cycles(CONFIG_SETTLE + 20);
    $display("[%0d] configured", cycle);
  endtask

  // Once the clamps are open, STATUS shows the sequencer running and each
  // partition has taken the whole restore sweep. A clamp without an enable
  // pin has its probe at x and is left out here.
  task automatic check_restored(string what);
    logic [31:0] value;
    register_read(REG_STATUS, value);
    if (value !== 32'd0)
      failure($sformatf("%s: STATUS %08h once the clamps are open", what, value));
    for (int p = 0; p < PARTITIONS; p++)
      if ($countbits(probe_clamp_enable[p], 1'b0) != 0 || probe_partition_reset_n[p] !== 1'b1)
        failure($sformatf("%s: partition %0d clamps or reset not released", what, p));
    for (int p = 0; p < PARTITIONS; p++)
      if (config_writes[p] != RESTORE_WRITES)
        failure($sformatf("%s: partition %0d took %0d configuration writes, %0d expected", what, p,
                          config_writes[p], RESTORE_WRITES));
    $display("[%0d] %s: STATUS %08h, %0d configuration writes into each partition", cycle, what, value,
             config_writes[0]);
  endtask

  // Reset the core alone while the partitions are off and the request is
  // high: the sequencer goes back to off without a save or a restore
  task automatic reset_core_while_off();
    logic [31:0] value;
    bit off_seen;
    int waited;

    // let the packet of the last accept leave first, since the reset would cut it
    waited = 0;
    while (accept_cycle.size() > 0 && waited < 1000) begin
      @(tick);
      waited++;
    end
    ts_known = 0;
    core_release = -1;
    core_reset_cycle = cycle;
    rst_n = 0;
    cycles(4);
    rst_n = 1;
    core_release = cycle;
    $display("[%0d] core reset alone while off", cycle);

    // registers and the working copy start again from their defaults
    model.settings = new();
    apply_cycle.delete();
    apply_address.delete();
    apply_value.delete();
    off_seen = 0;
    while (cycle < core_release + 300) begin
      register_read(REG_STATUS, value);
      if ($isunknown(value) || !(value[2:0] == 3'd3 || value[2:0] == 3'd4 && !off_seen) || value[4:3] !== 2'b11)
        error($sformatf("STATUS %08h after the core reset while off", value));
      off_seen |= value[2:0] == 3'd3;
    end
    if (!off_seen)
      failure("sequencer not back to off after the core reset");
    for (int ch = 0; ch < CHANNELS; ch += 5) begin
      register_read(REG_BASELINE + 4 * ch, value);
      if (value !== 32'd0)
        failure($sformatf("BASELINE %0d reads %08h after the core reset while off", ch, value));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      register_read(REG_MASKED + 4 * p, value);
      if (value !== 32'd0)
        failure($sformatf("MASKED %0d reads %08h after the core reset while off", p, value));
    end
    accept_once(40);
    $display("[%0d] sequencer off, saved values at their defaults", cycle);
  endtask

  function automatic int unknown_clamp_inputs();
    int count;
    count = 0;
    for (int p = 0; p < PARTITIONS; p++)
      count += $countbits(probe_clamp_input[p], 1'bx);
    return count;
  endfunction

  // Take the rule from +valid_rule=1.1, 1.2 or 1.3
  function automatic void choose_valid_rule();
    void'($value$plusargs("valid_rule=%s", valid_rule));
    if (valid_rule != "1.1" && valid_rule != "1.2" && valid_rule != "1.3") begin
      failure($sformatf("valid_rule %s, expected 1.1, 1.2 or 1.3", valid_rule));
      valid_rule = "1.1";
    end
    $display("primitive_valid by the rule of release %s", valid_rule);
  endfunction

  initial begin
    logic [31:0] value;
    seed_stimulus();
    choose_valid_rule();
    model = new();
    source = new();
    history = new();
    power = new();
    readout_tready = 1;

    // Reset, then start the model at pedestal 0 once the clamps open
    fork
      reset_block();
      begin
        cycles(8);
        core_release = cycle;
        power.power_up.push_back(cycle);
      end
    join
    // The request is low from time 0, so the clamps open with no request edge
    wait_ack(1'b0, 2000, "after the reset, request low throughout");
    power.ack_fall.push_back(cycle);
    check_restored("cold start");
    sync_channels(0);
    configure_block();
    pulses(PULSE_CYCLES);

    // Power off, and switch the partitions off once the clamps close
    power_off_request = 1;
    request_state = 1;
    request_rise_cycle = cycle;
    power.request_rise.push_back(cycle);
    $display("[%0d] power-off requested", cycle);
    wait_ack(1'b1, 1100, "after the request");
    power.ack_rise.push_back(cycle);
    for (int p = 0; p < PARTITIONS; p++)
      model.stop_partition(p);
    switch_off();
    #1;
    $display("[%0d] partitions off: %0d of %0d clamp inputs unknown, %0d of %0d always-on flops unknown", cycle,
             unknown_clamp_inputs(), PARTITIONS * PROBE_CLAMP_BITS, $countbits(probe_flop, 1'bx), PROBE_FLOPS);
    if (unknown_clamp_inputs() != PARTITIONS * PROBE_CLAMP_BITS)
      failure("partition outputs did not reach the clamps as unknown");
    flops_checked = 1;
    off_watched = 1;

    // The top keeps working while the partitions are off
    register_read(REG_BASELINE, value);
    $display("[%0d] BASELINE 0 reads %08h while off", cycle, value);
    accept_once(40);
    cycles(OFF_CYCLES);

    // Reset the core, then configure and set the baselines while still off
    reset_core_while_off();
    configure_block();
    for (int ch = 0; ch < CHANNELS; ch++)
      register_write(REG_BASELINE + 4 * ch, 64 * source.pedestal[ch]);
    cycles(OFF_CYCLES);

    // Power up: the outputs return with the request falling
    off_watched = 0;
    probe_release_outputs();
    for (int p = 0; p < PARTITIONS; p++)
      config_writes[p] = 0;
    power_off_request = 0;
    request_state = 0;
    power.power_up.push_back(cycle);
    $display("[%0d] power-up requested, partition outputs driven again", cycle);
    wait_ack(1'b0, 2000, "after the request fell");
    power.ack_fall.push_back(cycle);

    // Windows across the partition reset
    foreach (ages[i])
      accept_once(ages[i]);
    check_restored("power-up after the core reset");

    // The baselines written while off must be restored
    for (int ch = 0; ch < CHANNELS; ch += 3) begin
      register_read(REG_BASELINE + 4 * ch, value);
      if (value !== 32'(64 * source.pedestal[ch]))
        failure($sformatf("BASELINE %0d reads %08h after the power-up, %08h written while off", ch, value,
                          64 * source.pedestal[ch]));
    end

    // restart the model
    cycles(200);
    sync_channels(0);
    pulses(PULSE_CYCLES);

    if (accept_cycle.size() != 0)
      failure($sformatf("%0d window packets never came", accept_cycle.size()));
    if (primitive_mismatches != 0)
      failure($sformatf("%0d of %0d primitives differ from the model", primitive_mismatches, primitives_checked));
    if (output_unknown_cycles != 0)
      failure($sformatf("top outputs unknown in %0d cycles", output_unknown_cycles));
    if (flop_unknown_cycles != 0)
      failure($sformatf("always-on flops unknown in %0d cycles", flop_unknown_cycles));
    if (off_faults != 0)
      failure($sformatf("partition control wrong in %0d cycles while off", off_faults));
    if (valid_rule == "1.3") begin
      $display("cycles of primitive_valid checked: %0d, hit_mask set: %0d, hold-off: %0d,", valid_checked,
               valid_masked, valid_hold_off, " blind: %0d, in reset: %0d, settling: %0d, wrong: %0d", valid_blind,
               valid_in_reset, valid_settling, valid_wrong);
      if (hit_mask_faults != 0)
        failure($sformatf("hit_mask unknown or off its timing at the ports in %0d cycles", hit_mask_faults));
      if (valid_wrong != 0)
        failure($sformatf({"primitive_valid wrong in %0d of %0d cycles (rule of release 1.3): %0d with ",
                           "hit_mask set, %0d in the hold-off"}, valid_wrong, valid_checked, valid_wrong_masked,
                          valid_wrong_hold_off));
    end else begin
      $display("cycles of primitive_valid checked: %0d, blind: %0d, in reset: %0d, settling: %0d, wrong: %0d",
               valid_checked, valid_blind, valid_in_reset, valid_settling, valid_wrong);
      if (valid_wrong != 0)
        failure($sformatf("primitive_valid wrong in %0d of %0d cycles (rule of release %s)", valid_wrong,
                          valid_checked, valid_rule));
    end
    $display("%0d primitives checked, %0d window packets, %0d hit packets, %0d flops watched from the power-off",
             primitives_checked, window_packets, hit_packets, PROBE_FLOPS);
    finish_bench("power_cycle");
  end

endmodule
