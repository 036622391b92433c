// Register file gate proof

module l0tp_registers_proof
  import l0tp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_enable,
  input  logic                                  request_idle,
  input  logic                                  request_write,
  input  logic [11:0]                           request_address,
  input  logic [31:0]                           request_data,
  input  logic [3:0]                            request_strobe,
  input  logic [TIMESTAMP_BITS-1:0]             timestamp,
  input  logic [2:0]                            sequencer_state,
  input  logic                                  power_off_ack,
  input  logic [PARTITIONS-1:0]                 partition_on,
  input  logic [PARTITIONS-1:0]                 partition_active,
  input  logic [31:0]                           accept_count,
  input  logic                                  window_stop,
  input  logic                                  save_valid,
  input  logic [3:0]                            save_address,
  input  logic                                  restore_valid,
  input  logic [6:0]                            restore_address,
  input  logic [PARTITIONS*32-1:0]              status_data,
  input  logic [PARTITIONS-1:0]                 partition_bist_done,
  input  logic [PARTITIONS*PARTITION_SRAMS-1:0] partition_bist_fail,
  input  logic                                  readout_bist_done,
  input  logic [TOP_SRAMS-1:0]                  readout_bist_fail
);

  // outputs of each copy
  logic                       gated_response_valid;
  logic [31:0]                gated_response_data;
  logic                       gated_response_error;
  logic                       gated_core_running;
  logic                       gated_restore_ready;
  logic [SECTOR_BITS-1:0]     gated_threshold_low;
  logic [SECTOR_BITS-1:0]     gated_threshold_high;
  logic [PARTITIONS-1:0]      gated_config_valid;
  logic [7:0]                 gated_config_address;
  logic [PARTITIONS*32-1:0]   gated_config_data;
  logic [3:0]                 gated_status_address;
  logic                       gated_bist_start;
  logic                       golden_response_valid;
  logic [31:0]                golden_response_data;
  logic                       golden_response_error;
  logic                       golden_core_running;
  logic                       golden_restore_ready;
  logic [SECTOR_BITS-1:0]     golden_threshold_low;
  logic [SECTOR_BITS-1:0]     golden_threshold_high;
  logic [PARTITIONS-1:0]      golden_config_valid;
  logic [7:0]                 golden_config_address;
  logic [PARTITIONS*32-1:0]   golden_config_data;
  logic [3:0]                 golden_status_address;
  logic                       golden_bist_start;

  l0tp_registers u_gated (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .request_idle        (request_idle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .response_valid      (gated_response_valid),
    .response_data       (gated_response_data),
    .response_error      (gated_response_error),
    .core_running        (gated_core_running),
    .timestamp           (timestamp),
    .sequencer_state     (sequencer_state),
    .power_off_ack       (power_off_ack),
    .partition_on        (partition_on),
    .partition_active    (partition_active),
    .accept_count        (accept_count),
    .window_stop         (window_stop),
    .save_valid          (save_valid),
    .save_address        (save_address),
    .restore_valid       (restore_valid),
    .restore_address     (restore_address),
    .restore_ready       (gated_restore_ready),
    .threshold_low       (gated_threshold_low),
    .threshold_high      (gated_threshold_high),
    .config_valid        (gated_config_valid),
    .config_address      (gated_config_address),
    .config_data         (gated_config_data),
    .status_address      (gated_status_address),
    .status_data         (status_data),
    .bist_start          (gated_bist_start),
    .partition_bist_done (partition_bist_done),
    .partition_bist_fail (partition_bist_fail),
    .readout_bist_done   (readout_bist_done),
    .readout_bist_fail   (readout_bist_fail)
  );

  l0tp_registers_golden u_golden (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request_idle        (request_idle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .response_valid      (golden_response_valid),
    .response_data       (golden_response_data),
    .response_error      (golden_response_error),
    .core_running        (golden_core_running),
    .timestamp           (timestamp),
    .sequencer_state     (sequencer_state),
    .power_off_ack       (power_off_ack),
    .partition_on        (partition_on),
    .partition_active    (partition_active),
    .accept_count        (accept_count),
    .window_stop         (window_stop),
    .save_valid          (save_valid),
    .save_address        (save_address),
    .restore_valid       (restore_valid),
    .restore_address     (restore_address),
    .restore_ready       (golden_restore_ready),
    .threshold_low       (golden_threshold_low),
    .threshold_high      (golden_threshold_high),
    .config_valid        (golden_config_valid),
    .config_address      (golden_config_address),
    .config_data         (golden_config_data),
    .status_address      (golden_status_address),
    .status_data         (status_data),
    .bist_start          (golden_bist_start),
    .partition_bist_done (partition_bist_done),
    .partition_bist_fail (partition_bist_fail),
    .readout_bist_done   (readout_bist_done),
    .readout_bist_fail   (readout_bist_fail)
  );

  // Start in reset. The response registers have no reset, so both copies
  // start from one response.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_gated.response_data == u_golden.response_data
              && u_gated.response_error == u_golden.response_error);
    end
    assume (!scan_enable);
  end

  // compare the ports
  always_comb begin
    ports_equal: assert (gated_response_valid == golden_response_valid
                         && gated_response_data == golden_response_data
                         && gated_response_error == golden_response_error
                         && gated_core_running == golden_core_running
                         && gated_restore_ready == golden_restore_ready
                         && gated_threshold_low == golden_threshold_low
                         && gated_threshold_high == golden_threshold_high
                         && gated_config_valid == golden_config_valid
                         && gated_config_address == golden_config_address
                         && gated_config_data == golden_config_data
                         && gated_status_address == golden_status_address
                         && gated_bist_start == golden_bist_start);
  end

  // compare the gated register groups
  always_comb begin
    response_equal: assert (u_gated.response_data == u_golden.response_data
                            && u_gated.response_error == u_golden.response_error);
    timestamp_high_equal: assert (u_gated.timestamp_high_held == u_golden.timestamp_high_held);
    master_copy_equal: assert (u_gated.pipeline == u_golden.pipeline
                               && u_gated.threshold_low == u_golden.threshold_low
                               && u_gated.threshold_high == u_golden.threshold_high
                               && u_gated.channel_setting == u_golden.channel_setting
                               && u_gated.baseline == u_golden.baseline
                               && u_gated.shape == u_golden.shape);
    saved_status_equal: assert (u_gated.dropped_saved == u_golden.dropped_saved
                                && u_gated.masked_saved == u_golden.masked_saved
                                && u_gated.lost == u_golden.lost
                                && u_gated.baseline_kept == u_golden.baseline_kept);
    forward_equal: assert (u_gated.forward_address == u_golden.forward_address
                           && u_gated.forward_partitions == u_golden.forward_partitions);
    lookup_equal: assert (u_gated.lookup_address == u_golden.lookup_address
                          && u_gated.lookup_partitions == u_golden.lookup_partitions);
    entry_equal: assert (u_gated.entry_address == u_golden.entry_address
                         && u_gated.entry_partitions == u_golden.entry_partitions
                         && u_gated.entry_group == u_golden.entry_group
                         && u_gated.entry_setting == u_golden.entry_setting
                         && u_gated.entry_shape == u_golden.entry_shape);
    config_word_equal: assert (u_gated.config_word_address == u_golden.config_word_address
                               && u_gated.config_word == u_golden.config_word);
    status_address_equal: assert (u_gated.status_address == u_golden.status_address
                                  && u_gated.status_address_issued == u_golden.status_address_issued
                                  && u_gated.status_address_sent == u_golden.status_address_sent
                                  && u_gated.status_address_last == u_golden.status_address_last);
  end

  // compare the registers left on the free clock
  always_comb begin
    control_equal: assert (u_gated.request_armed == u_golden.request_armed
                           && u_gated.request_valid_q == u_golden.request_valid_q
                           && u_gated.request_write_q == u_golden.request_write_q
                           && u_gated.request_address_q == u_golden.request_address_q
                           && u_gated.request_data_q == u_golden.request_data_q
                           && u_gated.request_strobe_q == u_golden.request_strobe_q
                           && u_gated.decoded == u_golden.decoded
                           && u_gated.request_channel == u_golden.request_channel
                           && u_gated.request_partition == u_golden.request_partition
                           && u_gated.mapped == u_golden.mapped
                           && u_gated.is_channel == u_golden.is_channel
                           && u_gated.is_shape == u_golden.is_shape
                           && u_gated.is_baseline == u_golden.is_baseline
                           && u_gated.is_pipeline == u_golden.is_pipeline
                           && u_gated.is_threshold_low == u_golden.is_threshold_low
                           && u_gated.is_threshold_high == u_golden.is_threshold_high
                           && u_gated.is_timestamp_low == u_golden.is_timestamp_low
                           && u_gated.is_dropped == u_golden.is_dropped
                           && u_gated.is_masked == u_golden.is_masked
                           && u_gated.is_lost == u_golden.is_lost
                           && u_gated.is_bist_control == u_golden.is_bist_control
                           && u_gated.request_busy == u_golden.request_busy
                           && u_gated.bist_started == u_golden.bist_started
                           && u_gated.partition_bist_done_q == u_golden.partition_bist_done_q
                           && u_gated.partition_bist_fail_q == u_golden.partition_bist_fail_q
                           && u_gated.forward_pending == u_golden.forward_pending
                           && u_gated.lookup_config == u_golden.lookup_config
                           && u_gated.lookup_read == u_golden.lookup_read
                           && u_gated.entry_config == u_golden.entry_config
                           && u_gated.entry_read == u_golden.entry_read
                           && u_gated.status_word == u_golden.status_word
                           && u_gated.status_save_issued == u_golden.status_save_issued
                           && u_gated.status_read_issued == u_golden.status_read_issued
                           && u_gated.status_save_sent == u_golden.status_save_sent
                           && u_gated.status_read_sent == u_golden.status_read_sent
                           && u_gated.status_save_returned == u_golden.status_save_returned
                           && u_gated.status_read_returned == u_golden.status_read_returned
                           && u_gated.status_save_last == u_golden.status_save_last
                           && u_gated.status_read_last == u_golden.status_read_last);
  end

endmodule
