// Primitive valid gate

module l0tp_primitive_gate
  import l0tp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] clamp_enable,
  input  logic                  hit_mask,
  input  logic                  running_next,
  output logic                  primitive_valid
);

  // The primitive of cycle m is formed from the lanes of cycle m - 6, so
  // the clamp state is delayed by five cycles ahead of the output register.
  localparam int LANE_DELAY = 5;

  // hit_mask is set from cycle p + 3 after a request in cycle p until
  // cycle j - 1, j the first with the clamps open again. A window opened by
  // the sample of cycle s is masked when hit_mask is set in cycle s + 2, and
  // its energy would have reached the primitives of cycles s + 24 to
  // s + 23 + C, C at most 8. The primitives of cycles p + 25 to j + 28 can
  // therefore lack a masked window's energy.
  localparam int HOLDOFF_BITS = 5;

  logic [LANE_DELAY-1:0]   lanes_open;
  logic [HOLDOFF_BITS-1:0] holdoff_count;
  logic                    lanes_complete;
  logic                    count_fall;
  logic                    count_rise;

  // follow the clamps to the primitive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_open <= '0;
    end else begin
      lanes_open <= {lanes_open[LANE_DELAY-2:0], &clamp_enable};
    end
  end

  // The count runs from 0 at the rise of hit_mask, and lanes_complete
  // clears at 20, the first count with bits 4 and 2 set. It runs from 4 at
  // the fall, and lanes_complete sets at 31, 27 cycles later. Otherwise the
  // count waits, at 4 while masked and at 0 while running.
  assign count_fall = holdoff_count[4] && holdoff_count[2];
  assign count_rise = &holdoff_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= '0;
      lanes_complete <= 1'b0;
    end else begin
      if (hit_mask != lanes_complete) begin
        holdoff_count <= {2'b00, !lanes_complete, 2'b00};
      end else begin
        holdoff_count <= holdoff_count + 1'b1;
      end
      if (hit_mask) begin
        lanes_complete <= lanes_complete && !count_fall;
      end else begin
        lanes_complete <= lanes_complete || count_rise;
      end
    end
  end

  // register the valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primitive_valid <= 1'b0;
    end else begin
      primitive_valid <= running_next && lanes_open[LANE_DELAY-1] && lanes_complete;
    end
  end

endmodule
