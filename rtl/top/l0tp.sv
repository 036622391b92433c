// Tetbury-L0TP top level

module l0tp
  import l0tp_pkg::*;
(
  // core clock and reset
  input  logic                          clk,
  input  logic                          rst_n,

  // samples
  input  logic [CHANNELS*SAMPLE_BITS-1:0] adc_sample,

  // primitives
  output logic                          primitive_valid,
  output logic [TIMESTAMP_BITS-1:0]     primitive_timestamp,
  output logic [SECTORS-1:0]            primitive_low,
  output logic [SECTORS-1:0]            primitive_high,
  output logic [CHANNELS-1:0]           primitive_hit,

  // Level-0 accept
  input  logic                          accept_valid,
  output logic                          accept_ready,
  input  logic [TIMESTAMP_BITS-1:0]     accept_timestamp,

  // readout stream
  output logic [63:0]                   readout_tdata,
  output logic                          readout_tvalid,
  input  logic                          readout_tready,
  output logic                          readout_tlast,

  // register interface
  input  logic                          axil_clk,
  input  logic                          axil_rst_n,
  input  logic                          axil_awvalid,
  output logic                          axil_awready,
  input  logic [11:0]                   axil_awaddr,
  input  logic                          axil_wvalid,
  output logic                          axil_wready,
  input  logic [31:0]                   axil_wdata,
  input  logic [3:0]                    axil_wstrb,
  output logic                          axil_bvalid,
  input  logic                          axil_bready,
  output logic [1:0]                    axil_bresp,
  input  logic                          axil_arvalid,
  output logic                          axil_arready,
  input  logic [11:0]                   axil_araddr,
  output logic                          axil_rvalid,
  input  logic                          axil_rready,
  output logic [31:0]                   axil_rdata,
  output logic [1:0]                    axil_rresp,

  // power handshake
  input  logic                          power_off_request,
  output logic                          power_off_ack,

  // scan
  input  logic                          scan_enable,
  input  logic                          scan_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int PARTITION_CHAINS = PARTITIONS * PARTITION_SCAN_CHAINS;

  // buffered ports
  logic [CHANNELS*SAMPLE_BITS-1:0]  adc_buffered;
  logic [PARTITION_CHAINS-1:0]      scan_in_buffered;
  logic                             scan_enable_buffered;
  logic                             scan_mode_buffered;
  logic                             accept_valid_buffered;
  logic [TIMESTAMP_BITS-1:0]        accept_timestamp_buffered;

  // core domain
  logic                             core_rst_n;
  logic [TIMESTAMP_BITS-1:0]        timestamp;

  // register requests between the two clock domains
  logic                             request_valid;
  logic                             request_idle;
  logic                             request_write;
  logic [11:0]                      request_address;
  logic [31:0]                      request_data;
  logic [3:0]                       request_strobe;
  logic                             response_valid;
  logic [31:0]                      response_data;
  logic                             response_error;
  logic                             core_running;
  logic                             primitive_running;
  logic                             primitive_running_next;

  // power sequencer
  logic [2:0]                       sequencer_state;
  logic [PARTITIONS-1:0]            partition_reset_n;
  logic [PARTITIONS-1:0]            clamp_open;
  logic [PARTITIONS-1:0]            partition_rst_n;
  (* keep *) logic [PARTITIONS-1:0] clamp_enable;
  logic                             hit_mask;
  logic                             accept_enable;
  logic                             window_stop;
  logic                             drain_end;
  logic                             stream_stop;
  logic                             save_valid;
  logic [3:0]                       save_address;
  logic                             restore_valid;
  logic [6:0]                       restore_address;
  logic                             restore_ready;

  // settings and buses to the partitions
  logic [SECTOR_BITS-1:0]           threshold_low;
  logic [SECTOR_BITS-1:0]           threshold_high;
  logic [PARTITIONS-1:0]            config_valid_early;
  logic [7:0]                       config_address_early;
  logic [PARTITIONS*32-1:0]         config_data_early;
  logic [PARTITIONS-1:0]            config_valid;
  logic [PARTITIONS-1:0][7:0]       config_address;
  logic [PARTITIONS*32-1:0]         config_data;
  logic [PARTITION_CHAINS-1:0]      scan_in_gated;
  logic [3:0]                       status_address_early;
  logic [PARTITIONS-1:0][3:0]       status_address;
  logic [PARTITIONS-1:0]            window_valid;
  logic [31:0]                      window_timestamp;
  logic [1:0]                       window_status;
  logic                             window_waiting;
  logic [PARTITIONS-1:0]            stream_ready;
  logic                             bist_start;

  // partition outputs before the clamps
  logic [PARTITIONS-1:0][ENERGY_BUS_BITS-1:0]       energy_raw;
  logic [PARTITIONS-1:0][31:0]                      status_raw;
  logic [PARTITIONS-1:0]                            window_ready_raw;
  logic [PARTITIONS-1:0][63:0]                      stream_data_raw;
  logic [PARTITIONS-1:0]                            stream_window_raw;
  logic [PARTITIONS-1:0]                            stream_valid_raw;
  logic [PARTITIONS-1:0]                            stream_empty_raw;
  logic [PARTITIONS-1:0]                            bist_done_raw;
  logic [PARTITIONS-1:0][PARTITION_SRAMS-1:0]       bist_fail_raw;
  logic [PARTITIONS-1:0][PARTITION_SCAN_CHAINS-1:0] scan_out_raw;

  // partition outputs behind the clamps
  logic [PARTITIONS-1:0][ENERGY_BUS_BITS-1:0]       energy_bus;
  logic [PARTITIONS-1:0][31:0]                      status_data;
  logic [PARTITIONS-1:0]                            window_ready;
  logic [PARTITIONS-1:0][63:0]                      stream_data;
  logic [PARTITIONS-1:0]                            stream_window;
  logic [PARTITIONS-1:0]                            stream_valid;
  logic [PARTITIONS-1:0]                            stream_empty;
  logic [PARTITIONS-1:0]                            partition_bist_done;
  logic [PARTITIONS-1:0][PARTITION_SRAMS-1:0]       partition_bist_fail;
  logic [PARTITIONS-1:0][PARTITION_SCAN_CHAINS-1:0] scan_out_clamped;
  logic [PARTITION_CHAINS-1:0]                      scan_out_gated;

  // readout
  logic [31:0]                      accept_count;
  logic                             readout_idle;
  logic                             readout_bist_done;
  logic [TOP_SRAMS-1:0]             readout_bist_fail;

  // buffer the inputs
  l0tp_buffer #(.WIDTH(CHANNELS*SAMPLE_BITS)) u_adc_buffer (
    .data_in  (adc_sample),
    .data_out (adc_buffered)
  );

  l0tp_buffer #(.WIDTH(PARTITION_CHAINS)) u_scan_in_buffer (
    .data_in  (scan_in[PARTITION_CHAINS-1:0]),
    .data_out (scan_in_buffered)
  );

  // Hold the partition chain inputs at 0 outside scan mode, so that no
  // functional path runs from the scan pins on the east edge to the
  // partitions' scan inputs across the die.
  l0tp_clamp_and #(.WIDTH(PARTITION_CHAINS)) u_scan_in_gate (
    .enable   (scan_mode_buffered),
    .data_in  (scan_in_buffered),
    .data_out (scan_in_gated)
  );

  l0tp_buffer #(.WIDTH(2)) u_scan_control_buffer (
    .data_in  ({scan_enable, scan_mode}),
    .data_out ({scan_enable_buffered, scan_mode_buffered})
  );

  l0tp_buffer #(.WIDTH(TIMESTAMP_BITS+1)) u_accept_buffer (
    .data_in  ({accept_valid, accept_timestamp}),
    .data_out ({accept_valid_buffered, accept_timestamp_buffered})
  );

  // synchronize reset and count time
  l0tp_reset_sync u_core_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode_buffered),
    .synced_rst_n (core_rst_n)
  );

  l0tp_timestamp u_timestamp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .timestamp (timestamp)
  );

  // attach the register file
  l0tp_axil u_axil (
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode_buffered),
    .core_running    (core_running),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  // Take the request flag into clk inverted, so that the synchronizer's
  // reset value reads as a request not yet withdrawn.
  l0tp_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (!request_valid),
    .q     (request_idle)
  );

  l0tp_registers u_registers (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_enable_buffered),
    .request_idle        (request_idle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .response_error      (response_error),
    .core_running        (core_running),
    .timestamp           (timestamp),
    .sequencer_state     (sequencer_state),
    .power_off_ack       (power_off_ack),
    .partition_on        (clamp_open),
    .partition_active    (partition_reset_n),
    .accept_count        (accept_count),
    .window_stop         (window_stop),
    .save_valid          (save_valid),
    .save_address        (save_address),
    .restore_valid       (restore_valid),
    .restore_address     (restore_address),
    .restore_ready       (restore_ready),
    .threshold_low       (threshold_low),
    .threshold_high      (threshold_high),
    .config_valid        (config_valid_early),
    .config_address      (config_address_early),
    .config_data         (config_data_early),
    .status_address      (status_address_early),
    .status_data         (status_data),
    .bist_start          (bist_start),
    .partition_bist_done (partition_bist_done),
    .partition_bist_fail (partition_bist_fail),
    .readout_bist_done   (readout_bist_done),
    .readout_bist_fail   (readout_bist_fail)
  );

  // sequence the partition power
  l0tp_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .power_off_request (power_off_request),
    .power_off_ack     (power_off_ack),
    .stream_empty      (stream_empty),
    .readout_idle      (readout_idle),
    .state             (sequencer_state),
    .partition_reset_n (partition_reset_n),
    .clamp_open        (clamp_open),
    .hit_mask          (hit_mask),
    .accept_enable     (accept_enable),
    .window_stop       (window_stop),
    .drain_end         (drain_end),
    .stream_stop       (stream_stop),
    .save_valid        (save_valid),
    .save_address      (save_address),
    .restore_valid     (restore_valid),
    .restore_address   (restore_address),
    .restore_ready     (restore_ready)
  );

  // Scan mode holds the clamps open and the partition resets released
  // whatever the sequencer flops hold while the top chains shift.
  assign partition_rst_n = partition_reset_n | {PARTITIONS{scan_mode_buffered}};

  // Drive the clamp enables from kept buffers, so that the nets which the
  // power intent names as isolation controls keep their names in every
  // netlist.
  l0tp_buffer #(.WIDTH(PARTITIONS)) u_clamp_enable_buffer (
    .data_in  (clamp_open | {PARTITIONS{scan_mode_buffered}}),
    .data_out (clamp_enable)
  );

  // place the channel partitions
  l0tp_partition u_partition0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .partition_index  (2'd0),
    .adc_sample       (adc_buffered[0*ADC_BITS +: ADC_BITS]),
    .timestamp        (timestamp[PARTITION_TIMESTAMP_BITS-1:0]),
    .config_valid     (config_valid[0]),
    .config_address   (config_address[0]),
    .config_data      (config_data[0*32 +: 32]),
    .status_address   (status_address[0]),
    .status_data      (status_raw[0]),
    .hit_mask         (hit_mask),
    .energy_bus       (energy_raw[0]),
    .window_valid     (window_valid[0]),
    .window_timestamp (window_timestamp),
    .window_status    (window_status),
    .window_ready     (window_ready_raw[0]),
    .window_waiting   (window_waiting),
    .stream_data      (stream_data_raw[0]),
    .stream_window    (stream_window_raw[0]),
    .stream_valid     (stream_valid_raw[0]),
    .stream_ready     (stream_ready[0]),
    .stream_empty     (stream_empty_raw[0]),
    .bist_start       (bist_start),
    .bist_done        (bist_done_raw[0]),
    .bist_fail        (bist_fail_raw[0]),
    .scan_enable      (scan_enable_buffered),
    .scan_mode        (scan_mode_buffered),
    .scan_in          (scan_in_gated[0*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out_raw[0])
  );

  l0tp_partition u_partition1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .partition_index  (2'd1),
    .adc_sample       (adc_buffered[1*ADC_BITS +: ADC_BITS]),
    .timestamp        (timestamp[PARTITION_TIMESTAMP_BITS-1:0]),
    .config_valid     (config_valid[1]),
    .config_address   (config_address[1]),
    .config_data      (config_data[1*32 +: 32]),
    .status_address   (status_address[1]),
    .status_data      (status_raw[1]),
    .hit_mask         (hit_mask),
    .energy_bus       (energy_raw[1]),
    .window_valid     (window_valid[1]),
    .window_timestamp (window_timestamp),
    .window_status    (window_status),
    .window_ready     (window_ready_raw[1]),
    .window_waiting   (window_waiting),
    .stream_data      (stream_data_raw[1]),
    .stream_window    (stream_window_raw[1]),
    .stream_valid     (stream_valid_raw[1]),
    .stream_ready     (stream_ready[1]),
    .stream_empty     (stream_empty_raw[1]),
    .bist_start       (bist_start),
    .bist_done        (bist_done_raw[1]),
    .bist_fail        (bist_fail_raw[1]),
    .scan_enable      (scan_enable_buffered),
    .scan_mode        (scan_mode_buffered),
    .scan_in          (scan_in_gated[1*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out_raw[1])
  );

  l0tp_partition u_partition2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .partition_index  (2'd2),
    .adc_sample       (adc_buffered[2*ADC_BITS +: ADC_BITS]),
    .timestamp        (timestamp[PARTITION_TIMESTAMP_BITS-1:0]),
    .config_valid     (config_valid[2]),
    .config_address   (config_address[2]),
    .config_data      (config_data[2*32 +: 32]),
    .status_address   (status_address[2]),
    .status_data      (status_raw[2]),
    .hit_mask         (hit_mask),
    .energy_bus       (energy_raw[2]),
    .window_valid     (window_valid[2]),
    .window_timestamp (window_timestamp),
    .window_status    (window_status),
    .window_ready     (window_ready_raw[2]),
    .window_waiting   (window_waiting),
    .stream_data      (stream_data_raw[2]),
    .stream_window    (stream_window_raw[2]),
    .stream_valid     (stream_valid_raw[2]),
    .stream_ready     (stream_ready[2]),
    .stream_empty     (stream_empty_raw[2]),
    .bist_start       (bist_start),
    .bist_done        (bist_done_raw[2]),
    .bist_fail        (bist_fail_raw[2]),
    .scan_enable      (scan_enable_buffered),
    .scan_mode        (scan_mode_buffered),
    .scan_in          (scan_in_gated[2*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out_raw[2])
  );

  l0tp_partition u_partition3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .partition_index  (2'd3),
    .adc_sample       (adc_buffered[3*ADC_BITS +: ADC_BITS]),
    .timestamp        (timestamp[PARTITION_TIMESTAMP_BITS-1:0]),
    .config_valid     (config_valid[3]),
    .config_address   (config_address[3]),
    .config_data      (config_data[3*32 +: 32]),
    .status_address   (status_address[3]),
    .status_data      (status_raw[3]),
    .hit_mask         (hit_mask),
    .energy_bus       (energy_raw[3]),
    .window_valid     (window_valid[3]),
    .window_timestamp (window_timestamp),
    .window_status    (window_status),
    .window_ready     (window_ready_raw[3]),
    .window_waiting   (window_waiting),
    .stream_data      (stream_data_raw[3]),
    .stream_window    (stream_window_raw[3]),
    .stream_valid     (stream_valid_raw[3]),
    .stream_ready     (stream_ready[3]),
    .stream_empty     (stream_empty_raw[3]),
    .bist_start       (bist_start),
    .bist_done        (bist_done_raw[3]),
    .bist_fail        (bist_fail_raw[3]),
    .scan_enable      (scan_enable_buffered),
    .scan_mode        (scan_mode_buffered),
    .scan_in          (scan_in_gated[3*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out         (scan_out_raw[3])
  );

  // Register each partition's configuration bus once more near its pins.
  // The bus leaves the register file at the west end and reaches partition
  // 3 across the die, so it gets a cycle of its own; a write still arrives
  // within the 16 cycles that the specification allows.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_valid <= '0;
      config_address <= '0;
      config_data <= '0;
    end else begin
      config_valid <= config_valid_early;
      config_address <= {PARTITIONS{config_address_early}};
      config_data <= config_data_early;
    end
  end

  // Register the status address near each partition too. From the register
  // file in the west it crossed the die to partition 3 and into the
  // partition's status multiplexer within one cycle; the register file
  // waits one cycle more for the data.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_address <= '0;
    end else begin
      status_address <= {PARTITIONS{status_address_early}};
    end
  end

  // clamp every partition output
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_clamp
    l0tp_clamp_and #(
      .WIDTH(ENERGY_BUS_BITS + 32 + 1 + 64 + 4 + PARTITION_SRAMS + PARTITION_SCAN_CHAINS)
    ) u_clamp (
      .enable   (clamp_enable[p]),
      .data_in  ({energy_raw[p], status_raw[p], window_ready_raw[p], stream_data_raw[p],
                  stream_window_raw[p], stream_valid_raw[p], stream_empty_raw[p], bist_done_raw[p],
                  bist_fail_raw[p], scan_out_raw[p]}),
      .data_out ({energy_bus[p], status_data[p], window_ready[p], stream_data[p],
                  stream_window[p], stream_valid[p], stream_empty[p], partition_bist_done[p],
                  partition_bist_fail[p], scan_out_clamped[p]})
    );
  end

  // form the primitives
  l0tp_sectors u_sectors (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_enable_buffered),
    .energy_bus          (energy_bus),
    .timestamp           (timestamp),
    .threshold_low       (threshold_low),
    .threshold_high      (threshold_high),
    .primitive_valid     (primitive_running),
    .primitive_valid_next(primitive_running_next),
    .primitive_timestamp (primitive_timestamp),
    .primitive_low       (primitive_low),
    .primitive_high      (primitive_high),
    .primitive_hit       (primitive_hit)
  );

  // hold primitive_valid low while the lanes carry clamped zeros or could
  // lack the energy of a masked window
  l0tp_primitive_gate u_primitive_gate (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clamp_enable    (clamp_enable),
    .hit_mask        (hit_mask),
    .running_next    (primitive_running_next),
    .primitive_valid (primitive_valid)
  );

  // merge the readout streams
  l0tp_readout u_readout (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .timestamp        (timestamp),
    .accept_valid     (accept_valid_buffered),
    .accept_ready     (accept_ready),
    .accept_timestamp (accept_timestamp_buffered),
    .partition_on     (clamp_open),
    .accept_enable    (accept_enable),
    .drain_end        (drain_end),
    .stream_stop      (stream_stop),
    .window_valid     (window_valid),
    .window_timestamp (window_timestamp),
    .window_status    (window_status),
    .window_ready     (window_ready),
    .window_waiting   (window_waiting),
    .stream_data      (stream_data),
    .stream_window    (stream_window),
    .stream_valid     (stream_valid),
    .stream_ready     (stream_ready),
    .readout_tdata    (readout_tdata),
    .readout_tvalid   (readout_tvalid),
    .readout_tready   (readout_tready),
    .readout_tlast    (readout_tlast),
    .accept_count     (accept_count),
    .idle             (readout_idle),
    .bist_start       (bist_start),
    .bist_done        (readout_bist_done),
    .bist_fail        (readout_bist_fail),
    .scan_enable      (scan_enable_buffered)
  );

  // Partition chains leave through their clamps, a gate and an output
  // buffer. The gate holds them at 0 outside scan mode, so that no
  // functional path runs from a partition across the die to the scan pins.
  // The top chains are stitched in the layout flow.
  l0tp_clamp_and #(.WIDTH(PARTITION_CHAINS)) u_scan_out_gate (
    .enable   (scan_mode_buffered),
    .data_in  (scan_out_clamped),
    .data_out (scan_out_gated)
  );

  l0tp_buffer #(.WIDTH(PARTITION_CHAINS)) u_scan_out_buffer (
    .data_in  (scan_out_gated),
    .data_out (scan_out[PARTITION_CHAINS-1:0])
  );

  assign scan_out[SCAN_CHAINS-1:PARTITION_CHAINS] = '0;

endmodule
