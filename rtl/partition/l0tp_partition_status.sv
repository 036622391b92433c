// Partition status and counters

module l0tp_partition_status
  import l0tp_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              rst_n,

  // status bus
  input  logic [3:0]                                        status_address,
  output logic [31:0]                                       status_data,

  // sources
  input  logic [CHANNELS_PER_PARTITION-1:0][BASELINE_BITS-1:0] baseline,
  input  logic [CHANNELS_PER_PARTITION-1:0]                 record_dropped,
  input  logic                                              arbiter_dropped,
  input  logic [CHANNELS_PER_PARTITION-1:0]                 masked_window,
  input  logic                                              window_copied,
  input  logic [8:0]                                        occupancy,
  input  logic [8:0]                                        rows_written
);

  localparam int EVENT_BITS = $clog2(CHANNELS_PER_PARTITION + 2);

  logic [EVENT_BITS-1:0] dropped_events;
  logic [EVENT_BITS-1:0] masked_events;
  logic [EVENT_BITS-1:0] dropped_sum;
  logic [EVENT_BITS-1:0] masked_sum;
  logic [31:0]           dropped_count;
  logic [31:0]           masked_count;
  logic [31:0]           window_count;
  logic [31:0]           selected;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      masked_count <= '0;
      window_count <= '0;
    end else begin
      dropped_count <= saturating_add(dropped_count, 32'(dropped_events));
      masked_count <= saturating_add(masked_count, 32'(masked_events));
      window_count <= saturating_add(window_count, 32'(window_copied));
    end
  end

  // Select the value for the address and register it
  always_comb begin
    selected = '0;
    case (status_address)
      STATUS_DROPPED:   selected = dropped_count;
      STATUS_MASKED:    selected = masked_count;
      STATUS_WINDOWS:   selected = window_count;
      STATUS_OCCUPANCY: selected = 32'(occupancy);
      STATUS_ROWS:      selected = 32'(rows_written);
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
