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

endmodule
