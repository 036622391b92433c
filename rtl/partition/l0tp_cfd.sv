// Constant-fraction discriminator

module l0tp_cfd
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [RESIDUAL_BITS-1:0]      residual,
  input  logic [1:0]                    cfd_delay,
  input  logic [3:0]                    cfd_fraction,
  input  logic                          window_first,
  input  logic                          window_active,
  output logic                          crossing_armed,
  output logic                          crossing,
  output logic                          crossing_found,
  output logic [RESIDUAL_BITS:0]        dividend,
  output logic [RESIDUAL_BITS:0]        divisor
);

  localparam int FRACTION_BITS = RESIDUAL_BITS + 1;

  // The weighted register holds (F * r[n-D]) >>> 4 of the sample n whose
  // residual is registered.
  logic [RESIDUAL_BITS-1:0]   delayed_1;
  logic [RESIDUAL_BITS-1:0]   delayed_2;
  logic [RESIDUAL_BITS-1:0]   tap;
  logic [RESIDUAL_BITS+4:0]   product;
  logic [RESIDUAL_BITS-1:0]   weighted;
  logic [FRACTION_BITS-1:0]   weighted_extended;
  logic [FRACTION_BITS-1:0]   residual_extended;
  logic [FRACTION_BITS-1:0]   fraction;
  logic [FRACTION_BITS-1:0]   fraction_previous;
  logic [FRACTION_BITS-1:0]   compressed_sum;
  logic [FRACTION_BITS-2:0]   compressed_carry;

  // pick r[n-D] of the next sample
  always_comb begin
    case (cfd_delay)
      2'd1: tap = residual;
      2'd2: tap = delayed_1;
      default: tap = delayed_2;
    endcase
  end

  assign product = $signed({1'b0, cfd_fraction}) * $signed(tap);

  // form cf of the current sample
  assign weighted_extended = {weighted[RESIDUAL_BITS-1], weighted};
  assign residual_extended = {residual[RESIDUAL_BITS-1], residual};
  assign fraction = weighted_extended - residual_extended;

  // detect the first rising zero crossing of the window
  assign crossing_armed = window_active
                        && (window_first || !crossing_found)
                        && fraction_previous[FRACTION_BITS-1];
  assign crossing = crossing_armed && !fraction[FRACTION_BITS-1];

  // a = -cf[m-1] and a + b = cf[m] - cf[m-1]
  assign dividend = -fraction_previous;

  // Form cf[m] - cf[m-1] as ~(~w + r + cf[m-1]), so that one 3:2 compression
  // and one adder suffice.
  assign compressed_sum = ~weighted_extended ^ residual_extended ^ fraction_previous;
  assign compressed_carry = (~weighted & residual)
                          | (~weighted & fraction_previous[FRACTION_BITS-2:0])
                          | (residual & fraction_previous[FRACTION_BITS-2:0]);
  assign divisor = ~(compressed_sum + {compressed_carry, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_1 <= '0;
      delayed_2 <= '0;
      weighted <= '0;
      fraction_previous <= '0;
      crossing_found <= 1'b0;
    end else begin
      delayed_1 <= residual;
      delayed_2 <= delayed_1;
      weighted <= RESIDUAL_BITS'($signed(product) >>> 4);
      fraction_previous <= fraction;
      if (window_first) begin
        crossing_found <= crossing;
      end else if (crossing) begin
        crossing_found <= 1'b1;
      end
    end
  end

endmodule
