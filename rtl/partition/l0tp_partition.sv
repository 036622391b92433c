// Channel partition

module l0tp_partition
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    partition_index,

  // samples and time
  input  logic [ADC_BITS-1:0]           adc_sample,
  input  logic [PARTITION_TIMESTAMP_BITS-1:0] timestamp,

  // configuration and status
  input  logic                          config_valid,
  input  logic [7:0]                    config_address,
  input  logic [31:0]                   config_data,
  input  logic [3:0]                    status_address,
  output logic [31:0]                   status_data,
  input  logic                          hit_mask,

  // energy bus
  output logic [ENERGY_BUS_BITS-1:0]    energy_bus,

  // window requests
  input  logic                          window_valid,
  input  logic [PARTITION_TIMESTAMP_BITS-1:0] window_timestamp,
  input  logic [1:0]                    window_status,
  output logic                          window_ready,
  input  logic                          window_waiting,   // an accept waits on the top's port

  // readout stream
  output logic [63:0]                   stream_data,
  output logic                          stream_window,
  output logic                          stream_valid,
  input  logic                          stream_ready,
  output logic                          stream_empty,

  // memory BIST
  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [PARTITION_SRAMS-1:0]    bist_fail,

  // scan
  input  logic                          scan_enable,
  input  logic                          scan_mode,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

  // A waiting record holds the age of its hit time, at most WINDOW_MAX + 9
  // when the record appears. The arbiter takes it within one grant per
  // channel, and each window holds the grants off for at most WINDOW_ENTRIES
  // cycles and then leaves at least two cycles free.
  localparam int RECORD_AGE_MAX = WINDOW_MAX + 9 + WINDOW_ENTRIES * ((CHANNELS_PER_PARTITION + 1) / 2)
                                  + CHANNELS_PER_PARTITION;
  localparam int RECORD_AGE_BITS = $clog2(RECORD_AGE_MAX + 1);
  localparam int RECORD_BITS = 3 + FINE_TIME_BITS + ENERGY_BITS + RECORD_AGE_BITS;

  // timestamp of the previous cycle
  logic [PARTITION_TIMESTAMP_BITS-1:0]                  timestamp_registered;

  // configuration
  logic [CHANNELS_PER_PARTITION-1:0][SAMPLE_BITS-1:0]   threshold;
  logic [CHANNELS_PER_PARTITION-1:0][GAIN_BITS-1:0]     gain;
  logic [CHANNELS_PER_PARTITION-1:0]                    detector_type;
  logic [3:0]                                           window_length;
  logic [3:0]                                           coincidence;
  logic [2:0]                                           baseline_shift;
  logic [1:0]                                           cfd_delay;
  logic [3:0]                                           cfd_fraction;
  logic [2*SHAPE_ENTRIES*SHAPE_BITS-1:0]                shapes;
  logic [CHANNELS_PER_PARTITION-1:0]                    baseline_load;
  logic [BASELINE_BITS-1:0]                             baseline_value;
  logic                                                 window_stop;

  // channel outputs
  logic [CHANNELS_PER_PARTITION-1:0][LANE_BITS-1:0]     lane;
  logic [CHANNELS_PER_PARTITION-1:0][BASELINE_BITS-1:0] baseline;
  logic [CHANNELS_PER_PARTITION-1:0]                    masked_window;
  logic [CHANNELS_PER_PARTITION-1:0]                    record_valid;
  logic [CHANNELS_PER_PARTITION-1:0]                    record_ready;
  logic [CHANNELS_PER_PARTITION-1:0][RECORD_BITS-1:0]   record;
  logic [CHANNELS_PER_PARTITION-1:0]                    record_taken;
  logic [CHANNELS_PER_PARTITION-1:0]                    record_dropped;
  logic [CHANNELS_PER_PARTITION-1:0][SAMPLE_BITS-1:0]   sample_registered;

  // history
  logic [2:0]                                           history_read_enable;
  logic [2:0][7:0]                                      history_read_address;
  logic [HISTORY_ROW_BITS-1:0]                          history_rows;
  logic [8:0]                                           rows_written;

  // derandomizer write port and accounting
  logic                                                 record_write;
  logic [63:0]                                          record_data;
  logic                                                 arbiter_dropped;
  logic                                                 record_expected;
  logic                                                 window_write;
  logic                                                 window_header;
  logic                                                 window_last;
  logic [63:0]                                          window_data;
  logic                                                 stream_taken;
  logic                                                 header_fetched;
  logic [8:0]                                           occupancy;
  logic [8:0]                                           committed;
  logic [63:0]                                          derandomizer_data;

  // memory BIST
  logic [PARTITION_SRAMS-1:0]                           sram_bist_enable;
  logic [PARTITION_SRAMS-1:0]                           sram_bist_write;
  logic [PARTITION_SRAMS-1:0]                           sram_bist_read;
  logic [PARTITION_SRAMS-1:0][7:0]                      sram_bist_address;
  logic [PARTITION_SRAMS-1:0][31:0]                     sram_bist_data;

  // Register the timestamp once for every user
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_registered <= '0;
    end else begin
      timestamp_registered <= timestamp;
    end
  end

  // Hold the working copy of the configuration
  l0tp_partition_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .threshold      (threshold),
    .gain           (gain),
    .detector_type  (detector_type),
    .window_length  (window_length),
    .coincidence    (coincidence),
    .baseline_shift (baseline_shift),
    .cfd_delay      (cfd_delay),
    .cfd_fraction   (cfd_fraction),
    .shapes         (shapes),
    .baseline_load  (baseline_load),
    .baseline_value (baseline_value),
    .window_stop    (window_stop)
  );

  // Run the channel pipelines
  for (genvar channel = 0; channel < CHANNELS_PER_PARTITION; channel++) begin : g_channel
    l0tp_channel #(
      .AGE_BITS       (RECORD_AGE_BITS)
    ) u_channel (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_enable    (scan_enable),
      .sample         (adc_sample[SAMPLE_BITS*channel +: SAMPLE_BITS]),
      .threshold      (threshold[channel]),
      .gain           (gain[channel]),
      .detector_type  (detector_type[channel]),
      .window_length  (window_length),
      .coincidence    (coincidence),
      .baseline_shift (baseline_shift),
      .cfd_delay      (cfd_delay),
      .cfd_fraction   (cfd_fraction),
      .shapes         (shapes),
      .baseline_load  (baseline_load[channel]),
      .baseline_value (baseline_value),
      .hit_mask       (hit_mask),
      .window_stop    (window_stop),
      .lane           (lane[channel]),
      .baseline       (baseline[channel]),
      .masked_window  (masked_window[channel]),
      .record_valid   (record_valid[channel]),
      .record_ready   (record_ready[channel]),
      .record         (record[channel]),
      .record_taken   (record_taken[channel]),
      .record_dropped (record_dropped[channel]),
      .sample_q       (sample_registered[channel])
    );
  end

  // Route the registered lanes straight to the pins
  assign energy_bus = lane;

  // Write every row of samples into the history
  l0tp_history u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .timestamp    (timestamp_registered[7:0]),
    .samples      (HISTORY_ROW_BITS'(sample_registered)),
    .read_enable  (history_read_enable),
    .read_address (history_read_address),
    .rows         (history_rows),
    .rows_written (rows_written),
    .bist_enable  (sram_bist_enable[2:0]),
    .bist_write   (sram_bist_write[2:0]),
    .bist_read    (sram_bist_read[2:0]),
    .bist_address (sram_bist_address[2:0]),
    .bist_data    (sram_bist_data[2:0])
  );

  // Pick one record a cycle
  l0tp_record_arbiter #(
    .AGE_BITS        (RECORD_AGE_BITS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (partition_index),
    .timestamp       (timestamp_registered),
    .record_valid    (record_valid),
    .record          (record),
    .record_ready    (record_ready),
    .record_taken    (record_taken),
    .record_expected (record_expected),
    .window_write    (window_write),
    .committed       (committed),
    .record_write    (record_write),
    .record_data     (record_data),
    .record_dropped  (arbiter_dropped)
  );

  // Copy the requested windows
  l0tp_window_engine u_window_engine (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .partition_index      (partition_index),
    .timestamp            (timestamp_registered[8:0]),
    .rows_written         (rows_written),
    .window_valid         (window_valid),
    .window_timestamp     (window_timestamp),
    .window_status        (window_status),
    .window_ready         (window_ready),
    .window_waiting       (window_waiting),
    .history_read_enable  (history_read_enable),
    .history_read_address (history_read_address),
    .history_rows         (history_rows),
    .record_expected      (record_expected),
    .window_write         (window_write),
    .window_header        (window_header),
    .window_last          (window_last),
    .window_data          (window_data),
    .record_write         (record_write),
    .records_pending      (|record_valid),
    .stream_taken         (stream_taken),
    .header_fetched       (header_fetched),
    .committed            (committed),
    .stream_empty         (stream_empty)
  );

  // Queue records and windows for the readout
  l0tp_derandomizer u_derandomizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .record_write   (record_write),
    .record_data    (record_data),
    .window_write   (window_write),
    .window_header  (window_header),
    .window_last    (window_last),
    .window_data    (window_data),
    .stream_data    (stream_data),
    .stream_window  (stream_window),
    .stream_valid   (stream_valid),
    .stream_ready   (stream_ready),
    .stream_taken   (stream_taken),
    .header_fetched (header_fetched),
    .occupancy      (occupancy),
    .bist_enable    (sram_bist_enable[4:3]),
    .bist_write     (sram_bist_write[4:3]),
    .bist_read      (sram_bist_read[4:3]),
    .bist_address   (sram_bist_address[4:3]),
    .bist_data      (sram_bist_data[4:3]),
    .memory_data    (derandomizer_data)
  );

  // Answer the status bus
  l0tp_partition_status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .status_address  (status_address),
    .status_data     (status_data),
    .baseline        (baseline),
    .record_dropped  (record_dropped),
    .arbiter_dropped (arbiter_dropped),
    .masked_window   (masked_window),
    .occupancy       (occupancy)
  );

  // Test the five SRAMs
  l0tp_partition_bist u_bist (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .sram_bist_enable  (sram_bist_enable),
    .sram_bist_write   (sram_bist_write),
    .sram_bist_read    (sram_bist_read),
    .sram_bist_address (sram_bist_address),
    .sram_bist_data    (sram_bist_data),
    .sram_read_data    ({derandomizer_data, history_rows})
  );

  // Leave the chains to the scan insertion
  assign scan_out = '0;

endmodule
