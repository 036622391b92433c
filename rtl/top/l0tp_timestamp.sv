// Timestamp counter

module l0tp_timestamp
  import l0tp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic [TIMESTAMP_BITS-1:0] timestamp
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 1'b1;
    end
  end

endmodule
