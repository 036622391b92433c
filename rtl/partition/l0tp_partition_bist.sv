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

  logic                       march_active;
  logic                       march_write;
  logic                       march_read;
  logic [7:0]                 march_address;
  logic [31:0]                march_data;
  logic                       march_fail;
  logic                       read_issued;
  logic                       compare;
  logic                       expected;
  logic [PARTITION_SRAMS-1:1] other_fail;

  // Test all five SRAMs at once with one sequence, since they have the
  // same size. Writes go through port A and reads through port B, the only
  // paths that the function uses. The sequence checks SRAM 0 itself.
  l0tp_march #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (32)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (march_active),
    .enable    (),
    .write     (march_write),
    .read      (march_read),
    .address   (march_address),
    .data      (march_data),
    .read_data (sram_read_data[0]),
    .done      (bist_done),
    .fail      (march_fail)
  );

  assign sram_bist_enable = {PARTITION_SRAMS{march_active}};
  assign sram_bist_write = {PARTITION_SRAMS{march_write}};
  assign sram_bist_read = {PARTITION_SRAMS{march_read}};
  assign sram_bist_address = {PARTITION_SRAMS{march_address}};
  assign sram_bist_data = {PARTITION_SRAMS{march_data}};

  // Check the other SRAMs two cycles after each read, as the sequence does.
  // In March C- a read expects the complement of the write that follows it
  // at the same address, and 0 in the last element, where none follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      compare <= 1'b0;
      expected <= 1'b0;
      other_fail <= '0;
    end else if (bist_start) begin
      read_issued <= 1'b0;
      compare <= 1'b0;
      other_fail <= '0;
    end else begin
      read_issued <= march_read;
      compare <= read_issued;
      expected <= march_write && !march_data[0];
      for (int memory = 1; memory < PARTITION_SRAMS; memory++) begin
        if (compare && sram_read_data[memory] != {32{expected}}) begin
          other_fail[memory] <= 1'b1;
        end
      end
    end
  end

  assign bist_fail = {other_fail, march_fail};

endmodule
