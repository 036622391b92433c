// Sample history

module l0tp_history
  import l0tp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,

  // write side, the samples with the timestamp of their cycle
  input  logic [7:0]                  timestamp,
  input  logic [HISTORY_ROW_BITS-1:0] samples,

  // read side, one address for each SRAM
  input  logic [2:0]                  read_enable,
  input  logic [2:0][7:0]             read_address,
  output logic [HISTORY_ROW_BITS-1:0] rows,
  output logic [8:0]                  rows_written,

  // memory BIST
  input  logic [2:0]                  bist_enable,
  input  logic [2:0]                  bist_write,
  input  logic [2:0]                  bist_read,
  input  logic [2:0][7:0]             bist_address,
  input  logic [2:0][31:0]            bist_data
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  logic       writing;
  logic       rows_load;
  logic       rows_clock;

  // Start writing with the first registered samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= 1'b1;
    end
  end

  // Count rows written since reset, up to the whole ring
  assign rows_load = writing && !rows_written[8];

  // Hold the count once the ring is full
  l0tp_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_load),
    .test_enable (clock_force),
    .gated_clock (rows_clock)
  );

  always_ff @(posedge rows_clock or negedge rst_n) begin
    if (!rst_n) begin
      rows_written <= '0;
    end else begin
      rows_written <= rows_written + 9'd1;
    end
  end

  // Store a row across three SRAMs
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    l0tp_sram_2p u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (writing),
      .write_address (timestamp),
      .write_data    (samples[32*bank +: 32]),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (rows[32*bank +: 32]),
      .bist_enable   (bist_enable[bank]),
      .bist_write    (bist_write[bank]),
      .bist_read     (bist_read[bank]),
      .bist_address  (bist_address[bank]),
      .bist_data     (bist_data[bank])
    );
  end

endmodule
