// Partition memory BIST

module l0tp_partition_bist
  import l0tp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             bist_start,
  output logic                             bist_done,
  output logic [PARTITION_SRAMS-1:0]       bist_fail,

  // SRAM BIST pins: history 0 to 2, derandomizer 3 and 4
  output logic [PARTITION_SRAMS-1:0]       sram_bist_enable,
  output logic [PARTITION_SRAMS-1:0]       sram_bist_write,
  output logic [PARTITION_SRAMS-1:0]       sram_bist_read,
  output logic [PARTITION_SRAMS-1:0][7:0]  sram_bist_address,
  output logic [PARTITION_SRAMS-1:0][31:0] sram_bist_data,
  input  logic [PARTITION_SRAMS-1:0][31:0] sram_read_data
);

  logic [PARTITION_SRAMS-1:0] march_done;

  // Test all five SRAMs at once. Writes go through port A and reads
  // through port B, the only paths that the function uses.
  for (genvar memory = 0; memory < PARTITION_SRAMS; memory++) begin : g_march
    l0tp_march #(
      .ADDRESS_BITS (8),
      .DATA_BITS    (32)
    ) u_march (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (bist_start),
      .active    (sram_bist_enable[memory]),
      .enable    (),
      .write     (sram_bist_write[memory]),
      .read      (sram_bist_read[memory]),
      .address   (sram_bist_address[memory]),
      .data      (sram_bist_data[memory]),
      .read_data (sram_read_data[memory]),
      .done      (march_done[memory]),
      .fail      (bist_fail[memory])
    );
  end

  assign bist_done = &march_done;

endmodule
