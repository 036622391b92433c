// Port buffer

module l0tp_buffer #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_buf_1 u_buf (
      .X(data_out[i]),
      .A(data_in[i])
    );
  end

endmodule
