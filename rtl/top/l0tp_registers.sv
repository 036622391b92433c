// Register file

module l0tp_registers
  import l0tp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_enable,

  // requests from the register interface, the flag inverted and synchronized
  input  logic                                  request_idle,
  input  logic                                  request_write,
  input  logic [11:0]                           request_address,
  input  logic [31:0]                           request_data,
  input  logic [3:0]                            request_strobe,
  output logic                                  response_valid,
  output logic [31:0]                           response_data,
  output logic                                  response_error,
  output logic                                  core_running,

  // block state
  input  logic [TIMESTAMP_BITS-1:0]             timestamp,
  input  logic [2:0]                            sequencer_state,
  input  logic                                  power_off_ack,
  input  logic [PARTITIONS-1:0]                 partition_on,
  input  logic [PARTITIONS-1:0]                 partition_active,
  input  logic [31:0]                           accept_count,

  // power sequencer
  input  logic                                  window_stop,
  input  logic                                  save_valid,
  input  logic [3:0]                            save_address,
  input  logic                                  restore_valid,
  input  logic [6:0]                            restore_address,
  output logic                                  restore_ready,

  // sector thresholds
  output logic [SECTOR_BITS-1:0]                threshold_low,
  output logic [SECTOR_BITS-1:0]                threshold_high,

  // partition configuration and status buses
  output logic [PARTITIONS-1:0]                 config_valid,
  output logic [7:0]                            config_address,
  output logic [PARTITIONS*32-1:0]              config_data,
  output logic [3:0]                            status_address,
  input  logic [PARTITIONS*32-1:0]              status_data,

  // memory BIST
  output logic                                  bist_start,
  input  logic [PARTITIONS-1:0]                 partition_bist_done,
  input  logic [PARTITIONS*PARTITION_SRAMS-1:0] partition_bist_fail,
  input  logic                                  readout_bist_done,
  input  logic [TOP_SRAMS-1:0]                  readout_bist_fail
);

  // Requests come from the register interface on axil_clk. Taking them into
  // clk flops first keeps the decode and its wide fanout inside one clk
  // cycle, since the two clocks are timed as related. The request is held
  // from before its flag rises, and the flag arrives through a synchronizer.
  logic        request_armed;
  logic        request_valid_q;
  logic        request_write_q;
  logic [11:0] request_address_q;
  logic [31:0] request_data_q;
  logic [3:0]  request_strobe_q;

  // After a core reset take a request only once its flag has been seen low,
  // so that a request the interface is still withdrawing is not done again.
  // The synchronizer resets to a flag that is still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
      request_write_q <= 1'b0;
      request_address_q <= '0;
      request_data_q <= '0;
      request_strobe_q <= '0;
    end else begin
      request_armed <= request_armed || request_idle;
      request_write_q <= request_write;
      request_address_q <= request_address;
      request_data_q <= request_data;
      request_strobe_q <= request_strobe;
    end
  end

  assign request_valid_q = request_armed && !request_idle;

  localparam logic [31:0] ID = 32'h4C30_5450;

  localparam int PIPELINE_BITS = 16;
  localparam int CHANNEL_SETTING_BITS = SAMPLE_BITS + GAIN_BITS + 1;
  localparam int CONFIG_BITS = CHANNEL_SETTING_BITS;
  localparam int SHAPE_WORDS = 2 * SHAPE_ENTRIES;
  localparam int OCCUPANCY_BITS = 9;

  localparam logic [PIPELINE_BITS-1:0]        PIPELINE_DEFAULT = 16'h8A1C;
  localparam logic [SECTOR_BITS-1:0]          THRESHOLD_DEFAULT = 20'hF_FFFF;
  localparam logic [CHANNEL_SETTING_BITS-1:0] CHANNEL_DEFAULT = 23'h08_0FFF;

  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h004;
  localparam logic [11:0] ADDRESS_TIMESTAMP_LOW  = 12'h008;
  localparam logic [11:0] ADDRESS_TIMESTAMP_HIGH = 12'h00C;
  localparam logic [11:0] ADDRESS_PIPELINE       = 12'h010;
  localparam logic [11:0] ADDRESS_THRESHOLD_LOW  = 12'h014;
  localparam logic [11:0] ADDRESS_THRESHOLD_HIGH = 12'h018;
  localparam logic [11:0] ADDRESS_BIST_CONTROL   = 12'h020;
  localparam logic [11:0] ADDRESS_BIST_STATUS    = 12'h024;
  localparam logic [11:0] ADDRESS_ACCEPTS        = 12'h028;

  localparam logic [2:0] STATE_DRAINING = 3'd1;
  localparam logic [2:0] STATE_SAVING   = 3'd2;

  localparam logic [1:0] GROUP_NONE     = 2'd0;
  localparam logic [1:0] GROUP_SETTING  = 2'd1;
  localparam logic [1:0] GROUP_PIPELINE = 2'd2;
  localparam logic [1:0] GROUP_SHAPE    = 2'd3;

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic config_mapped(logic [6:0] config_word);
    case (config_word[6:3])
      4'h0, 4'h2: return int'(config_word[2:0]) < CHANNELS_PER_PARTITION;
      4'h1: return config_word[2:0] == 3'd0;
      4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // master copy and saved partition status
  logic [PIPELINE_BITS-1:0]                        pipeline;
  logic [CHANNELS-1:0][CHANNEL_SETTING_BITS-1:0]   channel_setting;
  logic [SHAPE_WORDS-1:0][SHAPE_BITS-1:0]          shape;
  logic [CHANNELS-1:0][BASELINE_BITS-1:0]          baseline;
  logic [PARTITIONS-1:0][31:0]                     dropped_saved;
  logic [PARTITIONS-1:0][31:0]                     masked_saved;
  logic [PARTITIONS-1:0][31:0]                     lost;
  logic [TIMESTAMP_BITS-33:0]                      timestamp_high_held;
  logic                                            bist_started;
  logic [CHANNELS-1:0]                             baseline_kept;

  // request decode, registered before use
  logic [11:0] address;
  logic        aligned;
  logic [4:0]  channel_number;
  logic [2:0]  channel_in_partition;
  logic [1:0]  partition_of_address;
  logic        decoded;
  logic [2:0]  request_channel;
  logic [1:0]  request_partition;
  logic [6:0]  request_config_address;
  logic        is_id;
  logic        is_status;
  logic        is_timestamp_low;
  logic        is_timestamp_high;
  logic        is_pipeline;
  logic        is_threshold_low;
  logic        is_threshold_high;
  logic        is_bist_control;
  logic        is_bist_status;
  logic        is_accepts;
  logic        is_dropped;
  logic        is_masked;
  logic        is_lost;
  logic        is_channel;
  logic        is_shape;
  logic        is_baseline;
  logic        mapped;

  // clock gates
  logic        response_load;
  logic        response_clock;
  logic        timestamp_high_load;
  logic        timestamp_high_clock;
  logic        pipeline_load;
  logic        pipeline_clock;
  logic        threshold_low_load;
  logic        threshold_low_clock;
  logic        threshold_high_load;
  logic        threshold_high_clock;
  logic        dropped_load;
  logic        dropped_clock;
  logic        masked_load;
  logic        masked_clock;
  logic        lost_load;
  logic        lost_clock;
  logic        forward_load;
  logic        forward_clock;
  logic        lookup_load;
  logic        lookup_clock;
  logic        entry_load;
  logic        entry_clock;
  logic        config_word_clock;
  logic        status_request_load;
  logic        status_address_load;
  logic        status_request_clock;
  logic        status_issued_clock;
  logic        status_sent_load;
  logic        status_sent_clock;
  logic        status_last_load;
  logic        status_last_clock;
  logic        baseline_kept_load;
  logic        baseline_kept_clock;

  // request flow
  logic        request_busy;
  logic        request_new;
  logic        write_now;
  logic        read_new;
  logic        status_kind;
  logic        status_live;
  logic        status_saving;
  logic        status_wait;
  logic        lookup_kind;
  logic        status_read_now;
  logic        lookup_read_now;
  logic        local_read_now;
  logic [31:0] local_read_data;
  logic        bist_all_done;
  logic        power_off_write;
  logic [PARTITIONS-1:0]                 partition_bist_done_q;
  logic [PARTITIONS*PARTITION_SRAMS-1:0] partition_bist_fail_q;

  // configuration path
  logic                                  forward_pending;
  logic [6:0]                            forward_address;
  logic [PARTITIONS-1:0]                 forward_partitions;
  logic [6:0]                            lookup_address;
  logic [PARTITIONS-1:0]                 lookup_partitions;
  logic                                  lookup_config;
  logic                                  lookup_read;
  logic [1:0]                            lookup_group;
  logic [PARTITIONS-1:0][CONFIG_BITS-1:0] lookup_setting;
  logic [SHAPE_BITS-1:0]                 lookup_shape;
  logic [6:0]                            entry_address;
  logic [PARTITIONS-1:0]                 entry_partitions;
  logic                                  entry_config;
  logic                                  entry_read;
  logic [1:0]                            entry_group;
  logic [PARTITIONS-1:0][CONFIG_BITS-1:0] entry_setting;
  logic [SHAPE_BITS-1:0]                 entry_shape;
  logic [PARTITIONS-1:0][CONFIG_BITS-1:0] lookup_data;
  logic [6:0]                            config_word_address;
  logic [PARTITIONS-1:0][CONFIG_BITS-1:0] config_word;

  // status path
  logic [PARTITIONS-1:0][31:0] status_word;
  logic [PARTITIONS-1:0][32:0] lost_sum;
  logic                        status_save_issued;
  logic                        status_read_issued;
  logic [3:0]                  status_address_issued;
  logic                        status_save_sent;
  logic                        status_read_sent;
  logic [3:0]                  status_address_sent;
  logic                        status_save_returned;
  logic                        status_read_returned;
  logic                        status_save_last;
  logic                        status_read_last;
  logic [3:0]                  status_address_last;
  logic [3:0]                  read_status_address;

  // Out of reset from the cycle after the core reset ends. The register
  // interface takes it through a synchronizer into its own domain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // The address is decoded into flops, so the read multiplexers and the
  // write enables start from one-hot selects. The address itself stays
  // stable while the request is held.
  assign address = request_address_q;
  assign aligned = address[1:0] == 2'b00;
  assign channel_number = address[6:2];
  assign channel_in_partition = 3'(int'(channel_number) % CHANNELS_PER_PARTITION);

  always_comb begin
    partition_of_address = address[3:2];
    if (address[11:7] == 5'b00010 || address[11:7] == 5'b00110) begin
      partition_of_address = 2'(int'(channel_number) / CHANNELS_PER_PARTITION);
    end else if (address[11:8] == 4'h2) begin
      partition_of_address = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded <= 1'b0;
      request_channel <= '0;
      request_partition <= '0;
      is_id <= 1'b0;
      is_status <= 1'b0;
      is_timestamp_low <= 1'b0;
      is_timestamp_high <= 1'b0;
      is_pipeline <= 1'b0;
      is_threshold_low <= 1'b0;
      is_threshold_high <= 1'b0;
      is_bist_control <= 1'b0;
      is_bist_status <= 1'b0;
      is_accepts <= 1'b0;
      is_dropped <= 1'b0;
      is_masked <= 1'b0;
      is_lost <= 1'b0;
      is_channel <= 1'b0;
      is_shape <= 1'b0;
      is_baseline <= 1'b0;
    end else begin
      decoded <= request_valid_q;
      request_channel <= channel_in_partition;
      request_partition <= partition_of_address;
      is_id <= address == ADDRESS_ID;
      is_status <= address == ADDRESS_STATUS;
      is_timestamp_low <= address == ADDRESS_TIMESTAMP_LOW;
      is_timestamp_high <= address == ADDRESS_TIMESTAMP_HIGH;
      is_pipeline <= address == ADDRESS_PIPELINE;
      is_threshold_low <= address == ADDRESS_THRESHOLD_LOW;
      is_threshold_high <= address == ADDRESS_THRESHOLD_HIGH;
      is_bist_control <= address == ADDRESS_BIST_CONTROL;
      is_bist_status <= address == ADDRESS_BIST_STATUS;
      is_accepts <= address == ADDRESS_ACCEPTS;
      is_dropped <= address[11:4] == 8'h04 && aligned && int'(address[3:2]) < PARTITIONS;
      is_masked <= address[11:4] == 8'h05 && aligned && int'(address[3:2]) < PARTITIONS;
      is_lost <= address[11:4] == 8'h06 && aligned && int'(address[3:2]) < PARTITIONS;
      is_channel <= address[11:7] == 5'b00010 && aligned && int'(channel_number) < CHANNELS;
      is_shape <= address[11:8] == 4'h2 && aligned;
      is_baseline <= address[11:7] == 5'b00110 && aligned && int'(channel_number) < CHANNELS;
    end
  end

  assign mapped = is_id || is_status || is_timestamp_low || is_timestamp_high || is_pipeline
               || is_threshold_low || is_threshold_high || is_bist_control || is_bist_status
               || is_accepts || is_dropped || is_masked || is_lost || is_channel || is_shape
               || is_baseline;

  // map registers to bus addresses
  always_comb begin
    request_config_address = 7'(CFG_PIPELINE);
    if (is_channel) begin
      request_config_address = 7'(CFG_CHANNEL) | 7'(request_channel);
    end else if (is_baseline) begin
      request_config_address = 7'(CFG_BASELINE) | 7'(request_channel);
    end else if (is_shape) begin
      request_config_address = {address[7], !address[7], address[6:2]};
    end
  end

  // sort the request
  assign request_new = request_valid_q && decoded && !response_valid && !request_busy;
  assign write_now = request_new && request_write_q && !forward_pending;
  assign read_new = request_new && !request_write_q;

  // Partition status is read over the bus while the clamps are open and
  // from the saved copy otherwise. It waits while the sequencer saves it,
  // until the last saved word has loaded, four cycles after its address.
  assign status_kind = is_baseline || is_dropped || is_masked;
  assign status_live = status_kind && partition_on[request_partition];
  assign status_saving = save_valid || status_save_issued || status_save_sent || status_save_returned
                      || status_save_last;
  assign status_wait = status_kind && status_saving;
  assign lookup_kind = is_channel || is_shape || (is_baseline && !status_live);
  assign status_read_now = read_new && status_live && !status_saving;
  assign lookup_read_now = read_new && lookup_kind && !status_wait && !forward_pending && !window_stop;
  assign local_read_now = read_new && !lookup_kind && !status_live && !status_wait;

  // capture the BIST results behind the clamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_bist_done_q <= '0;
      partition_bist_fail_q <= '0;
    end else begin
      partition_bist_done_q <= partition_bist_done;
      partition_bist_fail_q <= partition_bist_fail;
    end
  end

  assign bist_all_done = (&partition_bist_done_q) && readout_bist_done;

  // Select local read data. The selects are one-hot, so the words are
  // merged by an OR rather than a chain of priorities.
  always_comb begin
    local_read_data = ({32{is_id}} & ID)
                    | ({32{is_status}} & 32'({power_off_ack, ~|partition_on, sequencer_state}))
                    | ({32{is_timestamp_low}} & timestamp[31:0])
                    | ({32{is_timestamp_high}} & 32'(timestamp_high_held))
                    | ({32{is_pipeline}} & 32'(pipeline))
                    | ({32{is_threshold_low}} & 32'(threshold_low))
                    | ({32{is_threshold_high}} & 32'(threshold_high))
                    | ({32{is_bist_status}} & 32'({readout_bist_fail, partition_bist_fail_q,
                                                   bist_started && !bist_all_done, bist_all_done}))
                    | ({32{is_accepts}} & accept_count)
                    | ({32{is_dropped}} & dropped_saved[request_partition])
                    | ({32{is_masked}} & masked_saved[request_partition])
                    | ({32{is_lost}} & lost[request_partition]);
  end

  // answer requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      request_busy <= 1'b0;
    end else begin
      if (response_valid && !request_valid_q) begin
        response_valid <= 1'b0;
      end

      if (write_now || local_read_now) begin
        response_valid <= 1'b1;
      end

      if (lookup_read_now || status_read_now) begin
        request_busy <= 1'b1;
      end
      if (entry_read || status_read_last) begin
        response_valid <= 1'b1;
        request_busy <= 1'b0;
      end
    end
  end

  // Hold the response, loaded only when a request is answered
  assign response_load = write_now || local_read_now || entry_read || status_read_last;

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  // The response has no reset and its gate stays closed during the core
  // reset, so the register interface may still take a response that it
  // saw before the reset reached it.
  l0tp_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (status_read_last) begin
      response_error <= 1'b0;
      response_data <= is_baseline ? 32'(status_word[request_partition][BASELINE_BITS-1:0]) : status_word[request_partition];
    end else if (entry_read) begin
      response_error <= 1'b0;
      response_data <= 32'(lookup_data[request_partition]);
    end else begin
      response_error <= !mapped;
      response_data <= write_now ? '0 : local_read_data;
    end
  end

  // Hold the upper timestamp, loaded only by a read of the lower half
  assign timestamp_high_load = local_read_now && is_timestamp_low;

  l0tp_clock_gate u_timestamp_high_gate (
    .clk         (clk),
    .enable      (timestamp_high_load),
    .test_enable (clock_force),
    .gated_clock (timestamp_high_clock)
  );

  always_ff @(posedge timestamp_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_high_held <= '0;
    end else begin
      timestamp_high_held <= timestamp[TIMESTAMP_BITS-1:32];
    end
  end

  // Every word of the master copy sits behind its own clock gate, because
  // it changes only on a register write or a status save at power-off. A
  // write in the same cycle as a save wins, as it did with load enables.
  // Words with a non-zero reset value also open their gates during reset.
  // A reset held from time zero gives the simulator no edge, so these
  // flops would otherwise keep their initial zeros.
  assign pipeline_load = (write_now && is_pipeline) || !rst_n;

  l0tp_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_load),
    .test_enable (clock_force),
    .gated_clock (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      pipeline <= PIPELINE_DEFAULT;
    end else begin
      pipeline <= PIPELINE_BITS'(merge(32'(pipeline), request_data_q, request_strobe_q));
    end
  end

  // thresholds, written only from the register interface
  assign threshold_low_load = (write_now && is_threshold_low) || !rst_n;
  assign threshold_high_load = (write_now && is_threshold_high) || !rst_n;

  l0tp_clock_gate u_threshold_low_gate (
    .clk         (clk),
    .enable      (threshold_low_load),
    .test_enable (clock_force),
    .gated_clock (threshold_low_clock)
  );

  l0tp_clock_gate u_threshold_high_gate (
    .clk         (clk),
    .enable      (threshold_high_load),
    .test_enable (clock_force),
    .gated_clock (threshold_high_clock)
  );

  always_ff @(posedge threshold_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold_low <= THRESHOLD_DEFAULT;
    end else begin
      threshold_low <= SECTOR_BITS'(merge(32'(threshold_low), request_data_q, request_strobe_q));
    end
  end

  always_ff @(posedge threshold_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold_high <= THRESHOLD_DEFAULT;
    end else begin
      threshold_high <= SECTOR_BITS'(merge(32'(threshold_high), request_data_q, request_strobe_q));
    end
  end

  // A BASELINE write from the start of the drain until the partition
  // resets sets the value restored at power-up, so the save leaves that
  // channel alone. The flags clear in the restore sweep.
  assign power_off_write = sequencer_state == STATE_DRAINING || sequencer_state == STATE_SAVING;
  assign baseline_kept_load = (write_now && is_baseline && power_off_write) || restore_valid;

  l0tp_clock_gate u_baseline_kept_gate (
    .clk         (clk),
    .enable      (baseline_kept_load),
    .test_enable (clock_force),
    .gated_clock (baseline_kept_clock)
  );

  always_ff @(posedge baseline_kept_clock or negedge rst_n) begin
    if (!rst_n) begin
      baseline_kept <= '0;
    end else if (restore_valid) begin
      baseline_kept <= '0;
    end else begin
      baseline_kept <= baseline_kept | (CHANNELS'(1) << channel_number);
    end
  end

  // channel settings and baselines, one gate for each
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    localparam int PARTITION = ch / CHANNELS_PER_PARTITION;
    localparam logic [3:0] STATUS_ADDRESS = 4'(STATUS_BASELINE + ch % CHANNELS_PER_PARTITION);

    logic                            setting_load;
    logic                            setting_clock;
    logic [CHANNEL_SETTING_BITS-1:0] setting_value;
    logic                            baseline_write;
    logic                            baseline_save;
    logic                            baseline_load;
    logic                            baseline_clock;
    logic [BASELINE_BITS-1:0]        baseline_value;

    assign setting_load = (write_now && is_channel && channel_number == 5'(ch)) || !rst_n;

    l0tp_clock_gate u_setting_gate (
      .clk         (clk),
      .enable      (setting_load),
      .test_enable (clock_force),
      .gated_clock (setting_clock)
    );

    always_ff @(posedge setting_clock or negedge rst_n) begin
      if (!rst_n) begin
        setting_value <= CHANNEL_DEFAULT;
      end else begin
        setting_value <= CHANNEL_SETTING_BITS'(merge(32'(setting_value), request_data_q, request_strobe_q));
      end
    end

    assign channel_setting[ch] = setting_value;

    // Hold the baseline, written from the register interface or saved
    assign baseline_write = write_now && is_baseline && channel_number == 5'(ch);
    assign baseline_save = status_save_last && status_address_last == STATUS_ADDRESS && !baseline_kept[ch];
    assign baseline_load = baseline_write || baseline_save;

    l0tp_clock_gate u_baseline_gate (
      .clk         (clk),
      .enable      (baseline_load),
      .test_enable (clock_force),
      .gated_clock (baseline_clock)
    );

    always_ff @(posedge baseline_clock or negedge rst_n) begin
      if (!rst_n) begin
        baseline_value <= '0;
      end else if (baseline_write) begin
        baseline_value <= BASELINE_BITS'(merge(32'(baseline_value), request_data_q, request_strobe_q));
      end else begin
        baseline_value <= status_word[PARTITION][BASELINE_BITS-1:0];
      end
    end

    assign baseline[ch] = baseline_value;
  end

  // shape tables, one gate for each word
  for (genvar i = 0; i < SHAPE_WORDS; i++) begin : g_shape
    logic                  shape_load;
    logic                  shape_clock;
    logic [SHAPE_BITS-1:0] shape_value;

    assign shape_load = write_now && is_shape && address[7:2] == 6'(i);

    l0tp_clock_gate u_shape_gate (
      .clk         (clk),
      .enable      (shape_load),
      .test_enable (clock_force),
      .gated_clock (shape_clock)
    );

    always_ff @(posedge shape_clock or negedge rst_n) begin
      if (!rst_n) begin
        shape_value <= '0;
      end else begin
        shape_value <= SHAPE_BITS'(merge(32'(shape_value), request_data_q, request_strobe_q));
      end
    end

    assign shape[i] = shape_value;
  end

  // Hold the saved status, loaded only at its step of the save sweep
  assign dropped_load = status_save_last && status_address_last == STATUS_DROPPED;
  assign masked_load = status_save_last && status_address_last == STATUS_MASKED;
  assign lost_load = status_save_last && status_address_last == STATUS_OCCUPANCY;

  l0tp_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_load),
    .test_enable (clock_force),
    .gated_clock (dropped_clock)
  );

  l0tp_clock_gate u_masked_gate (
    .clk         (clk),
    .enable      (masked_load),
    .test_enable (clock_force),
    .gated_clock (masked_clock)
  );

  l0tp_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_load),
    .test_enable (clock_force),
    .gated_clock (lost_clock)
  );

  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped_saved <= '0;
    end else begin
      dropped_saved <= status_word;
    end
  end

  always_ff @(posedge masked_clock or negedge rst_n) begin
    if (!rst_n) begin
      masked_saved <= '0;
    end else begin
      masked_saved <= status_word;
    end
  end

  always_ff @(posedge lost_clock or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        lost[p] <= lost_sum[p][32] ? '1 : lost_sum[p][31:0];
      end
    end
  end

  // add occupancy into LOST
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lost
    assign lost_sum[p] = {1'b0, lost[p]} + 33'(status_word[p][OCCUPANCY_BITS-1:0]);
  end

  // start BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_started <= 1'b0;
    end else begin
      bist_start <= write_now && is_bist_control && request_strobe_q[0] && request_data_q[0];
      if (bist_start) begin
        bist_started <= 1'b1;
      end
    end
  end

  // Look up the master copy in two steps: the entry inside each address
  // group first, then the group. Shapes are shared by all partitions.
  always_comb begin
    lookup_group = GROUP_NONE;
    case (lookup_address[6:3])
      4'h0, 4'h2: begin
        if (int'(lookup_address[2:0]) < CHANNELS_PER_PARTITION) begin
          lookup_group = GROUP_SETTING;
        end
      end
      4'h1: begin
        if (lookup_address[2:0] == 3'd0) begin
          lookup_group = GROUP_PIPELINE;
        end
      end
      4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB: begin
        lookup_group = GROUP_SHAPE;
      end
      default: begin
        lookup_group = GROUP_NONE;
      end
    endcase
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      lookup_setting[p] = '0;
      for (int c = 0; c < CHANNELS_PER_PARTITION; c++) begin
        if (int'(lookup_address[2:0]) == c) begin
          if (lookup_address[4]) begin
            lookup_setting[p] = CONFIG_BITS'(baseline[p*CHANNELS_PER_PARTITION + c]);
          end else begin
            lookup_setting[p] = CONFIG_BITS'(channel_setting[p*CHANNELS_PER_PARTITION + c]);
          end
        end
      end
    end
  end

  assign lookup_shape = shape[{lookup_address[6], lookup_address[4:0]}];

  // The entry registers take the lookup one cycle late, so they can only
  // change after a load of the lookup registers or the master copy. A flag
  // of those loads is their gate's enable. It resets to 1 so that the first
  // edge still takes the lookup of the reset values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_config <= 1'b0;
      entry_read <= 1'b0;
      entry_load <= 1'b1;
    end else begin
      entry_config <= lookup_config;
      entry_read <= lookup_read;
      entry_load <= lookup_load || write_now || status_save_last;
    end
  end

  l0tp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (clock_force),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_address <= '0;
      entry_partitions <= '0;
      entry_group <= GROUP_NONE;
      entry_setting <= '0;
      entry_shape <= '0;
    end else begin
      entry_address <= lookup_address;
      entry_partitions <= lookup_partitions;
      entry_group <= lookup_group;
      entry_setting <= lookup_setting;
      entry_shape <= lookup_shape;
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      case (entry_group)
        GROUP_SETTING: lookup_data[p] = entry_setting[p];
        GROUP_PIPELINE: lookup_data[p] = CONFIG_BITS'(pipeline);
        GROUP_SHAPE: lookup_data[p] = CONFIG_BITS'(entry_shape);
        default: lookup_data[p] = '0;
      endcase
    end
  end

  // The window stop at the end of the drain takes the lookup first, and a
  // forwarded write waits one cycle behind it. A forwarded write takes the
  // lookup before a read or the restore sweep. It is sent from the master
  // copy after the write, so a restore word taken just before the write is
  // corrected by it. The sweep gives way to any read that may need the
  // lookup, even one that goes to a status bus, so that its ready does not
  // wait for the partition state.
  assign restore_ready = !window_stop && !forward_pending && !(read_new && (is_channel || is_shape || is_baseline));

  assign forward_load = write_now && (is_pipeline || is_channel || is_shape || is_baseline);
  assign lookup_load = window_stop || forward_pending || lookup_read_now || (restore_valid && restore_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_pending <= 1'b0;
      lookup_config <= 1'b0;
      lookup_read <= 1'b0;
    end else begin
      // forward writes of partition settings
      if (forward_load) begin
        forward_pending <= 1'b1;
      end

      // choose the lookup
      lookup_config <= 1'b0;
      lookup_read <= 1'b0;
      if (window_stop) begin
        lookup_config <= 1'b1;
      end else if (forward_pending) begin
        forward_pending <= 1'b0;
        lookup_config <= 1'b1;
      end else if (lookup_read_now) begin
        lookup_read <= 1'b1;
      end else if (restore_valid && restore_ready) begin
        lookup_config <= 1'b1;
      end
    end
  end

  // hold the forwarded write
  l0tp_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_load),
    .test_enable (clock_force),
    .gated_clock (forward_clock)
  );

  always_ff @(posedge forward_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_address <= '0;
      forward_partitions <= '0;
    end else begin
      forward_address <= request_config_address;
      forward_partitions <= (is_channel || is_baseline) ? PARTITIONS'(1) << request_partition : '1;
    end
  end

  // hold the lookup address
  l0tp_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (clock_force),
    .gated_clock (lookup_clock)
  );

  always_ff @(posedge lookup_clock or negedge rst_n) begin
    if (!rst_n) begin
      lookup_address <= '0;
      lookup_partitions <= '0;
    end else if (window_stop) begin
      lookup_address <= CFG_WINDOW_STOP[6:0];
      lookup_partitions <= '1;
    end else if (forward_pending) begin
      lookup_address <= forward_address;
      lookup_partitions <= forward_partitions;
    end else if (lookup_read_now) begin
      lookup_address <= request_config_address;
    end else begin
      lookup_address <= restore_address;
      lookup_partitions <= {PARTITIONS{config_mapped(restore_address)}};
    end
  end

  // write only partitions out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= '0;
    end else begin
      config_valid <= entry_config ? entry_partitions & partition_active : '0;
    end
  end

  // hold the configuration word
  l0tp_clock_gate u_config_word_gate (
    .clk         (clk),
    .enable      (entry_config),
    .test_enable (clock_force),
    .gated_clock (config_word_clock)
  );

  always_ff @(posedge config_word_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_word_address <= '0;
      config_word <= '0;
    end else begin
      config_word_address <= entry_address;
      config_word <= lookup_data;
    end
  end

  assign config_address = {1'b0, config_word_address};
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_config_data
    assign config_data[32*p +: 32] = 32'(config_word[p]);
  end

  // Status buses: the top registers the address once more near each
  // partition, a partition returns the value for the address of the
  // previous cycle, and the top captures it behind the clamps, so the data
  // is used four cycles after the address register is loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_word <= '0;
    end else begin
      status_word <= status_data;
    end
  end

  always_comb begin
    read_status_address = STATUS_BASELINE + 4'(request_channel);
    if (is_dropped) begin
      read_status_address = STATUS_DROPPED;
    end else if (is_masked) begin
      read_status_address = STATUS_MASKED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_save_issued <= 1'b0;
      status_read_issued <= 1'b0;
      status_save_sent <= 1'b0;
      status_read_sent <= 1'b0;
      status_save_returned <= 1'b0;
      status_read_returned <= 1'b0;
      status_save_last <= 1'b0;
      status_read_last <= 1'b0;
    end else begin
      status_save_issued <= save_valid;
      status_read_issued <= status_read_now;
      status_save_sent <= status_save_issued;
      status_read_sent <= status_read_issued;
      status_save_returned <= status_save_sent;
      status_read_returned <= status_read_sent;
      status_save_last <= status_save_returned;
      status_read_last <= status_read_returned;
    end
  end

  // Clock each copy of the status address only in the cycle after the one
  // before it was loaded, as the save and read flags travel with it.
  assign status_request_load = save_valid || status_read_now;
  assign status_address_load = status_save_issued || status_read_issued;
  assign status_sent_load = status_save_sent || status_read_sent;
  assign status_last_load = status_save_returned || status_read_returned;

  l0tp_clock_gate u_status_request_gate (
    .clk         (clk),
    .enable      (status_request_load),
    .test_enable (clock_force),
    .gated_clock (status_request_clock)
  );

  l0tp_clock_gate u_status_issued_gate (
    .clk         (clk),
    .enable      (status_address_load),
    .test_enable (clock_force),
    .gated_clock (status_issued_clock)
  );

  l0tp_clock_gate u_status_sent_gate (
    .clk         (clk),
    .enable      (status_sent_load),
    .test_enable (clock_force),
    .gated_clock (status_sent_clock)
  );

  l0tp_clock_gate u_status_last_gate (
    .clk         (clk),
    .enable      (status_last_load),
    .test_enable (clock_force),
    .gated_clock (status_last_clock)
  );

  always_ff @(posedge status_request_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_address <= '0;
    end else if (save_valid) begin
      status_address <= save_address;
    end else begin
      status_address <= read_status_address;
    end
  end

  always_ff @(posedge status_issued_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_address_issued <= '0;
    end else begin
      status_address_issued <= status_address;
    end
  end

  always_ff @(posedge status_sent_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_address_sent <= '0;
    end else begin
      status_address_sent <= status_address_issued;
    end
  end

  always_ff @(posedge status_last_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_address_last <= '0;
    end else begin
      status_address_last <= status_address_sent;
    end
  end

endmodule
