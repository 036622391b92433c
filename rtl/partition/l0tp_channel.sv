// Channel pipeline

module l0tp_channel
  import l0tp_pkg::*;
#(
  parameter int AGE_BITS = 7
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  input  logic [SAMPLE_BITS-1:0]        sample,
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
  input  logic                          window_stop,
  output logic [LANE_BITS-1:0]          lane,
  output logic [BASELINE_BITS-1:0]      baseline,
  output logic                          masked_window,
  output logic                          record_valid,
  output logic                          record_ready,
  output logic [AGE_BITS+FINE_TIME_BITS+ENERGY_BITS+2:0] record,
  input  logic                          record_taken,
  output logic                          record_dropped,
  output logic [SAMPLE_BITS-1:0]        sample_q
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  // The gain finishes max(W + 4, 10) cycles after the opening sample and the lane
  // is loaded PARTITION_LATENCY - 1 cycles after it.
  localparam logic [3:0] LANE_DELAY_BASE = 4'(PARTITION_LATENCY - 1 - 4);

  logic [SAMPLE_BITS-1:0]       tail;
  logic [SAMPLE_BITS:0]         corrected;
  logic                         tail_present;
  logic                         busy;
  logic                         window_open;
  logic                         window_start;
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
  logic                         amplitude_load;
  logic [SAMPLE_BITS-1:0]       peak_amplitude;
  logic                         gain_start;
  logic                         record_start;
  logic                         crossing_armed;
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
  logic [3:0]                   padded_length;
  logic [FINE_TIME_BITS-1:0]    record_fine;
  logic                         record_load;
  logic [AGE_BITS-1:0]          record_age;
  logic [FINE_TIME_BITS+ENERGY_BITS+2:0] record_fields;

  logic                         lane_delay_load;
  logic                         lane_delay_clock;
  logic                         lane_load;
  logic                         lane_clock;
  logic                         record_clock;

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
    .scan_enable        (scan_enable),
    .shapes             (shapes),
    .detector_type      (detector_type),
    .handover           (handover),
    .handover_index     (handover_index),
    .amplitude_load     (amplitude_load),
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

  // Open no window once the partition is told to stop
  assign window_start = window_open && !window_stop;

  l0tp_energy_window u_energy_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .window_open    (window_start),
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
    .amplitude_load (amplitude_load),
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
    .crossing_armed (crossing_armed),
    .crossing       (crossing),
    .crossing_found (crossing_found),
    .dividend       (dividend),
    .divisor        (divisor)
  );

  l0tp_fine_divider u_fine_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .start_armed   (crossing_armed),
    .start         (crossing),
    .dividend      (dividend),
    .divisor       (divisor),
    .fine          (fine),
    .done          (divider_done)
  );

  l0tp_gain u_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (gain_start),
    .window_sum  (window_sum),
    .gain        (gain),
    .energy      (energy),
    .saturated   (saturated),
    .finish      (gain_finish)
  );

  assign masked_window = window_first && window_masked;

  // pad the energy to the fixed lane time
  assign padded_length = length < 4'd6 ? 4'd6 : length;

  assign lane_delay_load = gain_finish || lane_delay != 3'd0;

  // Hold the lane delay between energies
  l0tp_clock_gate u_lane_delay_gate (
    .clk         (clk),
    .enable      (lane_delay_load),
    .test_enable (clock_force),
    .gated_clock (lane_delay_clock)
  );

  always_ff @(posedge lane_delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_delay <= '0;
      pending_pileup <= 1'b0;
      pending_no_crossing <= 1'b0;
    end else begin
      if (gain_finish) begin
        lane_delay <= 3'(LANE_DELAY_BASE - padded_length);
        pending_pileup <= window_pileup;
        pending_no_crossing <= !crossing_found;
      end else begin
        lane_delay <= lane_delay - 3'd1;
      end
    end
  end

  // drive the lane for C cycles
  assign lane_load = lane_delay == 3'd1 || lane[LANE_BITS-1];

  // Hold the lane while no energy is driven
  l0tp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (clock_force),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      lane_hold <= '0;
    end else begin
      if (lane_delay == 3'd1) begin
        lane <= {1'b1, energy};
        lane_hold <= 3'(coincidence - 4'd1);
      end else if (lane_hold == 3'd0) begin
        lane <= '0;
      end else begin
        lane_hold <= lane_hold - 3'd1;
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

  // Present the record once the latest possible fine time is ready. It
  // holds the age of its hit time as of the cycle of the load, and the age
  // counts on while the record waits. The arbiter subtracts it from the
  // timestamp of the previous cycle.
  assign record_ready = record_delay == 2'd1;
  assign record_fine = pending_no_crossing ? '0 : fine;
  assign record_load = record_ready && (!record_valid || record_taken);
  assign record = {record_fields, record_age};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_delay <= '0;
      record_valid <= 1'b0;
      record_age <= '0;
      record_dropped <= 1'b0;
    end else begin
      if (record_start) begin
        record_delay <= 2'd3;
      end else if (record_delay != 2'd0) begin
        record_delay <= record_delay - 2'd1;
      end
      record_dropped <= record_ready && record_valid && !record_taken;
      if (record_load) begin
        record_age <= AGE_BITS'(hit_age);
        record_valid <= 1'b1;
      end else begin
        record_age <= record_age + 1'b1;
        if (record_taken) begin
          record_valid <= 1'b0;
        end
      end
    end
  end

  // Hold the record fields between loads. The gate opens on record_ready
  // alone and the take stays a data condition, to keep the arbiter's
  // search off the enable path.
  l0tp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_ready),
    .test_enable (clock_force),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_fields <= '0;
    end else if (!record_valid || record_taken) begin
      record_fields <= {pending_pileup, saturated, pending_no_crossing, record_fine, energy};
    end
  end

endmodule
