// Derandomizer read enable proof

module l0tp_derandomizer_proof
  import l0tp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             record_write,
  input  logic [63:0]      record_data,
  input  logic             window_write,
  input  logic             window_header,
  input  logic             window_last,
  input  logic [63:0]      window_data,
  input  logic             stream_ready,
  input  logic [1:0]       bist_enable,
  input  logic [1:0]       bist_write,
  input  logic [1:0]       bist_read,
  input  logic [1:0][7:0]  bist_address,
  input  logic [1:0][31:0] bist_data,
  input  logic [7:0]       probe
);

  logic [63:0] gated_stream_data;
  logic        gated_stream_window;
  logic        gated_stream_valid;
  logic        gated_stream_taken;
  logic        gated_header_fetched;
  logic [8:0]  gated_occupancy;
  logic [63:0] gated_memory_data;
  logic [63:0] golden_stream_data;
  logic        golden_stream_window;
  logic        golden_stream_valid;
  logic        golden_stream_taken;
  logic        golden_header_fetched;
  logic [8:0]  golden_occupancy;
  logic [63:0] golden_memory_data;

  l0tp_derandomizer u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .record_write   (record_write),
    .record_data    (record_data),
    .window_write   (window_write),
    .window_header  (window_header),
    .window_last    (window_last),
    .window_data    (window_data),
    .stream_data    (gated_stream_data),
    .stream_window  (gated_stream_window),
    .stream_valid   (gated_stream_valid),
    .stream_ready   (stream_ready),
    .stream_taken   (gated_stream_taken),
    .header_fetched (gated_header_fetched),
    .occupancy      (gated_occupancy),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .memory_data    (gated_memory_data)
  );

  l0tp_derandomizer_golden u_golden (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .record_write   (record_write),
    .record_data    (record_data),
    .window_write   (window_write),
    .window_header  (window_header),
    .window_last    (window_last),
    .window_data    (window_data),
    .stream_data    (golden_stream_data),
    .stream_window  (golden_stream_window),
    .stream_valid   (golden_stream_valid),
    .stream_ready   (stream_ready),
    .stream_taken   (golden_stream_taken),
    .header_fetched (golden_header_fetched),
    .occupancy      (golden_occupancy),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .memory_data    (golden_memory_data)
  );

  // start in reset, from the same memory contents
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_gated.g_bank[0].u_sram.u_macro.memory == u_golden.g_bank[0].u_sram.u_macro.memory);
      assume (u_gated.g_bank[1].u_sram.u_macro.memory == u_golden.g_bank[1].u_sram.u_macro.memory);
    end
    assume (!scan_enable);
    assume (bist_enable == '0);
  end

  // Follow the window being written at the inputs. The records written
  // behind a window fit beside it in the memory.
  localparam int SPILL_LIMIT = DERANDOMIZER_ENTRIES - WINDOW_ENTRIES;

  logic       data_word;
  logic       paused_record;
  logic       window_open;
  logic [4:0] window_words;
  logic [7:0] window_records;
  logic [8:0] window_rest;

  assign data_word = window_write && !window_header;
  assign paused_record = record_write && !window_write && window_open;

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

  // Take the window protocol of the window engine. A header opens a
  // window, 24 words follow with window_last on the last, and fewer than
  // SPILL_LIMIT records come between them.
  always_comb begin
    if (window_write && window_header) begin
      assume (!window_open && !window_last);
    end
    if (data_word) begin
      assume (window_open && window_last == (32'(window_words) == WINDOW_WORDS - 1));
    end
    if (paused_record) begin
      assume (32'(window_records) < SPILL_LIMIT);
    end
  end

  // The writers keep the derandomizer to 256 entries, counting the write
  // already registered at its port and the rest of the open window
  always_comb begin
    if (record_write || window_write) begin
      assume (32'(gated_occupancy) + 32'(u_gated.write_valid) + 32'(window_rest) < DERANDOMIZER_ENTRIES);
    end
  end

  // memories and the registers around them
  always_comb begin
    memory_equal: assert (u_gated.g_bank[0].u_sram.u_macro.memory == u_golden.g_bank[0].u_sram.u_macro.memory
                          && u_gated.g_bank[1].u_sram.u_macro.memory == u_golden.g_bank[1].u_sram.u_macro.memory);
    write_equal: assert (u_gated.write_valid == u_golden.write_valid
                         && u_gated.write_marker == u_golden.write_marker
                         && u_gated.write_data == u_golden.write_data
                         && u_gated.write_window == u_golden.write_window
                         && u_gated.write_last == u_golden.write_last
                         && u_gated.write_pointer == u_golden.write_pointer
                         && u_gated.entry_pointer == u_golden.entry_pointer
                         && u_gated.spill_pointer == u_golden.spill_pointer
                         && u_gated.filling == u_golden.filling
                         && u_gated.spilled == u_golden.spilled
                         && u_gated.marker == u_golden.marker
                         && u_gated.marker_tail == u_golden.marker_tail
                         && u_gated.marker_count == u_golden.marker_count);
    read_equal: assert (u_gated.read_pointer == u_golden.read_pointer
                        && u_gated.marker_head == u_golden.marker_head
                        && u_gated.window_remaining == u_golden.window_remaining
                        && u_gated.unread == u_golden.unread
                        && u_gated.read_enable == u_golden.read_enable
                        && u_gated.fetch_valid == u_golden.fetch_valid
                        && u_gated.fetch_window == u_golden.fetch_window
                        && u_gated.occupancy == u_golden.occupancy);
    output_equal: assert (u_gated.output_valid == u_golden.output_valid
                          && u_gated.output_window == u_golden.output_window
                          && u_gated.output_data == u_golden.output_data);
    stream_equal: assert (gated_stream_valid == golden_stream_valid
                          && gated_stream_window == golden_stream_window
                          && gated_stream_data == golden_stream_data
                          && gated_stream_taken == golden_stream_taken
                          && gated_header_fetched == golden_header_fetched
                          && gated_occupancy == golden_occupancy);
  end

  // The SRAM output may differ while no fetch is in flight. It must agree
  // in the cycle after an issue, and the read data register one cycle on.
  always_comb begin
    if (u_gated.fetch_valid[0]) begin
      fetched_word_equal: assert (u_gated.g_bank[0].u_sram.macro_data == u_golden.g_bank[0].u_sram.macro_data
                                  && u_gated.g_bank[1].u_sram.macro_data == u_golden.g_bank[1].u_sram.macro_data);
    end
    if (u_gated.fetch_valid[1]) begin
      placed_word_equal: assert (gated_memory_data == golden_memory_data);
    end
  end

  // Follow one entry, chosen freely and held, from its write to its fetch
  logic [7:0] probe_first;
  logic       probe_unread;
  logic [7:0] probe_distance;

  always_ff @(posedge clk) begin
    probe_first <= probe;
  end

  always_comb begin
    if (started) begin
      assume (probe == probe_first);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_unread <= 1'b0;
    end else if (u_gated.write_valid && u_gated.write_pointer == probe) begin
      probe_unread <= 1'b1;
    end else if (u_gated.issue && u_gated.read_pointer == probe) begin
      probe_unread <= 1'b0;
    end
  end

  // An unread entry is never written, and only unread entries are fetched
  always_comb begin
    if (u_gated.write_valid && u_gated.write_pointer == probe) begin
      no_overwrite: assert (!probe_unread);
    end
    if (u_gated.issue && u_gated.read_pointer == probe) begin
      fetch_unread: assert (probe_unread);
    end
  end

  // bookkeeping that makes the two above inductive
  logic [2:0] in_flight;
  logic       pending_word;
  logic [7:0] spill_start;
  logic [7:0] window_gap;
  logic [8:0] port_rest;

  assign in_flight = 3'(u_gated.fetch_valid[0]) + 3'(u_gated.fetch_valid[1]) + 3'(u_gated.output_valid[0])
                     + 3'(u_gated.output_valid[1]) + 3'(u_gated.output_valid[2]);
  assign probe_distance = probe - u_gated.read_pointer;

  // Find the entries still reserved for the open window
  assign pending_word = u_gated.write_window && !u_gated.write_marker;
  assign spill_start = u_gated.spill_pointer - 8'(u_gated.spilled);
  assign window_gap = spill_start - u_gated.entry_pointer;

  // Entries of the open window not yet counted in the occupancy
  always_comb begin
    if (u_gated.write_marker) begin
      port_rest = 9'(WINDOW_ENTRIES);
    end else if (u_gated.filling) begin
      port_rest = 9'(window_gap);
    end else begin
      port_rest = '0;
    end
  end

  always_comb begin
    unread_range: assert (probe_unread == ({1'b0, probe_distance} < u_gated.unread
                                           || (u_gated.filling && 8'(u_gated.spill_pointer - probe - 8'd1) < 8'(u_gated.spilled))));
    occupancy_split: assert (32'(u_gated.occupancy) == 32'(u_gated.unread) + 32'(in_flight)
                                                      + (u_gated.filling ? 32'(u_gated.spilled) : 0)
                             && in_flight <= 3'd3
                             && 32'(u_gated.occupancy) + 32'(u_gated.write_valid && !u_gated.write_window)
                                + 32'(port_rest) <= DERANDOMIZER_ENTRIES);
    pointer_distance: assert (u_gated.entry_pointer == u_gated.read_pointer + u_gated.unread[7:0]
                              && (!u_gated.filling
                                  || 32'(u_gated.unread) + 32'(window_gap) + 32'(u_gated.spilled) <= DERANDOMIZER_ENTRIES)
                              && u_gated.read_enable == (u_gated.unread != '0));
    output_packed: assert (u_gated.output_valid == 3'b000 || u_gated.output_valid == 3'b001
                           || u_gated.output_valid == 3'b011 || u_gated.output_valid == 3'b111);
    window_tracked: assert (window_open == (u_gated.write_marker || (u_gated.filling && !u_gated.write_last))
                            && (!u_gated.write_marker || (!u_gated.filling && window_words == '0 && window_records == '0))
                            && (!pending_word || u_gated.filling)
                            && 32'(window_records) <= SPILL_LIMIT
                            && (!u_gated.filling
                                || (window_gap >= 8'd1 && 32'(window_gap) <= WINDOW_WORDS
                                    && 32'(window_words) + 32'(window_gap) == WINDOW_WORDS + 32'(pending_word)
                                    && 32'(window_records) == 32'(u_gated.spilled) + 32'(u_gated.write_valid && u_gated.write_spill))));
  end

endmodule
