// Partition status and counters

module l0tp_partition_status
  import l0tp_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_enable,

  // status bus
  input  logic [3:0]                                        status_address,
  output logic [31:0]                                       status_data,

  // sources
  input  logic [CHANNELS_PER_PARTITION-1:0][BASELINE_BITS-1:0] baseline,
  input  logic [CHANNELS_PER_PARTITION-1:0]                 record_dropped,
  input  logic                                              arbiter_dropped,
  input  logic [CHANNELS_PER_PARTITION-1:0]                 masked_window,
  input  logic [8:0]                                        occupancy
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  localparam int EVENT_BITS = $clog2(CHANNELS_PER_PARTITION + 2);

  logic [EVENT_BITS-1:0] dropped_events;
  logic [EVENT_BITS-1:0] masked_events;
  logic [EVENT_BITS-1:0] dropped_sum;
  logic [EVENT_BITS-1:0] masked_sum;
  logic [31:0]           dropped_count;
  logic [31:0]           masked_count;
  logic [31:0]           selected;
  logic                  dropped_load;
  logic                  dropped_clock;
  logic                  masked_load;
  logic                  masked_clock;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Add up the events of one cycle
  always_comb begin
    dropped_sum = EVENT_BITS'(arbiter_dropped);
    masked_sum = '0;
    for (int channel = 0; channel < CHANNELS_PER_PARTITION; channel++) begin
      dropped_sum = dropped_sum + EVENT_BITS'(record_dropped[channel]);
      masked_sum = masked_sum + EVENT_BITS'(masked_window[channel]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_events <= '0;
      masked_events <= '0;
    end else begin
      dropped_events <= dropped_sum;
      masked_events <= masked_sum;
    end
  end

  // Count with saturation
  assign dropped_load = dropped_events != '0;
  assign masked_load = masked_events != '0;

  // Hold each count in the cycles without events
  l0tp_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (dropped_load),
    .test_enable (clock_force),
    .gated_clock (dropped_clock)
  );

  l0tp_clock_gate u_masked_gate (
    .clk         (clk),
    .enable      (masked_load),
    .test_enable (clock_force),
    .gated_clock (masked_clock)
  );

  always_ff @(posedge dropped_clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= saturating_add(dropped_count, 32'(dropped_events));
    end
  end

  always_ff @(posedge masked_clock or negedge rst_n) begin
    if (!rst_n) begin
      masked_count <= '0;
    end else begin
      masked_count <= saturating_add(masked_count, 32'(masked_events));
    end
  end

  // Select the value for the address and register it
  always_comb begin
    selected = '0;
    case (status_address)
      STATUS_DROPPED:   selected = dropped_count;
      STATUS_MASKED:    selected = masked_count;
      STATUS_OCCUPANCY: selected = 32'(occupancy);
      default: begin
        if (32'(status_address) < CHANNELS_PER_PARTITION) begin
          selected = 32'(signed'(baseline[status_address[2:0]]));
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_data <= '0;
    end else begin
      status_data <= selected;
    end
  end

endmodule
