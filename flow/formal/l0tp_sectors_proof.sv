// Sector pipeline gate proof

module l0tp_sectors_proof
  import l0tp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_enable,
  input  logic [PARTITIONS*ENERGY_BUS_BITS-1:0] energy_bus,
  input  logic [TIMESTAMP_BITS-1:0]             timestamp,
  input  logic [SECTOR_BITS-1:0]                threshold_low,
  input  logic [SECTOR_BITS-1:0]                threshold_high
);

  logic                      gated_valid;
  logic                      gated_valid_next;
  logic [TIMESTAMP_BITS-1:0] gated_timestamp;
  logic [SECTORS-1:0]        gated_low;
  logic [SECTORS-1:0]        gated_high;
  logic [CHANNELS-1:0]       gated_hit;
  logic                      golden_valid;
  logic                      golden_valid_next;
  logic [TIMESTAMP_BITS-1:0] golden_timestamp;
  logic [SECTORS-1:0]        golden_low;
  logic [SECTORS-1:0]        golden_high;
  logic [CHANNELS-1:0]       golden_hit;

  l0tp_sectors u_gated (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .energy_bus           (energy_bus),
    .timestamp            (timestamp),
    .threshold_low        (threshold_low),
    .threshold_high       (threshold_high),
    .primitive_valid      (gated_valid),
    .primitive_valid_next (gated_valid_next),
    .primitive_timestamp  (gated_timestamp),
    .primitive_low        (gated_low),
    .primitive_high       (gated_high),
    .primitive_hit        (gated_hit)
  );

  l0tp_sectors_golden u_golden (
    .clk                  (clk),
    .rst_n                (rst_n),
    .energy_bus           (energy_bus),
    .timestamp            (timestamp),
    .threshold_low        (threshold_low),
    .threshold_high       (threshold_high),
    .primitive_valid      (golden_valid),
    .primitive_valid_next (golden_valid_next),
    .primitive_timestamp  (golden_timestamp),
    .primitive_low        (golden_low),
    .primitive_high       (golden_high),
    .primitive_hit        (golden_hit)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // stage registers
  always_comb begin
    lane_equal: assert (u_gated.lane == u_golden.lane);
    pair_equal: assert (u_gated.pair_sum == u_golden.pair_sum && u_gated.pair_hit == u_golden.pair_hit);
    transport_equal: assert (u_gated.pair_transport == u_golden.pair_transport && u_gated.transport_hit == u_golden.transport_hit);
    sector_equal: assert (u_gated.sector_sum == u_golden.sector_sum && u_gated.sector_hit == u_golden.sector_hit);
    output_equal: assert (gated_low == golden_low && gated_high == golden_high && gated_hit == golden_hit
                          && gated_valid == golden_valid && gated_timestamp == golden_timestamp);
  end

endmodule
