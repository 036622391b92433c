// Sector sums and primitives

module l0tp_sectors
  import l0tp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_enable,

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
  logic [CHANNELS-1:0]                 lane_busy;
  logic [SECTORS-1:0]                  pair_busy;
  logic [SECTORS-1:0]                  transport_busy;
  logic [SECTORS-1:0]                  sector_busy;

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  // A group whose input and own value are both zero would only load zeros
  // again, so each lane, pair and sector runs on a clock gate that is open
  // while either is non-zero. Quiet channels then draw no clock power.

  // capture behind the clamps
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_lane
    logic                 lane_load;
    logic                 lane_clock;
    logic [LANE_BITS-1:0] lane_value;

    assign lane_load = |energy_bus[ch*LANE_BITS +: LANE_BITS] || lane_busy[ch];

    l0tp_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (clock_force),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        lane_value <= '0;
      end else begin
        lane_value <= energy_bus[ch*LANE_BITS +: LANE_BITS];
      end
    end

    assign lane[ch] = lane_value;
    assign lane_busy[ch] = |lane_value;
  end

  for (genvar j = 0; j < SECTORS; j++) begin : g_pair
    logic                 pair_load;
    logic                 pair_clock;
    logic [PAIR_BITS-1:0] pair_sum_value;
    logic [1:0]           pair_hit_value;
    logic                 transport_load;
    logic                 transport_clock;
    logic [PAIR_BITS-1:0] transport_value;
    logic [1:0]           transport_hit_value;

    // sum channel pairs
    assign pair_load = lane_busy[2*j] || lane_busy[2*j+1] || pair_busy[j];

    l0tp_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load),
      .test_enable (clock_force),
      .gated_clock (pair_clock)
    );

    always_ff @(posedge pair_clock or negedge rst_n) begin
      if (!rst_n) begin
        pair_sum_value <= '0;
        pair_hit_value <= '0;
      end else begin
        pair_sum_value <= PAIR_BITS'(lane[2*j][ENERGY_BITS-1:0]) + PAIR_BITS'(lane[2*j+1][ENERGY_BITS-1:0]);
        pair_hit_value <= {lane[2*j+1][ENERGY_BITS], lane[2*j][ENERGY_BITS]};
      end
    end

    assign pair_sum[j] = pair_sum_value;
    assign pair_hit[2*j +: 2] = pair_hit_value;
    assign pair_busy[j] = |pair_sum_value || |pair_hit_value;

    // transport the pair sums
    assign transport_load = pair_busy[j] || transport_busy[j];

    l0tp_clock_gate u_transport_gate (
      .clk         (clk),
      .enable      (transport_load),
      .test_enable (clock_force),
      .gated_clock (transport_clock)
    );

    always_ff @(posedge transport_clock or negedge rst_n) begin
      if (!rst_n) begin
        transport_value <= '0;
        transport_hit_value <= '0;
      end else begin
        transport_value <= pair_sum_value;
        transport_hit_value <= pair_hit_value;
      end
    end

    assign pair_transport[j] = transport_value;
    assign transport_hit[2*j +: 2] = transport_hit_value;
    assign transport_busy[j] = |transport_value || |transport_hit_value;
  end

  // sum neighbouring pairs
  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    logic                   sector_load;
    logic                   sector_clock;
    logic [SECTOR_BITS-1:0] sector_value;
    logic [1:0]             sector_hit_value;

    assign sector_load = transport_busy[s] || transport_busy[(s+1) % SECTORS] || sector_busy[s];

    l0tp_clock_gate u_sector_gate (
      .clk         (clk),
      .enable      (sector_load),
      .test_enable (clock_force),
      .gated_clock (sector_clock)
    );

    always_ff @(posedge sector_clock or negedge rst_n) begin
      if (!rst_n) begin
        sector_value <= '0;
        sector_hit_value <= '0;
      end else begin
        sector_value <= SECTOR_BITS'(pair_transport[s]) + SECTOR_BITS'(pair_transport[(s+1) % SECTORS]);
        sector_hit_value <= transport_hit[2*s +: 2];
      end
    end

    assign sector_sum[s] = sector_value;
    assign sector_hit[2*s +: 2] = sector_hit_value;
    assign sector_busy[s] = |sector_value || |sector_hit_value;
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
