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

endmodule
