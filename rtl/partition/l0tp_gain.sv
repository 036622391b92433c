// Channel gain

module l0tp_gain
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  input  logic                          start,
  input  logic [ENERGY_BITS-1:0]        window_sum,
  input  logic [GAIN_BITS-1:0]          gain,
  output logic [ENERGY_BITS-1:0]        energy,
  output logic                          saturated,
  output logic                          finish
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  localparam int POSITIVE_BITS = ENERGY_BITS - 1;
  localparam int HALF_BITS = GAIN_BITS / 2;
  localparam int PRODUCT_BITS = POSITIVE_BITS + HALF_BITS;
  localparam int SCALED_BITS = PRODUCT_BITS - (GAIN_FRACTION_BITS - HALF_BITS);

  // The result holds floor(E * g[4:0] / 32) after the first step and the
  // scaled energy with an overflow bit after the second. The limit is applied
  // where the energy is read, to keep it off the adder path.
  logic [ENERGY_BITS:0]     result;
  logic [POSITIVE_BITS-1:0] positive;
  logic [HALF_BITS-1:0]     gain_half;
  logic [HALF_BITS-1:0]     gain_high;
  logic [POSITIVE_BITS-1:0] addend;
  logic [PRODUCT_BITS-1:0]  total;
  logic [SCALED_BITS-1:0]   scaled;
  logic                     overflow;
  logic                     result_load;
  logic                     result_clock;

  // share one multiplier between the steps
  // A negative sum clears the narrow gain operand rather than the wide sum.
  assign positive = window_sum[POSITIVE_BITS-1:0];
  always_comb begin
    if (window_sum[ENERGY_BITS-1]) begin
      gain_half = '0;
    end else if (finish) begin
      gain_half = gain_high;
    end else begin
      gain_half = gain[HALF_BITS-1:0];
    end
  end
  assign addend = finish ? result[POSITIVE_BITS-1:0] : '0;
  assign total = positive * gain_half + PRODUCT_BITS'(addend);

  // drop the remaining fraction bits
  assign scaled = SCALED_BITS'(total >> (GAIN_FRACTION_BITS - HALF_BITS));
  assign overflow = |scaled[SCALED_BITS-1:ENERGY_BITS];

  // saturate to 18 bits
  assign saturated = result[ENERGY_BITS] || &result[ENERGY_BITS-1:0];
  assign energy = result[ENERGY_BITS] ? '1 : result[ENERGY_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= start;
    end
  end

  assign result_load = start || finish;

  // Hold the result between the two steps of a window, and the gain's high
  // half from the first step, so that a write between the steps cannot mix
  // two gains. The high half is loaded at both steps, since the load at the
  // second one is never used.
  l0tp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (clock_force),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      gain_high <= '0;
    end else begin
      gain_high <= gain[GAIN_BITS-1:HALF_BITS];
      if (start) begin
        result <= (ENERGY_BITS+1)'(total >> HALF_BITS);
      end else begin
        result <= {overflow, scaled[ENERGY_BITS-1:0]};
      end
    end
  end

endmodule
