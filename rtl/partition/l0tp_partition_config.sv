// Partition configuration

module l0tp_partition_config
  import l0tp_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_enable,

  // configuration bus
  input  logic                                           config_valid,
  input  logic [7:0]                                     config_address,
  input  logic [31:0]                                    config_data,

  // channel settings
  output logic [CHANNELS_PER_PARTITION-1:0][SAMPLE_BITS-1:0] threshold,
  output logic [CHANNELS_PER_PARTITION-1:0][GAIN_BITS-1:0]   gain,
  output logic [CHANNELS_PER_PARTITION-1:0]              detector_type,

  // block settings
  output logic [3:0]                                     window_length,
  output logic [3:0]                                     coincidence,
  output logic [2:0]                                     baseline_shift,
  output logic [1:0]                                     cfd_delay,
  output logic [3:0]                                     cfd_fraction,

  // pulse shapes, entry i of type t at bits (32t+i)*10
  output logic [2*SHAPE_ENTRIES*SHAPE_BITS-1:0]          shapes,

  // baseline loads
  output logic [CHANNELS_PER_PARTITION-1:0]              baseline_load,
  output logic [BASELINE_BITS-1:0]                       baseline_value,

  // no new windows until the partition reset
  output logic                                           window_stop
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  localparam logic [11:0] THRESHOLD_DEFAULT = 12'hFFF;
  localparam logic [9:0]  GAIN_DEFAULT = 10'h080;

  logic                              channel_write;
  logic                              block_write;
  logic                              baseline_write;
  logic                              shape_write;
  logic                              stop_write;
  logic [3:0]                        window_field;
  logic [2:0]                        shift_field;
  logic [1:0]                        delay_field;
  logic [3:0]                        window_limited;
  logic [2:0]                        shift_limited;
  logic [1:0]                        delay_limited;
  logic [CHANNELS_PER_PARTITION-1:0] baseline_select;
  logic                              block_clock;
  logic                              baseline_value_clock;

  // Decode the address
  assign channel_write = config_valid && config_address[7:3] == CFG_CHANNEL[7:3]
                         && 32'(config_address[2:0]) < CHANNELS_PER_PARTITION;
  assign block_write = config_valid && config_address == CFG_PIPELINE;
  assign baseline_write = config_valid && config_address[7:3] == CFG_BASELINE[7:3]
                          && 32'(config_address[2:0]) < CHANNELS_PER_PARTITION;
  assign shape_write = config_valid && (config_address[7:5] == 3'b001 || config_address[7:5] == 3'b010);
  assign stop_write = config_valid && config_address == CFG_WINDOW_STOP;

  // Limit the block fields to their ranges
  assign window_field = config_data[3:0];
  assign shift_field = config_data[9:7];
  assign delay_field = config_data[11:10];

  always_comb begin
    window_limited = window_field;
    if (window_field < 4'(WINDOW_MIN)) begin
      window_limited = 4'(WINDOW_MIN);
    end else if (window_field > 4'(WINDOW_MAX)) begin
      window_limited = 4'(WINDOW_MAX);
    end
  end

  always_comb begin
    shift_limited = shift_field;
    if (shift_field == 3'd0) begin
      shift_limited = 3'd1;
    end else if (shift_field == 3'd7) begin
      shift_limited = 3'd6;
    end
  end

  assign delay_limited = delay_field == 2'd0 ? 2'd1 : delay_field;

  // Store the channel settings
  for (genvar channel = 0; channel < CHANNELS_PER_PARTITION; channel++) begin : g_channel
    logic                   settings_load;
    logic                   settings_clock;
    logic [SAMPLE_BITS-1:0] channel_threshold;
    logic [GAIN_BITS-1:0]   channel_gain;
    logic                   channel_type;

    assign settings_load = channel_write && 32'(config_address[2:0]) == channel;

    // Hold the settings, written only from the register interface
    l0tp_clock_gate u_settings_gate (
      .clk         (clk),
      .enable      (settings_load),
      .test_enable (clock_force),
      .gated_clock (settings_clock)
    );

    always_ff @(posedge settings_clock or negedge rst_n) begin
      if (!rst_n) begin
        channel_threshold <= THRESHOLD_DEFAULT;
        channel_gain <= GAIN_DEFAULT;
        channel_type <= 1'b0;
      end else begin
        channel_threshold <= config_data[11:0];
        channel_gain <= config_data[21:12];
        channel_type <= config_data[22];
      end
    end

    assign threshold[channel] = channel_threshold;
    assign gain[channel] = channel_gain;
    assign detector_type[channel] = channel_type;
  end

  // Hold the block settings, written only from the register interface
  l0tp_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_write),
    .test_enable (clock_force),
    .gated_clock (block_clock)
  );

  // Store the block settings (PIPELINE register defaults)
  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_length <= 4'd12;
      coincidence <= 4'd2;
      baseline_shift <= 3'd4;
      cfd_delay <= 2'd2;
      cfd_fraction <= 4'd8;
    end else begin
      window_length <= window_limited;
      coincidence <= {1'b0, config_data[6:4]} + 4'd1;
      baseline_shift <= shift_limited;
      cfd_delay <= delay_limited;
      cfd_fraction <= config_data[15:12];
    end
  end

  // Pulse the baseline load of one channel
  always_comb begin
    baseline_select = '0;
    baseline_select[config_address[2:0]] = baseline_write;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_load <= '0;
    end else begin
      baseline_load <= baseline_select;
    end
  end

  // Hold the baseline value, written only from the register interface
  l0tp_clock_gate u_baseline_value_gate (
    .clk         (clk),
    .enable      (baseline_write),
    .test_enable (clock_force),
    .gated_clock (baseline_value_clock)
  );

  always_ff @(posedge baseline_value_clock or negedge rst_n) begin
    if (!rst_n) begin
      baseline_value <= '0;
    end else begin
      baseline_value <= config_data[BASELINE_BITS-1:0];
    end
  end

  // Set the window stop on a write of any data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stop <= 1'b0;
    end else if (stop_write) begin
      window_stop <= 1'b1;
    end
  end

  // Store the shapes behind one clock gate for each entry. The tables
  // change only during configuration, so gating each entry saves both the
  // clock power and an enable multiplexer in front of every flop.
  for (genvar entry = 0; entry < 2 * SHAPE_ENTRIES; entry++) begin : g_shape
    logic                  entry_write;
    logic                  entry_clock;
    logic [SHAPE_BITS-1:0] entry_value;

    assign entry_write = shape_write && {config_address[6], config_address[4:0]} == 6'(entry);

    l0tp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (clock_force),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= config_data[SHAPE_BITS-1:0];
      end
    end

    assign shapes[entry*SHAPE_BITS +: SHAPE_BITS] = entry_value;
  end

endmodule
