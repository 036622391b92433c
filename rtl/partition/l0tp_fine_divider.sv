// Fine time divider

module l0tp_fine_divider
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [RESIDUAL_BITS:0]        dividend,
  input  logic [RESIDUAL_BITS:0]        divisor,
  output logic [FINE_TIME_BITS-1:0]     fine,
  output logic                          done
);

  localparam int OPERAND_BITS = RESIDUAL_BITS + 1;

  // Restoring division of 32a by a + b, one quotient bit a cycle. Because
  // a <= a + b the remainder never exceeds the divisor, and b = 0 gives 31.
  logic [OPERAND_BITS-1:0]  remainder;
  logic [OPERAND_BITS-1:0]  divisor_q;
  logic [2:0]               step;
  logic [OPERAND_BITS:0]    doubled;
  logic [OPERAND_BITS+1:0]  difference;
  logic                     quotient_bit;

  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor_q};
  assign quotient_bit = !difference[OPERAND_BITS+1];
  assign done = step == 3'd1;

  // A new start can meet the last step of the previous division. The start
  // wins on the operands, and the last quotient bit is still shifted in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor_q <= '0;
      step <= '0;
      fine <= '0;
    end else begin
      if (start) begin
        remainder <= dividend;
        divisor_q <= divisor;
        step <= 3'(FINE_TIME_BITS);
      end else if (step != 3'd0) begin
        remainder <= quotient_bit ? difference[OPERAND_BITS-1:0] : doubled[OPERAND_BITS-1:0];
        step <= step - 3'd1;
      end
      if (step != 3'd0) begin
        fine <= {fine[FINE_TIME_BITS-2:0], quotient_bit};
      end
    end
  end

endmodule
