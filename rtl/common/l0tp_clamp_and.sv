// Isolation clamp

module l0tp_clamp_and #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .X(data_out[i]),
      .A(data_in[i]),
      .B(enable)
    );
  end

endmodule
