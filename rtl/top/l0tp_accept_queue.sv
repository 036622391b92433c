// Level-0 accept queue

module l0tp_accept_queue
  import l0tp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,
  input  logic [TIMESTAMP_BITS-1:0] timestamp,

  // accept port
  input  logic                      accept_valid,
  output logic                      accept_ready,
  input  logic [TIMESTAMP_BITS-1:0] accept_timestamp,
  output logic [31:0]               accept_count,

  // partition state
  input  logic [PARTITIONS-1:0]     partition_on,
  input  logic                      accept_enable,

  // window requests
  output logic [PARTITIONS-1:0]     window_valid,
  output logic [31:0]               window_timestamp,
  output logic [1:0]                window_status,
  input  logic [PARTITIONS-1:0]     window_ready,
  output logic                      window_waiting,

  // oldest accept, to the merge
  output logic                      pending,
  output logic [TIMESTAMP_BITS-1:0] head_timestamp,
  output logic [PARTITIONS-1:0]     head_asked,
  input  logic                      pop
);

  localparam int DEPTH = 4;
  localparam int HOLDOFF_CYCLES = 3;
  localparam logic signed [TIMESTAMP_BITS-1:0] AGE_MIN = TIMESTAMP_BITS'(WINDOW_AGE_MIN);
  localparam logic signed [TIMESTAMP_BITS-1:0] AGE_MAX = TIMESTAMP_BITS'(WINDOW_AGE_MAX);
  localparam logic [TIMESTAMP_BITS-1:0] HALF_RANGE = TIMESTAMP_BITS'(1) << (TIMESTAMP_BITS - 1);

  // An accept with timestamp T is early when the signed 48-bit age now - T
  // is below AGE_MIN, and late when it is above AGE_MAX; ages of 2^47 and
  // more wrap negative and count as early. Each class is a cyclic range of
  // T, held as its two ends and a flag that says whether the range wraps
  // through 0: early from now - AGE_MIN + 1 to now + 2^47, late from
  // now - 2^47 + 1 to now - AGE_MAX - 1.
  typedef struct packed {
    logic [TIMESTAMP_BITS-1:0] early_low;
    logic [TIMESTAMP_BITS-1:0] early_high;
    logic                      early_wrap;
    logic [TIMESTAMP_BITS-1:0] late_low;
    logic [TIMESTAMP_BITS-1:0] late_high;
    logic                      late_wrap;
  } bounds_t;

  function automatic bounds_t bounds_at(input logic [TIMESTAMP_BITS-1:0] now);
    bounds_t b;
    b.early_low = now - AGE_MIN + 1'b1;
    b.early_high = now + HALF_RANGE;
    b.early_wrap = b.early_low > b.early_high;
    b.late_low = now - HALF_RANGE + 1'b1;
    b.late_high = now - AGE_MAX - 1'b1;
    b.late_wrap = b.late_low > b.late_high;
    return b;
  endfunction

  function automatic logic in_range(input logic [TIMESTAMP_BITS-1:0] value,
                                    input logic [TIMESTAMP_BITS-1:0] low,
                                    input logic [TIMESTAMP_BITS-1:0] high,
                                    input logic                      wrap);
    logic above_low;
    logic below_high;
    above_low = value >= low;
    below_high = value <= high;
    return wrap ? (above_low || below_high) : (above_low && below_high);
  endfunction

  // Entry 0 holds the newest accept and the oldest sits at count - 1, so the
  // window request reads its timestamp straight from entry 0.
  logic [TIMESTAMP_BITS-1:0] entry_timestamp [DEPTH];
  logic [PARTITIONS-1:0]     entry_asked [DEPTH];
  logic [2:0]                count;
  logic [2:0]                count_next;
  logic [1:0]                holdoff;
  logic                      take;
  logic [PARTITIONS-1:0]     asked;
  bounds_t                   bounds;
  logic                      early;
  logic                      late;
  logic [1:0]                status;
  logic [PARTITIONS-1:0]     window_ready_q;
  logic                      partitions_ready;
  logic                      accept_clock;

  assign take = accept_valid && accept_ready;
  assign asked = partition_on & {PARTITIONS{accept_enable}};

  // Hold the ranges for the current cycle's timestamp in registers, so
  // that the accept port meets two comparisons side by side and not a
  // subtraction followed by a compare. The counter resets with these
  // registers and counts every cycle, so the reset values are the ranges
  // for a timestamp of 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds <= bounds_at('0);
    end else begin
      bounds <= bounds_at(timestamp + 1'b1);
    end
  end

  assign early = in_range(accept_timestamp, bounds.early_low, bounds.early_high, bounds.early_wrap);
  assign late = in_range(accept_timestamp, bounds.late_low, bounds.late_high, bounds.late_wrap);

  always_comb begin
    if (early) begin
      status = WINDOW_EARLY;
    end else if (late) begin
      status = WINDOW_LATE;
    end else begin
      status = WINDOW_OK;
    end
  end

  // count outstanding accepts
  always_comb begin
    count_next = count;
    if (take && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !take) begin
      count_next = count - 3'd1;
    end
  end

  assign pending = count != 3'd0;
  assign head_timestamp = entry_timestamp[count[1:0] - 2'd1];
  assign head_asked = entry_asked[count[1:0] - 2'd1];

  // Timestamps, the window status and the count change only on an accept,
  // so they run on a gated clock rather than as 226 flops with enables.
  l0tp_clock_gate u_accept_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clock (accept_clock)
  );

  always_ff @(posedge accept_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_timestamp[i] <= '0;
      end
      window_status <= WINDOW_OK;
      accept_count <= '0;
    end else begin
      entry_timestamp[0] <= accept_timestamp;
      for (int i = 1; i < DEPTH; i++) begin
        entry_timestamp[i] <= entry_timestamp[i-1];
      end
      window_status <= status;
      if (accept_count != '1) begin
        accept_count <= accept_count + 32'd1;
      end
    end
  end

  // track the partitions asked, cleared when a clamp closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_asked[i] <= '0;
      end
    end else if (take) begin
      entry_asked[0] <= asked;
      for (int i = 1; i < DEPTH; i++) begin
        entry_asked[i] <= entry_asked[i-1] & partition_on;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_asked[i] <= entry_asked[i] & partition_on;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // request the windows a cycle after the accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else begin
      window_valid <= take ? asked : '0;
    end
  end

  assign window_timestamp = entry_timestamp[0][31:0];

  // Tell the partitions that an accept waits on the port, so that a
  // partition holding two requests stops giving its copy's cycles to
  // records (specification, History, accepts and windows)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_waiting <= 1'b0;
    end else begin
      window_waiting <= accept_valid && !accept_ready;
    end
  end

  // Capture the readiness behind the clamps. A partition lowers it only in
  // answer to a request, and the extra cycle fits in the hold-off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready_q <= '0;
    end else begin
      window_ready_q <= window_ready;
    end
  end

  // hold off accepts
  assign partitions_ready = &(window_ready_q | ~asked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
      accept_ready <= 1'b0;
    end else begin
      if (take) begin
        holdoff <= 2'(HOLDOFF_CYCLES - 1);
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
      accept_ready <= !take && holdoff == 2'd0 && count_next != 3'(DEPTH) && partitions_ready;
    end
  end

endmodule
