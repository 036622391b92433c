// Record and window derandomizer

module l0tp_derandomizer
  import l0tp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  // write side
  input  logic             record_write,
  input  logic [63:0]      record_data,
  input  logic             window_write,
  input  logic             window_header,
  input  logic             window_last,
  input  logic [63:0]      window_data,

  // readout stream
  output logic [63:0]      stream_data,
  output logic             stream_window,
  output logic             stream_valid,
  input  logic             stream_ready,

  // accounting
  output logic             stream_taken,
  output logic             header_fetched,
  output logic [8:0]       occupancy,

  // memory BIST
  input  logic [1:0]       bist_enable,
  input  logic [1:0]       bist_write,
  input  logic [1:0]       bist_read,
  input  logic [1:0][7:0]  bist_address,
  input  logic [1:0][31:0] bist_data,
  output logic [63:0]      memory_data
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  // Three output entries cover a read, its pin register and the transfer,
  // so the stream keeps one word a cycle.
  localparam int OUTPUT_DEPTH = 3;
  localparam int MARKER_DEPTH = 4;
  localparam logic [4:0] WINDOW_LAST = 5'(WINDOW_WORDS);

  logic                               write_valid;
  logic                               write_window;
  logic                               write_marker;
  logic                               write_last;
  logic [63:0]                        write_data;
  logic [7:0]                         write_pointer;
  logic [7:0]                         entry_pointer;
  logic [7:0]                         spill_pointer;
  logic                               filling;
  logic                               write_spill;
  logic [7:0]                         spilled;
  logic [8:0]                         written;

  logic [7:0]                         read_pointer;
  logic                               read_enable;
  logic [8:0]                         unread;
  logic [8:0]                         unread_next;
  logic                               issue;
  logic                               issue_header;
  logic                               issue_window;
  logic [1:0]                         fetch_valid;
  logic [1:0]                         fetch_window;

  logic [MARKER_DEPTH-1:0][7:0]       marker;
  logic [1:0]                         marker_head;
  logic [1:0]                         marker_tail;
  logic [2:0]                         marker_count;
  logic [4:0]                         window_remaining;

  logic [OUTPUT_DEPTH-1:0]            output_valid;
  logic [OUTPUT_DEPTH-1:0]            output_window;
  logic [OUTPUT_DEPTH-1:0][63:0]      output_data;
  logic [OUTPUT_DEPTH-1:0]            next_valid;
  logic [OUTPUT_DEPTH-1:0]            next_window;
  logic [OUTPUT_DEPTH-1:0][63:0]      next_data;
  logic [2:0]                         in_system;
  logic                               placed;

  logic                               write_clock;
  logic                               marker_load;
  logic                               marker_clock;
  logic                               has_room;
  logic                               read_clock;
  logic                               output_load;
  logic                               output_clock;

  // Register the write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_window <= 1'b0;
      write_marker <= 1'b0;
      write_last <= 1'b0;
      write_data <= '0;
    end else begin
      write_valid <= record_write || window_write;
      write_window <= window_write;
      write_marker <= window_write && window_header;
      write_last <= window_write && window_last;
      write_data <= window_write ? window_data : record_data;
    end
  end

  // Keep the 25 entries of a window together, so that the stream gives
  // them in a row. A record written while a window is copied goes behind
  // the window's entries and becomes unread with the window's last word.
  assign write_spill = filling && !write_window;
  assign write_pointer = write_spill ? spill_pointer : entry_pointer;

  // Hold the pointers between writes
  l0tp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (clock_force),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_pointer <= '0;
      spill_pointer <= '0;
      filling <= 1'b0;
    end else if (write_marker) begin
      entry_pointer <= entry_pointer + 8'd1;
      spill_pointer <= entry_pointer + 8'(WINDOW_ENTRIES);
      filling <= 1'b1;
    end else if (write_last) begin
      entry_pointer <= spill_pointer;
      filling <= 1'b0;
    end else if (write_spill) begin
      spill_pointer <= spill_pointer + 8'd1;
    end else begin
      entry_pointer <= entry_pointer + 8'd1;
    end
  end

  // Count the records stored behind the window. The pointers sit at the
  // SRAMs' pins and the unread count with the read side, across an SRAM
  // from them, so the count is kept apart instead of taken from the
  // pointers.
  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      spilled <= '0;
    end else if (write_marker) begin
      spilled <= '0;
    end else if (write_spill) begin
      spilled <= spilled + 8'd1;
    end
  end

  // Count the entries that become unread, in order. The last word of a
  // window brings the records behind it.
  always_comb begin
    if (write_last) begin
      written = 9'(spilled) + 9'd1;
    end else begin
      written = 9'(write_valid && !write_spill);
    end
  end

  // Store the start of every window
  assign marker_load = write_valid && write_marker;

  // Hold the markers, written once per window
  l0tp_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_load),
    .test_enable (clock_force),
    .gated_clock (marker_clock)
  );

  always_ff @(posedge marker_clock or negedge rst_n) begin
    if (!rst_n) begin
      marker <= '0;
      marker_tail <= '0;
    end else begin
      for (int m = 0; m < MARKER_DEPTH; m++) begin
        if (2'(m) == marker_tail) begin
          marker[m] <= write_pointer;
        end
      end
      marker_tail <= marker_tail + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else begin
      marker_count <= marker_count + 3'(write_valid && write_marker) - 3'(header_fetched);
    end
  end

  // Mark the entry about to be fetched
  assign issue_header = window_remaining == '0 && marker_count != '0 && read_pointer == marker[marker_head];
  assign issue_window = issue_header || window_remaining != '0;
  assign header_fetched = issue && issue_header;

  // Fetch while the output entries can take the word. The room is formed
  // from registers alone, so stream_ready passes only two gates on its way
  // to the SRAM read enable and the read gate.
  assign stream_taken = output_valid[0] && stream_ready;
  assign in_system = 3'(output_valid[0]) + 3'(output_valid[1]) + 3'(output_valid[2])
                     + 3'(fetch_valid[0]) + 3'(fetch_valid[1]);
  assign has_room = read_enable && in_system < 3'(OUTPUT_DEPTH);
  assign issue = has_room || (read_enable && output_valid[0] && stream_ready);
  assign unread_next = unread + written - 9'(issue);

  // Hold the read side between fetches
  l0tp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (clock_force),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      marker_head <= '0;
      window_remaining <= '0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
      if (issue_header) begin
        marker_head <= marker_head + 2'd1;
        window_remaining <= WINDOW_LAST;
      end else if (window_remaining != '0) begin
        window_remaining <= window_remaining - 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= '0;
      read_enable <= 1'b0;
      fetch_valid <= '0;
      fetch_window <= '0;
    end else begin
      unread <= unread_next;
      read_enable <= unread_next != '0;
      fetch_valid <= {fetch_valid[0], issue};
      fetch_window <= {fetch_window[0], issue_window};
    end
  end

  // Count entries from their write to their transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 9'(write_valid) - 9'(stream_taken);
    end
  end

  // Shift the output entries and place the fetched word
  always_comb begin
    next_valid = output_valid;
    next_window = output_window;
    next_data = output_data;
    if (stream_taken) begin
      for (int entry = 0; entry < OUTPUT_DEPTH - 1; entry++) begin
        next_valid[entry] = output_valid[entry+1];
        next_window[entry] = output_window[entry+1];
        next_data[entry] = output_data[entry+1];
      end
      next_valid[OUTPUT_DEPTH-1] = 1'b0;
    end
    placed = 1'b0;
    for (int entry = 0; entry < OUTPUT_DEPTH; entry++) begin
      if (fetch_valid[1] && !placed && !next_valid[entry]) begin
        placed = 1'b1;
        next_valid[entry] = 1'b1;
        next_window[entry] = fetch_window[1];
        next_data[entry] = memory_data;
      end
    end
  end

  // Hold the output entries unless a word is taken or placed
  assign output_load = stream_taken || fetch_valid[1];

  l0tp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (clock_force),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= '0;
      output_window <= '0;
      output_data <= '0;
    end else begin
      output_valid <= next_valid;
      output_window <= next_window;
      output_data <= next_data;
    end
  end

  assign stream_valid = output_valid[0];
  assign stream_window = output_window[0];
  assign stream_data = output_data[0];

  // Store the 64-bit entries in two SRAMs side by side. The SRAMs read
  // only in the cycles that issue, because an unread entry is never
  // written and an idle read would fetch the same word.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    l0tp_sram_2p u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_valid),
      .write_address (write_pointer),
      .write_data    (write_data[32*bank +: 32]),
      .read_enable   (issue),
      .read_address  (read_pointer),
      .read_data     (memory_data[32*bank +: 32]),
      .bist_enable   (bist_enable[bank]),
      .bist_write    (bist_write[bank]),
      .bist_read     (bist_read[bank]),
      .bist_address  (bist_address[bank]),
      .bist_data     (bist_data[bank])
    );
  end

endmodule
