// Hit record arbiter

module l0tp_record_arbiter
  import l0tp_pkg::*;
#(
  parameter int AGE_BITS = 7
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [1:0]                            partition_index,
  input  logic [31:0]                           timestamp,    // of the previous cycle

  // channel records, with the age of the hit time in the low bits
  input  logic [CHANNELS_PER_PARTITION-1:0]     record_valid,
  input  logic [CHANNELS_PER_PARTITION-1:0][AGE_BITS+FINE_TIME_BITS+ENERGY_BITS+2:0] record,
  input  logic [CHANNELS_PER_PARTITION-1:0]     record_ready,
  output logic [CHANNELS_PER_PARTITION-1:0]     record_taken,
  output logic                                  record_expected,

  // derandomizer write port
  input  logic                                  window_write,
  input  logic [8:0]                            committed,
  output logic                                  record_write,
  output logic [63:0]                           record_data,
  output logic                                  record_dropped
);

  // Keep room for two windows beyond the reserved entries
  localparam int RECORD_LIMIT = DERANDOMIZER_ENTRIES - RESERVED_WINDOWS * WINDOW_ENTRIES - 1;

  logic [CHANNEL_BITS-1:0] pointer;
  logic [CHANNEL_BITS-1:0] winner;
  logic                    found;
  logic                    room;
  logic [AGE_BITS-1:0]     age;
  logic [31:0]             hit_time;

  // Find the first request at or after the pointer
  always_comb begin
    found = 1'b0;
    winner = '0;
    for (int offset = 0; offset < CHANNELS_PER_PARTITION; offset++) begin
      int channel;
      channel = int'(pointer) + offset;
      if (channel >= CHANNELS_PER_PARTITION) begin
        channel = channel - CHANNELS_PER_PARTITION;
      end
      if (!found && record_valid[channel]) begin
        found = 1'b1;
        winner = CHANNEL_BITS'(channel);
      end
    end
  end

  // Take the record unless a window owns the write port
  always_comb begin
    record_taken = '0;
    record_taken[winner] = found && !window_write;
  end

  assign room = 32'(committed) <= RECORD_LIMIT;
  assign record_write = found && !window_write && room;
  assign record_dropped = found && !window_write && !room;

  // Tell the window engine whether a record will wait in the next cycle
  assign record_expected = |(record_ready | (record_valid & ~record_taken));

  // Form the hit time of the winner from its age
  assign age = record[winner][AGE_BITS-1:0];
  assign hit_time = timestamp - 32'(age);
  assign record_data = {partition_index, 1'b0, winner, record[winner][AGE_BITS +: FINE_TIME_BITS+ENERGY_BITS+3], hit_time};

  // Move the pointer past the winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (found && !window_write) begin
      pointer <= 32'(winner) == CHANNELS_PER_PARTITION - 1 ? '0 : winner + 1'b1;
    end
  end

endmodule
