// Window energy and peak

module l0tp_energy_window
  import l0tp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_enable,
  input  logic                          window_open,
  input  logic [3:0]                    window_length,
  input  logic                          hit_mask,
  input  logic                          tail_present,
  input  logic [RESIDUAL_BITS-1:0]      residual,
  output logic                          busy,
  output logic                          window_first,
  output logic                          window_active,
  output logic                          window_last,
  output logic [3:0]                    length,
  output logic                          window_masked,
  output logic                          window_pileup,
  output logic [ENERGY_BITS-1:0]        window_sum,
  output logic                          handover,
  output logic [4:0]                    handover_index,
  output logic                          amplitude_load,
  output logic [SAMPLE_BITS-1:0]        peak_amplitude,
  output logic                          gain_start,
  output logic                          record_start
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  // A residual reaches this stage three cycles after its sample, and the tail
  // index counts for the sample arriving in the next cycle, so a new peak gives 5.
  localparam logic [4:0] PEAK_INDEX_START = 5'd5;

  // The busy count is loaded with W + 3 by the opening sample and reaches 0 at
  // the end of the hold-off. The window flags of the residual stage are decoded from it.
  logic [3:0]               busy_count;
  logic [SAMPLE_BITS:0]     peak;
  logic [4:0]               peak_index;
  logic [SAMPLE_BITS:0]     residual_positive;
  logic                     new_peak;
  logic                     sum_load;
  logic                     sum_clock;

  assign busy = busy_count != 4'd0;
  assign window_first = busy_count == length + 4'd3;
  assign window_active = busy_count >= 4'd4;
  assign window_last = busy_count == 4'd4;

  assign residual_positive = residual[RESIDUAL_BITS-1] ? '0 : residual[SAMPLE_BITS:0];
  assign new_peak = residual_positive > peak;

  // Hand the peak over to the tail after the last sample. The busy count
  // is 3 only in the cycle after it, when the tail takes the amplitude.
  assign handover = window_last;
  assign amplitude_load = busy_count == 4'd3;
  assign handover_index = new_peak ? PEAK_INDEX_START : peak_index + 5'd1;
  assign peak_amplitude = peak[SAMPLE_BITS] ? '1 : peak[SAMPLE_BITS-1:0];

  // Short windows start the gain late, so that their energy cannot replace the
  // previous window's pending energy before it reaches the lane.
  always_comb begin
    if (length >= 4'd6) begin
      gain_start = !window_masked && busy_count == 4'd3;
    end else begin
      gain_start = !window_masked && busy_count == length - 4'd3;
    end
  end

  assign record_start = !window_masked && busy_count == 4'd1;

  // track the window and hold-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
      length <= 4'(WINDOW_MIN);
      window_masked <= 1'b0;
      window_pileup <= 1'b0;
    end else begin
      if (window_open) begin
        busy_count <= window_length + 4'd3;
        length <= window_length;
        window_masked <= hit_mask;
        window_pileup <= tail_present;
      end else if (busy) begin
        busy_count <= busy_count - 4'd1;
      end
    end
  end

  // Hold the sum and peak outside the window
  assign sum_load = window_first || window_active;

  l0tp_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (clock_force),
    .gated_clock (sum_clock)
  );

  // sum the residuals and find the first largest
  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
      peak <= '0;
      peak_index <= '0;
    end else begin
      if (window_first) begin
        window_sum <= ENERGY_BITS'($signed(residual));
        peak <= residual_positive;
        peak_index <= PEAK_INDEX_START;
      end else begin
        window_sum <= window_sum + ENERGY_BITS'($signed(residual));
        if (new_peak) begin
          peak <= residual_positive;
          peak_index <= PEAK_INDEX_START;
        end else begin
          peak_index <= peak_index + 5'd1;
        end
      end
    end
  end

endmodule
