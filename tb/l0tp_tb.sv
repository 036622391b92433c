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
  localparam int SAVE_CYCLES = 16;
  localparam int DRAIN_LIMIT = 1024;

  // The quiet bound of 80 cycles counts from the synchronizer output, which
  // follows the request pin by up to 3 cycles
  localparam int QUIET_ACK_LIMIT = 83;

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
  bit primitive_running;
  bit valid_late_reported;
  longint valid_count;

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
  logic [47:0] hold_time;
  bit hold_fresh;
  int accept_count;
  longint last_accept_cycle;
  longint accept_present_cycle;
  longint accept_wait_max;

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

  function automatic longint ts_of(longint n);
    return n + ts_offset;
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
    primitive_running = 0;
    valid_late_reported = 0;
    apply_cycle.delete();
    apply_address.delete();
    apply_value.delete();
    stream_hold = 0;
    accept_count = 0;
    power_ups = 0;
    cut_windows = 0;
    drain_accepts.delete();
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

  function automatic void observe_reset();
    if (rst_n !== 1'b1) begin
      if (!core_low) begin
        core_low = 1;
        core_reset_model();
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
      epoch_masked[p] = model.masked_count[p];
      model_masked_total[p] += model.masked_count[p];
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
    if (core_low) begin
      ack_state = 1;
      return;
    end
    if (power_off_ack === 1'b1 && !ack_state) begin
      ack_state = 1;
      power.ack_rise.push_back(cycle);
      if (!request_state)
        fail("power_off_ack rose without a power-off request");
      last_off_cycles = cycle - request_rise_cycle;
      check_drain_accepts();
      partitions_off();
    end else if (power_off_ack === 1'b0 && ack_state) begin
      ack_state = 0;
      power.ack_fall.push_back(cycle);
      if (request_state)
        fail("power_off_ack fell while the request is high");
      last_on_cycles = cycle - power_up_start;
      power_ups++;
      records.tolerate(ts_of(power_up_start) - 8, ts_of(cycle) + 8);
    end else if (power_off_ack !== 1'b0 && power_off_ack !== 1'b1)
      fail("power_off_ack unknown");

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

  function automatic void check_primitive();
    logic [SECTORS-1:0] low;
    logic [SECTORS-1:0] high;
    logic [CHANNELS-1:0] hit;
    longint zero_cycle;
    if (core_low)
      return;
    if (primitive_valid === 1'b1) begin
      if (!primitive_running) begin
        primitive_running = 1;
        if (cycle > core_release + 3 + 32)
          fail($sformatf("primitive_valid first 1 at %0d cycles after reset", cycle - core_release));
      end
      valid_count++;

      // learn the time base once the timestamp covers cycles after reset
      if (!ts_known) begin
        if (cycle >= core_release + 32) begin
          ts_offset = longint'(primitive_timestamp) - (cycle - PRIMITIVE_LATENCY);
          ts_known = 1;
          zero_cycle = -ts_offset;
          if (zero_cycle < core_release || zero_cycle > core_release + 5)
            fail($sformatf("timestamp 0 in cycle %0d, core reset released in cycle %0d", zero_cycle, core_release));
        end
      end else if (primitive_timestamp !== 48'(ts_of(cycle - PRIMITIVE_LATENCY)))
        fail($sformatf("primitive_timestamp: expected %0d, seen %0d", ts_of(cycle - PRIMITIVE_LATENCY), primitive_timestamp));

      model.predict(cycle, low, high, hit);
      if (primitive_low !== low || primitive_high !== high || primitive_hit !== hit)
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
    end else begin
      model.predict(cycle, low, high, hit);
      if (primitive_low !== low || primitive_high !== high || primitive_hit !== hit)
        bench_log::mismatch(cycle, $sformatf("primitive while not valid: expected low %04h high %04h hit %08h, seen low %04h high %04h hit %08h",
                                            low, high, hit, primitive_low, primitive_high, primitive_hit), 1);
      if (primitive_running)
        fail("primitive_valid fell");
      else if (cycle > core_release + 3 + 32 && !valid_late_reported) begin
        valid_late_reported = 1;
        fail("primitive_valid not 1 within 32 cycles of the core reset");
      end
    end
  endfunction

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
      rows = power.rows_written(longint'(w.accept_time) - ts_offset, w.accept_cycle);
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
    if (core_low) begin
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
      w.data_known[p] = ts_known && history.words(p, longint'(t) - ts_offset, w.data[p]);
    deferred.push_back(w);
    if (request_state && !ack_state)
      drain_accepts.push_back(cycle);
    accept_count++;
    last_accept_cycle = cycle;
    if (cycle - accept_present_cycle > accept_wait_max)
      accept_wait_max = cycle - accept_present_cycle;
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
      t = 48'(ts_of(cycle) - $urandom_range(int'(accept_age_max - accept_age_min)) - accept_age_min);
    end
    accept_valid = present;
    accept_timestamp = t;
    if (present && accept_ready === 1'b1 && !core_low)
      accept_taken(t);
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

    for (int p = 0; p < PARTITIONS; p++)
      mask[p] = request_state && cycle >= request_rise_cycle + 4;
    model.step(cycle, value, mask);
    while (model.finished.size() > 0) begin
      w = model.finished.pop_front();
      records.add(block_model::record(w, ts_offset), w.start);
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

  // Bench tasks
  longint address_cycle;
  longint response_cycle;
  longint response_shown;
  longint reset_assert_cycle;
  longint reset_release_cycle;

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
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      axil_edge();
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
      taken = axil_arready === 1'b1;
      axil_edge();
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

  // Send random pulses on every channel from cycle first to last
  task automatic pulse_train(longint first, longint last, int spacing_min, int spacing_max, int amplitude_min,
                             int amplitude_max);
    longint next[CHANNELS];
    for (int ch = 0; ch < CHANNELS; ch++)
      next[ch] = first + $urandom_range(spacing_max);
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
                                        int amplitude_min, int amplitude_max);
    background_trains++;
    fork
      begin
        pulse_train(first, last, spacing_min, spacing_max, amplitude_min, amplitude_max);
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

  function automatic void raise_request();
    power_off_request = 1;
    request_state = 1;
    request_rise_cycle = cycle;
    power.request_rise.push_back(cycle);
    ack_late_reported = 0;
    drain_accepts.delete();
  endfunction

  task automatic power_off(bit drain_cut);
    if (drain_cut) begin
      finalize_deferred(1);
      foreach (readout.windows[i])
        for (int p = 0; p < PARTITIONS; p++)
          readout.windows[i].allowed[p] |= ALLOW_ABSENT;
      cut_windows += readout.windows.size();
    end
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
        busy |= source.pulses[ch].size() > 0 || (model.channel[ch].active && cycle <= model.channel[ch].busy_end + 64);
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
    longint valid_start;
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
    valid_start = valid_count;
    latency_max = 0;
    latency_count = 0;
    $display("[%0d] spill starts", cycle);
    pulse_train(cycle + 10, cycle + 8000, 17, 30, 100, 3800);
    spill_end = cycle;
    accept_mode = ACCEPT_OFF;
    rate = 1000.0 * real'(valid_count - valid_start) / (real'(spill_end - spill_start) * period_ns);
    $display("[%0d] spill ends, %0d accepts", cycle, accept_count);
    finish_traffic();
    $display("FIGURE primitive_rate_mhz %.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_count == 0)
      fail("no window reached the primitives");
  endtask

  task automatic test_accepts();
    int taken;
    longint ages[$];
    watchdog = 30000;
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
    finish_traffic();
  endtask

  task automatic test_power_off();
    int value;
    watchdog = 40000;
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
  endtask

  task automatic test_power_cycle();
    int ages[$];
    watchdog = 30000;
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
    finish_traffic();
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

  // Check the response of an access cut by a core reset, and return whether it took effect
  function automatic bit core_cut_response(int offset, int resp);
    string where;
    where = $sformatf("access cut by the core reset at offset %0d (address cycle %0d, response shown %0d, reset %0d to %0d)",
                      offset, address_cycle, response_shown, reset_assert_cycle, reset_release_cycle);
    if (resp < 0)
      return 0;
    if (response_shown <= reset_assert_cycle) begin
      if (resp != RESP_OKAY)
        fail($sformatf("%s answered %0d before the reset", where, resp));
      return 0;
    end
    if (address_cycle < reset_release_cycle) begin
      if (resp != RESP_SLVERR)
        fail($sformatf("%s answered %0d, SLVERR expected", where, resp));
      return 0;
    end
    return resp == RESP_OKAY;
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

  task automatic test_resets();
    int resp;
    int value;
    int old_value;
    int new_value;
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

    // reset the core alone in mid-traffic
    for (int offset = 0; offset < 10; offset++) begin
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
      interrupted_access(offset % 2 == 0, REG_PIPELINE, new_value, offset, 1, 0, value, resp);
      landed = core_cut_response(offset, resp);
      source.clear_pulses();
      after_core_reset();
      expect_register(REG_PIPELINE, landed && offset % 2 == 0 ? new_value : PIPELINE_DEFAULT);
      if (landed && offset % 2 == 0) begin
        registers.value[REG_PIPELINE] = new_value;
        schedule_apply(REG_PIPELINE, new_value);
      end
      wait_background();
      cycles(20);
    end
    $display("[%0d] core resets done", cycle);

    // reset both together
    for (int offset = 0; offset < 4; offset++) begin
      interrupted_access(1, REG_CHANNEL, channel_value(30, 100, 1), offset, 1, 1, value, resp);
      after_core_reset();
      expect_register(REG_CHANNEL, CHANNEL_DEFAULT);
    end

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

    wait_clamps_open();
    cycles(100);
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

  task automatic test_bist();
    int value;
    int waited;
    longint started;
    bit running_seen;
    watchdog = 20000;
    start_core();

    // Copy and read out windows first, so that every SRAM output register
    // holds data rather than its start-up value when the test begins
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, 100 + 7 * ch);
    ready_mode = READY_HIGH;
    cycles(100);
    for (int i = 0; i < 2; i++) begin
      accept_once(20 + 30 * i);
      cycles(10);
    end
    wait_quiet();

    // run the test with the readout held
    ready_mode = READY_LOW;
    started = cycle;
    write_register(REG_BIST_CONTROL, 1);
    running_seen = 0;
    waited = 0;
    do begin
      read_register(REG_BIST_STATUS, value);
      running_seen |= value[1];
      waited++;
    end while (!value[0] && cycle - started < 7000);
    $display("[%0d] BIST status %08h after %0d cycles", cycle, value, cycle - started);
    if (!value[0])
      fail("BIST not done within 6,000 cycles");
    if (value[23:2] != 0)
      fail($sformatf("BIST failures %06h", value[23:2]));
    if (!running_seen && cycle - started > 20)
      fail("BIST running bit never seen");
    if (cycle - started > 6000 + 20)
      fail($sformatf("BIST took %0d cycles", cycle - started));

    // reset the core, then send windows through every memory
    start_core();
    expect_register(REG_BIST_STATUS, 0);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_pedestal(ch, 100 + 7 * ch);
    ready_mode = READY_HIGH;
    cycles(100);
    for (int i = 0; i < 6; i++) begin
      accept_once(20 + 30 * i);
      cycles(10);
    end
    finish_traffic();
  endtask

  // Set every bench variable, since netlist runs fill the others at random
  function automatic void clear_state();
    ts_known = 0;
    ts_offset = 0;
    primitive_running = 0;
    valid_late_reported = 0;
    valid_count = 0;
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
    hold_time = '0;
    hold_fresh = 1;
    accept_count = 0;
    last_accept_cycle = -10;
    accept_present_cycle = 0;
    accept_wait_max = 0;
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
      "power_cycle": test_power_cycle();
      "amplitudes": test_amplitudes();
      "baseline_step": test_baseline_step();
      "full_rate": test_full_rate();
      "resets": test_resets();
      "registers": test_registers();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
