// Tetbury-L0TP testbench

`timescale 1ns/1ps

module l0tp_tb;

  import l0tp_pkg::*;
  import l0tp_model_pkg::*;
  import l0tp_stimulus_pkg::*;

  localparam int ACCEPT_OFF = 0;
  localparam int ACCEPT_READY = 1;
  localparam int ACCEPT_HOLD = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  localparam int ACK_RISE_LIMIT = 1100;
  localparam int ACK_FALL_LIMIT = 2000;
  localparam int CONFIG_SETTLE = 16;
  localparam int SAVE_CYCLES = 29;
  localparam int DRAIN_LIMIT = 1024;

  // The quiet bound of 80 cycles counts from the synchronizer output, which
  // follows the request pin by up to 3 cycles
  localparam int QUIET_ACK_LIMIT = 83;

  // The timestamp is 0 within this many cycles of the core reset release
  localparam int TIMESTAMP_START_LIMIT = 5;

  // The window stop, written as the save starts, lets the samples open
  // windows up to this many cycles before power_off_ack rises
  localparam int WINDOW_STOP_LEAD = 27;

  // The core reset leaves the core through its two-flop synchronizer
  localparam int CORE_RELEASE_CYCLES = 2;

  // A window packet goes into a single-port buffer one word a cycle
  localparam int PACKET_STORE_CYCLES = 1 + PARTITIONS * WINDOW_WORDS;

  // register access kinds
  localparam int KIND_WRITE = 0;
  localparam int KIND_WRITE_UNMAPPED = 1;
  localparam int KIND_READ_LOCAL = 2;
  localparam int KIND_READ_UNMAPPED = 3;
  localparam int KIND_READ_COPY = 4;
  localparam int KIND_READ_STATUS = 5;
  localparam int ACCESS_KINDS = 6;

  // A partition restarts with L = 0 and an empty working copy, so a raised pedestal
  // opens a few windows per channel before the clamps open
  localparam int POWER_UP_WINDOWS = 6;

  // Lost records. A record is taken as ready from its window's first sample
  // to LOST_READY_SPAN cycles later, since the ports do not show when. A
  // copy refuses a waiting record only when a pause would leave the last row
  // of a window that the partition holds unread after d = 244, which is
  // cycle o + 260 for a window whose first row is the sample of cycle o.
  // Two copies of 27 cycles at most lie between a refusal and that read, and
  // the records left waiting are written within about 15 cycles of the last
  // copy's end, so a drop beside a copy is allowed from o + 195 to o + 275,
  // margins included.
  localparam int LOST_READY_SPAN = 48;
  localparam int COPY_DROP_FIRST = 195;
  localparam int COPY_DROP_LAST = 275;
  localparam int ROOM_MARGIN = 8;
  localparam int ROOM_LOG_CYCLES = 1 << 18;

  // A copy also refuses a waiting record while an accept waits on the port
  // and the partition holds two requests, and once it has paused 108 times.
  // A copy starts when its request arrives, two cycles after the accept, or
  // in the cycle after the copy ahead of it ends, and lasts 135 cycles at
  // most, so COPY_SPAN after the later of its accept and the end of the
  // copy ahead bounds its end with two cycles to spare. The records left
  // waiting, one a channel, are written within WAIT_DROP_LAST cycles of the
  // accept's last cycle on the port, or PAUSE_DROP_LAST cycles of the
  // copy's end, margins included.
  localparam int COPY_SPAN = 139;
  localparam int WAIT_DROP_LAST = 16;
  localparam int PAUSE_DROP_LAST = 16;

  // Six channels give at most 108 records in one copy, so only a partition
  // with more channels reaches the pause limit
  localparam int PAUSE_LIMIT_CHANNELS = 6;

  // An accept held on the port behind two requests is taken within this
  // many cycles of the cycle it is first presented in
  localparam int HELD_ACCEPT_WAIT = 29;

  // Lost records are judged only this long after a power event, because the
  // windows of a power-up give records that the model does not know, and
  // records cut at the drain limit are counted in LOST
  localparam int POWER_QUIET = 2048;

  // Ports
  real period_ns;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [CHANNELS*SAMPLE_BITS-1:0] adc_sample;
  logic primitive_valid;
  logic [TIMESTAMP_BITS-1:0] primitive_timestamp;
  logic [SECTORS-1:0] primitive_low;
  logic [SECTORS-1:0] primitive_high;
  logic [CHANNELS-1:0] primitive_hit;
  logic accept_valid;
  logic accept_ready;
  logic [TIMESTAMP_BITS-1:0] accept_timestamp;
  logic [63:0] readout_tdata;
  logic readout_tvalid;
  logic readout_tready;
  logic readout_tlast;
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic power_off_request;
  logic power_off_ack;
  logic scan_enable;
  logic scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  l0tp dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .adc_sample          (adc_sample),
    .primitive_valid     (primitive_valid),
    .primitive_timestamp (primitive_timestamp),
    .primitive_low       (primitive_low),
    .primitive_high      (primitive_high),
    .primitive_hit       (primitive_hit),
    .accept_valid        (accept_valid),
    .accept_ready        (accept_ready),
    .accept_timestamp    (accept_timestamp),
    .readout_tdata       (readout_tdata),
    .readout_tvalid      (readout_tvalid),
    .readout_tready      (readout_tready),
    .readout_tlast       (readout_tlast),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .power_off_request   (power_off_request),
    .power_off_ack       (power_off_ack),
    .scan_enable         (scan_enable),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Generate clk and axil_clk with aligned rising edges
  initial begin
    period_ns = 6.4516;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        axil_clk = ~axil_clk;
    end
  end

  // Bench state
  block_model model;
  sample_history history;
  record_board records;
  readout_board readout;
  power_timeline power;
  register_map registers;
  sample_source source;
  window_expect deferred[$];

  event tick;
  longint cycle = 0;
  longint watchdog = 200000;
  string test_name;

  // time base
  bit ts_known;
  longint ts_offset;

  // primitive valid against the power sequence pins
  bit valid_previous;
  longint valid_rise_cycle;
  longint valid_checks;
  bit request_pin;
  longint request_pin_rise;
  longint clamp_open_cycle;
  int falls_due;
  int rises_due;
  int valid_falls;
  int valid_rises;
  longint rate_cycles;
  longint rate_valid;

  // valid samples held until the time base is known
  longint pending_valid_cycle[$];
  bit pending_valid_value[$];

  // scan mode
  bit scan_state;
  bit scan_suspended;
  int scan_reset_cycles;

  // core reset
  bit core_low;
  longint core_release;
  int axil_low_cycles;

  // power sequence
  bit request_state;
  longint request_rise_cycle;
  bit ack_state;
  bit ack_late_reported;
  longint drain_accepts[$];
  longint power_up_start;
  longint last_off_cycles;
  longint last_on_cycles;
  int power_ups;
  int saved_baseline[CHANNELS];
  int epoch_masked[PARTITIONS];
  int model_masked_total[PARTITIONS];
  int read_dropped_total[PARTITIONS];
  int read_masked_total[PARTITIONS];
  int cut_windows;

  // readout stream
  int ready_mode;
  int ready_percent;
  bit stream_hold;
  logic [63:0] held_data;
  logic held_last;
  longint last_word_cycle;
  longint stream_words;

  // accepts
  int accept_mode;
  int accept_remaining;
  longint accept_age_min;
  longint accept_age_max;
  bit accept_alternate;
  logic [47:0] hold_time;
  bit hold_fresh;
  int accept_count;
  longint last_accept_cycle;
  longint accept_present_cycle;
  longint accept_wait_max;
  int accept_close;

  // register writes waiting to settle
  longint apply_cycle[$];
  int apply_address[$];
  int apply_value[$];

  // latency and window logs
  longint latency_start[CHANNEL_SLOTS][$];
  logic [CHANNELS-1:0] previous_hit;
  int latency_max;
  int latency_count;
  longint window_log[CHANNEL_SLOTS][$];

  // drop rule: first cycles of the windows of accepts, the cycles in which
  // a derandomizer could lack room, and the lost records judged
  longint copy_origins[$];
  bit room_short[PARTITIONS][ROOM_LOG_CYCLES];
  longint last_power_event;
  int lost_by_room;
  int lost_by_copy;
  int lost_by_wait;
  int lost_by_pause_limit;
  int lost_exempt;
  int lost_against_rule;

  // accept cycles and the bounds of their copies' ends, and the cycles in
  // which an accept waited while a partition could hold two requests
  longint copy_first[$];
  longint copy_last[$];
  bit accept_held[ROOM_LOG_CYCLES];

  // waits and ages of the accepts taken
  longint taken_wait[$];
  longint taken_age[$];

  function automatic longint ts_of(longint n);
    return n + ts_offset;
  endfunction

  // Cycle whose timestamp is t, taken nearest the present cycle
  function automatic longint cycle_of(logic [47:0] t);
    logic [47:0] difference;
    difference = t - 48'(ts_of(cycle));
    return cycle + longint'($signed(difference));
  endfunction

  function automatic void fail(string what);
    bench_log::mismatch(cycle, what);
  endfunction

  // Observe, drive and step the model once a cycle
  always @(negedge clk) begin
    cycle++;
    observe_reset();
    observe_power();
    check_primitive();
    drive_readout();
    drive_accept();
    drive_samples();
    log_room();
    judge_lost_records();
    check_register_port();
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at %0d cycles in test %s", watchdog, test_name));
      finish_run();
    end
    -> tick;
  end

  function automatic void core_reset_model();
    model.clear();
    model.settings = new();
    registers.reset();
    readout.reset();
    records.clear();
    deferred.delete();
    ts_known = 0;
    valid_previous = 0;
    valid_rise_cycle = -1;
    request_pin_rise = -1;
    clamp_open_cycle = -1;
    pending_valid_cycle.delete();
    pending_valid_value.delete();
    scan_suspended = 0;
    apply_cycle.delete();
    apply_address.delete();
    apply_value.delete();
    stream_hold = 0;
    accept_count = 0;
    power_ups = 0;
    cut_windows = 0;
    drain_accepts.delete();
    copy_origins.delete();
    last_power_event = cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      epoch_masked[p] = 0;
      model_masked_total[p] = 0;
      read_dropped_total[p] = 0;
      read_masked_total[p] = 0;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      latency_start[ch].delete();
      saved_baseline[ch] = 0;
    end
    power.ack_rise.push_back(cycle);
  endfunction

  // Scan mode holds the synchronized core reset released, so rst_n low
  // while scan_mode is set resets nothing and is only counted
  function automatic void observe_reset();
    if (rst_n !== 1'b1 && scan_state && !core_low)
      scan_reset_cycles++;
    else if (rst_n !== 1'b1) begin
      if (!core_low) begin
        core_low = 1;
        core_reset_model();

        // The reset closed the clamps and set hit_mask in the cycle before,
        // after the bench had looked
        power.clamps(cycle - 1, 1);
        power.core_reset(cycle - 1);
      end else begin
        if (accept_ready !== 1'b0)
          fail("accept_ready not 0 during core reset");
        if (readout_tvalid !== 1'b0)
          fail("readout_tvalid not 0 during core reset");
        if (primitive_valid !== 1'b0)
          fail("primitive_valid not 0 during core reset");
        if (power_off_ack !== 1'b1)
          fail("power_off_ack not 1 during core reset");
      end
    end else if (core_low) begin
      core_low = 0;
      core_release = cycle;
      power_up_start = cycle;
      power.power_up.push_back(cycle);
    end
  endfunction

  // Stop the model and save baselines and counts as the clamps close
  function automatic void partitions_off();
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model.channel[ch].active)
        saved_baseline[ch] = model.channel[ch].baseline;
    for (int p = 0; p < PARTITIONS; p++) begin
      epoch_masked[p] = model.masked_until(p, cycle - WINDOW_STOP_LEAD);
      model_masked_total[p] += epoch_masked[p];
      model.stop_partition(p);
    end
    model.clear_counts();
  endfunction

  // The drain ends only once every accept taken before its end has its
  // packet stored. Accepts of the last cycles arrive during the save, and
  // the drain limit cuts the wait short.
  function automatic void check_drain_accepts();
    longint held;
    if (last_off_cycles < DRAIN_LIMIT + SAVE_CYCLES)
      foreach (drain_accepts[i]) begin
        held = cycle - drain_accepts[i];
        if (held > SAVE_CYCLES + 4 && held < PACKET_STORE_CYCLES + SAVE_CYCLES)
          fail($sformatf("power_off_ack rose %0d cycles after an accept taken during the drain, before its packet could be stored",
                         held));
      end
    drain_accepts.delete();
  endfunction

  function automatic void observe_power();
    // The pin seen now was captured by the edge that ended the cycle before
    if (power_off_request === 1'b1 && !request_pin) begin
      request_pin = 1;
      request_pin_rise = cycle - 1;
      power.request(cycle - 1);
    end else if (power_off_request === 1'b0)
      request_pin = 0;

    if (core_low) begin
      ack_state = 1;
      power.clamps(cycle, 1);
      power.advance(cycle, 1);
      return;
    end
    if (power_off_ack === 1'b1 && !ack_state) begin
      ack_state = 1;
      power.ack_rise.push_back(cycle);
      if (!request_state)
        fail("power_off_ack rose without a power-off request");
      last_off_cycles = cycle - request_rise_cycle;
      last_power_event = cycle;
      check_drain_accepts();
      partitions_off();
    end else if (power_off_ack === 1'b0 && ack_state) begin
      ack_state = 0;
      clamp_open_cycle = cycle;
      power.ack_fall.push_back(cycle);
      power.acknowledge_fall(cycle);
      if (request_state)
        fail("power_off_ack fell while the request is high");
      last_on_cycles = cycle - power_up_start;
      last_power_event = cycle;
      power_ups++;
      records.tolerate(ts_of(power_up_start) - 8, ts_of(cycle) + 8);
    end else if (power_off_ack !== 1'b0 && power_off_ack !== 1'b1)
      fail("power_off_ack unknown");
    power.clamps(cycle, ack_state && !scan_state);
    power.advance(cycle);

    // check the handshake bounds
    if (request_state && !ack_state && cycle - request_rise_cycle > ACK_RISE_LIMIT && !ack_late_reported) begin
      ack_late_reported = 1;
      fail($sformatf("power_off_ack not 1 within %0d cycles of the request", ACK_RISE_LIMIT));
    end
    if (!request_state && ack_state && cycle - power_up_start > ACK_FALL_LIMIT && !ack_late_reported) begin
      ack_late_reported = 1;
      fail($sformatf("clamps not open within %0d cycles of the power-up start", ACK_FALL_LIMIT));
    end
  endfunction

  // primitive_valid expected in cycle m (2 where either is allowed). Valid is
  // 0 in blind cycles, while the hold-off count rebuilt from the pins holds
  // it (from 25 cycles after a request or from a core reset until 28 cycles
  // after power_off_ack falls), and before the primitive timestamp turns
  // non-negative, which the bench knows to the cycle only once it has learnt
  // the time base.
  function automatic int valid_expected(longint m);
    if (power.blind(m))
      return 0;
    if (power.held_in(m))
      return 0;
    if (ts_known)
      return ts_of(m - PRIMITIVE_LATENCY) >= 0 ? 1 : 0;
    if (m < core_release + PRIMITIVE_LATENCY)
      return 0;
    if (m >= core_release + PRIMITIVE_LATENCY + TIMESTAMP_START_LIMIT)
      return 1;
    return 2;
  endfunction

  // Compare the valid of cycle m with the rule. A value in the cycles where
  // the time base is not yet known is kept and judged once it is.
  function automatic void judge_valid(longint m, logic value);
    int expected;
    expected = valid_expected(m);
    if (value !== 1'b0 && value !== 1'b1)
      bench_log::mismatch(m, "primitive_valid unknown", 1);
    else if (expected == 2) begin
      pending_valid_cycle.push_back(m);
      pending_valid_value.push_back(value);
    end else if (expected == 0 && value && power.blind(m))
      bench_log::mismatch(m, $sformatf("primitive_valid 1, but the lanes of cycle %0d were captured with the clamps closed",
                                       m - TOP_LATENCY), 1);
    else if (expected == 0 && value && power.held_in(m))
      bench_log::mismatch(m, $sformatf("primitive_valid 1 while a power-off or core reset holds it at 0 until 28 cycles after power_off_ack falls (request pin last rose in cycle %0d, power_off_ack last fell in cycle %0d)",
                                       request_pin_rise, clamp_open_cycle), 1);
    else if (expected == 0 && value)
      bench_log::mismatch(m, "primitive_valid 1 before the primitive timestamp is non-negative", 1);
    else if (expected == 1 && !value)
      bench_log::mismatch(m, $sformatf("primitive_valid 0 outside every power-off and core reset hold, with the primitive timestamp non-negative (request pin last rose in cycle %0d, power_off_ack last fell in cycle %0d)",
                                       request_pin_rise, clamp_open_cycle), 1);
  endfunction

  function automatic void judge_pending_valid();
    while (pending_valid_cycle.size() > 0) begin
      judge_valid(pending_valid_cycle[0], pending_valid_value[0]);
      void'(pending_valid_cycle.pop_front());
      void'(pending_valid_value.pop_front());
    end
  endfunction

  // Valid at 1 is unsafe when the lanes of the primitive were captured
  // behind closed clamps or could lack the energy of a window that hit_mask
  // suppressed. This holds whatever the hold times of the rule are.
  function automatic void check_valid_safety();
    longint sample;
    if (primitive_valid !== 1'b1)
      return;
    if (power.blind(cycle))
      bench_log::mismatch(cycle, $sformatf("valid safety: primitive_valid 1, but the lanes of cycle %0d were captured with the clamps closed",
                                           cycle - TOP_LATENCY), 2);
    else begin
      sample = power.masked_source(cycle);
      if (sample >= 0)
        bench_log::mismatch(cycle, $sformatf("valid safety: primitive_valid 1, but the window opened by the masked sample of cycle %0d could put energy on the lanes of cycle %0d",
                                             sample, cycle - TOP_LATENCY), 2);
    end
  endfunction

  function automatic void check_valid();
    int expected;
    judge_valid(cycle, primitive_valid);
    check_valid_safety();
    valid_checks++;
    expected = valid_expected(cycle);

    // report each valid edge against the pin edge that caused it
    if (primitive_valid === 1'b1 && !valid_previous) begin
      valid_rises++;
      valid_rise_cycle = cycle;
      $display("[%0d] primitive_valid rose %0d cycles after power_off_ack fell", cycle, cycle - clamp_open_cycle);
    end else if (primitive_valid === 1'b0 && valid_previous) begin
      valid_falls++;
      $display("[%0d] primitive_valid fell %0d cycles after the request pin rose", cycle, cycle - request_pin_rise);
    end
    if (request_pin_rise >= 0 && cycle == request_pin_rise + 25 && expected == 0 && valid_expected(cycle - 1) == 1)
      falls_due++;
    if (clamp_open_cycle >= 0 && cycle == clamp_open_cycle + 29 && expected == 1 && valid_expected(cycle - 1) == 0)
      rises_due++;
    valid_previous = primitive_valid === 1'b1;

    // The rate counts the cycles in which the rule allows valid at 1
    if (!scan_suspended && expected == 1) begin
      rate_cycles++;
      if (primitive_valid === 1'b1)
        rate_valid++;
    end
  endfunction

  // A lane whose window a gain write met may carry the old-gain or the
  // new-gain energy, the same in every cycle of the window, so the
  // primitive must match one of the two predictions and keep to it
  function automatic bit primitive_matches(logic [SECTORS-1:0] low, logic [SECTORS-1:0] high, logic [CHANNELS-1:0] hit,
                                           string what);
    logic [SECTORS-1:0] low_other;
    logic [SECTORS-1:0] high_other;
    logic [CHANNELS-1:0] hit_other;
    bit [1:0] matched;
    longint start;
    longint key;
    int ch;
    matched[0] = primitive_low === low && primitive_high === high && primitive_hit === hit;
    ch = model.either_lane(cycle, start);
    if (ch < 0)
      return matched[0];
    model.predict(cycle, low_other, high_other, hit_other, 1);
    matched[1] = primitive_low === low_other && primitive_high === high_other && primitive_hit === hit_other;
    if (matched == 2'b00) begin
      bench_log::mismatch(cycle, $sformatf("%s: expected low %04h high %04h (old gain) or low %04h high %04h (new gain) hit %08h on the window of cycle %0d, channel %0d, seen low %04h high %04h hit %08h",
                                          what, low, high, low_other, high_other, hit, start, ch,
                                          primitive_low, primitive_high, primitive_hit), 1);
      return 1;
    end
    key = record_board::window_key(start, ch);
    if (!records.lane_choice.exists(key))
      records.lane_choice[key] = 2'b11;
    if ((records.lane_choice[key] & matched) == 2'b00)
      bench_log::mismatch(cycle, $sformatf("%s: channel %0d carries the old-gain and the new-gain energy of the window of cycle %0d in different cycles",
                                          what, ch, start), 1);
    records.lane_choice[key] &= matched;
    return 1;
  endfunction

  function automatic void check_primitive();
    logic [SECTORS-1:0] low;
    logic [SECTORS-1:0] high;
    logic [CHANNELS-1:0] hit;
    longint zero_cycle;
    if (core_low)
      return;

    // learn the time base once the timestamp covers cycles after reset, then
    // check it in every cycle, since it keeps counting while valid is 0
    if (!ts_known) begin
      if (cycle >= core_release + 32) begin
        ts_offset = longint'(primitive_timestamp) - (cycle - PRIMITIVE_LATENCY);
        ts_known = 1;
        zero_cycle = -ts_offset;
        if (zero_cycle < core_release || zero_cycle > core_release + TIMESTAMP_START_LIMIT)
          fail($sformatf("timestamp 0 in cycle %0d, core reset released in cycle %0d", zero_cycle, core_release));
        judge_pending_valid();
      end
    end else if (primitive_timestamp !== 48'(ts_of(cycle - PRIMITIVE_LATENCY)))
      fail($sformatf("primitive_timestamp: expected %0d, seen %0d", ts_of(cycle - PRIMITIVE_LATENCY), primitive_timestamp));

    check_valid();

    // Scan mode runs the partitions from their reset state, which the model does not follow
    if (scan_suspended)
      return;

    model.predict(cycle, low, high, hit);
    if (primitive_valid === 1'b1) begin
      if (!primitive_matches(low, high, hit, "primitive"))
        bench_log::mismatch(cycle, $sformatf("primitive: expected low %04h high %04h hit %08h, seen low %04h high %04h hit %08h",
                                            low, high, hit, primitive_low, primitive_high, primitive_hit), 1);

      // measure the latency of each window
      for (int ch = 0; ch < CHANNELS; ch++) begin
        while (latency_start[ch].size() > 0 && latency_start[ch][0] < cycle - 40)
          void'(latency_start[ch].pop_front());
        if (primitive_hit[ch] === 1'b1 && previous_hit[ch] !== 1'b1 && latency_start[ch].size() > 0
            && latency_start[ch][0] < cycle) begin
          latency_max = latency_max > int'(cycle - latency_start[ch][0]) ? latency_max : int'(cycle - latency_start[ch][0]);
          latency_count++;
          void'(latency_start[ch].pop_front());
        end
      end
      previous_hit = primitive_hit;
    end else if (!primitive_matches(low, high, hit, "primitive while not valid"))
      bench_log::mismatch(cycle, $sformatf("primitive while not valid: expected low %04h high %04h hit %08h, seen low %04h high %04h hit %08h",
                                          low, high, hit, primitive_low, primitive_high, primitive_hit), 1);
  endfunction

  // The valid and the register readies clear with the assertion of the
  // core reset, before the next edge. With scan_mode set the core reset
  // stays released and valid holds.
  always @(negedge rst_n) begin
    #(period_ns / 4.0);
    if (scan_state && !core_low) begin
      if (valid_previous && primitive_valid !== 1'b1)
        fail("primitive_valid fell with rst_n while scan_mode was set");
    end else begin
      if (primitive_valid !== 1'b0)
        fail("primitive_valid not 0 a quarter cycle after the core reset asserted");
      if (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)
        fail($sformatf("register readies not 0 a quarter cycle after the core reset asserted: awready %b wready %b arready %b",
                       axil_awready, axil_wready, axil_arready));
    end
  end

  // Take each register handshake as the rising axil_clk edge sees it, so
  // that a ready cleared by a reset between the bench's look and the edge
  // counts as it acts. No ready may be 1 at an edge during the core reset.
  bit address_handshake;
  bit data_handshake;
  bit read_handshake;

  // A reset held from time 0 gives the simulator no edge that clears the
  // readies before the first clock edge, and a netlist run may start them
  // at 1, so the edge check starts with the first assertion after time 0.
  bit core_reset_asserted;

  always @(negedge rst_n) begin
    if ($realtime > 0.0)
      core_reset_asserted = 1'b1;
  end

  always @(posedge axil_clk) begin
    address_handshake <= axil_awvalid === 1'b1 && axil_awready === 1'b1;
    data_handshake <= axil_wvalid === 1'b1 && axil_wready === 1'b1;
    read_handshake <= axil_arvalid === 1'b1 && axil_arready === 1'b1;
    if (core_reset_asserted && rst_n === 1'b0 && !scan_state
        && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1))
      fail($sformatf("register ready at an axil_clk edge during the core reset: awready %b wready %b arready %b",
                     axil_awready, axil_wready, axil_arready));
  end

  function automatic void finalize_deferred(bit all);
    window_expect w;
    longint age;
    int top;
    int running;
    int rows;
    logic [47:0] difference;
    while (deferred.size() > 0 && (all || deferred[0].accept_cycle + 4 <= cycle)) begin
      w = deferred.pop_front();
      difference = 48'(ts_of(w.accept_cycle)) - w.accept_time;
      age = longint'($signed(difference));
      if (age > WINDOW_AGE_MAX)
        top = WINDOW_LATE;
      else if (age < WINDOW_AGE_MIN)
        top = WINDOW_EARLY;
      else
        top = WINDOW_OK;
      running = power.running(w.accept_cycle);
      rows = power.rows_written(cycle_of(w.accept_time), w.accept_cycle);
      for (int p = 0; p < PARTITIONS; p++) begin
        w.allowed[p] = '0;
        if (running != 1)
          w.allowed[p] |= ALLOW_ABSENT;
        if (running != 0) begin
          if (top == WINDOW_OK) begin
            if (rows != 0 && w.data_known[p])
              w.allowed[p] |= ALLOW_OK;
          end else
            w.allowed[p][top] = 1'b1;
          if (rows != 1)
            w.allowed[p] |= ALLOW_ABSENT;
        end
        if (w.allowed[p] == '0)
          w.allowed[p] = ALLOW_ABSENT;
      end
      readout.windows.push_back(w);
    end
  endfunction

  function automatic void drive_readout();
    bit ready;
    case (ready_mode)
      READY_LOW: ready = 0;
      READY_HIGH: ready = 1;
      default: ready = $urandom_range(99) < ready_percent;
    endcase
    readout_tready = ready;
    if (core_low || scan_suspended) begin
      stream_hold = 0;
      return;
    end
    if (stream_hold && (readout_tvalid !== 1'b1 || readout_tdata !== held_data || readout_tlast !== held_last))
      fail("readout word changed or withdrawn before it was taken");
    stream_hold = 0;
    if (readout_tvalid === 1'b1) begin
      if (ready) begin
        finalize_deferred(1);
        readout.word(cycle, readout_tdata, readout_tlast);
        last_word_cycle = cycle;
        stream_words++;
      end else begin
        stream_hold = 1;
        held_data = readout_tdata;
        held_last = readout_tlast;
      end
    end else if (readout_tvalid !== 1'b0)
      fail("readout_tvalid unknown");
  endfunction

  function automatic void accept_taken(logic [47:0] t);
    window_expect w;
    w = new();
    w.accept_cycle = cycle;
    w.accept_time = t;
    for (int p = 0; p < PARTITIONS; p++)
      w.data_known[p] = ts_known && history.words(p, cycle_of(t), w.data[p]);
    deferred.push_back(w);
    if (ts_known && ts_of(cycle) - longint'(t) >= WINDOW_AGE_MIN && ts_of(cycle) - longint'(t) <= WINDOW_AGE_MAX)
      copy_origins.push_back(cycle_of(t));
    copy_first.push_back(cycle);
    if (copy_last.size() > 0 && copy_last[$] > cycle)
      copy_last.push_back(copy_last[$] + COPY_SPAN);
    else
      copy_last.push_back(cycle + COPY_SPAN);
    taken_wait.push_back(cycle - accept_present_cycle);
    taken_age.push_back(ts_known ? ts_of(cycle) - longint'(t) : 0);
    if (request_state && !ack_state)
      drain_accepts.push_back(cycle);
    if (cycle - accept_present_cycle > accept_wait_max)
      accept_wait_max = cycle - accept_present_cycle;
    if (cycle - last_accept_cycle <= 4)
      accept_close++;
    if (readout.verbose)
      $display("[%0d] accept T=%0d at age %0d, %0d cycles after the last", cycle, t, ts_of(cycle) - longint'(t),
               cycle - last_accept_cycle);
    accept_count++;
    last_accept_cycle = cycle;
    accept_present_cycle = cycle + 1;
    if (accept_remaining > 0)
      accept_remaining--;
    if (accept_remaining == 0)
      accept_mode = ACCEPT_OFF;
    hold_fresh = 1;
  endfunction

  function automatic void drive_accept();
    bit present;
    logic [47:0] t;
    if (!core_low && cycle > last_accept_cycle && cycle <= last_accept_cycle + 3 && accept_ready === 1'b1)
      fail("accept_ready 1 within three cycles of an accept");
    finalize_deferred(0);
    present = 0;
    t = '0;
    if (accept_mode == ACCEPT_HOLD) begin
      if (hold_fresh && ts_known) begin
        hold_time = 48'(ts_of(cycle) - accept_age_min);
        hold_fresh = 0;
      end
      present = 1;
      t = hold_time;
    end else if (accept_mode == ACCEPT_READY && ts_known && accept_ready === 1'b1) begin
      present = 1;
      if (accept_alternate)
        t = 48'(ts_of(cycle) - (accept_count % 2 == 0 ? accept_age_max : accept_age_min));
      else
        t = 48'(ts_of(cycle) - $urandom_range(int'(accept_age_max - accept_age_min)) - accept_age_min);
    end
    accept_valid = present;
    accept_timestamp = t;
    if (present && accept_ready !== 1'b1 && !core_low && cycle < ROOM_LOG_CYCLES && requests_held(cycle) >= 2)
      accept_held[cycle] = 1;
    if (present && accept_ready === 1'b1 && !core_low)
      accept_taken(t);
  endfunction

  // Accepts whose copies may not have ended by cycle n
  function automatic int requests_held(longint n);
    int held;
    held = 0;
    for (int i = copy_last.size() - 1; i >= 0 && copy_last[i] >= n; i--)
      held++;
    return held;
  endfunction

  function automatic void drive_samples();
    int value[CHANNELS];
    bit mask[PARTITIONS];
    window_result_t w;

    // apply settled register writes
    while (apply_cycle.size() > 0 && apply_cycle[0] <= cycle) begin
      model.settings.apply(apply_address[0], apply_value[0]);
      void'(apply_cycle.pop_front());
      void'(apply_address.pop_front());
      void'(apply_value.pop_front());
    end

    for (int ch = 0; ch < CHANNELS; ch++) begin
      value[ch] = source.sample(ch, cycle);
      adc_sample[SAMPLE_BITS*ch +: SAMPLE_BITS] = SAMPLE_BITS'(value[ch]);
    end
    history.write(cycle, value);

    // hit_mask rises at p + 3 and masks the window of the sample two cycles before
    for (int p = 0; p < PARTITIONS; p++)
      mask[p] = request_state && cycle >= request_rise_cycle + 1;
    model.step(cycle, value, mask);
    while (model.finished.size() > 0) begin
      w = model.finished.pop_front();
      records.add(block_model::record(w, ts_offset), w.start, block_model::record(w, ts_offset, 1));
      latency_start[w.channel].push_back(w.start);
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model.channel[ch].active && model.channel[ch].window_open && model.channel[ch].window_start == cycle)
        window_log[ch].push_back(cycle);
  endfunction

  // Check that no register transfer is taken during its reset
  function automatic void check_register_port();
    if (axil_clk !== 1'b1)
      return;
    if (axil_rst_n !== 1'b1) begin
      axil_low_cycles++;
      if (axil_low_cycles > 1 && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0
                                  || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
        fail("register interface handshake not 0 during its reset");
    end else
      axil_low_cycles = 0;
  endfunction

  // Mark the cycles in which a derandomizer could lack room for a record.
  // Its records are at most those made and neither seen nor found lost,
  // and every accept not yet read out holds or reserves one window there.
  // ROOM_MARGIN covers the exact compare, which the specification leaves
  // open.
  function automatic void log_room();
    int windows;
    int held;
    if (cycle >= ROOM_LOG_CYCLES)
      return;
    windows = deferred.size() + readout.windows.size() + (readout.words_left > 0 && readout.window_packet ? 1 : 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      held = records.produced[p] - records.seen[p] - records.skipped[p] + WINDOW_ENTRIES * windows;
      room_short[p][cycle] = held + ROOM_MARGIN >= DERANDOMIZER_ENTRIES - RESERVED_WINDOWS * WINDOW_ENTRIES;
    end
  endfunction

  // A record may be lost only where the derandomizer could lack room, or
  // beside a copy that could not pause for it
  function automatic void judge_lost_records();
    longint start;
    int p;
    bit room;
    bit copy;
    bit waiting;
    bit limit;
    string limit_note;
    int against[PARTITIONS];
    longint earliest[PARTITIONS];
    longint latest[PARTITIONS];
    for (int q = 0; q < PARTITIONS; q++)
      against[q] = 0;
    while (records.lost_start.size() > 0) begin
      start = records.lost_start.pop_front();
      p = records.lost_partition.pop_front();
      if (start <= last_power_event + POWER_QUIET || start + LOST_READY_SPAN >= ROOM_LOG_CYCLES) begin
        lost_exempt++;
        continue;
      end
      room = 0;
      for (longint n = start; n <= start + LOST_READY_SPAN; n++)
        room |= room_short[p][n];
      copy = 0;
      foreach (copy_origins[i])
        copy |= start <= copy_origins[i] + COPY_DROP_LAST && start + LOST_READY_SPAN >= copy_origins[i] + COPY_DROP_FIRST;
      waiting = 0;
      for (longint n = start - WAIT_DROP_LAST; n <= start + LOST_READY_SPAN; n++)
        waiting |= n >= 0 && accept_held[n];
      limit = 0;
      if (CHANNELS_PER_PARTITION > PAUSE_LIMIT_CHANNELS)
        foreach (copy_first[i])
          limit |= start <= copy_last[i] + PAUSE_DROP_LAST && start + LOST_READY_SPAN >= copy_first[i];
      if (room)
        lost_by_room++;
      else if (copy)
        lost_by_copy++;
      else if (waiting)
        lost_by_wait++;
      else if (limit)
        lost_by_pause_limit++;
      else begin
        lost_against_rule++;
        if (against[p] == 0 || start < earliest[p])
          earliest[p] = start;
        if (against[p] == 0 || start > latest[p])
          latest[p] = start;
        against[p]++;
      end
    end

    // report each partition once for the records found lost together
    limit_note = "";
    if (CHANNELS_PER_PARTITION > PAUSE_LIMIT_CHANNELS)
      limit_note = " and no copy at its pause limit";
    for (int q = 0; q < PARTITIONS; q++)
      if (against[q] > 0)
        fail($sformatf("records lost against the drop rule: partition %0d, %0d records of windows from cycle %0d to %0d, with room in the derandomizer, no copy near its history limit, no accept waiting behind two requests%s",
                       q, against[q], earliest[q], latest[q], limit_note));
  endfunction

  // Bench tasks
  longint address_cycle;
  longint response_cycle;
  longint response_shown;
  longint reset_assert_cycle;
  longint reset_release_cycle;
  int cut_answered_okay;

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic axil_edge();
    do
      @(tick);
    while (axil_clk !== 1'b1);
  endtask

  // With prompt set, a transfer starts in the current axil_clk cycle, right
  // after the response of the one before
  task automatic axil_write(input int address, input int data, input bit [3:0] strobe, input int order,
                            input int gap, output int resp, input bit prompt = 0);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int waited;
    resp = -1;
    if (!prompt || axil_clk !== 1'b1)
      axil_edge();
    axil_awaddr = 12'(address);
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = order != ORDER_DATA_FIRST;
    axil_wvalid = order != ORDER_ADDRESS_FIRST;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      axil_edge();
      address_taken = address_handshake;
      data_taken = data_handshake;
      if (axil_rst_n !== 1'b1) begin
        axil_awvalid = 0;
        axil_wvalid = 0;
        return;
      end
      if (address_taken) begin
        address_done = 1;
        address_cycle = cycle - 1;
        axil_awvalid = 0;
      end
      if (data_taken) begin
        data_done = 1;
        axil_wvalid = 0;
      end
      if (address_done && !data_done && !axil_wvalid) begin
        repeat (gap) axil_edge();
        axil_wvalid = 1;
      end
      if (data_done && !address_done && !axil_awvalid) begin
        repeat (gap) axil_edge();
        axil_awvalid = 1;
      end
      if (++waited > 200) begin
        fail($sformatf("register write to %03h not taken", address));
        axil_awvalid = 0;
        axil_wvalid = 0;
        return;
      end
    end
    waited = 0;
    while (axil_bvalid !== 1'b1) begin
      axil_edge();
      if (axil_rst_n !== 1'b1)
        return;
      if (++waited > 200) begin
        fail($sformatf("register write to %03h without response", address));
        return;
      end
    end
    resp = axil_bresp;
    response_shown = cycle;
    response_cycle = cycle + 1;
    axil_edge();
  endtask

  task automatic axil_read(input int address, output int data, output int resp, input bit prompt = 0);
    bit taken;
    int waited;
    resp = -1;
    data = 0;
    if (!prompt || axil_clk !== 1'b1)
      axil_edge();
    axil_araddr = 12'(address);
    axil_arvalid = 1;
    waited = 0;
    forever begin
      axil_edge();
      taken = read_handshake;
      if (axil_rst_n !== 1'b1) begin
        axil_arvalid = 0;
        return;
      end
      if (taken) begin
        address_cycle = cycle - 1;
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("register read of %03h not taken", address));
        axil_arvalid = 0;
        return;
      end
    end
    axil_arvalid = 0;
    waited = 0;
    while (axil_rvalid !== 1'b1) begin
      axil_edge();
      if (axil_rst_n !== 1'b1)
        return;
      if (++waited > 200) begin
        fail($sformatf("register read of %03h without response", address));
        return;
      end
    end
    data = axil_rdata;
    resp = axil_rresp;
    response_shown = cycle;
    response_cycle = cycle + 1;
    axil_edge();
  endtask

  function automatic void schedule_apply(int address, int value);
    apply_cycle.push_back(cycle + CONFIG_SETTLE);
    apply_address.push_back(address);
    apply_value.push_back(value);
  endfunction

  task automatic write_register(int address, int value);
    int resp;
    axil_write(address, value, 4'hF, ORDER_TOGETHER, 0, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %0d", value, address, resp));
    void'(registers.write(address, value, 4'hF));
    if (register_map::writable(address))
      schedule_apply(address, registers.value[address]);
  endtask

  task automatic read_register(int address, output int value);
    int resp;
    axil_read(address, value, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %03h answered %0d", address, resp));
  endtask

  task automatic expect_register(int address, int expected);
    int value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register %03h: expected %08h, seen %08h", address, expected, value));
  endtask

  // Pedestals and settings

  task automatic set_pedestal(int ch, int pedestal);
    source.pedestal[ch] = pedestal;
  endtask

  // Shapes that match the stimulus pulses
  task automatic write_shapes();
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < SHAPE_ENTRIES; i++)
        write_register((t == 0 ? REG_SHAPE0 : REG_SHAPE1) + 4 * i, source.shape[t].table_entry(i));
  endtask

  function automatic int pipeline_value(int window_length, int coincidence, int shift, int delay, int fraction);
    return (window_length & 'hF) | (((coincidence - 1) & 7) << 4) | ((shift & 7) << 7) | ((delay & 3) << 10)
           | ((fraction & 'hF) << 12);
  endfunction

  function automatic int channel_value(int threshold, int gain, int detector);
    return (threshold & 'hFFF) | ((gain & 'h3FF) << 12) | ((detector & 1) << 22);
  endfunction

  task automatic write_channel(int ch, int threshold, int gain, int detector);
    source.detector[ch] = detector;
    write_register(REG_CHANNEL + 4 * ch, channel_value(threshold, gain, detector));
  endtask

  // Start the model channels from the quiet pedestal state
  task automatic sync_channels(bit write_baselines);
    if (write_baselines)
      for (int ch = 0; ch < CHANNELS; ch++)
        write_register(REG_BASELINE + 4 * ch, 64 * source.pedestal[ch]);
    cycles(CONFIG_SETTLE + 2);
    while (apply_cycle.size() > 0) begin
      model.settings.apply(apply_address[0], apply_value[0]);
      void'(apply_cycle.pop_front());
      void'(apply_address.pop_front());
      void'(apply_value.pop_front());
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      model.channel[ch].sync(source.pedestal[ch], write_baselines ? 64 * source.pedestal[ch] : saved_baseline[ch],
                             model.settings);
    records.tolerate(ts_of(power_up_start) - 8, ts_of(cycle) + 8);
    $display("[%0d] model channels in step", cycle);
  endtask

  task automatic wait_clamps_open();
    int waited;
    waited = 0;
    while (ack_state || core_low) begin
      @(tick);
      if (++waited > ACK_FALL_LIMIT + 400) begin
        fail("clamps never opened");
        finish_run();
      end
    end
  endtask

  task automatic wait_clamps_closed();
    int waited;
    waited = 0;
    while (!ack_state) begin
      @(tick);
      if (++waited > ACK_RISE_LIMIT + 400) begin
        fail("power_off_ack never rose");
        finish_run();
      end
    end
  endtask

  // Reset the core with every channel at pedestal 0, so the model starts in step
  task automatic start_core();
    for (int ch = 0; ch < CHANNELS; ch++)
      source.pedestal[ch] = 0;
    rst_n = 0;
    axil_rst_n = 0;
    cycles(8);
    rst_n = 1;
    axil_rst_n = 1;
    while (!ts_known)
      @(tick);
    wait_clamps_open();
    $display("[%0d] clamps open %0d cycles after the core reset", cycle, last_on_cycles);
    sync_channels(0);
  endtask

  // Write block settings and shapes, set the pedestals under the default threshold, then write the channels
  task automatic configure(int pipeline, int threshold_low, int threshold_high, int pedestal_min, int pedestal_max,
                           int threshold_min, int threshold_max, int gain_min, int gain_max, int detector_mode);
    write_register(REG_PIPELINE, pipeline);
    write_register(REG_THRESHOLD_LOW, threshold_low);
    write_register(REG_THRESHOLD_HIGH, threshold_high);
    write_shapes();
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, pedestal_min + $urandom_range(pedestal_max - pedestal_min));
    cycles(200);
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, threshold_min + $urandom_range(threshold_max - threshold_min),
                    gain_min + $urandom_range(gain_max - gain_min),
                    detector_mode == 2 ? ch % 2 : detector_mode);
    cycles(CONFIG_SETTLE + 20);
    $display("[%0d] configured", cycle);
  endtask

  // Samples from the start of a pulse until it lifts a quiet channel over its level
  function automatic int crossing_offset(int ch, int amplitude);
    for (int t = 0; t < 16; t++)
      if (source.pedestal[ch] + source.shape[source.detector[ch]].at(t, 0, amplitude) > model.channel[ch].level)
        return t;
    return -1;
  endfunction

  // Send random pulses on every channel but the quiet ones from cycle first to last
  task automatic pulse_train(longint first, longint last, int spacing_min, int spacing_max, int amplitude_min,
                             int amplitude_max, logic [CHANNELS-1:0] quiet = '0);
    longint next[CHANNELS];
    for (int ch = 0; ch < CHANNELS; ch++)
      next[ch] = quiet[ch] ? last : first + $urandom_range(spacing_max);
    while (cycle < last) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        while (next[ch] < cycle + 100 && next[ch] < last) begin
          source.add(ch, next[ch], amplitude_min + $urandom_range(amplitude_max - amplitude_min), $urandom_range(31));
          next[ch] += spacing_min + $urandom_range(spacing_max - spacing_min);
        end
      cycles(50);
    end
  endtask

  int background_trains;

  task automatic pulse_train_background(longint first, longint last, int spacing_min, int spacing_max,
                                        int amplitude_min, int amplitude_max, logic [CHANNELS-1:0] quiet = '0);
    background_trains++;
    fork
      begin
        pulse_train(first, last, spacing_min, spacing_max, amplitude_min, amplitude_max, quiet);
        background_trains--;
      end
    join_none
  endtask

  task automatic wait_background();
    while (background_trains > 0)
      @(tick);
  endtask

  task automatic accept_once(longint age);
    int waited;
    accept_age_min = age;
    accept_age_max = age;
    accept_remaining = 1;
    accept_present_cycle = cycle + 1;
    accept_mode = ACCEPT_READY;
    waited = 0;
    while (accept_mode != ACCEPT_OFF) begin
      @(tick);
      if (++waited > 3000) begin
        fail($sformatf("accept at age %0d never taken", age));
        accept_mode = ACCEPT_OFF;
      end
    end
  endtask

  // Present one accept in cycle a, which accept_ready must take at once
  task automatic accept_at(longint a, longint age);
    while (cycle < a - 1)
      @(tick);
    accept_age_min = age;
    accept_age_max = age;
    accept_remaining = 1;
    accept_present_cycle = a;
    accept_mode = ACCEPT_READY;
    @(tick);
    if (last_accept_cycle != a) begin
      fail($sformatf("accept at age %0d not taken in cycle %0d", age, a));
      accept_mode = ACCEPT_OFF;
    end
  endtask

  // First cycle from n on whose tick falls in the first half of an axil_clk cycle
  function automatic longint axil_cycle_from(longint n);
    longint first;
    first = axil_clk === 1'b1 ? cycle : cycle + 1;
    return n <= first ? first : first + 2 * ((n - first + 1) / 2);
  endfunction

  // Clear both pulse shapes, so that no tail follows a window
  task automatic clear_shapes();
    for (int t = 0; t < 2; t++)
      for (int i = 0; i < SHAPE_ENTRIES; i++)
        write_register((t == 0 ? REG_SHAPE0 : REG_SHAPE1) + 4 * i, 0);
  endtask

  // Samples that open windows 8 cycles apart (W = 4) on a channel resting at 200
  function automatic void window_train(int ch, longint start, int windows);
    int values[$];
    for (int k = 0; k < windows; k++) begin
      values = {values, 800, 700, 500, 300};
      if (k < windows - 1)
        values = {values, 200, 200, 200, 200};
    end
    source.add_trace(ch, start, values);
  endfunction

  // Whether the model opened the windows of a train, and no other, in cycles start to start + 8 windows - 1
  function automatic bit train_opened(int ch, longint start, int windows);
    int n;
    n = 0;
    foreach (window_log[ch][i])
      if (window_log[ch][i] >= start && window_log[ch][i] < start + 8 * windows) begin
        if (window_log[ch][i] != start + 8 * n)
          return 0;
        n++;
      end
    return n == windows;
  endfunction

  function automatic void raise_request();
    last_power_event = cycle;
    power_off_request = 1;
    request_state = 1;
    request_rise_cycle = cycle;
    power.request_rise.push_back(cycle);
    ack_late_reported = 0;
    drain_accepts.delete();
  endfunction

  // Scan mode opens and closes the clamps in the cycle it is driven in
  function automatic void scan_on();
    last_power_event = cycle;
    scan_mode = 1;
    scan_state = 1;
    scan_suspended = 1;
    power.clamps(cycle, 0);
  endfunction

  function automatic void scan_off();
    last_power_event = cycle;
    scan_mode = 0;
    scan_state = 0;
    power.clamps(cycle, ack_state);
  endfunction

  // Let every outstanding window come out absent, as the drain limit may cut it
  function automatic void allow_drain_cut();
    finalize_deferred(1);
    foreach (readout.windows[i])
      for (int p = 0; p < PARTITIONS; p++)
        readout.windows[i].allowed[p] |= ALLOW_ABSENT;
    cut_windows += readout.windows.size();
  endfunction

  task automatic power_off(bit drain_cut);
    if (drain_cut)
      allow_drain_cut();
    raise_request();
    $display("[%0d] power-off requested", cycle);
    wait_clamps_closed();
    $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
  endtask

  // Wait until no pulse, window, record or packet is left anywhere
  task automatic wait_quiet();
    int waited;
    bit busy;
    waited = 0;
    do begin
      @(tick);
      busy = deferred.size() > 0 || !readout.idle() || cycle - last_word_cycle < 64;
      for (int ch = 0; ch < CHANNELS; ch++)
        busy |= source.pending(ch) || (model.channel[ch].active && cycle <= model.channel[ch].busy_end + 64);
      if (++waited > 5000) begin
        fail("traffic never ended");
        break;
      end
    end while (busy);
  endtask

  // Power off with nothing pending, which has its own bound
  task automatic power_off_quiet();
    wait_quiet();
    power_off(0);
    if (last_off_cycles > QUIET_ACK_LIMIT)
      fail($sformatf("power_off_ack rose %0d cycles after a quiet request, limit %0d", last_off_cycles, QUIET_ACK_LIMIT));
  endtask

  task automatic power_on_request();
    power_off_request = 0;
    request_state = 0;
    power_up_start = cycle;
    power.power_up.push_back(cycle);
    ack_late_reported = 0;
    $display("[%0d] power-up requested", cycle);
  endtask

  task automatic power_on(bit write_baselines);
    power_on_request();
    wait_clamps_open();
    $display("[%0d] clamps open %0d cycles after the request fell", cycle, last_on_cycles);
    sync_channels(write_baselines);
  endtask

  // Poll STATUS through one sequence
  task automatic watch_sequencer(int states[$]);
    int value;
    int position;
    int found;
    int reads;
    bit off_seen;
    position = 0;
    reads = 0;
    off_seen = 0;
    do begin
      read_register(REG_STATUS, value);
      reads++;
      found = -1;
      foreach (states[i])
        if (states[i] == (value & 7))
          found = i;
      if (found < position)
        fail($sformatf("STATUS %08h: sequencer state %0d out of order", value, value & 7));
      else
        position = found;
      if (value[4] !== value[3])
        fail($sformatf("STATUS %08h: clamps closed and power_off_ack differ", value));
      off_seen = position == states.size() - 1;
    end while (!off_seen && reads < 600);
    $display("[%0d] sequencer reached state %0d after %0d STATUS reads", cycle, states[states.size() - 1], reads);
  endtask

  // Read counters and saved values while the partitions are off
  task automatic check_saved_state(bit first_read = 1);
    int value;
    expect_register(REG_STATUS, 3 | (1 << 3) | (1 << 4));
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, value);
      if (first_read)
        read_dropped_total[p] += value;
      read_register(REG_MASKED + 4 * p, value);
      if (first_read)
        read_masked_total[p] += value;
      if (value < epoch_masked[p] || value > epoch_masked[p] + POWER_UP_WINDOWS * CHANNELS_PER_PARTITION)
        fail($sformatf("MASKED %0d after power-off: expected %0d, seen %0d", p, epoch_masked[p], value));
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_register(REG_BASELINE + 4 * ch, saved_baseline[ch] & 'h7FFFF);
  endtask

  // Drain the readout, then hold the counters against the model
  task automatic finish_traffic();
    int waited;
    int dropped[PARTITIONS];
    int masked[PARTITIONS];
    int lost[PARTITIONS];
    int missing;
    int counted;
    int slack;
    int value;
    accept_mode = ACCEPT_OFF;
    ready_mode = READY_HIGH;
    cycles(120);
    waited = 0;
    while (!(deferred.size() == 0 && readout.idle() && cycle - last_word_cycle > 300)) begin
      @(tick);
      if (++waited > 30000) begin
        fail($sformatf("readout never drained: %0d windows outstanding", readout.windows.size() + deferred.size()));
        break;
      end
    end
    for (int p = 0; p < PARTITIONS; p++)
      records.close_missing(p);
    judge_lost_records();
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, dropped[p]);
      read_register(REG_MASKED + 4 * p, masked[p]);
      read_register(REG_LOST + 4 * p, lost[p]);
      if (!ack_state) begin
        dropped[p] += read_dropped_total[p];
        masked[p] += read_masked_total[p];
      end else begin
        dropped[p] = read_dropped_total[p];
        masked[p] = read_masked_total[p];
      end
      missing = records.skipped[p] + records.outstanding(p);
      counted = dropped[p] + lost[p];
      slack = POWER_UP_WINDOWS * CHANNELS_PER_PARTITION * power_ups - records.extra[p] + WINDOW_ENTRIES * cut_windows;
      $display("partition %0d: records model %0d seen %0d extra %0d missing %0d, DROPPED %0d LOST %0d MASKED %0d (model %0d)",
               p, records.produced[p], records.seen[p], records.extra[p], missing, dropped[p], lost[p], masked[p],
               model_masked_total[p] + model.masked_count[p]);
      if (counted < missing || counted > missing + slack)
        fail($sformatf("partition %0d: %0d records missing, DROPPED + LOST = %0d", p, missing, counted));
      value = model_masked_total[p] + (ack_state ? 0 : model.masked_count[p]);
      if (masked[p] < value || masked[p] > value + POWER_UP_WINDOWS * CHANNELS_PER_PARTITION * power_ups)
        fail($sformatf("partition %0d: MASKED expected %0d, seen %0d", p, value, masked[p]));
    end
    expect_register(REG_ACCEPTS, accept_count);
    $display("readout: %0d words, %0d window packets (%0d partition windows allowing two outcomes), %0d hit packets",
             stream_words, readout.window_packets, readout.partition_either, readout.hit_packets);
  endtask

  task automatic finish_run();
    judge_lost_records();
    $display("lost records: %0d where room could be short, %0d beside a copy near its history limit, %0d beside an accept waiting behind two requests, %0d beside a copy at its pause limit, %0d near a power event, %0d against the drop rule",
             lost_by_room, lost_by_copy, lost_by_wait, lost_by_pause_limit, lost_exempt, lost_against_rule);
    $display("primitive_valid checked in %0d cycles: fell %0d times for %0d falls due 25 cycles after a request, rose %0d times for %0d rises due 29 cycles after power_off_ack fell",
             valid_checks, valid_falls, falls_due, valid_rises, rises_due);
    if (valid_falls != falls_due || valid_rises != rises_due)
      fail("primitive_valid edges do not match the request and power_off_ack edges");
    $display("%0d cycles, %0d accepts, %0d mismatches", cycle, accept_count, bench_log::errors);
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches against the model", bench_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  task automatic test_workload();
    longint spill_start;
    longint spill_end;
    longint cycles_start;
    longint valid_start;
    longint measured;
    real rate;
    watchdog = 40000;
    start_core();
    configure(pipeline_value(10, 2, 4, 2, 13), 4000, 20000, 80, 400, 30, 60, 64, 1023, 2);
    for (int ch = 0; ch < CHANNELS; ch++)
      source.noise[ch] = 1;
    ready_mode = READY_HIGH;
    accept_age_min = WINDOW_AGE_MIN;
    accept_age_max = WINDOW_AGE_MAX;
    accept_remaining = -1;
    accept_mode = ACCEPT_READY;
    spill_start = cycle;
    cycles_start = rate_cycles;
    valid_start = rate_valid;
    latency_max = 0;
    latency_count = 0;
    $display("[%0d] spill starts", cycle);
    pulse_train(cycle + 10, cycle + 8000, 17, 30, 100, 3800);
    spill_end = cycle;
    accept_mode = ACCEPT_OFF;

    // take the rate over the spill cycles in which the rule allows valid at 1
    measured = rate_cycles - cycles_start;
    $display("[%0d] spill ends, %0d accepts, primitive rate over the %0d of the %0d spill cycles %0d to %0d in which the rule allows primitive_valid at 1",
             cycle, accept_count, measured, spill_end - spill_start, spill_start + 1, spill_end);
    rate = 0.0;
    if (measured == 0)
      fail("no spill cycle in which the rule allows primitive_valid at 1");
    else
      rate = 1000.0 * real'(rate_valid - valid_start) / (real'(measured) * period_ns);
    finish_traffic();
    $display("FIGURE primitive_rate_mhz %.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_count == 0)
      fail("no window reached the primitives");
  endtask

  task automatic test_accepts();
    int taken;
    longint ages[$];
    watchdog = 75000;
    start_core();
    configure(pipeline_value(12, 2, 4, 2, 8), 3000, 20000, 100, 300, 40, 60, 128, 128, 0);

    // take accepts back to back against a stalled readout
    ready_mode = READY_LOW;
    pulse_train_background(cycle + 10, cycle + 600, 40, 90, 200, 2000);
    cycles(50);
    accept_age_min = 40;
    accept_remaining = -1;
    hold_fresh = 1;
    accept_present_cycle = cycle + 1;
    accept_mode = ACCEPT_HOLD;
    while (cycle - (last_accept_cycle > accept_present_cycle ? last_accept_cycle : accept_present_cycle) < 400)
      @(tick);
    accept_mode = ACCEPT_OFF;
    taken = accept_count;
    $display("[%0d] %0d accepts taken back to back before the stall held accept_ready low", cycle, taken);
    if (taken < 4)
      fail($sformatf("only %0d accepts taken with the readout stalled", taken));
    cycles(100);
    ready_mode = READY_HIGH;
    wait_background();

    // accept at the oldest and newest ages and one beyond each
    ages = '{16, 192, 15, 193, 17, 191, 0, -4, 600, 100, 64'd1 << 40, -(64'd1 << 40)};
    foreach (ages[i]) begin
      accept_once(ages[i]);
      cycles(20);
    end

    // accept at random ages against random back-pressure
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    pulse_train_background(cycle + 10, cycle + 1500, 30, 80, 200, 3000);
    for (int i = 0; i < 12; i++) begin
      accept_once(8 + $urandom_range(200));
      cycles($urandom_range(60));
    end
    wait_background();

    ready_mode = READY_HIGH;
    late_accept_stream();
    copy_meets_records();
    copies_under_load();
    late_copies_paused();
    accept_bursts();
    long_trains();
    finish_traffic();
  endtask

  // Take accepts at ages 192 and 191 in turn, each as soon as accept_ready
  // allows, while a hit every W + 4 samples keeps the derandomizers full.
  // Accepts pause for longer than a window takes to pass the records ahead
  // of it, so that each round starts back to back into full derandomizers,
  // and the order of the two ages changes from round to round.
  task automatic late_accept_stream();
    longint first;
    int taken;
    int dropped;
    int value;
    write_register(REG_PIPELINE, pipeline_value(4, 1, 4, 2, 13));
    cycles(CONFIG_SETTLE + 20);
    first = cycle;
    taken = accept_count;
    dropped = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, value);
      dropped -= value;
    end
    accept_alternate = 1;
    accept_remaining = -1;
    accept_close = 0;
    $display("[%0d] accepts at ages %0d and %0d start", cycle, WINDOW_AGE_MAX, WINDOW_AGE_MAX - 1);
    pulse_train_background(cycle + 10, cycle + 6000, 8, 9, 300, 1500);
    cycles(600);
    for (int round = 0; round < 5; round++) begin
      accept_age_min = WINDOW_AGE_MAX - 1 + round % 2;
      accept_age_max = WINDOW_AGE_MAX - round % 2;
      accept_present_cycle = cycle + 1;
      accept_mode = ACCEPT_READY;
      cycles(100);
      accept_mode = ACCEPT_OFF;
      cycles(1000);
    end
    accept_alternate = 0;
    wait_background();
    taken = accept_count - taken;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, value);
      dropped += value;
    end
    $display("[%0d] %0d accepts at the late limit in %0d cycles, %0d of them 4 cycles after the one before, %0d records dropped",
             cycle, taken, cycle - first, accept_close, dropped);
    if (taken < 8 || accept_close < 4)
      fail($sformatf("only %0d accepts at the late limit, %0d back to back", taken, accept_close));
    if (dropped == 0)
      fail("no record dropped, so the derandomizers never filled");
  endtask

  // One accept at age 50 and trains of windows that start at chosen
  // offsets from it, on count[p] channels of partition p from channel first
  // on, with the derandomizers empty and the readout ready. Every record
  // must come out.
  task automatic copy_group(int offset[PARTITIONS], int count[PARTITIONS], int windows[PARTITIONS], int first);
    longint accepted;
    longint start;
    int skipped_before[PARTITIONS];
    int missing;
    int ch;
    accepted = cycle + 20;
    for (int p = 0; p < PARTITIONS; p++) begin
      skipped_before[p] = records.skipped[p];
      for (int k = 0; k < count[p]; k++)
        window_train(p * CHANNELS_PER_PARTITION + (first + k) % CHANNELS_PER_PARTITION, accepted + offset[p], windows[p]);
    end
    accept_at(accepted, 50);
    while (cycle < accepted + 160)
      @(tick);
    for (int waited = 0; waited < 400 && (!readout.idle() || deferred.size() > 0 || cycle - last_word_cycle < 10); waited++)
      @(tick);

    for (int p = 0; p < PARTITIONS; p++) begin
      start = accepted + offset[p];
      for (int k = 0; k < count[p]; k++) begin
        ch = p * CHANNELS_PER_PARTITION + (first + k) % CHANNELS_PER_PARTITION;
        if (!train_opened(ch, start, windows[p]))
          fail($sformatf("copy and records: model of channel %0d did not open %0d windows 8 cycles apart from cycle %0d",
                         ch, windows[p], start));
      end
      records.close_missing(p);
      missing = records.skipped[p] - skipped_before[p];
      if (missing != 0)
        fail($sformatf("copy and records: partition %0d, %0d channels with %0d windows from %0d cycles after the accept: %0d records not sent",
                       p, count[p], windows[p], offset[p], missing));
    end
  endtask

  // Records that become ready while the partitions copy a window. The
  // trains start at every offset from 8 cycles before the accept to 64
  // after it: one channel of each partition with two or three windows,
  // then four channels of a partition at once with two windows and two
  // with three.
  task automatic copy_meets_records();
    int mismatches;
    int offset[PARTITIONS];
    int count[PARTITIONS];
    int windows[PARTITIONS];
    int dropped[PARTITIONS];
    int value;
    int trial;
    mismatches = bench_log::errors;
    ready_mode = READY_HIGH;
    wait_quiet();
    write_register(REG_PIPELINE, pipeline_value(4, 1, 4, 2, 13));
    clear_shapes();
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, 50, 128, source.detector[ch]);
    cycles(CONFIG_SETTLE + 20);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, 200);
    cycles(400);
    wait_quiet();

    // records that the derandomizers dropped before are counted as skipped
    for (int p = 0; p < PARTITIONS; p++) begin
      records.close_missing(p);
      read_register(REG_DROPPED + 4 * p, dropped[p]);
    end
    $display("[%0d] trains of windows against window copies start", cycle);

    // one channel of each partition
    trial = 0;
    for (int n = 2; n <= 3; n++)
      for (int earliest = -8; earliest <= 64; earliest += PARTITIONS) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          offset[p] = earliest + p > 64 ? 64 : earliest + p;
          count[p] = 1;
          windows[p] = n;
        end
        copy_group(offset, count, windows, trial % CHANNELS_PER_PARTITION);
        trial++;
      end

    // several channels of a partition
    for (int earliest = -8; earliest <= 64; earliest += 2) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        offset[p] = earliest + p / 2 > 64 ? 64 : earliest + p / 2;
        count[p] = p % 2 == 0 ? 4 : 2;
        windows[p] = p % 2 == 0 ? 2 : 3;
      end
      copy_group(offset, count, windows, trial % CHANNELS_PER_PARTITION);
      trial++;
    end

    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, value);
      if (value != dropped[p])
        fail($sformatf("copy and records: DROPPED %0d rose by %0d with the derandomizers empty", p, value - dropped[p]));
    end
    $display("[%0d] %0d accepts met trains of windows, %0d mismatches", cycle, trial, bench_log::errors - mismatches);
  endtask

  // Trains of 24 windows, on three channels of each partition in step or
  // on all six a cycle apart, which start lead[p] cycles before the first
  // accept. The accepts come at the given cycles from the first, at once
  // where exact is set and otherwise as soon as accept_ready allows. The
  // derandomizers start empty and the readout is ready, so every record
  // must come out and DROPPED must not rise.
  task automatic load_group(string what, int lead[PARTITIONS], bit staggered, int gaps[$], bit exact, int age);
    localparam int WINDOWS = 24;
    longint first;
    int dropped[PARTITIONS];
    int seen[PARTITIONS];
    int skipped[PARTITIONS];
    int made[PARTITIONS];
    int channels;
    int most;
    int missing;
    int value;
    int ch;
    string summary;
    string cycles_taken;
    wait_quiet();
    for (int p = 0; p < PARTITIONS; p++) begin
      records.close_missing(p);
      read_register(REG_DROPPED + 4 * p, dropped[p]);
      seen[p] = records.seen[p];
      skipped[p] = records.skipped[p];
      made[p] = records.produced[p];
    end

    // Place the trains. Staggered trains use six channels at any count,
    // since more would reach the pause limit, where records may be lost.
    channels = staggered ? PAUSE_LIMIT_CHANNELS : 3;
    most = 0;
    foreach (lead[p])
      most = lead[p] > most ? lead[p] : most;
    first = cycle + most + 20;
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < channels; k++) begin
        ch = p * CHANNELS_PER_PARTITION + (staggered ? k : (2 * p + k) % CHANNELS_PER_PARTITION);
        window_train(ch, first - lead[p] + (staggered ? k : 0), WINDOWS);
      end

    // take the accepts
    foreach (gaps[i]) begin
      if (exact)
        accept_at(first + gaps[i], age);
      else begin
        while (cycle < first + gaps[i] - 1)
          @(tick);
        accept_once(age);
      end
      cycles_taken = {cycles_taken, i == 0 ? "" : " ", $sformatf("%0d", last_accept_cycle - first)};
    end

    // let the trains end and the readout drain
    wait_quiet();

    // check every partition
    summary = "";
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < channels; k++) begin
        ch = p * CHANNELS_PER_PARTITION + (staggered ? k : (2 * p + k) % CHANNELS_PER_PARTITION);
        if (!train_opened(ch, first - lead[p] + (staggered ? k : 0), WINDOWS))
          fail($sformatf("copy under load: %s, model of channel %0d did not open %0d windows 8 cycles apart",
                         what, ch, WINDOWS));
      end
      records.close_missing(p);
      missing = records.skipped[p] - skipped[p];
      read_register(REG_DROPPED + 4 * p, value);
      summary = {summary, $sformatf(", partition %0d (lead %0d) %0d made %0d seen DROPPED +%0d", p, lead[p],
                                    records.produced[p] - made[p], records.seen[p] - seen[p], value - dropped[p])};
      if (missing != 0)
        fail($sformatf("copy under load: %s, partition %0d, trains from %0d cycles before the first accept: %0d of %0d records missing",
                       what, p, lead[p], missing, records.produced[p] - made[p]));
      if (value != dropped[p])
        fail($sformatf("copy under load: %s, DROPPED %0d rose by %0d with the derandomizer empty at the start",
                       what, p, value - dropped[p]));
    end
    $display("[%0d] %s: accepts at age %0d in cycles %s from the first%s", cycle, what, age, cycles_taken, summary);
  endtask

  // Records at the most the channels can make while young windows are
  // copied: three channels in step against one accept, eight accepts and
  // two accepts in a row, then all six channels a cycle apart, whose
  // records take 6 of every 8 cycles, against one accept and two in a row.
  // The leads spread the accepts over the trains.
  task automatic copies_under_load();
    int mismatches;
    int gaps[$];
    mismatches = bench_log::errors;
    $display("[%0d] trains of 24 windows against young copies start", cycle);
    load_group("three channels in step, one accept", '{40, 16, 112, 184}, 0, '{0}, 1, 50);
    gaps = '{0, 24, 48, 72, 96, 120, 144, 168};
    load_group("three channels in step, eight accepts", '{8, 8, 8, 8}, 0, gaps, 0, 50);
    load_group("three channels in step, two accepts 4 cycles apart", '{40, 16, 88, 136}, 0, '{0, 4}, 1, 50);
    load_group("six channels a cycle apart, one accept", '{40, 16, 88, 136}, 1, '{0}, 1, 50);
    load_group("six channels a cycle apart, two accepts 4 cycles apart", '{40, 16, 88, 136}, 1, '{0, 4}, 1, 50);
    $display("[%0d] young copies under load in 5 groups, %0d mismatches", cycle, bench_log::errors - mismatches);
  endtask

  // Two copies in a row at the late limit while every channel makes a
  // record every cycle or two, so that records pause both copies as often
  // as they may. The rows before the accepts carry noise, so that a row
  // overwritten before it was copied shows in the window words.
  task automatic late_copies_paused();
    int mismatches;
    longint accepted;
    mismatches = bench_log::errors;
    for (int round = 0; round < 3; round++) begin
      wait_quiet();
      for (int ch = 0; ch < CHANNELS; ch++)
        source.noise[ch] = 4;
      cycles(300);
      accepted = cycle + 60;
      for (int ch = 0; ch < CHANNELS; ch++)
        window_train(ch, accepted - 40 + (ch + round) % CHANNELS_PER_PARTITION, 20);
      accept_at(accepted, WINDOW_AGE_MAX);
      accept_at(accepted + 4, WINDOW_AGE_MAX);
      cycles(200);
      for (int ch = 0; ch < CHANNELS; ch++)
        source.noise[ch] = 0;
    end
    wait_quiet();
    $display("[%0d] two copies in a row at age %0d, paused by records, in 3 rounds, %0d mismatches", cycle, WINDOW_AGE_MAX,
             bench_log::errors - mismatches);
  endtask

  // Present accepts of the given ages from cycle a on, each in the cycle
  // after the one before is taken, and hold each on the port until taken
  task automatic hold_accepts(longint a, longint ages[$]);
    int taken;
    int waited;
    while (cycle < a - 1)
      @(tick);
    taken = 0;
    accept_age_min = ages[0];
    accept_remaining = ages.size();
    accept_present_cycle = cycle + 1;
    hold_fresh = 1;
    accept_mode = ACCEPT_HOLD;
    waited = 0;
    while (accept_mode != ACCEPT_OFF) begin
      @(tick);
      if (last_accept_cycle == cycle) begin
        taken++;
        if (taken < ages.size())
          accept_age_min = ages[taken];
        waited = 0;
      end else if (++waited > 3000) begin
        fail($sformatf("accept at age %0d held on the port for %0d cycles and never taken", accept_age_min, waited));
        accept_remaining = 0;
        accept_mode = ACCEPT_OFF;
      end
    end
  endtask

  // DROPPED of partition p and its records found missing, and the lost
  // records judged so far by reason
  task automatic record_counts(int p, output int dropped, output int skipped, output int judged[4]);
    records.close_missing(p);
    read_register(REG_DROPPED + 4 * p, dropped);
    skipped = records.skipped[p];
    judge_lost_records();
    judged = '{lost_by_room, lost_by_copy, lost_by_wait, lost_by_pause_limit};
  endtask

  // Check that DROPPED of partition p rose by its records that did not
  // come out, and list them with the reasons that the judge found
  task automatic check_dropped(string what, int p, int dropped, int skipped, int judged[4], output int lost,
                               output string reasons);
    int now_dropped;
    int now_skipped;
    int now_judged[4];
    record_counts(p, now_dropped, now_skipped, now_judged);
    lost = now_skipped - skipped;
    if (now_dropped - dropped != lost)
      fail($sformatf("%s: DROPPED %0d rose by %0d, %0d records did not come out", what, p, now_dropped - dropped, lost));
    reasons = $sformatf("room %0d, history %0d, waiting accept %0d, pause limit %0d", now_judged[0] - judged[0],
                        now_judged[1] - judged[1], now_judged[2] - judged[2], now_judged[3] - judged[3]);
  endtask

  // Compare the waits and ages of the accepts taken since taken_wait was
  // cleared with the rule for accepts held behind two requests, and list
  // them. An accept presented at age 192 or less must be taken ok.
  function automatic string judge_waits(string what, longint ages[$], ref longint wait_most, ref longint age_most);
    string list;
    list = "";
    if (taken_wait.size() != ages.size()) begin
      fail($sformatf("%s: %0d of %0d accepts taken", what, taken_wait.size(), ages.size()));
      return list;
    end
    foreach (taken_wait[i]) begin
      if (taken_wait[i] > HELD_ACCEPT_WAIT)
        fail($sformatf("%s: accept %0d (age %0d presented) waited %0d cycles on the port, limit %0d",
                       what, i + 1, ages[i], taken_wait[i], HELD_ACCEPT_WAIT));
      if (ages[i] <= WINDOW_AGE_MAX && taken_age[i] > WINDOW_AGE_MAX)
        fail($sformatf("%s: accept %0d (age %0d presented) taken late at age %0d", what, i + 1, ages[i], taken_age[i]));
      list = {list, i == 0 ? "" : ", ", $sformatf("%0d/%0d", taken_wait[i], taken_age[i])};
      wait_most = taken_wait[i] > wait_most ? taken_wait[i] : wait_most;
      if (ages[i] <= WINDOW_AGE_MAX)
        age_most = taken_age[i] > age_most ? taken_age[i] : age_most;
    end
    return list;
  endfunction

  // Four accepts at age 150 back to back, about 40 cycles into trains of 24
  // windows on every channel of one partition in step, with the settings
  // that copy_meets_records leaves (W = 4, C = 1, threshold 50, gain 128,
  // every channel at 200). The third and the fourth wait while the
  // partition holds two requests, so the copy ahead of each must stop
  // pausing for records. One burst a partition, each 2 cycles later in the
  // trains than the one before.
  task automatic accept_bursts();
    localparam int WINDOWS = 24;
    localparam int AGE = 150;
    int mismatches;
    int dropped;
    int skipped;
    int judged[4];
    int lost;
    int lost_total;
    longint start;
    longint wait_most;
    longint age_most;
    longint ages[$];
    string what;
    string list;
    string reasons;
    mismatches = bench_log::errors;
    wait_most = 0;
    age_most = 0;
    lost_total = 0;
    ages = '{AGE, AGE, AGE, AGE};
    ready_mode = READY_HIGH;
    $display("[%0d] bursts of four accepts at age %0d against trains of %0d windows start", cycle, AGE, WINDOWS);
    for (int p = 0; p < PARTITIONS; p++) begin
      what = $sformatf("accept burst: partition %0d", p);
      wait_quiet();
      record_counts(p, dropped, skipped, judged);

      // place the trains and take the burst
      start = cycle + 20;
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++)
        window_train(p * CHANNELS_PER_PARTITION + c, start, WINDOWS);
      taken_wait.delete();
      taken_age.delete();
      hold_accepts(start + 40 + 2 * p, ages);
      wait_quiet();

      // check the trains, the accepts and the records
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++)
        if (!train_opened(p * CHANNELS_PER_PARTITION + c, start, WINDOWS))
          fail($sformatf("%s: model of channel %0d did not open %0d windows 8 cycles apart", what,
                         p * CHANNELS_PER_PARTITION + c, WINDOWS));
      list = judge_waits(what, ages, wait_most, age_most);
      check_dropped(what, p, dropped, skipped, judged, lost, reasons);
      lost_total += lost;
      $display("[%0d] %s, %0d cycles into the trains: waits/ages %s, %0d records dropped (%s)", cycle, what,
               40 + 2 * p, list, lost, reasons);
    end
    $display("[%0d] %0d bursts of accepts, longest wait %0d cycles, oldest ok accept at age %0d, %0d records dropped, %0d mismatches",
             cycle, PARTITIONS, wait_most, age_most, lost_total, bench_log::errors - mismatches);
  endtask

  // Trains of 250 windows on every channel of one partition in step, which
  // at eight channels want the write port in every cycle. Accepts come at
  // age 50, 100 cycles later at 100 and then at 200 (late), and at 100
  // again 440 and 740 cycles after the first. Partitions 0 and 3 only, to
  // keep the run short.
  task automatic long_trains();
    localparam int WINDOWS = 250;
    int mismatches;
    int dropped;
    int skipped;
    int judged[4];
    int lost;
    int lost_total;
    longint start;
    longint wait_most;
    longint age_most;
    longint ages[$];
    int loaded[$];
    string what;
    string list;
    string reasons;
    mismatches = bench_log::errors;
    wait_most = 0;
    age_most = 0;
    lost_total = 0;
    ages = '{50, 100, 200, 100, 100};
    loaded = '{0, PARTITIONS - 1};
    $display("[%0d] trains of %0d windows on every channel of a partition start", cycle, WINDOWS);
    foreach (loaded[i]) begin
      what = $sformatf("long trains: partition %0d", loaded[i]);
      wait_quiet();
      record_counts(loaded[i], dropped, skipped, judged);

      // place the trains
      start = cycle + 20;
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++)
        window_train(loaded[i] * CHANNELS_PER_PARTITION + c, start, WINDOWS);
      taken_wait.delete();
      taken_age.delete();

      // take the accepts
      hold_accepts(start + 60, '{50});
      hold_accepts(start + 160, '{100, 200});
      hold_accepts(start + 500, '{100});
      hold_accepts(start + 800, '{100});
      while (cycle < start + 8 * WINDOWS)
        @(tick);
      wait_quiet();

      // check the trains, the accepts and the records
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++)
        if (!train_opened(loaded[i] * CHANNELS_PER_PARTITION + c, start, WINDOWS))
          fail($sformatf("%s: model of channel %0d did not open %0d windows 8 cycles apart", what,
                         loaded[i] * CHANNELS_PER_PARTITION + c, WINDOWS));
      list = judge_waits(what, ages, wait_most, age_most);
      check_dropped(what, loaded[i], dropped, skipped, judged, lost, reasons);
      lost_total += lost;
      $display("[%0d] %s: waits/ages %s, %0d records dropped (%s)", cycle, what, list, lost, reasons);
    end
    $display("[%0d] long trains on %0d partitions, longest wait %0d cycles, oldest ok accept at age %0d, %0d records dropped, %0d mismatches",
             cycle, loaded.size(), wait_most, age_most, lost_total, bench_log::errors - mismatches);
  endtask

  task automatic test_late_accepts();
    watchdog = 20000;
    start_core();
    configure(pipeline_value(12, 2, 4, 2, 8), 3000, 20000, 100, 300, 40, 60, 128, 128, 0);
    ready_mode = READY_HIGH;
    late_accept_stream();
    finish_traffic();
  endtask

  task automatic test_window_length();
    int lengths[$];
    int fields[$];
    int previous;
    longint start;
    longint write_start;
    watchdog = 30000;
    start_core();
    configure(pipeline_value(12, 3, 4, 2, 13), 800, 6000, 100, 300, 40, 60, 128, 128, 2);
    ready_mode = READY_HIGH;

    // write W inside open windows
    lengths = '{4, 12, 6, 15, 8, 0, 9, 12};
    previous = 12;
    foreach (lengths[i]) begin
      start = cycle + 20;
      for (int ch = 0; ch < CHANNELS; ch++)
        source.add(ch, start, 800 + $urandom_range(1500), 0);
      while (cycle < start + 1)
        @(tick);
      write_start = cycle;
      write_register(REG_PIPELINE, pipeline_value(lengths[i], 3, 4, 2, 13));
      $display("[%0d] W field %0d written in cycle %0d of a W=%0d window", cycle, lengths[i], write_start - start + 1,
               previous);
      previous = model.settings.window_length;
      for (int ch = 0; ch < CHANNELS; ch++)
        source.add(ch, start + 90, 800 + $urandom_range(1500), 0);
      while (cycle < start + 180)
        @(tick);
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int j = 0; j < window_log[ch].size(); j++)
          if (window_log[ch][j] > start + 1 && window_log[ch][j] <= write_start + 40)
            fail($sformatf("channel %0d opened a window in cycle %0d while W was being written", ch, window_log[ch][j]));
      previous = model.settings.window_length;
    end

    // write C between pulses
    for (int c = 1; c <= 8; c += 7) begin
      write_register(REG_PIPELINE, pipeline_value(8, c, 4, 2, 13));
      cycles(30);
      pulse_train(cycle + 10, cycle + 400, 20, 40, 300, 2500);
      cycles(100);
    end

    // write W, k and D beyond their ranges, which are taken at the nearest end
    fields = '{pipeline_value(2, 2, 0, 0, 13), pipeline_value(13, 2, 7, 0, 13), pipeline_value(3, 2, 7, 0, 11),
               pipeline_value(14, 2, 0, 0, 15)};
    foreach (fields[i]) begin
      write_register(REG_PIPELINE, fields[i]);
      cycles(30);
      $display("[%0d] PIPELINE %04h taken as W=%0d k=%0d D=%0d", cycle, fields[i], model.settings.window_length,
               model.settings.baseline_shift, model.settings.cfd_delay);
      pulse_train(cycle + 10, cycle + 400, 20, 40, 300, 2500);
      cycles(100);
    end

    // write W during the restore after a power cycle
    power_off(0);
    cycles(40);
    power_on_request();
    cycles(60);
    write_register(REG_PIPELINE, pipeline_value(5, 2, 4, 2, 13));
    $display("[%0d] W field 5 written during the restore", cycle);
    wait_clamps_open();
    $display("[%0d] clamps open %0d cycles after the request fell", cycle, last_on_cycles);
    sync_channels(1);
    if (model.settings.window_length != 5)
      fail("model missed the W written during the restore");
    pulse_train(cycle + 10, cycle + 600, 20, 40, 300, 2500);
    gain_meets_window();
    finish_traffic();
  endtask

  // Gain writes that meet a window. One channel rests at 300 with gain
  // 0x01F, and its window (E = 6500) opens from 4 cycles before to 12
  // cycles after a write that changes only the gain, to 0x3E0 and back.
  // The thresholds sit at the two energies, so that an energy from a mix
  // of the two gains shows in the sector sums as well as in the record.
  task automatic gain_meets_window();
    localparam int CHANNEL = 9;
    localparam int THRESHOLD = 40;
    localparam int SUM = 6500;
    int mismatches;
    int gain[2];
    int address;
    int value;
    int resp;
    longint written;
    longint opening;
    mismatches = bench_log::errors;
    gain = '{'h01F, 'h3E0};
    address = REG_CHANNEL + 4 * CHANNEL;
    ready_mode = READY_HIGH;
    wait_quiet();
    write_register(REG_PIPELINE, pipeline_value(4, 2, 4, 2, 13));
    write_register(REG_THRESHOLD_LOW, (SUM * gain[0]) >> GAIN_FRACTION_BITS);
    write_register(REG_THRESHOLD_HIGH, (SUM * gain[1]) >> GAIN_FRACTION_BITS);
    clear_shapes();
    write_channel(CHANNEL, THRESHOLD, gain[0], source.detector[CHANNEL]);
    cycles(CONFIG_SETTLE + 20);
    set_pedestal(CHANNEL, 300);
    cycles(300);
    wait_quiet();
    $display("[%0d] gain writes around windows start", cycle);

    for (int offset = -4; offset <= 12; offset++)
      for (int turn = 0; turn < 2; turn++) begin
        written = axil_cycle_from(cycle + 30);
        opening = written + offset;
        source.add_trace(CHANNEL, opening, '{2300, 2100, 1800, 1500});
        model.channel[CHANNEL].either_gain = '{gain[turn], gain[1 - turn]};
        model.channel[CHANNEL].either_from = written - PARTITION_LATENCY;
        model.channel[CHANNEL].either_to = written + 1000;
        while (cycle < written)
          @(tick);
        value = channel_value(THRESHOLD, gain[1 - turn], source.detector[CHANNEL]);
        axil_write(address, value, 4'hF, ORDER_TOGETHER, 0, resp, 1);
        if (resp != RESP_OKAY)
          fail($sformatf("gain write to %03h answered %0d", address, resp));
        model.channel[CHANNEL].either_to = response_cycle + CONFIG_SETTLE;
        schedule_apply(address, registers.write(address, value, 4'hF));
        cycles(120);
        if (!train_opened(CHANNEL, opening, 1))
          fail($sformatf("model of channel %0d did not open a window in cycle %0d", CHANNEL, opening));
      end
    wait_quiet();
    $display("[%0d] 34 gain writes met windows from 4 cycles before to 12 after them, %0d mismatches", cycle,
             bench_log::errors - mismatches);
  endtask

  // Open windows on the samples next to both ends of the mask. At the
  // request (cycle p) the window of channel 0 on sample p must give its
  // record and energy, and that of channel 1 on sample p + 1 must only be
  // counted in MASKED 0. At the power-up (power_off_ack falling in cycle j)
  // the window of channel 6 on sample j - 3 must only be counted in
  // MASKED 1, and that of channel 7 on sample j - 2 must give its record and
  // energy.
  task automatic masked_edges();
    localparam int LATE_MASKED = 6;
    localparam int LATE_KEPT = 7;
    longint opening;
    longint predicted;
    int masked_before;
    int seen_before;
    int reference;
    int value;
    int dropped;
    int masked;

    // take MASKED 1 after a power-up without pulses
    power_off_quiet();
    power_on_request();
    wait_clamps_open();
    cycles(40);
    read_register(REG_MASKED + 4, reference);
    sync_channels(1);

    // pulses on samples p and p + 1
    wait_quiet();
    read_register(REG_MASKED, masked_before);
    seen_before = records.seen[0];
    opening = cycle + 40;
    source.add(0, opening - crossing_offset(0, 2500), 2500, 0);
    source.add(1, opening + 1 - crossing_offset(1, 2500), 2500, 0);
    while (cycle < opening)
      @(tick);
    power_off(0);
    if (window_log[0].size() == 0 || window_log[0][window_log[0].size() - 1] != opening
        || window_log[1].size() == 0 || window_log[1][window_log[1].size() - 1] != opening + 1)
      fail($sformatf("windows not opened on the samples of cycles %0d and %0d", opening, opening + 1));

    // The save is taken before the pulse tails end, while the model saves its
    // baselines as the clamps close, so the saved baselines are not compared
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, dropped);
      read_dropped_total[p] += dropped;
      read_register(REG_MASKED + 4 * p, masked);
      read_masked_total[p] += masked;
      if (p == 0)
        value = masked;
    end
    $display("[%0d] windows opened by samples p and p + 1 (request in cycle %0d): MASKED 0 went from %0d to %0d, %0d records of partition 0 seen",
             cycle, opening, masked_before, value, records.seen[0] - seen_before);
    if (value != masked_before + 1)
      fail($sformatf("MASKED 0: expected %0d after a window on sample p + 1, seen %0d", masked_before + 1, value));
    if (records.seen[0] != seen_before + 1 || records.expected[0][0].size() != 0)
      fail("record of the window on sample p not seen before the clamps closed");

    // pulses on samples j - 3 and j - 2, with j taken from the last power-up
    cycles(30);
    power_on_request();
    predicted = power_up_start + last_on_cycles;
    source.add(LATE_MASKED, predicted - 3 - crossing_offset(LATE_MASKED, 2500), 2500, 0);
    source.add(LATE_KEPT, predicted - 2 - crossing_offset(LATE_KEPT, 2500), 2500, 0);
    records.forbid(LATE_MASKED, ts_of(predicted - 3) - 4, ts_of(predicted - 3) + 16);

    // Start the model of the kept channel in the settle, from its restored
    // baseline, so that its record and energy are expected. The other model
    // channels start only after the power-up as usual.
    while (cycle < predicted - 12)
      @(tick);
    model.channel[LATE_KEPT].sync(source.pedestal[LATE_KEPT], saved_baseline[LATE_KEPT], model.settings);
    wait_clamps_open();
    cycles(40);
    read_register(REG_MASKED + 4, value);
    $display("[%0d] windows opened by samples j - 3 and j - 2 (power_off_ack fell in cycle %0d, predicted %0d): MASKED 1 reads %0d, %0d without them",
             cycle, clamp_open_cycle, predicted, value, reference);
    if (clamp_open_cycle != predicted)
      fail($sformatf("power_off_ack fell in cycle %0d, not in cycle %0d as in the power-up before", clamp_open_cycle, predicted));
    if (value != reference + 1)
      fail($sformatf("MASKED 1: expected %0d after a window on sample j - 3, seen %0d", reference + 1, value));
    if (window_log[LATE_KEPT].size() == 0 || window_log[LATE_KEPT][window_log[LATE_KEPT].size() - 1] != predicted - 2)
      fail($sformatf("model window of channel %0d not opened on the sample of cycle %0d", LATE_KEPT, predicted - 2));
    sync_channels(1);
  endtask

  task automatic test_power_off();
    int value;
    watchdog = 60000;
    start_core();
    configure(pipeline_value(10, 2, 4, 2, 13), 3000, 20000, 100, 300, 40, 60, 64, 512, 2);

    // request with nothing pending
    ready_mode = READY_HIGH;
    power_off_quiet();
    power_on(1);

    // request with records pending and the readout free
    ready_mode = READY_LOW;
    pulse_train(cycle + 10, cycle + 300, 20, 40, 200, 3000);
    cycles(150);
    ready_mode = READY_HIGH;
    power_off(0);
    check_saved_state();
    accept_once(50);
    cycles(100);
    power_on(1);

    // request with the readout stalled for part of the drain
    ready_mode = READY_LOW;
    pulse_train(cycle + 10, cycle + 300, 20, 40, 200, 3000);
    cycles(150);
    raise_request();
    $display("[%0d] power-off requested with the readout stalled", cycle);
    pulse_train_background(cycle + 40, cycle + 200, 20, 40, 200, 3000);
    cycles(20);
    accept_once(50);
    cycles(280);
    ready_mode = READY_HIGH;
    wait_background();
    wait_clamps_closed();
    $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
    check_saved_state();
    power_on(1);

    // Fill both buffers with window packets against a stalled readout, then
    // take an accept during the drain. With the partitions empty, only the
    // merge holds the drain until that packet is stored.
    ready_mode = READY_HIGH;
    wait_quiet();
    ready_mode = READY_LOW;
    for (int i = 0; i < 3; i++) begin
      accept_once(40);
      cycles(20);
    end
    cycles(300);
    raise_request();
    $display("[%0d] power-off requested with three window packets held", cycle);
    cycles(10);
    accept_once(40);
    cycles(400);
    ready_mode = READY_HIGH;
    wait_clamps_closed();
    $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
    check_saved_state();
    power_on(1);

    // stall the readout through the drain limit
    ready_mode = READY_LOW;
    pulse_train_background(cycle + 10, cycle + 500, 20, 40, 200, 3000);
    cycles(100);
    for (int i = 0; i < 3; i++) begin
      accept_once(60);
      cycles(30);
    end
    wait_background();
    cycles(150);
    pulse_train_background(cycle + 40, cycle + 700, 20, 40, 200, 3000);
    fork
      power_off(1);
      watch_sequencer('{0, 1, 2, 3});
    join
    wait_background();
    check_saved_state();
    read_register(REG_LOST, value);
    $display("[%0d] LOST 0 reads %0d after the drain limit", cycle, value);
    accept_once(30);
    ready_mode = READY_HIGH;
    cycles(1200);
    power_on(1);
    pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
    finish_traffic();

    // windows on the samples at both edges of hit_mask
    masked_edges();
    pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
    finish_traffic();

    masked_until_stop();
    lost_at_limit();
    finish_traffic();
  endtask

  // MASKED against the windows opened from the request to the window stop.
  // Pulses on every channel, a new one in about 30% of the cycles, run
  // through a power-off with nothing else pending. MASKED read while off
  // must have risen by exactly the masked windows of the model that opened
  // up to the stop.
  task automatic masked_until_stop();
    int earlier[PARTITIONS];
    int value;
    ready_mode = READY_HIGH;
    wait_quiet();
    write_register(REG_PIPELINE, pipeline_value(4, 1, 4, 2, 13));
    for (int ch = 0; ch < CHANNELS; ch++)
      write_channel(ch, 40, model.settings.gain[ch], source.detector[ch]);
    cycles(CONFIG_SETTLE + 20);
    for (int round = 0; round < 3; round++) begin
      wait_quiet();
      for (int p = 0; p < PARTITIONS; p++)
        read_register(REG_MASKED + 4 * p, earlier[p]);

      // every window of the pulses is masked, so no record is pending
      pulse_train_background(cycle + 2, cycle + 200, 2, 5, 200, 3000);
      power_off(0);
      wait_background();
      for (int p = 0; p < PARTITIONS; p++) begin
        read_register(REG_DROPPED + 4 * p, value);
        read_dropped_total[p] += value;
        read_register(REG_MASKED + 4 * p, value);
        read_masked_total[p] += value;
        $display("[%0d] MASKED %0d rose by %0d, %0d windows of the model opened from the request to the stop",
                 cycle, p, value - earlier[p], epoch_masked[p]);
        if (value - earlier[p] != epoch_masked[p])
          fail($sformatf("MASKED %0d rose by %0d in a power-off with pulses on every channel, %0d windows opened from the request to the stop",
                         p, value - earlier[p], epoch_masked[p]));
      end
      power_on(1);
    end
  endtask

  // LOST at the drain limit against the words that never came out. The
  // readout is stalled while pulses fill the derandomizers and through the
  // request, and it is ready again 200 to 1,010 cycles after it, so that
  // the merge takes words again as the drain reaches its limit. LOST and
  // DROPPED together must rise by exactly the records of each partition
  // that were never sent, plus the entries left of the window sections that
  // the limit cut.
  //
  // In the first trials three accepts wait behind the records, and the
  // readout returns so late that the drain ends while the merge builds a
  // window packet. The words that the merge took of that packet are neither
  // sent nor counted, so one cut section of each partition may have fewer
  // than its 25 entries left. A word taken after the drain is not seen at
  // the ports, only by the assertion in the merge that no stream is ready
  // once the drain has ended.
  task automatic lost_at_limit();
    int returns[$];
    int accepts[$];
    int dropped[PARTITIONS];
    int lost[PARTITIONS];
    int skipped[PARTITIONS];
    int sections[PARTITIONS];
    int copied[PARTITIONS];
    int dropped_off[PARTITIONS];
    int lost_off[PARTITIONS];
    int value;
    int missing;
    int cut;
    int left;
    longint requested;
    returns = '{990, 995, 998, 200, 600, 1010};
    accepts = '{3, 3, 3, 0, 0, 0};
    foreach (returns[i]) begin
      ready_mode = READY_HIGH;
      wait_quiet();
      for (int p = 0; p < PARTITIONS; p++) begin
        read_register(REG_DROPPED + 4 * p, dropped[p]);
        read_register(REG_LOST + 4 * p, lost[p]);
        skipped[p] = records.skipped[p];
        sections[p] = readout.partition_ok[p];
        copied[p] = 0;
      end
      ready_mode = READY_LOW;
      if (accepts[i] == 0) begin
        pulse_train(cycle + 10, cycle + 900, 8, 12, 300, 2000);
        cycles(60);
      end else begin
        // take the accepts behind records, with more records after them
        pulse_train_background(cycle + 10, cycle + 400, 10, 16, 300, 2000);
        cycles(40);
        repeat (accepts[i]) begin
          accept_once(60);
          cycles(60);
        end
        wait_background();
        cycles(60);
        allow_drain_cut();
        foreach (readout.windows[w])
          for (int p = 0; p < PARTITIONS; p++)
            copied[p] += (readout.windows[w].allowed[p] & ALLOW_OK) != 0;
      end
      raise_request();
      requested = cycle;
      $display("[%0d] power-off requested with the readout stalled until %0d cycles later, %0d windows held", cycle,
               returns[i], accepts[i]);
      while (cycle < requested + returns[i])
        @(tick);
      ready_mode = READY_HIGH;
      wait_clamps_closed();
      $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
      for (int p = 0; p < PARTITIONS; p++) begin
        read_register(REG_DROPPED + 4 * p, dropped_off[p]);
        read_dropped_total[p] += dropped_off[p];
        read_register(REG_MASKED + 4 * p, value);
        read_masked_total[p] += value;
        read_register(REG_LOST + 4 * p, lost_off[p]);
      end
      power_on(1);
      wait_quiet();

      for (int p = 0; p < PARTITIONS; p++) begin
        records.close_missing(p);
        missing = records.skipped[p] - skipped[p];
        cut = copied[p] - (readout.partition_ok[p] - sections[p]);
        left = lost_off[p] - lost[p] + dropped_off[p] - dropped[p] - missing;
        $display("[%0d] partition %0d: LOST rose by %0d, DROPPED by %0d, %0d records never came out, %0d window sections cut",
                 cycle, p, lost_off[p] - lost[p], dropped_off[p] - dropped[p], missing, cut);
        if (left < (cut > 0 ? WINDOW_ENTRIES * (cut - 1) : 0) || left > WINDOW_ENTRIES * cut)
          fail($sformatf("LOST %0d rose by %0d and DROPPED by %0d at the drain limit (readout ready %0d cycles after the request), for %0d records that never came out and %0d window sections cut",
                         p, lost_off[p] - lost[p], dropped_off[p] - dropped[p], returns[i], missing, cut));
      end
    end
  endtask

  task automatic test_power_cycle();
    int ages[$];
    watchdog = 60000;
    start_core();
    configure(pipeline_value(12, 2, 4, 2, 13), 3000, 20000, 150, 500, 40, 60, 128, 400, 2);
    ready_mode = READY_HIGH;
    pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
    cycles(150);

    power_off_quiet();
    check_saved_state();
    accept_once(40);
    cycles(50);

    // follow the sequencer through the power-up
    power_on_request();
    watch_sequencer('{3, 4, 5, 6, 0});
    $display("[%0d] clamps open %0d cycles after the request fell", cycle, last_on_cycles);

    // accept right after the restore, rows on both sides of the reset
    ages = '{192, 172, 164, 156, 16, 60, 120};
    foreach (ages[i])
      accept_once(ages[i]);

    // read the restored baselines
    for (int ch = 0; ch < CHANNELS; ch += 5)
      expect_register(REG_BASELINE + 4 * ch, saved_baseline[ch] & 'h7FFFF);
    sync_channels(1);
    pulse_train(cycle + 10, cycle + 600, 20, 40, 200, 3000);
    cycles(150);

    // request again during the power-up
    power_off(0);
    cycles(30);
    power_on_request();
    cycles(100);
    raise_request();
    $display("[%0d] power-off requested again during the power-up", cycle);
    cycles(300);
    if (!ack_state)
      fail("clamps opened after a request during the power-up");
    check_saved_state(0);

    // request again in the settle, 20 cycles before the clamps would open
    power_on_request();
    while (cycle < power_up_start + last_on_cycles - 20)
      @(tick);
    raise_request();
    $display("[%0d] power-off requested again %0d cycles into the power-up", cycle, cycle - power_up_start);
    cycles(100);
    if (!ack_state)
      fail("clamps opened after a request late in the power-up");
    power_on(1);
    pulse_train(cycle + 10, cycle + 300, 20, 40, 200, 3000);
    cycles(150);

    // accept on every ready cycle as the clamps open
    power_off(0);
    cycles(30);
    power_on_request();
    while (cycle < power_up_start + 165)
      @(tick);
    accept_age_min = 16;
    accept_age_max = 40;
    accept_remaining = 12;
    accept_mode = ACCEPT_READY;
    wait_clamps_open();
    $display("[%0d] clamps open %0d cycles after the request fell", cycle, last_on_cycles);
    while (accept_mode != ACCEPT_OFF)
      @(tick);
    sync_channels(1);
    pulse_train(cycle + 10, cycle + 600, 20, 40, 200, 3000);
    cycles(150);

    // request again in the hold-off, 10 cycles after the clamps open
    power_off(0);
    cycles(30);
    power_on_request();
    wait_clamps_open();
    cycles(10);
    raise_request();
    $display("[%0d] power-off requested again %0d cycles after power_off_ack fell", cycle, cycle - clamp_open_cycle);
    wait_clamps_closed();
    $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
    power_on(1);
    cycles(100);

    // request again 25 cycles after the clamps open. hit_mask rises only
    // after the hold-off has ended, so valid rises and then falls again.
    power_off(0);
    cycles(30);
    power_on_request();
    wait_clamps_open();
    cycles(25);
    raise_request();
    $display("[%0d] power-off requested again %0d cycles after power_off_ack fell", cycle, cycle - clamp_open_cycle);
    wait_clamps_closed();
    $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
    power_on(1);
    cycles(100);

    settling_window();
    pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
    finish_traffic();

    baseline_write_in_save();
    finish_traffic();
  endtask

  // Steps after which the baseline of a channel held at rest, with no tail
  // and shift k, goes from a loaded value to value (-1 if no count of
  // steps from n_min to n_max gives it)
  function automatic int decay_steps(int from, int value, int rest, int k, int n_min, int n_max);
    int b;
    b = from;
    for (int n = 0; n <= n_max; n++) begin
      if (n >= n_min && b == value)
        return n;
      b = sign_extend(b + rest * (1 << (BASELINE_FRACTION_BITS - k)) - (b >>> k), BASELINE_BITS);
    end
    return -1;
  endfunction

  // BASELINE writes around the save of a power-off. Every channel rests at
  // 500 with k = 6, a fixed point at baseline 32000, and one channel is
  // written with 39000 at each cycle from 40 cycles before power_off_ack
  // rises to 6 after it, and 10 and 20 cycles before the request. A write
  // answered after the request must read back while off as written, and
  // one answered before it loads the running channel, whose decay the save
  // keeps. After the next power-up the channel runs on from the value read
  // while off.
  task automatic baseline_write_in_save();
    localparam int CHANNEL = 6;
    localparam int NEIGHBOUR = 7;
    localparam int REST = 500;
    localparam int SHIFT = 6;
    localparam int WRITTEN = 39000;

    // A write answered this many cycles after the request pin rose was
    // committed after the sequencer left RUNNING
    localparam int DRAINING_CERTAIN = 10;
    int mismatches;
    int offsets[$];
    int quiet;
    int resp;
    int saved;
    int value;
    int n_min;
    longint requested;
    longint written;
    longint answered;
    longint acknowledged;
    mismatches = bench_log::errors;
    ready_mode = READY_HIGH;
    wait_quiet();
    write_register(REG_PIPELINE, pipeline_value(4, 2, SHIFT, 2, 13));
    clear_shapes();
    cycles(CONFIG_SETTLE + 20);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, REST);
    cycles(300);
    sync_channels(1);
    power_off_quiet();
    quiet = last_off_cycles;
    power_on_request();
    wait_clamps_open();
    $display("[%0d] BASELINE writes around the save start, a quiet power-off takes %0d cycles", cycle, quiet);

    // the first two offsets count from the request, the others from power_off_ack rising
    offsets = '{-20, -10};
    for (int offset = -40; offset <= 6; offset++)
      offsets.push_back(offset);
    foreach (offsets[i]) begin
      if (i < 2) begin
        written = axil_cycle_from(cycle + 20);
        requested = written - offsets[i];
      end else begin
        written = axil_cycle_from(cycle + 20 + quiet + offsets[i]);
        requested = written - quiet - offsets[i];
      end
      fork
        begin
          while (cycle < requested)
            @(tick);
          raise_request();
          wait_clamps_closed();
          acknowledged = cycle;
          if (last_off_cycles > QUIET_ACK_LIMIT)
            fail($sformatf("power_off_ack rose %0d cycles after a quiet request, limit %0d", last_off_cycles, QUIET_ACK_LIMIT));
        end
        begin
          while (cycle < written)
            @(tick);
          axil_write(REG_BASELINE + 4 * CHANNEL, WRITTEN, 4'hF, ORDER_TOGETHER, 0, resp, 1);
          answered = response_cycle;
          if (resp != RESP_OKAY)
            fail($sformatf("BASELINE %0d write answered %0d", CHANNEL, resp));
        end
      join

      // read the saved values while off
      read_register(REG_BASELINE + 4 * CHANNEL, saved);
      read_register(REG_BASELINE + 4 * NEIGHBOUR, value);
      if (value != 64 * REST)
        fail($sformatf("BASELINE %0d reads %0d while off, %0d expected", NEIGHBOUR, value, 64 * REST));
      if (answered >= requested + DRAINING_CERTAIN) begin
        if (saved != WRITTEN)
          fail($sformatf("BASELINE %0d reads %0d while off after a write of %0d answered %0d cycles after the request, power_off_ack %0d cycles after it",
                         CHANNEL, saved, WRITTEN, answered - requested, acknowledged - requested));
      end else begin
        n_min = answered < requested - 2 ? int'(requested - answered) + 16 : 0;
        if (decay_steps(WRITTEN, saved, REST, SHIFT, n_min, int'(acknowledged - answered) + 8) < 0)
          fail($sformatf("BASELINE %0d reads %0d while off after a write of %0d answered %0d cycles before the request, not its decay over %0d cycles or more",
                         CHANNEL, saved, WRITTEN, requested - answered, n_min));
      end

      // the channel runs on from the saved value after the power-up
      power_on_request();
      wait_clamps_open();
      read_register(REG_BASELINE + 4 * CHANNEL, value);
      if (decay_steps(saved, value, REST, SHIFT, 0, last_on_cycles + 40) < 0)
        fail($sformatf("BASELINE %0d reads %0d after the power-up, not the decay of the %0d read while off",
                       CHANNEL, value, saved));
      write_register(REG_BASELINE + 4 * CHANNEL, 64 * REST);
      cycles(10);
    end
    sync_channels(1);
    $display("[%0d] %0d BASELINE writes around the save done, %0d mismatches", cycle, offsets.size(),
             bench_log::errors - mismatches);
  endtask

  // Power-up windows differ with the pedestals, so MASKED 3 is read after a
  // power-up without the pulse first, then after one with it. The pulse
  // has passed before the model channels start, 40 cycles after the clamps open.
  task automatic settling_window();
    localparam int CHANNEL = 20;
    longint opening;
    longint predicted;
    int reference;
    int value;
    power_off(0);
    cycles(30);
    power_on_request();
    wait_clamps_open();
    cycles(40);
    read_register(REG_MASKED + 12, reference);
    sync_channels(1);
    cycles(100);

    // open a window 4 cycles before the clamps open, to close 8 cycles after
    power_off(0);
    cycles(30);
    power_on_request();
    predicted = power_up_start + last_on_cycles;
    opening = predicted - 4;
    source.add(CHANNEL, opening - crossing_offset(CHANNEL, 2500), 2500, 0);
    records.forbid(CHANNEL, ts_of(opening) - 4, ts_of(opening) + 16);
    wait_clamps_open();
    cycles(40);
    read_register(REG_MASKED + 12, value);
    $display("[%0d] window opened 4 cycles before power_off_ack fell in cycle %0d (predicted %0d): MASKED 3 reads %0d, %0d without it",
             cycle, clamp_open_cycle, predicted, value, reference);
    if (clamp_open_cycle != predicted)
      fail($sformatf("power_off_ack fell in cycle %0d, not in cycle %0d as in the power-up before", clamp_open_cycle, predicted));
    if (value != reference + 1)
      fail($sformatf("MASKED 3: expected %0d with a window opened in the settling phase, seen %0d", reference + 1, value));
    sync_channels(1);
  endtask

  task automatic test_amplitudes();
    int amplitudes[$];
    int phases[$];
    longint start[$];
    int position;
    int lowest;
    int highest;
    watchdog = 30000;
    start_core();
    configure(pipeline_value(12, 2, 4, 2, 13), 3000, 20000, 1200, 1200, 30, 30, 128, 128, 0);
    ready_mode = READY_HIGH;
    amplitudes = '{300, 700, 1500, 2600};
    phases = '{0, 8, 16, 24, 5, 29};
    records.log_enable = 1;

    // send one round a phase, four amplitudes side by side
    foreach (phases[r]) begin
      start.push_back(cycle + 20);
      for (int ch = 0; ch < CHANNELS; ch++)
        source.add(ch, start[r], amplitudes[ch % 4], phases[r]);
      cycles(110);
    end

    // repeat with the default fraction, which gives no crossing
    write_register(REG_PIPELINE, pipeline_value(12, 2, 4, 2, 8));
    cycles(40);
    for (int r = 0; r < 2; r++) begin
      for (int ch = 0; ch < CHANNELS; ch++)
        source.add(ch, cycle + 20, amplitudes[ch % 4], 8 * r);
      cycles(110);
    end
    finish_traffic();

    // compare hit times within each round
    foreach (start[r]) begin
      lowest = 1 << 30;
      highest = -(1 << 30);
      foreach (records.log[i]) begin
        logic [63:0] rec;
        rec = records.log[i];
        if (rec[55])
          continue;
        position = int'((longint'(rec[31:0]) - ts_of(start[r])) * 32 + rec[54:50]);
        if (position < 0 || position > 32 * 40)
          continue;
        lowest = position < lowest ? position : lowest;
        highest = position > highest ? position : highest;
      end
      $display("phase %0d/32: hit time %0d to %0d in 1/32 cycle after the pulse start", phases[r], lowest, highest);
      if (highest - lowest > 1)
        fail($sformatf("hit time spread %0d steps across amplitudes at phase %0d", highest - lowest, phases[r]));
      if (r > 0 && lowest == (1 << 30))
        fail($sformatf("no crossing found at phase %0d", phases[r]));
    end
  endtask

  task automatic test_baseline_step();
    longint step;
    int late;
    int value;
    watchdog = 20000;
    start_core();
    configure(pipeline_value(12, 2, 4, 2, 13), 3000, 20000, 0, 0, 40, 40, 128, 128, 2);
    ready_mode = READY_HIGH;

    // start cold from baseline 0 under a high pedestal
    step = cycle + 1;
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, 300 + $urandom_range(300));
    cycles(600);
    late = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = 0; i < window_log[ch].size(); i++)
        if (window_log[ch][i] >= step + 300)
          late++;
    $display("[%0d] cold start: %0d windows, %0d after 300 cycles", cycle, count_windows(step), late);
    if (late > 0)
      fail($sformatf("cold start: %0d windows still opening 300 cycles after the step", late));
    for (int ch = 0; ch < CHANNELS; ch += 3) begin
      read_register(REG_BASELINE + 4 * ch, value);
      if (value !== (model.channel[ch].baseline & 'h7FFFF))
        fail($sformatf("BASELINE %0d after the cold start: expected %05h, seen %05h", ch, model.channel[ch].baseline & 'h7FFFF, value));
    end

    // step the pedestal by more than the threshold
    step = cycle + 1;
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, source.pedestal[ch] + (ch % 2 == 0 ? 200 : -200));
    cycles(600);
    late = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = 0; i < window_log[ch].size(); i++)
        if (window_log[ch][i] >= step + 300)
          late++;
    $display("[%0d] step of 200: %0d windows, %0d after 300 cycles", cycle, count_windows(step), late);
    if (late > 0)
      fail($sformatf("pedestal step: %0d windows still opening 300 cycles after the step", late));

    // step by less than the threshold
    step = cycle + 1;
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, source.pedestal[ch] + 30);
    cycles(300);
    if (count_windows(step) > 0)
      fail("pedestal step below the threshold opened a window");

    // raise the pedestal while the partitions are off
    cycles(200);
    power_off(0);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, source.pedestal[ch] + 60);
    cycles(50);
    power_on(1);

    // check that pulses are still found
    step = cycle + 1;
    pulse_train(cycle + 10, cycle + 600, 30, 60, 300, 2500);
    if (count_windows(step) < CHANNELS * 5)
      fail("pulses after the steps not found");
    finish_traffic();
  endtask

  function automatic int count_windows(longint from);
    int n;
    n = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = 0; i < window_log[ch].size(); i++)
        if (window_log[ch][i] >= from)
          n++;
    return n;
  endfunction

  task automatic test_full_rate();
    longint spill_start;
    int dropped;
    int value;
    watchdog = 40000;
    start_core();
    configure(pipeline_value(4, 1, 4, 2, 13), 2500, 12000, 100, 300, 40, 60, 128, 256, 2);
    ready_mode = READY_HIGH;
    accept_age_min = 20;
    accept_age_max = 150;
    accept_remaining = -1;
    accept_present_cycle = cycle + 1;
    accept_wait_max = 0;
    accept_mode = ACCEPT_READY;
    spill_start = cycle;
    pulse_train(cycle + 10, cycle + 6000, 8, 9, 300, 1500);
    accept_mode = ACCEPT_OFF;
    $display("[%0d] %0d accepts during %0d cycles at the full hit rate, longest wait %0d cycles",
             cycle, accept_count, cycle - spill_start, accept_wait_max);
    if (accept_wait_max > 2000)
      fail($sformatf("an accept waited %0d cycles at the full hit rate", accept_wait_max));
    if (accept_count < 6)
      fail($sformatf("only %0d accepts taken at the full hit rate", accept_count));
    dropped = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, value);
      dropped += value;
    end
    if (dropped == 0)
      fail("no record dropped at the full hit rate");
    finish_traffic();
  endtask

  // Cut a register access by resets at a chosen clk cycle of the transfer
  task automatic interrupted_access(bit write, int address, int value, int offset, bit core, bit axil,
                                    output int data, output int resp);
    address_cycle = -1;
    response_cycle = -1;
    data = 0;
    fork
      if (write)
        axil_write(address, value, 4'hF, ORDER_TOGETHER, 0, resp);
      else
        axil_read(address, data, resp);
      begin
        cycles(offset);
        reset_assert_cycle = cycle;
        if (core)
          rst_n = 0;
        if (axil)
          axil_rst_n = 0;
        cycles(4);
        reset_release_cycle = cycle;
        if (core)
          rst_n = 1;
        cycles(4);
        if (axil)
          axil_rst_n = 1;
      end
    join
  endtask

  // Where an access cut by a core reset took effect
  localparam int CUT_BEFORE = 0;
  localparam int CUT_EITHER = 1;
  localparam int CUT_AFTER = 2;

  // Check the response of an access cut by a core reset, and return where it
  // took effect. An access whose address was taken before the reset answers
  // SLVERR, done or not, or OKAY only with the response that the core gave
  // before the reset. Such a read returns the value from before the reset,
  // and such a write is cleared by the reset.
  function automatic int core_cut_response(int offset, int resp, int data = 0, bit read = 0, int read_before = 0,
                                           int read_after = 0);
    string where;
    int outcome;
    where = $sformatf("access cut by the core reset at offset %0d (address cycle %0d, response shown %0d, reset %0d to %0d)",
                      offset, address_cycle, response_shown, reset_assert_cycle, reset_release_cycle);
    if (resp < 0)
      return CUT_BEFORE;
    if (response_shown <= reset_assert_cycle) begin
      if (resp != RESP_OKAY)
        fail($sformatf("%s answered %0d before the reset", where, resp));
      outcome = CUT_BEFORE;
    end else if (address_cycle >= reset_assert_cycle && address_cycle < reset_release_cycle + CORE_RELEASE_CYCLES) begin
      fail($sformatf("%s: address taken during the core reset", where));
      return CUT_BEFORE;
    end else if (address_cycle < reset_assert_cycle) begin
      if (resp == RESP_SLVERR)
        return CUT_EITHER;
      if (resp != RESP_OKAY)
        fail($sformatf("%s answered %0d, SLVERR or OKAY expected", where, resp));
      outcome = CUT_BEFORE;
      cut_answered_okay++;
    end else begin
      if (resp != RESP_OKAY)
        fail($sformatf("%s answered %0d after the reset, OKAY expected", where, resp));
      outcome = resp == RESP_OKAY ? CUT_AFTER : CUT_BEFORE;
    end
    if (read && resp == RESP_OKAY && data != (outcome == CUT_AFTER ? read_after : read_before))
      fail($sformatf("%s read %08h with OKAY, %08h expected from %s the reset", where, data,
                     outcome == CUT_AFTER ? read_after : read_before, outcome == CUT_AFTER ? "after" : "before"));
    return outcome;
  endfunction

  // Present an accept and a register read from the first cycle after a core reset
  task automatic after_core_reset();
    int waited;
    int value;
    int resp;
    accept_age_min = 30;
    accept_remaining = 1;
    hold_fresh = 1;
    accept_present_cycle = cycle + 1;
    accept_mode = ACCEPT_HOLD;
    while (rst_n !== 1'b1)
      @(tick);
    axil_read(REG_ID, value, resp);
    if (!(resp == RESP_SLVERR || (resp == RESP_OKAY && value == ID_VALUE)))
      fail($sformatf("ID read as the core reset ends: response %0d, data %08h", resp, value));
    waited = 0;
    while (!ts_known && waited < 200) begin
      @(tick);
      waited++;
    end
    expect_register(REG_ID, ID_VALUE);
    while (accept_mode != ACCEPT_OFF && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (accept_mode != ACCEPT_OFF)
      fail("accept after the core reset not taken");
    accept_mode = ACCEPT_OFF;
  endtask

  // Present a write of THRESHOLD_HIGH or a read of THRESHOLD_LOW 0 to 3
  // cycles before the core reset asserts, at the middle of a clk cycle or a
  // quarter cycle later, and hold the reset for 6 cycles. An access whose
  // address was taken before the assertion is answered SLVERR, or OKAY as
  // the core answered it before the reset, and any other waits through the
  // reset and is answered OKAY and done after it. THRESHOLD_LOW is written
  // first, so that a read shows on which side of the reset it was made.
  task automatic access_before_core_reset();
    localparam int HELD = 6;
    int mismatches;
    int resp;
    int data;
    int value;
    int written;
    int offset;
    int outcome;
    int failed;
    longint presented;
    mismatches = bench_log::errors;
    offset = 0;
    failed = 0;
    cut_answered_okay = 0;
    for (int lead = 0; lead < 4; lead++)
      for (int quarter = 0; quarter < 2; quarter++)
        for (int kind = 0; kind < 2; kind++) begin
          written = (kind == 0 ? 'hF0000 : 'hA0000) + 16 * lead + 2 * quarter;
          if (kind == 1)
            write_register(REG_THRESHOLD_LOW, written);
          address_cycle = -1;
          response_shown = -1;
          data = 0;
          presented = axil_cycle_from(cycle + 4);
          while (cycle < presented)
            @(tick);
          fork
            if (kind == 0)
              axil_write(REG_THRESHOLD_HIGH, written, 4'hF, ORDER_TOGETHER, 0, resp, 1);
            else
              axil_read(REG_THRESHOLD_LOW, data, resp, 1);
            begin
              cycles(lead);
              #(quarter * period_ns / 4.0);
              reset_assert_cycle = cycle;
              rst_n = 0;
              cycles(HELD);
              reset_release_cycle = cycle;
              rst_n = 1;
            end
          join
          outcome = core_cut_response(offset++, resp, data, kind == 1, written, THRESHOLD_DEFAULT);
          failed += resp == RESP_SLVERR;
          if (resp < 0)
            fail($sformatf("%s presented %0d cycles before the core reset never answered", kind == 0 ? "write" : "read", lead));
          after_core_reset();
          if (kind == 0) begin
            read_register(REG_THRESHOLD_HIGH, value);
            if (outcome == CUT_EITHER ? value != written && value != THRESHOLD_DEFAULT
                                      : value != (outcome == CUT_AFTER ? written : THRESHOLD_DEFAULT))
              fail($sformatf("THRESHOLD_HIGH reads %05h after a write presented %0d cycles before the core reset and answered %0d, %05h written",
                             value, lead, resp, written));
            registers.value[REG_THRESHOLD_HIGH] = value;
            schedule_apply(REG_THRESHOLD_HIGH, value);
          end
        end
    $display("[%0d] 16 accesses presented just before a core reset done, %0d answered SLVERR, %0d OKAY from before it, %0d mismatches",
             cycle, failed, cut_answered_okay, bench_log::errors - mismatches);
  endtask

  // A write whose data is taken before the core reset and whose address
  // comes after it is done and answered OKAY
  task automatic data_before_core_reset();
    int resp;
    int value;
    int written;
    for (int turn = 0; turn < 2; turn++) begin
      written = 'hE0000 + turn;
      fork
        axil_write(REG_THRESHOLD_HIGH, written, 4'hF, ORDER_DATA_FIRST, 8, resp);
        begin
          do
            @(tick);
          while (!data_handshake);
          cycles(1 + turn);
          #(turn * period_ns / 4.0);
          reset_assert_cycle = cycle;
          rst_n = 0;
          cycles(6);
          reset_release_cycle = cycle;
          rst_n = 1;
        end
      join
      if (resp != RESP_OKAY || address_cycle < reset_release_cycle)
        fail($sformatf("write with its data taken before the core reset and its address in cycle %0d (reset released in cycle %0d) answered %0d, OKAY expected",
                       address_cycle, reset_release_cycle, resp));
      after_core_reset();
      read_register(REG_THRESHOLD_HIGH, value);
      if (value != written)
        fail($sformatf("THRESHOLD_HIGH reads %05h after a write with its data taken before the core reset, %05h written", value, written));
      registers.value[REG_THRESHOLD_HIGH] = value;
      schedule_apply(REG_THRESHOLD_HIGH, value);
    end
  endtask

  // The register interface reset alone in mid-traffic, asserted between
  // clk edges. No response may follow it without a new access, a write cut
  // by it leaves the old or the new value, and the next accesses are
  // answered normally.
  task automatic register_reset_in_traffic();
    int mismatches;
    int resp;
    int value;
    int old_value;
    int written;
    mismatches = bench_log::errors;
    for (int i = 0; i < 8; i++) begin
      old_value = registers.value[REG_THRESHOLD_HIGH];
      written = 'hD0000 + i;
      fork
        if (i % 2 == 0)
          axil_write(REG_THRESHOLD_HIGH, written, 4'hF, ORDER_TOGETHER, 0, resp);
        else
          axil_read(REG_THRESHOLD_LOW, value, resp);
        begin
          cycles(1 + i);
          #(period_ns * (1 + i % 2) / 8.0);
          axil_rst_n = 0;
          cycles(8);
          axil_rst_n = 1;
        end
      join
      for (int edge_count = 1; edge_count <= 10; edge_count++) begin
        axil_edge();
        if (axil_bvalid === 1'b1 || axil_rvalid === 1'b1)
          fail($sformatf("register response %0d axil_clk cycles after the register interface reset, with no access presented",
                         edge_count));
      end
      read_register(REG_THRESHOLD_HIGH, value);
      if (value != old_value && (i % 2 == 1 || value != written))
        fail($sformatf("THRESHOLD_HIGH reads %05h after a register interface reset, %05h before it, %05h in the cut write",
                       value, old_value, written));
      registers.value[REG_THRESHOLD_HIGH] = value;
      schedule_apply(REG_THRESHOLD_HIGH, value);
      write_register(REG_THRESHOLD_HIGH, written ^ 'h100);
      expect_register(REG_THRESHOLD_HIGH, written ^ 'h100);
      expect_register(REG_PIPELINE, registers.value[REG_PIPELINE]);
    end
    $display("[%0d] register interface resets in mid-traffic done, %0d mismatches", cycle, bench_log::errors - mismatches);
  endtask

  // Set scan_mode right after a core reset, while the sequencer still holds
  // the clamps closed. Scan mode opens them at once, but hit_mask follows the
  // sequencer, so primitive_valid must wait until 29 cycles after its
  // power-up ends. A pulse on rst_n follows, which scan mode keeps from the
  // core, so valid must hold through it. The primitive data, the readout and
  // the partitions stay unchecked until the next core reset.
  task automatic scan_after_reset();
    longint scan_start;
    longint scan_end;
    longint reset_start;
    longint pulse_start;
    int falls_before;
    int waited;
    reset_start = cycle + 1;
    rst_n = 0;
    cycles(8);
    rst_n = 1;
    cycles(4);
    if (!ack_state)
      fail("clamps open before scan_mode is set");
    scan_on();
    scan_start = cycle;
    $display("[%0d] scan_mode set %0d cycles after the core reset ended, clamps open", cycle, cycle - core_release);

    // hold scan mode through the power-up of the sequencer and the hold-off
    wait_clamps_open();
    $display("[%0d] power_off_ack fell %0d cycles after the core reset ended, scan_mode set", cycle,
             cycle - core_release);
    waited = 0;
    while (primitive_valid !== 1'b1 && waited < 40) begin
      @(tick);
      waited++;
    end
    if (primitive_valid !== 1'b1)
      fail("primitive_valid not 1 in scan mode 40 cycles after power_off_ack fell");
    cycles(2);

    // pulse rst_n with scan_mode set
    falls_before = valid_falls;
    scan_reset_cycles = 0;
    pulse_start = cycle + 1;
    rst_n = 0;
    cycles(4);
    rst_n = 1;

    // Keep scan_mode set until the synchronizer has left reset. Clearing it
    // earlier would let the pulse through as a real core reset.
    cycles(6);
    if (scan_reset_cycles != 4)
      fail($sformatf("rst_n seen low for %0d cycles with scan_mode set, 4 driven", scan_reset_cycles));
    if (valid_falls != falls_before || primitive_valid !== 1'b1)
      fail("primitive_valid fell during the rst_n pulse with scan_mode set");
    $display("[%0d] rst_n low in cycles %0d to %0d with scan_mode set, primitive_valid held", cycle, pulse_start,
             pulse_start + 3);
    scan_off();
    scan_end = cycle;
    $display("[%0d] scan_mode cleared, primitive_valid rose in cycle %0d (%0d cycles after power_off_ack fell, %0d after scan_mode was set)",
             cycle, valid_rise_cycle, valid_rise_cycle - clamp_open_cycle, valid_rise_cycle - scan_start);

    // the sequencer has opened the clamps as well, so valid stays at 1
    cycles(TOP_LATENCY + 2);
    if (primitive_valid !== 1'b1)
      fail("primitive_valid fell after scan_mode cleared with the clamps open");
    $display("[%0d] scan-mode section done, %0d cycles from the core reset, %0d with scan_mode set",
             cycle, cycle - reset_start + 1, scan_end - scan_start);
  endtask

  task automatic test_resets();
    int resp;
    int value;
    int old_value;
    int new_value;
    int accepted;
    int outcome;
    bit landed;
    watchdog = 60000;
    start_core();
    configure(pipeline_value(10, 2, 4, 2, 13), 3000, 'hFFFF0, 100, 300, 40, 60, 128, 256, 2);
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // reset the register interface alone in each cycle of a transfer
    pulse_train_background(cycle + 10, cycle + 2500, 20, 50, 200, 3000);
    accept_age_min = 20;
    accept_age_max = 120;
    accept_remaining = -1;
    accept_mode = ACCEPT_READY;
    for (int offset = 0; offset < 10; offset++) begin
      old_value = registers.value[REG_THRESHOLD_HIGH];
      new_value = 'hFFFF0 + offset;
      interrupted_access(1, REG_THRESHOLD_HIGH, new_value, offset, 0, 1, value, resp);
      read_register(REG_THRESHOLD_HIGH, value);
      if (value != old_value && value != new_value)
        fail($sformatf("THRESHOLD_HIGH after a register reset: %05h, neither %05h nor %05h", value, old_value, new_value));
      registers.value[REG_THRESHOLD_HIGH] = value;
      interrupted_access(0, REG_PIPELINE, 0, offset, 0, 1, value, resp);
      expect_register(REG_PIPELINE, registers.value[REG_PIPELINE]);
    end
    accept_mode = ACCEPT_OFF;
    wait_background();
    cycles(100);
    $display("[%0d] register interface resets done", cycle);

    // Reset the core alone in mid-traffic, up to 15 cycles into a write of
    // PIPELINE or a read of ACCEPTS. The last offsets meet the core's
    // response on its way to the register interface.
    cut_answered_okay = 0;
    for (int offset = 0; offset < 16; offset++) begin
      pulse_train_background(cycle + 10, cycle + 120, 20, 50, 200, 3000);
      accept_age_min = 20;
      accept_age_max = 120;
      accept_remaining = -1;
      accept_mode = ACCEPT_READY;
      cycles(40 + $urandom_range(40));
      accept_mode = ACCEPT_OFF;
      for (int waited = 0; waited < 400 && readout.words_left < 40; waited++)
        @(tick);
      new_value = pipeline_value(6, 3, 4, 2, 13);
      accepted = accept_count;
      interrupted_access(offset % 2 == 0, offset % 2 == 0 ? REG_PIPELINE : REG_ACCEPTS, new_value, offset, 1, 0,
                         value, resp);
      outcome = core_cut_response(offset, resp, value, offset % 2 == 1, accepted, 0);
      source.clear_pulses();
      after_core_reset();
      read_register(REG_PIPELINE, value);
      landed = offset % 2 == 0 && (outcome == CUT_AFTER || (outcome == CUT_EITHER && value == new_value));
      if (value != (landed ? new_value : PIPELINE_DEFAULT))
        fail($sformatf("register %03h: expected %08h, seen %08h", REG_PIPELINE, landed ? new_value : PIPELINE_DEFAULT, value));
      if (landed) begin
        registers.value[REG_PIPELINE] = new_value;
        schedule_apply(REG_PIPELINE, new_value);
      end
      wait_background();
      cycles(20);
    end
    $display("[%0d] core resets in mid-traffic done, %0d accesses answered OKAY from before the reset", cycle,
             cut_answered_okay);

    // reset both together
    for (int offset = 0; offset < 4; offset++) begin
      interrupted_access(1, REG_CHANNEL, channel_value(30, 100, 1), offset, 1, 1, value, resp);
      after_core_reset();
      expect_register(REG_CHANNEL, CHANNEL_DEFAULT);
    end

    // reset the core 10 cycles into the hold-off after the clamps open
    wait_clamps_open();
    cycles(10);
    rst_n = 0;
    cycles(4);
    rst_n = 1;
    $display("[%0d] core reset in cycles %0d to %0d, in the hold-off after power_off_ack fell in cycle %0d", cycle,
             cycle - 4, cycle - 1, power.ack_fall[power.ack_fall.size() - 1]);
    wait_clamps_open();
    cycles(40);

    // present a read during a long core reset: it waits for the reset to end
    reset_assert_cycle = cycle;
    rst_n = 0;
    fork
      begin
        cycles(6);
        axil_read(REG_PIPELINE, value, resp);
        if (resp != RESP_OKAY || response_cycle <= reset_release_cycle || value != PIPELINE_DEFAULT)
          fail($sformatf("read presented during the core reset answered %0d with %h in cycle %0d, reset released in cycle %0d",
                         resp, value, response_cycle, reset_release_cycle));
      end
      begin
        reset_release_cycle = cycle + 120;
        cycles(120);
        rst_n = 1;
      end
    join
    after_core_reset();
    expect_register(REG_PIPELINE, PIPELINE_DEFAULT);

    // take the address before the core reset and the data after
    fork
      axil_write(REG_PIPELINE, pipeline_value(6, 3, 4, 2, 13), 4'hF, ORDER_ADDRESS_FIRST, 6, resp);
      begin
        while (!(axil_awvalid && axil_awready === 1'b1))
          @(tick);
        cycles(3);
        rst_n = 0;
        cycles(8);
        rst_n = 1;
      end
    join
    if (resp != RESP_SLVERR)
      fail($sformatf("write with its address taken before the core reset answered %0d", resp));
    after_core_reset();
    expect_register(REG_PIPELINE, PIPELINE_DEFAULT);

    access_before_core_reset();
    data_before_core_reset();
    register_reset_in_traffic();

    wait_clamps_open();
    cycles(100);
    finish_traffic();

    // scan mode, then back to functional use from a full reset
    scan_after_reset();
    start_core();
    configure(pipeline_value(10, 2, 4, 2, 13), 3000, 'hFFFF0, 100, 300, 40, 60, 128, 256, 2);
    ready_mode = READY_HIGH;
    pulse_train_background(cycle + 10, cycle + 400, 20, 50, 200, 3000);
    for (int i = 0; i < 4; i++)
      accept_once(30 + 50 * i);
    wait_background();
    finish_traffic();
  endtask

  // Issue one access of a kind as soon as the port allows, and check its response
  task automatic access_kind(int kind, int index);
    int local_address[4];
    int unmapped_address[4];
    int address;
    int value;
    int data;
    int resp;
    int expected;
    int expected_resp;
    int ch;
    local_address = '{REG_ID, REG_STATUS, REG_THRESHOLD_LOW, REG_PIPELINE};
    unmapped_address = '{'h01C, 'h030, 'h070, REG_CHANNEL + 4 * CHANNELS};
    expected = 0;
    expected_resp = RESP_OKAY;
    case (kind)
      KIND_WRITE: address = REG_THRESHOLD_HIGH;
      KIND_WRITE_UNMAPPED, KIND_READ_UNMAPPED: begin
        address = unmapped_address[index % 4];
        expected_resp = RESP_SLVERR;
      end
      KIND_READ_LOCAL: begin
        address = local_address[index % 4];
        if (address == REG_ID)
          expected = ID_VALUE;
        else if (address != REG_STATUS)
          expected = registers.value[address];
      end
      KIND_READ_COPY: begin
        address = index % 2 == 0 ? REG_CHANNEL + 4 * (index % CHANNELS) : REG_SHAPE1 + 4 * (index % SHAPE_ENTRIES);
        expected = registers.value[address];
      end
      default: begin
        ch = index % CHANNELS;
        address = REG_BASELINE + 4 * ch;
        expected = model.channel[ch].baseline & 'h7FFFF;
      end
    endcase

    if (kind == KIND_WRITE || kind == KIND_WRITE_UNMAPPED) begin
      value = 'hFFF00 + index;
      axil_write(address, value, 4'hF, ORDER_TOGETHER, 0, resp, 1);
      if (kind == KIND_WRITE)
        schedule_apply(address, registers.write(address, value, 4'hF));
    end else begin
      axil_read(address, data, resp, 1);
      if (data !== expected)
        fail($sformatf("read of %03h (kind %0d): expected %08h, seen %08h", address, kind, expected, data));
    end
    if (resp != expected_resp)
      fail($sformatf("access of %03h (kind %0d) answered %0d, %0d expected", address, kind, resp, expected_resp));
  endtask

  task automatic test_registers();
    int value;
    int resp;
    int expected;
    int address;
    int unmapped[$];
    int orders[$];
    watchdog = 30000;
    start_core();

    // read the defaults
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, 0);
    expect_register(REG_TIMESTAMP_HIGH, 0);
    expect_register(REG_BIST_STATUS, 0);
    expect_register(REG_ACCEPTS, 0);
    expect_register(REG_BIST_CONTROL, 0);
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_register(REG_DROPPED + 4 * p, 0);
      expect_register(REG_MASKED + 4 * p, 0);
      expect_register(REG_LOST + 4 * p, 0);
    end
    foreach (registers.value[a])
      expect_register(a, registers.value[a]);

    // read every word address
    for (int a = 0; a < 'h400; a += 4) begin
      axil_read(a, value, resp);
      if (register_map::mapped(a) ? resp != RESP_OKAY : (resp != RESP_SLVERR || value != 0))
        fail($sformatf("read of %03h: response %0d data %08h", a, resp, value));
    end

    // read the timestamp halves
    read_register(REG_TIMESTAMP_LOW, value);
    if (longint'(value) > ts_of(cycle) || longint'(value) < ts_of(cycle) - 16)
      fail($sformatf("TIMESTAMP_LOW %0d, timestamp now %0d", value, ts_of(cycle)));
    expect_register(REG_TIMESTAMP_HIGH, 0);

    // write with strobe patterns and both channel orders
    orders = '{ORDER_TOGETHER, ORDER_ADDRESS_FIRST, ORDER_DATA_FIRST};
    foreach (registers.value[a]) begin
      if (a >= REG_BASELINE)
        continue;
      for (int strobe = 1; strobe < 16; strobe += 5) begin
        value = $urandom();
        axil_write(a, value, 4'(strobe), orders[(a / 4 + strobe) % 3], $urandom_range(2), resp);
        if (resp != RESP_OKAY)
          fail($sformatf("write to %03h answered %0d", a, resp));
        expected = registers.write(a, value, 4'(strobe));
        schedule_apply(a, expected);
        expect_register(a, expected);
      end
    end

    // restore the defaults so that the pedestal steps open no window
    registers.reset();
    foreach (registers.value[a])
      if (a < REG_BASELINE)
        write_register(a, registers.value[a]);

    // write baselines with partial strobes around the pedestal fixed point
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, 20 + 37 * ch);
    cycles(300);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      address = REG_BASELINE + 4 * ch;
      value = 64 * source.pedestal[ch];
      axil_write(address, value ^ 'hFF, 4'b1110, orders[ch % 3], 1, resp);
      axil_write(address, value ^ 'hFFFF00, 4'b0001, orders[(ch + 1) % 3], 1, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("write to %03h answered %0d", address, resp));
    end
    cycles(CONFIG_SETTLE);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model.channel[ch].baseline = 64 * source.pedestal[ch];
      expect_register(REG_BASELINE + 4 * ch, 64 * source.pedestal[ch]);
    end

    // follow every kind of access by every other, with no idle cycle between
    for (int first = 0; first < ACCESS_KINDS; first++)
      for (int second = 0; second < ACCESS_KINDS; second++) begin
        access_kind(first, ACCESS_KINDS * first + second);
        access_kind(second, ACCESS_KINDS * first + second + 1);
      end

    // run writes and reads side by side, so that the port alternates between them
    fork
      for (int i = 0; i < 16; i++)
        access_kind(i % 2 == 0 ? KIND_WRITE : KIND_WRITE_UNMAPPED, i);
      for (int i = 0; i < 24; i++)
        access_kind(KIND_READ_LOCAL + i % 4, i);
    join
    $display("[%0d] access kinds back to back done", cycle);

    // write the read-only registers
    write_register(REG_ID, 0);
    expect_register(REG_ID, ID_VALUE);
    write_register(REG_ACCEPTS, 'h55);
    expect_register(REG_ACCEPTS, 0);

    // write unmapped and unaligned addresses
    unmapped = '{'h01C, 'h02C, 'h030, 'h03C, 'h070, 'h0FC, REG_CHANNEL + 4 * CHANNELS, 'h1FC,
                 REG_BASELINE + 4 * CHANNELS, 'h400, 'hFFC, 'h002, 'h011, 'h203, 'h301};
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], value, resp);
      if (resp != RESP_SLVERR || value != 0)
        fail($sformatf("read of unmapped %03h: response %0d data %08h", unmapped[i], resp, value));
      axil_write(unmapped[i], -1, 4'hF, orders[i % 3], 1, resp);
      if (resp != RESP_SLVERR)
        fail($sformatf("write to unmapped %03h answered %0d", unmapped[i], resp));
    end

    // write and read at once
    for (int i = 0; i < 8; i++) begin
      fork
        axil_write(REG_SHAPE1 + 4 * i, i * 111, 4'hF, orders[i % 3], 1, resp);
        axil_read(REG_CHANNEL + 4 * i, value, expected);
      join
      if (resp != RESP_OKAY || expected != RESP_OKAY)
        fail("write and read at once not answered OKAY");
      if (value != registers.value[REG_CHANNEL + 4 * i])
        fail($sformatf("CHANNEL %0d read beside a write: %08h", i, value));
      schedule_apply(REG_SHAPE1 + 4 * i, registers.write(REG_SHAPE1 + 4 * i, i * 111, 4'hF));
      expect_register(REG_SHAPE1 + 4 * i, i * 111);
    end
    cycles(100);
    finish_traffic();
  endtask

  // Start memory BIST and poll BIST_STATUS until it is done
  task automatic run_bist(output int status);
    longint started;
    bit running_seen;
    started = cycle;
    write_register(REG_BIST_CONTROL, 1);
    running_seen = 0;
    do begin
      read_register(REG_BIST_STATUS, status);
      running_seen |= status[1];
    end while (!status[0] && cycle - started < 7000);
    $display("[%0d] BIST status %08h after %0d cycles", cycle, status, cycle - started);
    if (!status[0])
      fail("BIST not done within 6,000 cycles");
    if (!running_seen && cycle - started > 20)
      fail("BIST running bit never seen");
    if (cycle - started > 6000 + 20)
      fail($sformatf("BIST took %0d cycles", cycle - started));
  endtask

  // Copy and read out windows, so that every SRAM output register holds
  // data rather than its start-up value when BIST begins
  task automatic windows_through_memories(int count);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, 100 + 7 * ch);
    ready_mode = READY_HIGH;
    cycles(100);
    for (int i = 0; i < count; i++) begin
      accept_once(20 + 30 * i);
      cycles(10);
    end
  endtask

  task automatic test_bist();
    int value;
    watchdog = 20000;
    start_core();
    windows_through_memories(2);
    wait_quiet();

    // run the test with the readout held
    ready_mode = READY_LOW;
    run_bist(value);
    if (value[23:2] != 0)
      fail($sformatf("BIST failures %06h", value[23:2]));

    // reset the core, then send windows through every memory
    start_core();
    expect_register(REG_BIST_STATUS, 0);
    windows_through_memories(6);
    finish_traffic();
  endtask

  // Faults that the fault harness applies inside the design
  bit fault_harness = 0;
  bit sram_fault = 0;
  event timestamp_load;
  logic [47:0] timestamp_value;

  // The harness holds partition 2's first history SRAM, SRAM 10 of BIST_STATUS
  localparam int STUCK_SRAM = 5 * 2;

  task automatic need_fault_harness();
    if (!fault_harness) begin
      fail($sformatf("test %s needs the fault harness l0tp_fault_tb as the top", test_name));
      finish_run();
    end
  endtask

  task automatic test_bist_fault();
    int value;
    watchdog = 30000;
    need_fault_harness();
    start_core();
    windows_through_memories(2);
    wait_quiet();
    ready_mode = READY_LOW;

    // hold a read data bit of one SRAM, which BIST alone must name
    sram_fault = 1;
    cycles(2);
    run_bist(value);
    if (value[23:2] != 22'(1 << STUCK_SRAM))
      fail($sformatf("BIST failures %06h with SRAM %0d stuck, expected %06h", value[23:2], STUCK_SRAM, 1 << STUCK_SRAM));

    // release the fault and test again without a reset, which must clear the flag
    sram_fault = 0;
    cycles(2);
    run_bist(value);
    if (value[23:2] != 0)
      fail($sformatf("BIST failures %06h after the fault was released", value[23:2]));

    start_core();
    expect_register(REG_BIST_STATUS, 0);
    windows_through_memories(4);
    finish_traffic();
  endtask

  // Load the timestamp counter through the harness, with the low nine bits
  // unchanged so that the history rows and the window ages run on. The load
  // is taken as the timestamp of the present cycle, and the time base moves
  // as a whole, since the primitive timestamp is formed from the counter.
  task automatic load_timestamp(logic [47:0] value);
    while (9'(ts_of(cycle)) != value[8:0])
      @(tick);
    timestamp_value = value;
    -> timestamp_load;
    ts_offset = longint'(value) - cycle;
    $display("[%0d] timestamp loaded with %012h", cycle, value);
  endtask

  // Read TIMESTAMP_LOW then TIMESTAMP_HIGH, check that the pair lies in the
  // span of the reads, and give the cycle in which the low half was taken
  task automatic read_timestamp(output logic [47:0] value, output longint taken);
    int low;
    int high;
    longint first;
    logic [47:0] offset;
    first = ts_of(cycle);
    read_register(REG_TIMESTAMP_LOW, low);
    read_register(REG_TIMESTAMP_HIGH, high);
    value = {16'(high), 32'(low)};
    taken = cycle_of(value);
    offset = value - 48'(first);
    if ((high & 'hFFFF0000) != 0 || offset > 48'(ts_of(cycle) - first))
      fail($sformatf("TIMESTAMP_HIGH, TIMESTAMP_LOW read as %04h %08h between timestamps %012h and %012h", high, low,
                     48'(first), 48'(ts_of(cycle))));
  endtask

  // Run the counter through a carry at timestamp carry: the registers read
  // before, across and after it, and accepts taken after it whose windows
  // start on either side of it
  task automatic cross_carry(longint carry, string what);
    int ages[$];
    logic [47:0] value;
    longint start;
    longint taken;
    longint lead;
    longint carry_cycle;
    load_timestamp(48'(carry - 100));
    carry_cycle = cycle + (carry - ts_of(cycle));

    // learn how long after the read starts the low half is taken
    start = cycle;
    read_timestamp(value, taken);
    lead = taken - start;
    if (value[47:32] != 16'((carry >> 32) - 1))
      fail($sformatf("%s: TIMESTAMP_HIGH %04h before the carry", what, value[47:32]));

    fork
      begin
        // take the low half three cycles before the carry and the high half after it
        while (cycle < carry_cycle - 3 - lead)
          @(tick);
        read_timestamp(value, taken);
        $display("[%0d] %s: TIMESTAMP_LOW taken %0d cycles before the carry, TIMESTAMP_HIGH read %0d cycles after it",
                 cycle, what, carry_cycle - taken, cycle - carry_cycle);
        if (taken >= carry_cycle || cycle <= carry_cycle)
          fail($sformatf("%s: timestamp halves not read on both sides of the carry", what));
        read_timestamp(value, taken);
        if (value[47:32] != 16'(carry >> 32))
          fail($sformatf("%s: TIMESTAMP_HIGH %04h after the carry", what, value[47:32]));
      end
      begin
        while (cycle < carry_cycle + 2)
          @(tick);
        ages = '{8, 193, 192, 40, 16, 191, 15, 100};
        foreach (ages[i])
          accept_once(ages[i]);
      end
    join
    cycles(300);
  endtask

  task automatic test_timestamp_wrap();
    watchdog = 20000;
    need_fault_harness();
    start_core();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      set_pedestal(ch, 200 + 11 * ch);
      source.noise[ch] = 40;
    end
    ready_mode = READY_HIGH;
    cycles(300);
    cross_carry(64'd1 << 34, "carry into bit 34");
    cross_carry(64'd1 << 48, "48-bit wrap");
    finish_traffic();
  endtask

  task automatic test_reset_while_off();
    int value;
    int state;
    bit off_seen;
    longint released;
    watchdog = 30000;

    // start cold with the request low from the first cycle
    for (int ch = 0; ch < CHANNELS; ch++)
      source.pedestal[ch] = 0;
    rst_n = 0;
    axil_rst_n = 0;
    cycles(8);
    rst_n = 1;
    axil_rst_n = 1;
    watch_sequencer('{4, 5, 6, 0});
    wait_clamps_open();
    $display("[%0d] cold start: clamps open %0d cycles after the core reset, no request edge", cycle, last_on_cycles);
    sync_channels(0);

    configure(pipeline_value(12, 2, 4, 2, 13), 3000, 20000, 150, 400, 40, 60, 128, 400, 2);
    ready_mode = READY_HIGH;
    pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
    cycles(150);
    power_off(0);
    check_saved_state();

    // reset the core alone, at its minimum length, with the request held high
    rst_n = 0;
    cycles(4);
    rst_n = 1;
    released = cycle;
    $display("[%0d] core reset while the partitions are off", cycle);

    // The sequencer must return to off without a save or a restore, and
    // the clamps and the acknowledge must stay as they are
    off_seen = 0;
    while (cycle < released + 400) begin
      read_register(REG_STATUS, value);
      state = value & 7;
      if (!(state == 3 || state == 4 && !off_seen) || value[4:3] != 2'b11)
        fail($sformatf("STATUS %08h after a core reset while off", value));
      off_seen |= state == 3;
    end
    if (!off_seen)
      fail("sequencer never back to off after a core reset while off");
    while (!ts_known)
      @(tick);
    accept_once(40);

    // nothing was saved from the partitions, so every saved value is the default
    for (int p = 0; p < PARTITIONS; p++) begin
      expect_register(REG_DROPPED + 4 * p, 0);
      expect_register(REG_MASKED + 4 * p, 0);
      expect_register(REG_LOST + 4 * p, 0);
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_register(REG_BASELINE + 4 * ch, 0);
    expect_register(REG_PIPELINE, PIPELINE_DEFAULT);

    // configure while off, then power up, which must restore all of it
    configure(pipeline_value(10, 2, 4, 2, 13), 3000, 20000, 150, 400, 40, 60, 128, 400, 2);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      saved_baseline[ch] = 64 * source.pedestal[ch];
      write_register(REG_BASELINE + 4 * ch, saved_baseline[ch]);
    end
    if (!ack_state)
      fail("clamps opened after a core reset with the request high");
    power_on_request();
    wait_clamps_open();
    $display("[%0d] clamps open %0d cycles after the request fell", cycle, last_on_cycles);
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_register(REG_BASELINE + 4 * ch, saved_baseline[ch]);
    sync_channels(0);
    pulse_train(cycle + 10, cycle + 600, 20, 40, 200, 3000);
    for (int i = 0; i < 4; i++)
      accept_once(30 + 50 * i);
    finish_traffic();
  endtask

  // Partition status read back to back through the save of a power-off.
  // The save copies the baselines, DROPPED and MASKED into the top, MASKED
  // last, and a read that it holds must return the value saved now, never
  // the one kept from the power-off before.

  // A window is in the count on the status pins within this many cycles of
  // its first sample, the margin that the save leaves after the window stop
  localparam int MASKED_COUNT_LAG = 28;
  localparam int SAVE_ROUNDS = 5;

  typedef struct {
    int address;
    int value;
    longint taken;
    longint shown;
  } save_read_t;

  // The model clears its masked windows as the clamps close, so keep them
  // from the last cycle before
  longint save_masked_start[PARTITIONS][$];

  // Partitions whose MASKED read a save has held
  bit save_held_masked[PARTITIONS];

  task automatic keep_masked_starts();
    while (!ack_state) begin
      for (int p = 0; p < PARTITIONS; p++)
        save_masked_start[p] = model.masked_start[p];
      @(tick);
    end
  endtask

  function automatic int kept_masked(int p, longint last);
    int n;
    n = 0;
    foreach (save_masked_start[p][i])
      if (save_masked_start[p][i] <= last)
        n++;
    return n;
  endfunction

  // Channel of partition p that takes no pulse in the last round
  function automatic int quiet_channel(int p);
    return p * CHANNELS_PER_PARTITION + CHANNELS_PER_PARTITION - 1;
  endfunction

  // Judge one read against the live value and the value saved now. MASKED
  // counts on from the count read before the request by the model's masked
  // windows, DROPPED stays 0 since every window is masked, and the
  // baseline of a quiet channel stays at 64 times its pedestal.
  function automatic void judge_save_read(int round, save_read_t r, longint ack, int base[PARTITIONS],
                                         int earlier_masked[PARTITIONS], int earlier_baseline[PARTITIONS]);
    string name;
    string kind;
    int p;
    int low;
    int high;
    int saved;
    int previous;
    if (r.address >= REG_BASELINE) begin
      p = (r.address - REG_BASELINE) / 4 / CHANNELS_PER_PARTITION;
      name = $sformatf("BASELINE %0d", (r.address - REG_BASELINE) / 4);
      kind = "baseline";
      low = (64 * source.pedestal[(r.address - REG_BASELINE) / 4]) & 'h7FFFF;
      high = low;
      saved = low;
      previous = earlier_baseline[p];
    end else if (r.address >= REG_MASKED) begin
      p = (r.address - REG_MASKED) / 4;
      name = $sformatf("MASKED %0d", p);
      kind = "count";
      low = base[p] + kept_masked(p, r.taken - MASKED_COUNT_LAG);
      high = base[p] + kept_masked(p, r.shown);
      saved = base[p] + epoch_masked[p];
      previous = earlier_masked[p];
    end else begin
      p = (r.address - REG_DROPPED) / 4;
      name = $sformatf("DROPPED %0d", p);
      kind = "count";
      low = 0;
      high = 0;
      saved = 0;
      previous = 0;
    end

    // expect the saved value once the clamps have closed, the live one before
    if (r.shown >= ack) begin
      if (r.value == saved)
        return;
      if (r.value == previous)
        fail($sformatf("save reads: power-off %0d: %s taken %0d cycles before power_off_ack rose and answered %0d after it with %0d, the %s saved at the power-off before, not %0d",
                       round, name, ack - r.taken, r.shown - ack, r.value, kind, saved));
      else
        fail($sformatf("save reads: power-off %0d: %s answered %0d cycles after power_off_ack rose with %0d, saved %0d",
                       round, name, r.shown - ack, r.value, saved));
      return;
    end
    if (r.value < low || r.value > high)
      fail($sformatf("save reads: power-off %0d: %s read live %0d cycles before power_off_ack rose with %0d, live value %0d to %0d",
                     round, name, ack - r.shown, r.value, low, high));
  endfunction

  // Raise the request and read the given addresses in turn, each
  // presented in the cycle after the response before, from 3 cycles after
  // the request until a whole pass has been answered after power_off_ack
  // rose. Then judge every read and read the saved values once more.
  task automatic reads_through_save(int round, int addresses[$], int base[PARTITIONS],
                                    int earlier_masked[PARTITIONS], int earlier_baseline[PARTITIONS],
                                    output int saved_masked[PARTITIONS], output int saved_baseline_read[PARTITIONS]);
    save_read_t reads[$];
    save_read_t r;
    longint requested;
    longint ack;
    int resp;
    int after;
    int held;
    int value;

    // read through the drain and the save
    raise_request();
    requested = cycle;
    $display("[%0d] power-off %0d requested, reading %0d addresses in turn", cycle, round, addresses.size());
    fork
      keep_masked_starts();
    join_none
    while (cycle < requested + 3)
      @(tick);
    after = 0;
    while (after < addresses.size()) begin
      r.address = addresses[reads.size() % addresses.size()];
      axil_read(r.address, r.value, resp, 1);
      if (resp != RESP_OKAY) begin
        fail($sformatf("save reads: power-off %0d: read of %03h answered %0d", round, r.address, resp));
        break;
      end
      r.taken = address_cycle;
      r.shown = response_shown;
      reads.push_back(r);
      if (ack_state)
        after++;
      if (cycle - requested > ACK_RISE_LIMIT + 400) begin
        fail("save reads: power_off_ack never rose");
        finish_run();
      end
    end
    wait_clamps_closed();
    ack = request_rise_cycle + last_off_cycles;

    // judge each read, and list those that the save held
    held = 0;
    foreach (reads[i]) begin
      judge_save_read(round, reads[i], ack, base, earlier_masked, earlier_baseline);
      if (reads[i].taken < ack && reads[i].shown >= ack) begin
        held++;
        if (reads[i].address >= REG_MASKED && reads[i].address < REG_MASKED + 4 * PARTITIONS)
          save_held_masked[(reads[i].address - REG_MASKED) / 4] = 1;
        $display("[%0d] power-off %0d: read of %03h taken %0d cycles before power_off_ack rose, answered %0d after it with %0d",
                 cycle, round, reads[i].address, ack - reads[i].taken, reads[i].shown - ack, reads[i].value);
      end
    end
    $display("[%0d] power-off %0d: %0d reads, power_off_ack rose %0d cycles after the request", cycle, round,
             reads.size(), last_off_cycles);
    if (held == 0)
      fail($sformatf("save reads: power-off %0d: no read taken before power_off_ack rose was answered after it", round));

    // Read the saved values while off. A saved value equal to the one
    // before would let a stale answer pass, so the stimulus must avoid it.
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(REG_DROPPED + 4 * p, value);
      read_dropped_total[p] += value;
      read_register(REG_MASKED + 4 * p, value);
      read_masked_total[p] += value;
      saved_masked[p] = base[p] + epoch_masked[p];
      if (value != saved_masked[p])
        fail($sformatf("save reads: power-off %0d: MASKED %0d read while off %0d, expected %0d (%0d before the request and %0d windows to the stop)",
                       round, p, value, saved_masked[p], base[p], epoch_masked[p]));
      read_register(REG_BASELINE + 4 * quiet_channel(p), saved_baseline_read[p]);
      $display("[%0d] power-off %0d: MASKED %0d saved %0d (%0d before the request and %0d windows to the stop), %0d at the power-off before",
               cycle, round, p, saved_masked[p], base[p], epoch_masked[p], earlier_masked[p]);
      if (saved_masked[p] == earlier_masked[p])
        fail($sformatf("save reads: power-off %0d: MASKED %0d saved %0d as at the power-off before, so a stale answer would pass",
                       round, p, saved_masked[p]));
      if (addresses.size() > PARTITIONS) begin
        if (saved_baseline_read[p] != 64 * source.pedestal[quiet_channel(p)])
          fail($sformatf("save reads: power-off %0d: BASELINE %0d read while off %0d, expected %0d", round,
                         quiet_channel(p), saved_baseline_read[p], 64 * source.pedestal[quiet_channel(p)]));
        if (saved_baseline_read[p] == earlier_baseline[p])
          fail($sformatf("save reads: power-off %0d: BASELINE %0d saved %0d as at the power-off before, so a stale answer would pass",
                         round, quiet_channel(p), saved_baseline_read[p]));
      end
    end
  endtask

  // Power-offs with pulses on every channel from the request on, sparse and
  // dense in turn, so that each saves a MASKED count far from the one
  // before. A power-up leaves about two masked windows a channel and the
  // core reset none, so the first round is sparse. The reads start one
  // partition later in each round, so that the save holds the MASKED read
  // of each partition in one round or another. The last round also reads
  // DROPPED and the baseline of a quiet channel of each partition, whose
  // pedestal rises while off.
  task automatic test_save_reads();
    int spacing_min[SAVE_ROUNDS];
    int spacing_max[SAVE_ROUNDS];
    int addresses[$];
    int base[PARTITIONS];
    int earlier_masked[PARTITIONS];
    int earlier_baseline[PARTITIONS];
    int saved_masked[PARTITIONS];
    int saved_baseline_read[PARTITIONS];
    logic [CHANNELS-1:0] quiet;
    watchdog = cycle + 30000;
    spacing_min = '{14, 2, 14, 2, 14};
    spacing_max = '{24, 5, 24, 5, 24};
    start_core();
    configure(pipeline_value(4, 1, 4, 2, 13), 3000, 20000, 150, 300, 40, 40, 128, 128, 0);
    ready_mode = READY_HIGH;
    for (int p = 0; p < PARTITIONS; p++) begin
      earlier_masked[p] = 0;
      earlier_baseline[p] = 0;
      save_held_masked[p] = 0;
    end

    for (int round = 1; round <= SAVE_ROUNDS; round++) begin
      // take the count of the power-up before
      wait_quiet();
      for (int p = 0; p < PARTITIONS; p++)
        read_register(REG_MASKED + 4 * p, base[p]);

      // choose MASKED alone, or in the last round each partition's three status kinds
      addresses.delete();
      quiet = '0;
      for (int p = 0; p < PARTITIONS; p++)
        if (round < SAVE_ROUNDS)
          addresses.push_back(REG_MASKED + 4 * ((p + round - 1) % PARTITIONS));
        else begin
          addresses.push_back(REG_MASKED + 4 * p);
          addresses.push_back(REG_DROPPED + 4 * p);
          addresses.push_back(REG_BASELINE + 4 * quiet_channel(p));
          quiet[quiet_channel(p)] = 1;
        end

      // pulse from the request on, so that every window is masked and none gives a record
      pulse_train_background(cycle + 2, cycle + 200, spacing_min[round - 1], spacing_max[round - 1], 300, 1500, quiet);
      reads_through_save(round, addresses, base, earlier_masked, earlier_baseline, saved_masked, saved_baseline_read);
      wait_background();
      earlier_masked = saved_masked;
      earlier_baseline = saved_baseline_read;

      // Raise the quiet channels while off, by less than their threshold,
      // so that their baseline moves away from the one just saved
      if (round == SAVE_ROUNDS - 1)
        for (int p = 0; p < PARTITIONS; p++)
          set_pedestal(quiet_channel(p), source.pedestal[quiet_channel(p)] + 12);
      power_on(1);
    end

    for (int p = 0; p < PARTITIONS; p++)
      if (!save_held_masked[p])
        fail($sformatf("save reads: no MASKED %0d read was held by a save", p));
    pulse_train(cycle + 10, cycle + 300, 20, 40, 300, 1500);
    finish_traffic();
  endtask

  // Set every bench variable, since netlist runs fill the others at random
  function automatic void clear_state();
    ts_known = 0;
    ts_offset = 0;
    valid_previous = 0;
    valid_rise_cycle = -1;
    valid_checks = 0;
    request_pin = 0;
    request_pin_rise = -1;
    clamp_open_cycle = -1;
    falls_due = 0;
    rises_due = 0;
    valid_falls = 0;
    valid_rises = 0;
    rate_cycles = 0;
    rate_valid = 0;
    pending_valid_cycle.delete();
    pending_valid_value.delete();
    scan_state = 0;
    scan_suspended = 0;
    core_low = 0;
    core_release = 0;
    axil_low_cycles = 0;
    request_state = 0;
    request_rise_cycle = 0;
    ack_state = 1;
    ack_late_reported = 0;
    power_up_start = 0;
    last_off_cycles = 0;
    last_on_cycles = 0;
    power_ups = 0;
    cut_windows = 0;
    last_power_event = 0;
    lost_by_room = 0;
    lost_by_copy = 0;
    lost_exempt = 0;
    lost_against_rule = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      epoch_masked[p] = 0;
      model_masked_total[p] = 0;
      read_dropped_total[p] = 0;
      read_masked_total[p] = 0;
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      saved_baseline[ch] = 0;
    ready_mode = READY_LOW;
    ready_percent = 50;
    stream_hold = 0;
    held_data = '0;
    held_last = 0;
    last_word_cycle = 0;
    stream_words = 0;
    accept_mode = ACCEPT_OFF;
    accept_remaining = 0;
    accept_age_min = WINDOW_AGE_MIN;
    accept_age_max = WINDOW_AGE_MAX;
    accept_alternate = 0;
    hold_time = '0;
    hold_fresh = 1;
    accept_count = 0;
    last_accept_cycle = -10;
    accept_present_cycle = 0;
    accept_wait_max = 0;
    accept_close = 0;
    previous_hit = '0;
    latency_max = 0;
    latency_count = 0;
    background_trains = 0;
    address_cycle = 0;
    response_cycle = 0;
    response_shown = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
  endfunction

  // Test selection
  initial begin
    int seed;
    model = new();
    history = new();
    records = new();
    readout = new(records);
    power = new();
    registers = new();
    source = new();
    rst_n = 0;
    axil_rst_n = 0;
    adc_sample = '0;
    accept_valid = 0;
    accept_timestamp = '0;
    readout_tready = 0;
    axil_awvalid = 0;
    axil_awaddr = '0;
    axil_wvalid = 0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1;
    axil_arvalid = 0;
    axil_araddr = '0;
    axil_rready = 1;
    power_off_request = 0;
    scan_enable = 0;
    scan_mode = 0;
    scan_in = '0;
    clear_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    readout.verbose = $test$plusargs("verbose");
    if ($test$plusargs("records"))
      records.log_enable = 2;
    void'($urandom(seed));
    $display("l0tp_tb: test %s, seed %0d, clk period %f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "accepts": test_accepts();
      "window_length": test_window_length();
      "power_off": test_power_off();
      // The sign-off bench takes twelve runs at most, so the reads through
      // the save follow the power cycles in one run
      "power_cycle": begin
        test_power_cycle();
        test_save_reads();
      end
      "amplitudes": test_amplitudes();
      "baseline_step": test_baseline_step();
      "full_rate": test_full_rate();
      "resets": test_resets();
      "registers": test_registers();
      "bist": test_bist();
      "late_accepts": test_late_accepts();
      "reset_while_off": test_reset_while_off();
      "save_reads": test_save_reads();
      "bist_fault": test_bist_fault();
      "timestamp_wrap": test_timestamp_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
