// Record and window derandomizer

module l0tp_derandomizer
  import l0tp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // write side
  input  logic             record_write,
  input  logic [63:0]      record_data,
  input  logic             window_write,
  input  logic             window_header,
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

  // Three output entries cover a read, its pin register and the transfer,
  // so the stream keeps one word a cycle.
  localparam int OUTPUT_DEPTH = 3;
  localparam int MARKER_DEPTH = 4;
  localparam logic [4:0] WINDOW_LAST = 5'(WINDOW_WORDS);

  logic                               write_valid;
  logic                               write_marker;
  logic [63:0]                        write_data;
  logic [7:0]                         write_pointer;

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

  // Register the write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_marker <= 1'b0;
      write_data <= '0;
    end else begin
      write_valid <= record_write || window_write;
      write_marker <= window_write && window_header;
      write_data <= window_write ? window_data : record_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // Store the start of every window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= '0;
      marker_tail <= '0;
    end else if (write_valid && write_marker) begin
      marker[marker_tail] <= write_pointer;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_head <= '0;
      window_remaining <= '0;
    end else if (issue && issue_header) begin
      marker_head <= marker_head + 2'd1;
      window_remaining <= WINDOW_LAST;
    end else if (issue && window_remaining != '0) begin
      window_remaining <= window_remaining - 5'd1;
    end
  end

  // Fetch while the output entries can take the word
  assign stream_taken = output_valid[0] && stream_ready;
  assign in_system = 3'(output_valid[0]) + 3'(output_valid[1]) + 3'(output_valid[2])
                     + 3'(fetch_valid[0]) + 3'(fetch_valid[1]);
  assign issue = read_enable && (in_system < 3'(OUTPUT_DEPTH) || stream_taken);
  assign unread_next = unread + 9'(write_valid) - 9'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      unread <= '0;
      read_enable <= 1'b0;
      fetch_valid <= '0;
      fetch_window <= '0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  // Store the 64-bit entries in two SRAMs side by side
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    l0tp_sram_2p u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_valid),
      .write_address (write_pointer),
      .write_data    (write_data[32*bank +: 32]),
      .read_enable   (read_enable),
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
