// Pulse tail predictor

module l0tp_tail
  import l0tp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_enable,
  input  logic [2*SHAPE_ENTRIES*SHAPE_BITS-1:0] shapes,
  input  logic                                  detector_type,
  input  logic                                  handover,
  input  logic [4:0]                            handover_index,
  input  logic                                  amplitude_load,
  input  logic [SAMPLE_BITS-1:0]                handover_amplitude,
  output logic [SAMPLE_BITS-1:0]                tail
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  // The index holds n - P of the sample that arrives in the next cycle, and 32
  // once the shape has run out.
  logic [5:0]                 index;
  logic [SAMPLE_BITS-1:0]     amplitude;
  logic [SHAPE_BITS-1:0]      shape_entry;
  logic [SHAPE_BITS-1:0]      entries [2*SHAPE_ENTRIES];
  logic [SHAPE_BITS-1:0]      entry_next;
  logic [SAMPLE_BITS+SHAPE_BITS-1:0] product;
  logic                       amplitude_clock;

  // unpack both shape tables
  always_comb begin
    for (int i = 0; i < 2 * SHAPE_ENTRIES; i++) begin
      entries[i] = shapes[i*SHAPE_BITS +: SHAPE_BITS];
    end
  end

  // look up the entry of the next sample
  assign entry_next = index[5] ? '0 : entries[{detector_type, index[4:0]}];

  // scale by the amplitude of the current sample
  assign product = amplitude * shape_entry;

  // step the index and register the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 6'd32;
      shape_entry <= '0;
      tail <= '0;
    end else begin
      if (handover) begin
        index <= {1'b0, handover_index};
      end else if (!index[5]) begin
        index <= index + 6'd1;
      end
      shape_entry <= entry_next;
      tail <= SAMPLE_BITS'(product >> SHAPE_BITS);
    end
  end

  // Hold the amplitude, loaded once per window. It is loaded one cycle
  // after the index, because the index runs one sample ahead of the
  // multiplier.
  l0tp_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (amplitude_load),
    .test_enable (clock_force),
    .gated_clock (amplitude_clock)
  );

  always_ff @(posedge amplitude_clock or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= '0;
    end else begin
      amplitude <= handover_amplitude;
    end
  end

endmodule
