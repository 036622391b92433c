// Baseline tracker

module l0tp_baseline
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SAMPLE_BITS:0]          corrected,
  input  logic                          busy,
  input  logic [11:0]                   threshold,
  input  logic [2:0]                    baseline_shift,
  input  logic                          baseline_load,
  input  logic [BASELINE_BITS-1:0]      baseline_value,
  output logic                          window_open,
  output logic [BASELINE_BITS-1:0]      baseline,
  output logic [RESIDUAL_BITS-1:0]      residual
);

  localparam int CORRECTED_BITS = SAMPLE_BITS + 1;
  localparam int WHOLE_BITS = BASELINE_BITS - BASELINE_FRACTION_BITS;

  logic [RESIDUAL_BITS-1:0] level;
  logic [5:0]               run;
  logic                     above;
  logic                     shift;
  logic                     update;
  logic [RESIDUAL_BITS-1:0] corrected_extended;
  logic [RESIDUAL_BITS-1:0] baseline_whole;
  logic [BASELINE_BITS-1:0] corrected_wide;
  logic [BASELINE_BITS-1:0] corrected_scaled;
  logic [BASELINE_BITS-1:0] baseline_scaled;
  logic [BASELINE_BITS-1:0] compressed_sum;
  logic [BASELINE_BITS-2:0] compressed_carry;
  logic [BASELINE_BITS-1:0] baseline_next;

  assign corrected_extended = {corrected[SAMPLE_BITS], corrected};
  assign baseline_whole = {baseline[BASELINE_BITS-1], baseline[BASELINE_BITS-1 -: WHOLE_BITS]};

  // compare with the level of the previous cycle
  assign above = $signed(corrected_extended) > $signed(level);
  assign shift = run[5] & run[4];
  assign update = shift | (!above & !busy);
  assign window_open = above & !busy & !shift;

  // scale the sample up by 6 - k and the baseline down by k
  assign corrected_wide = {{(BASELINE_BITS-CORRECTED_BITS){corrected[SAMPLE_BITS]}}, corrected};
  assign corrected_scaled = corrected_wide << (3'd6 - baseline_shift);
  assign baseline_scaled = $signed(baseline) >>> baseline_shift;

  // Compute B + y_scaled - B_scaled with one 3:2 compression and one adder.
  // The +1 of the negation goes into the free carry bit.
  assign compressed_sum = baseline ^ corrected_scaled ^ ~baseline_scaled;
  assign compressed_carry = (baseline[BASELINE_BITS-2:0] & corrected_scaled[BASELINE_BITS-2:0])
                          | (baseline[BASELINE_BITS-2:0] & ~baseline_scaled[BASELINE_BITS-2:0])
                          | (corrected_scaled[BASELINE_BITS-2:0] & ~baseline_scaled[BASELINE_BITS-2:0]);
  assign baseline_next = compressed_sum + {compressed_carry, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
      level <= '0;
      run <= '0;
      residual <= '0;
    end else begin
      if (baseline_load) begin
        baseline <= baseline_value;
      end else if (update) begin
        baseline <= baseline_next;
      end
      level <= baseline_whole + {2'b00, threshold};
      if (!above) begin
        run <= '0;
      end else if (run != 6'd63) begin
        run <= run + 6'd1;
      end
      residual <= corrected_extended - baseline_whole;
    end
  end

endmodule
