// Derandomizer writer limit check

module l0tp_derandomizer_limit
  import l0tp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       record_write,
  input  logic       window_write,
  input  logic       window_header,
  input  logic       window_last,
  input  logic       write_valid,
  input  logic [8:0] occupancy
);

  // Records written behind a window fit beside it in the memory
  localparam int SPILL_LIMIT = DERANDOMIZER_ENTRIES - WINDOW_ENTRIES;

  logic       data_word;
  logic       paused_record;
  logic       window_open;
  logic [4:0] window_words;
  logic [7:0] window_records;
  logic [8:0] window_rest;

  assign data_word = window_write && !window_header;
  assign paused_record = record_write && !window_write && window_open;

  // Follow the window being written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_words <= '0;
      window_records <= '0;
    end else if (window_write && window_header) begin
      window_open <= 1'b1;
      window_words <= '0;
      window_records <= '0;
    end else if (data_word) begin
      window_open <= !window_last;
      window_words <= window_words + 5'd1;
    end else if (paused_record) begin
      window_records <= window_records + 8'd1;
    end
  end

  // Count the entries of the open window still to come after this cycle
  always_comb begin
    if (window_write && window_header) begin
      window_rest = 9'(WINDOW_WORDS);
    end else if (window_open) begin
      window_rest = 9'(WINDOW_WORDS) - 9'(window_words) - 9'(data_word);
    end else begin
      window_rest = '0;
    end
  end

  // The derandomizer proof takes these as given of the writers
  writer_limit: assert property (@(posedge clk) disable iff (!rst_n)
    (record_write || window_write) |-> 32'(occupancy) + 32'(write_valid) + 32'(window_rest) < DERANDOMIZER_ENTRIES);

  window_order: assert property (@(posedge clk) disable iff (!rst_n)
    window_write |-> (window_header ? !window_open && !window_last
                                    : window_open && window_last == (32'(window_words) == WINDOW_WORDS - 1)));

  window_pauses: assert property (@(posedge clk) disable iff (!rst_n)
    paused_record |-> 32'(window_records) < SPILL_LIMIT);

endmodule

bind l0tp_derandomizer l0tp_derandomizer_limit u_writer_limit (
  .clk           (clk),
  .rst_n         (rst_n),
  .record_write  (record_write),
  .window_write  (window_write),
  .window_header (window_header),
  .window_last   (window_last),
  .write_valid   (write_valid),
  .occupancy     (occupancy)
);
