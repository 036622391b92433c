// Channel pipeline

module l0tp_channel
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SAMPLE_BITS-1:0]        sample,
  input  logic [31:0]                   timestamp,
  input  logic [11:0]                   threshold,
  input  logic [GAIN_BITS-1:0]          gain,
  input  logic                          detector_type,
  input  logic [3:0]                    window_length,
  input  logic [3:0]                    coincidence,
  input  logic [2:0]                    baseline_shift,
  input  logic [1:0]                    cfd_delay,
  input  logic [3:0]                    cfd_fraction,
  input  logic [2*SHAPE_ENTRIES*SHAPE_BITS-1:0] shapes,
  input  logic                          baseline_load,
  input  logic [BASELINE_BITS-1:0]      baseline_value,
  input  logic                          hit_mask,
  output logic [LANE_BITS-1:0]          lane,
  output logic [BASELINE_BITS-1:0]      baseline,
  output logic                          masked_window,
  output logic                          record_valid,
  output logic [57:0]                   record,
  input  logic                          record_taken,
  output logic                          record_dropped,
  output logic [SAMPLE_BITS-1:0]        sample_q
);

  // The gain finishes max(W + 4, 10) cycles after the opening sample and the lane
  // is loaded PARTITION_LATENCY - 1 cycles after it.
  localparam logic [3:0] LANE_DELAY_BASE = 4'(PARTITION_LATENCY - 1 - 4);

  logic [SAMPLE_BITS-1:0]       tail;
  logic [SAMPLE_BITS:0]         corrected;
  logic                         tail_present;
  logic                         busy;
  logic                         window_open;
  logic [RESIDUAL_BITS-1:0]     residual;
  logic                         window_first;
  logic                         window_active;
  logic                         window_last;
  logic [3:0]                   length;
  logic                         window_masked;
  logic                         window_pileup;
  logic [ENERGY_BITS-1:0]       window_sum;
  logic                         handover;
  logic [4:0]                   handover_index;
  logic [SAMPLE_BITS-1:0]       peak_amplitude;
  logic                         gain_start;
  logic                         record_start;
  logic                         crossing;
  logic                         crossing_found;
  logic [RESIDUAL_BITS:0]       dividend;
  logic [RESIDUAL_BITS:0]       divisor;
  logic [FINE_TIME_BITS-1:0]    fine;
  logic                         divider_done;
  logic [ENERGY_BITS-1:0]       energy;
  logic                         saturated;
  logic                         gain_finish;

  logic [2:0]                   lane_delay;
  logic [2:0]                   lane_hold;
  logic                         pending_pileup;
  logic                         pending_no_crossing;
  logic [4:0]                   hit_age;
  logic [1:0]                   record_delay;
  logic                         record_ready;
  logic [3:0]                   padded_length;
  logic [31:0]                  hit_time;
  logic [FINE_TIME_BITS-1:0]    record_fine;

  // register the sample and remove the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      corrected <= '0;
      tail_present <= 1'b0;
    end else begin
      sample_q <= sample;
      corrected <= {1'b0, sample_q} - {1'b0, tail};
      tail_present <= tail != '0;
    end
  end

  l0tp_tail u_tail (
    .clk                (clk),
    .rst_n              (rst_n),
    .shapes             (shapes),
    .detector_type      (detector_type),
    .handover           (handover),
    .handover_index     (handover_index),
    .handover_amplitude (peak_amplitude),
    .tail               (tail)
  );

  l0tp_baseline u_baseline (
    .clk            (clk),
    .rst_n          (rst_n),
    .corrected      (corrected),
    .busy           (busy),
    .threshold      (threshold),
    .baseline_shift (baseline_shift),
    .baseline_load  (baseline_load),
    .baseline_value (baseline_value),
    .window_open    (window_open),
    .baseline       (baseline),
    .residual       (residual)
  );

  l0tp_energy_window u_energy_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_open    (window_open),
    .window_length  (window_length),
    .hit_mask       (hit_mask),
    .tail_present   (tail_present),
    .residual       (residual),
    .busy           (busy),
    .window_first   (window_first),
    .window_active  (window_active),
    .window_last    (window_last),
    .length         (length),
    .window_masked  (window_masked),
    .window_pileup  (window_pileup),
    .window_sum     (window_sum),
    .handover       (handover),
    .handover_index (handover_index),
    .peak_amplitude (peak_amplitude),
    .gain_start     (gain_start),
    .record_start   (record_start)
  );

  l0tp_cfd u_cfd (
    .clk            (clk),
    .rst_n          (rst_n),
    .residual       (residual),
    .cfd_delay      (cfd_delay),
    .cfd_fraction   (cfd_fraction),
    .window_first   (window_first),
    .window_active  (window_active),
    .crossing       (crossing),
    .crossing_found (crossing_found),
    .dividend       (dividend),
    .divisor        (divisor)
  );

  l0tp_fine_divider u_fine_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (crossing),
    .dividend (dividend),
    .divisor  (divisor),
    .fine     (fine),
    .done     (divider_done)
  );

  l0tp_gain u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (gain_start),
    .window_sum (window_sum),
    .gain       (gain),
    .energy     (energy),
    .saturated  (saturated),
    .finish     (gain_finish)
  );

  assign masked_window = window_first && window_masked;

  // pad the energy to the fixed lane time
  assign padded_length = length < 4'd6 ? 4'd6 : length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_delay <= '0;
      pending_pileup <= 1'b0;
      pending_no_crossing <= 1'b0;
    end else begin
      if (gain_finish) begin
        lane_delay <= 3'(LANE_DELAY_BASE - padded_length);
        pending_pileup <= window_pileup;
        pending_no_crossing <= !crossing_found;
      end else if (lane_delay != 3'd0) begin
        lane_delay <= lane_delay - 3'd1;
      end
    end
  end

  // drive the lane for C cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      lane_hold <= '0;
    end else begin
      if (lane_delay == 3'd1) begin
        lane <= {1'b1, energy};
        lane_hold <= 3'(coincidence - 4'd1);
      end else if (lane[LANE_BITS-1]) begin
        if (lane_hold == 3'd0) begin
          lane <= '0;
        end else begin
          lane_hold <= lane_hold - 3'd1;
        end
      end
    end
  end

  // Count the cycles since the sample of the hit time, so that no timestamp
  // is stored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_age <= '0;
    end else begin
      if (divider_done) begin
        hit_age <= 5'd10;
      end else if (window_last && !crossing && !crossing_found) begin
        hit_age <= 5'(length) + 5'd3;
      end else begin
        hit_age <= hit_age + 5'd1;
      end
    end
  end

  // present the record once the latest possible fine time is ready
  assign record_ready = record_delay == 2'd1;
  assign hit_time = timestamp - 32'(hit_age);
  assign record_fine = pending_no_crossing ? '0 : fine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_delay <= '0;
      record_valid <= 1'b0;
      record <= '0;
      record_dropped <= 1'b0;
    end else begin
      if (record_start) begin
        record_delay <= 2'd3;
      end else if (record_delay != 2'd0) begin
        record_delay <= record_delay - 2'd1;
      end
      record_dropped <= record_ready && record_valid && !record_taken;
      if (record_ready && (!record_valid || record_taken)) begin
        record <= {pending_pileup, saturated, pending_no_crossing, record_fine, energy, hit_time};
        record_valid <= 1'b1;
      end else if (record_taken) begin
        record_valid <= 1'b0;
      end
    end
  end

endmodule
