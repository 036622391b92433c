// Fine time divider

module l0tp_fine_divider
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  input  logic                          start_armed,
  input  logic                          start,
  input  logic [RESIDUAL_BITS:0]        dividend,
  input  logic [RESIDUAL_BITS:0]        divisor,
  output logic [FINE_TIME_BITS-1:0]     fine,
  output logic                          done
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  localparam int OPERAND_BITS = RESIDUAL_BITS + 1;

  // Restoring division of 32a by a + b, one quotient bit a cycle. Because
  // a <= a + b the remainder never exceeds the divisor, and b = 0 gives 31.
  logic [OPERAND_BITS-1:0]  remainder;
  logic [OPERAND_BITS-1:0]  divisor_q;
  logic [2:0]               step;
  logic [OPERAND_BITS:0]    doubled;
  logic [OPERAND_BITS+1:0]  difference;
  logic                     quotient_bit;
  logic                     divide_load;
  logic                     divide_clock;
  logic                     fine_load;
  logic                     fine_clock;

  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor_q};
  assign quotient_bit = !difference[OPERAND_BITS+1];
  assign done = step == 3'd1;

  // Open the operand gate in every cycle that can start, taken from
  // registers only. The start itself waits for the discriminator's
  // subtraction, which is too late for a clock gate.
  assign divide_load = start_armed || step != 3'd0;
  assign fine_load = step != 3'd0;

  // Hold the operands between divisions
  l0tp_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load),
    .test_enable (clock_force),
    .gated_clock (divide_clock)
  );

  // A new start can meet the last step of the previous division. The start
  // wins on the operands, and the last quotient bit is still shifted in.
  always_ff @(posedge divide_clock or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor_q <= '0;
      step <= '0;
    end else begin
      if (start) begin
        remainder <= dividend;
        divisor_q <= divisor;
        step <= 3'(FINE_TIME_BITS);
      end else if (step != 3'd0) begin
        remainder <= quotient_bit ? difference[OPERAND_BITS-1:0] : doubled[OPERAND_BITS-1:0];
        step <= step - 3'd1;
      end
    end
  end

  // Hold the quotient between divisions
  l0tp_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (fine_load),
    .test_enable (clock_force),
    .gated_clock (fine_clock)
  );

  always_ff @(posedge fine_clock or negedge rst_n) begin
    if (!rst_n) begin
      fine <= '0;
    end else begin
      fine <= {fine[FINE_TIME_BITS-2:0], quotient_bit};
    end
  end

endmodule
