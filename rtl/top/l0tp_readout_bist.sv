// Readout buffer BIST

module l0tp_readout_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_start,
  output logic             bist_done,
  output logic [1:0]       bist_fail,

  // BIST pins of both buffers
  output logic [1:0]       bist_enable,
  output logic [1:0]       bist_memory_enable,
  output logic [1:0]       bist_write_enable,
  output logic [1:0]       bist_read_enable,
  output logic [1:0][7:0]  bist_address,
  output logic [1:0][63:0] bist_write_data,
  input  logic [1:0][63:0] bist_read_data
);

  localparam int BUFFERS = 2;

  logic [BUFFERS-1:0] done;

  // test both buffers at once, one controller each
  for (genvar b = 0; b < BUFFERS; b++) begin : g_march
    l0tp_march #(
      .ADDRESS_BITS (8),
      .DATA_BITS    (64)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (bist_start),
      .active    (bist_enable[b]),
      .enable    (bist_memory_enable[b]),
      .write     (bist_write_enable[b]),
      .read      (bist_read_enable[b]),
      .address   (bist_address[b]),
      .data      (bist_write_data[b]),
      .read_data (bist_read_data[b]),
      .done      (done[b]),
      .fail      (bist_fail[b])
    );
  end

  assign bist_done = &done;

endmodule
