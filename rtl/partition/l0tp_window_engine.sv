// Window copy engine

module l0tp_window_engine
  import l0tp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,
  input  logic [1:0]                  partition_index,
  input  logic [8:0]                  timestamp,          // of the previous cycle
  input  logic [8:0]                  rows_written,

  // requests
  input  logic                        window_valid,
  input  logic [31:0]                 window_timestamp,
  input  logic [1:0]                  window_status,
  output logic                        window_ready,
  input  logic                        window_waiting,     // an accept waits on the port

  // history read port
  output logic [2:0]                  history_read_enable,
  output logic [2:0][7:0]             history_read_address,
  input  logic [HISTORY_ROW_BITS-1:0] history_rows,

  // derandomizer write port, shared with the records
  input  logic                        record_expected,
  output logic                        window_write,
  output logic                        window_header,
  output logic                        window_last,
  output logic [63:0]                 window_data,

  // derandomizer accounting
  input  logic                        record_write,
  input  logic                        records_pending,
  input  logic                        stream_taken,
  input  logic                        header_fetched,
  output logic [8:0]                  committed,
  output logic                        stream_empty
);

  // Clock every gated register during reset as well, since a register
  // behind a closed gate would otherwise see no clock edge while its
  // asynchronous reset is held from power-up
  logic clock_force;

  assign clock_force = scan_enable || !rst_n;

  // Slot 0 starts the reads, slot 1 writes the header and slots 2 to 25
  // write the words read two slots before.
  localparam logic [4:0] LAST_READ = 5'(WINDOW_WORDS - 1);
  localparam logic [4:0] LAST_SLOT = 5'(WINDOW_WORDS + 1);
  localparam int READY_LIMIT = DERANDOMIZER_ENTRIES - WINDOW_ENTRIES;
  localparam int REQUEST_DEPTH = 2;
  localparam int WINDOW_LIMIT = 4;

  // Pauses a copy may make, whatever its status: as many as six channels
  // can ask for during one copy, so that with more channels a copy still
  // ends within LAST_SLOT + 1 + PAUSE_LIMIT cycles of its start
  localparam int PAUSE_LIMIT = 108;

  // Rows read by an ok window stay this many rows clear of the history's
  // write address (specification, History, accepts and windows)
  localparam int HISTORY_MARGIN = 11;
  localparam int ROW_REACH = HISTORY_ROWS - 1 - HISTORY_MARGIN;

  // Cycles from a slot to the last read of its window and of the window
  // after it, less the rows between, and one for the pause
  localparam int COPY_REACH = int'(LAST_READ) - (WINDOW_ROWS - 1) + 1;
  localparam int QUEUED_REACH = int'(LAST_SLOT) + 2 + COPY_REACH;

  logic [1:0]        request_count;
  logic [1:0][31:0]  request_timestamp;
  logic [1:0][1:0]   request_status;
  logic              request_push;
  logic              request_pop;
  logic [1:0]        request_count_next;
  logic              request_load;
  logic              request_clock;

  logic              window_copied;
  logic              active;
  logic              start;
  logic              reading;
  logic [4:0]        slot;
  logic [1:0]        phase;
  logic [1:0]        select_phase;
  logic [1:0]        copy_status;
  logic [7:0]        address_low;
  logic [7:0]        address_high;
  logic [2:0]        read_pattern;
  logic              copy_load;
  logic              copy_clock;
  logic              pause_next;
  logic              paused;
  logic [9:0]        copy_reach;
  logic [9:0]        queued_reach;
  logic              copy_margin;
  logic              queued_margin;
  logic [6:0]        pauses;
  logic              pause_room;
  logic              accept_held;

  logic [8:0]        age;
  logic [8:0]        queued_age;
  logic              rows_missing;
  logic [1:0]        final_status;
  logic [63:0]       header_word;
  logic [63:0]       row_word;

  logic [2:0]        windows;
  logic [2:0]        windows_next;
  logic [8:0]        committed_next;

  // Queue the requests
  assign request_push = window_valid && window_ready;
  assign request_pop = window_copied;
  assign request_count_next = request_count + 2'(request_push) - 2'(request_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
    end else begin
      request_count <= request_count_next;
    end
  end

  assign request_load = request_push || request_pop;

  // Hold the queued requests between a push and a pop
  l0tp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (clock_force),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_timestamp <= '0;
      request_status <= '0;
    end else begin
      if (request_pop) begin
        request_timestamp[0] <= request_timestamp[1];
        request_status[0] <= request_status[1];
      end
      if (request_push && request_count - 2'(request_pop) == 2'd0) begin
        request_timestamp[0] <= window_timestamp;
        request_status[0] <= window_status;
      end else if (request_push) begin
        request_timestamp[1] <= window_timestamp;
        request_status[1] <= window_status;
      end
    end
  end

  // Mark the window absent when its first row is older than the reset.
  // Age and rows written grow together, so the check holds in any cycle
  // while the request waits, and nine bits cover every age the top passes
  // as ok. The timestamp comes registered, so the age is one cycle short.
  assign age = timestamp - request_timestamp[0][8:0];
  assign rows_missing = age > rows_written;
  assign final_status = request_status[0] == WINDOW_OK && rows_missing ? WINDOW_ABSENT : request_status[0];

  // Step through the slots of one window
  assign start = !active && request_count != '0;
  assign window_copied = active && slot == LAST_SLOT;
  assign copy_load = start || (active && !pause_next);

  // Give the write port to a record expected in the next cycle while the
  // history margin allows. A pause delays every read still to come, and
  // the last read of a window has the largest d, so the pause must leave
  // that read within ROW_REACH for the window copied and for an ok request
  // waiting behind it. A request that arrives in the cycle of a pause is
  // counted from the next cycle, which its age at arrival leaves room for.
  // The read data passes the SRAM output and the wrapper's register, and
  // only the first holds while no read is made, so the reads stop a cycle
  // ahead of the write: the slot before a pause writes and holds without
  // its read, and reads in the pause.
  assign queued_age = timestamp - request_timestamp[1][8:0];
  assign copy_reach = 10'(age) + 10'(COPY_REACH) - 10'(slot);
  assign queued_reach = 10'(queued_age) + 10'(QUEUED_REACH) - 10'(slot);
  assign copy_margin = copy_status != WINDOW_OK || slot > LAST_READ || 32'(copy_reach) <= ROW_REACH;
  assign queued_margin = request_count != 2'd2 || request_status[1] != WINDOW_OK || 32'(queued_reach) <= ROW_REACH;

  // No pause while the partition holds two requests and an accept waits on
  // the port: window_ready stays 0 until the copy ends, so each pause would
  // keep that accept a cycle longer. The top registers the accept's wait,
  // so a pause decided in the cycle that the accept is presented still
  // stands. Nor more than PAUSE_LIMIT pauses in one copy.
  assign accept_held = window_waiting && request_count == 2'd2;
  assign pause_room = 32'(pauses) < PAUSE_LIMIT;
  assign pause_next = active && slot != LAST_SLOT && record_expected && copy_margin && queued_margin
                      && pause_room && !accept_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paused <= 1'b0;
      pauses <= '0;
    end else begin
      paused <= pause_next;
      if (start) begin
        pauses <= '0;
      end else if (pause_next) begin
        pauses <= pauses + 7'd1;
      end
    end
  end

  // Hold the copy state between windows and before a pause
  l0tp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (clock_force),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      phase <= '0;
      copy_status <= '0;
    end else if (start) begin
      active <= 1'b1;
      slot <= '0;
      phase <= '0;
      copy_status <= final_status;
    end else begin
      active <= !window_copied;
      slot <= slot + 5'd1;
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end
  end

  // Read two rows in three cycles. Row 2k feeds words 3k and 3k+1, row
  // 2k+1 feeds words 3k+1 and 3k+2, and each SRAM holds one third of a
  // row, so each SRAM reads in the two slots whose words use its part.
  // SRAM 0 reads at phases 0 and 1, SRAM 1 at 0 and 2, SRAM 2 at 1 and 2.
  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      address_low <= '0;
    end else if (start) begin
      address_low <= request_timestamp[0][7:0];
    end else if (phase != 2'd2) begin
      address_low <= address_low + 8'd1;
    end
  end

  // The upper address trails the lower one by a row after phase 0
  assign address_high = address_low - 8'(phase != 2'd0);

  always_comb begin
    case (phase)
      2'd1:    read_pattern = 3'b101;
      2'd2:    read_pattern = 3'b110;
      default: read_pattern = 3'b011;
    endcase
  end

  assign reading = active && slot <= LAST_READ && !pause_next;
  assign history_read_enable = reading ? read_pattern : 3'b000;
  assign history_read_address[0] = address_low;
  assign history_read_address[1] = address_high;
  assign history_read_address[2] = address_high;

  // Pack the rows into words, two slots behind the reads
  assign select_phase = phase == 2'd2 ? 2'd0 : phase + 2'd1;

  always_comb begin
    case (select_phase)
      2'd1:    row_word = {history_rows[31:0], history_rows[95:64]};
      2'd2:    row_word = {history_rows[95:64], history_rows[63:32]};
      default: row_word = history_rows[63:0];
    endcase
  end

  assign header_word = {partition_index, 14'd0, request_timestamp[0], 14'd0, copy_status};
  assign window_write = active && slot != '0 && !paused;
  assign window_header = slot == 5'd1;
  assign window_last = window_copied;

  always_comb begin
    if (window_header) begin
      window_data = header_word;
    end else if (copy_status == WINDOW_OK) begin
      window_data = row_word;
    end else begin
      window_data = '0;
    end
  end

  // Count entries taken or reserved, and windows not yet fetched. At most
  // four windows wait at once, the depth of the derandomizer's window
  // markers and of the top's accept queue.
  assign committed_next = committed + (request_push ? 9'(WINDOW_ENTRIES) : 9'd0)
                          + 9'(record_write) - 9'(stream_taken);
  assign windows_next = windows + 3'(request_push) - 3'(header_fetched);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      windows <= '0;
    end else begin
      committed <= committed_next;
      windows <= windows_next;
    end
  end

  // Register the readiness and the empty flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
      stream_empty <= 1'b1;
    end else begin
      window_ready <= 32'(request_count_next) < REQUEST_DEPTH
                      && 32'(committed_next) <= READY_LIMIT
                      && 32'(windows_next) < WINDOW_LIMIT;
      stream_empty <= committed_next == '0 && !records_pending;
    end
  end

  // Check that every row an ok window reads was written before this cycle
  // and is not yet written over. The reset clears active, so no read is
  // checked during it.
  for (genvar bank = 0; bank < 3; bank++) begin : g_row_check
    row_in_history: assert property (@(posedge clk)
      !history_read_enable[bank] || copy_status != WINDOW_OK
      || 8'(timestamp[7:0] - history_read_address[bank] - 8'd1) < 8'(255 - HISTORY_MARGIN));
  end

endmodule
