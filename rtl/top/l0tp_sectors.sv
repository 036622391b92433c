// Sector sums and primitives

module l0tp_sectors
  import l0tp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // lanes behind the clamps, channel c in bits 19c+18 to 19c
  input  logic [PARTITIONS*ENERGY_BUS_BITS-1:0] energy_bus,
  input  logic [TIMESTAMP_BITS-1:0]           timestamp,
  input  logic [SECTOR_BITS-1:0]              threshold_low,
  input  logic [SECTOR_BITS-1:0]              threshold_high,

  output logic                                primitive_valid,
  output logic                                primitive_valid_next,
  output logic [TIMESTAMP_BITS-1:0]           primitive_timestamp,
  output logic [SECTORS-1:0]                  primitive_low,
  output logic [SECTORS-1:0]                  primitive_high,
  output logic [CHANNELS-1:0]                 primitive_hit
);

  localparam int PAIR_BITS = ENERGY_BITS + 1;

  logic [CHANNELS-1:0][LANE_BITS-1:0]  lane;
  logic [SECTORS-1:0][PAIR_BITS-1:0]   pair_sum;
  logic [SECTORS-1:0][PAIR_BITS-1:0]   pair_transport;
  logic [SECTORS-1:0][SECTOR_BITS-1:0] sector_sum;
  logic [SECTORS-1:0]                  above_low;
  logic [SECTORS-1:0]                  above_high;
  logic [CHANNELS-1:0]                 pair_hit;
  logic [CHANNELS-1:0]                 transport_hit;
  logic [CHANNELS-1:0]                 sector_hit;
  logic [CHANNELS-1:0]                 compare_hit;

  // capture behind the clamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
    end else begin
      lane <= energy_bus;
    end
  end

  // sum channel pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      pair_hit <= '0;
    end else begin
      for (int j = 0; j < SECTORS; j++) begin
        pair_sum[j] <= PAIR_BITS'(lane[2*j][ENERGY_BITS-1:0]) + PAIR_BITS'(lane[2*j+1][ENERGY_BITS-1:0]);
      end
      for (int ch = 0; ch < CHANNELS; ch++) begin
        pair_hit[ch] <= lane[ch][ENERGY_BITS];
      end
    end
  end

  // transport the pair sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_transport <= '0;
      transport_hit <= '0;
    end else begin
      pair_transport <= pair_sum;
      transport_hit <= pair_hit;
    end
  end

  // sum neighbouring pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_sum <= '0;
      sector_hit <= '0;
    end else begin
      for (int s = 0; s < SECTORS; s++) begin
        sector_sum[s] <= SECTOR_BITS'(pair_transport[s]) + SECTOR_BITS'(pair_transport[(s+1) % SECTORS]);
      end
      sector_hit <= transport_hit;
    end
  end

  // compare with the thresholds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_low <= '0;
      above_high <= '0;
      compare_hit <= '0;
    end else begin
      for (int s = 0; s < SECTORS; s++) begin
        above_low[s] <= sector_sum[s] > threshold_low;
        above_high[s] <= sector_sum[s] > threshold_high;
      end
      compare_hit <= sector_hit;
    end
  end

  // register the primitives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primitive_low <= '0;
      primitive_high <= '0;
      primitive_hit <= '0;
    end else begin
      primitive_low <= above_low;
      primitive_high <= above_high;
      primitive_hit <= compare_hit;
    end
  end

  // The output register holds ts(m-24) in cycle m, so it takes ts(m-1) - 23.
  // Valid rises with the first non-negative primitive timestamp.
  assign primitive_valid_next = primitive_valid || timestamp == TIMESTAMP_BITS'(PRIMITIVE_LATENCY - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primitive_timestamp <= '0;
      primitive_valid <= 1'b0;
    end else begin
      primitive_timestamp <= timestamp - TIMESTAMP_BITS'(PRIMITIVE_LATENCY - 1);
      primitive_valid <= primitive_valid_next;
    end
  end

endmodule
