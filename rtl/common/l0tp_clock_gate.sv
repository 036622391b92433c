// Clock gate

module l0tp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clock),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
