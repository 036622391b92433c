// Kit cell models for simulation

module sg13g2_and2_1 (
  output logic X,
  input  logic A,
  input  logic B
);
  assign X = A & B;
endmodule

module sg13g2_buf_1 (
  output logic X,
  input  logic A
);
  assign X = A;
endmodule

// Latch is transparent while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
