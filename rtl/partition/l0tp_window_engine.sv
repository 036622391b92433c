// Window copy engine

module l0tp_window_engine
  import l0tp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  partition_index,
  input  logic [8:0]                  timestamp,
  input  logic [8:0]                  rows_written,

  // requests
  input  logic                        window_valid,
  input  logic [31:0]                 window_timestamp,
  input  logic [1:0]                  window_status,
  output logic                        window_ready,

  // history read port
  output logic [2:0]                  history_read_enable,
  output logic [2:0][7:0]             history_read_address,
  input  logic [HISTORY_ROW_BITS-1:0] history_rows,

  // derandomizer write port
  output logic                        window_write,
  output logic                        window_header,
  output logic [63:0]                 window_data,

  // derandomizer accounting
  input  logic                        record_write,
  input  logic                        records_pending,
  input  logic                        stream_taken,
  input  logic                        header_fetched,
  output logic [8:0]                  committed,
  output logic                        window_copied,
  output logic                        stream_empty
);

  // Slot 0 starts the reads, slot 1 writes the header and slots 2 to 25
  // write the words read two cycles before.
  localparam logic [4:0] LAST_READ = 5'(WINDOW_WORDS - 1);
  localparam logic [4:0] LAST_SLOT = 5'(WINDOW_WORDS + 1);
  localparam int READY_LIMIT = DERANDOMIZER_ENTRIES - WINDOW_ENTRIES;
  localparam int REQUEST_DEPTH = 2;
  localparam int WINDOW_LIMIT = 4;

  logic [1:0]        request_count;
  logic [1:0][31:0]  request_timestamp;
  logic [1:0][1:0]   request_status;
  logic              request_push;
  logic              request_pop;
  logic [1:0]        request_count_next;

  logic              active;
  logic              start;
  logic [4:0]        slot;
  logic [1:0]        phase;
  logic [1:0]        select_phase;
  logic [1:0]        copy_status;
  logic [7:0]        address_low;
  logic [7:0]        address_high;

  logic [8:0]        age;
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
      request_timestamp <= '0;
      request_status <= '0;
    end else begin
      request_count <= request_count_next;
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
  // as ok.
  assign age = timestamp - request_timestamp[0][8:0];
  assign rows_missing = {1'b0, age} > {1'b0, rows_written} + 10'd1;
  assign final_status = request_status[0] == WINDOW_OK && rows_missing ? WINDOW_ABSENT : request_status[0];

  // Step through the slots of one window
  assign start = !active && request_count != '0;
  assign window_copied = active && slot == LAST_SLOT;

  always_ff @(posedge clk or negedge rst_n) begin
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
    end else if (active) begin
      active <= !window_copied;
      slot <= slot + 5'd1;
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end
  end

  // Read two rows in three cycles. Row 2k feeds words 3k and 3k+1, row
  // 2k+1 feeds words 3k+1 and 3k+2, and each SRAM holds one third of a
  // row, so each SRAM reads in the two slots whose words use its part.
  // SRAM 0 reads at phases 0 and 1, SRAM 1 at 0 and 2, SRAM 2 at 1 and 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_low <= '0;
      address_high <= '0;
      history_read_enable <= '0;
    end else if (start) begin
      address_low <= request_timestamp[0][7:0];
      address_high <= request_timestamp[0][7:0];
      history_read_enable <= 3'b011;
    end else if (active) begin
      if (phase != 2'd2) begin
        address_low <= address_low + 8'd1;
      end
      if (phase != 2'd0) begin
        address_high <= address_high + 8'd1;
      end
      if (slot == LAST_READ) begin
        history_read_enable <= 3'b000;
      end else if (phase == 2'd0) begin
        history_read_enable <= 3'b101;
      end else if (phase == 2'd1) begin
        history_read_enable <= 3'b110;
      end else begin
        history_read_enable <= 3'b011;
      end
    end
  end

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
  assign window_write = active && slot != '0;
  assign window_header = slot == 5'd1;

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

endmodule
