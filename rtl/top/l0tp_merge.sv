// Readout packet merge

module l0tp_merge
  import l0tp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // partition streams, behind the clamps
  input  logic [PARTITIONS-1:0]     partition_on,
  input  logic [PARTITIONS*64-1:0]  stream_data,
  input  logic [PARTITIONS-1:0]     stream_window,
  input  logic [PARTITIONS-1:0]     stream_valid,
  output logic [PARTITIONS-1:0]     stream_ready,

  // oldest accept
  input  logic                      accept_pending,
  input  logic [TIMESTAMP_BITS-1:0] head_timestamp,
  input  logic [PARTITIONS-1:0]     head_asked,
  output logic                      accept_done,

  // filling buffer, registered at the SRAM inputs
  output logic                      write_enable,
  output logic [7:0]                write_address,
  output logic [63:0]               write_data,
  input  logic                      reader_idle,
  output logic                      swap,
  output logic [8:0]                swap_length,
  output logic                      building
);

  localparam int BUFFER_WORDS = 256;
  localparam int WINDOW_PACKET_WORDS = 1 + PARTITIONS * WINDOW_WORDS;
  localparam int HIT_PACKET_WORDS = 1 + HIT_PACKET_RECORDS;
  localparam logic [8:0] WINDOW_FILL_LIMIT = 9'(BUFFER_WORDS - WINDOW_PACKET_WORDS);
  localparam logic [8:0] HIT_FILL_LIMIT = 9'(BUFFER_WORDS - HIT_PACKET_WORDS);
  localparam logic [4:0] LAST_RECORD = 5'(HIT_PACKET_RECORDS - 1);
  localparam logic [4:0] LAST_WORD = 5'(WINDOW_WORDS - 1);
  localparam logic [1:0] PATIENCE = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    HITS,
    HIT_HEADER,
    SECTION_HEADER,
    SECTION_WORDS,
    SECTION_ZEROS,
    WINDOW_HEADER
  } state_t;

  state_t                    state;
  state_t                    state_next;
  logic [1:0]                part;
  logic [1:0]                part_next;
  logic [4:0]                count;
  logic [4:0]                count_next;
  logic [1:0]                patience;
  logic [1:0]                patience_next;
  logic [8:0]                address;
  logic [8:0]                address_next;
  logic [8:0]                fill;
  logic [8:0]                fill_next;
  logic [7:0]                statuses;
  logic [7:0]                statuses_next;
  logic [PARTITIONS-1:0]     ready_next;
  logic [PARTITIONS-1:0]     head_valid;
  logic [PARTITIONS-1:0]     head_window;
  logic [PARTITIONS-1:0]     parked;
  logic [PARTITIONS-1:0]     parked_next;
  logic [7:0]                parked_status;
  logic [7:0]                parked_status_next;
  logic [1:0]                turn;
  logic [1:0]                turn_next;

  logic [63:0]               selected_data;
  logic                      selected_window;
  logic                      transfer;
  logic                      window_ok;
  logic [PARTITIONS-1:0]     record_waiting;
  logic                      window_blocked;
  logic                      window_possible;
  logic                      hit_possible;
  logic [1:0]                hit_part;
  logic                      enter_section;
  logic [1:0]                enter_part;

  // select the served partition
  assign selected_data = stream_data[part*64 +: 64];
  assign selected_window = stream_window[part];
  assign transfer = stream_valid[part] && stream_ready[part];
  assign window_ok = statuses[part*2 +: 2] == WINDOW_OK;

  // Heads are looked at one cycle late, so the scheduler only runs two
  // cycles after the last transfer of a packet, when they are current.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_window <= '0;
    end else begin
      head_valid <= stream_valid;
      head_window <= stream_window;
    end
  end

  // choose the next packet
  assign record_waiting = head_valid & ~head_window & partition_on;

  always_comb begin
    window_blocked = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (head_asked[p] && partition_on[p] && !parked[p] && !(head_valid[p] && head_window[p])) begin
        window_blocked = 1'b1;
      end
    end
  end

  assign window_possible = accept_pending && !window_blocked && fill <= WINDOW_FILL_LIMIT;
  assign hit_possible = |record_waiting && fill <= HIT_FILL_LIMIT;

  always_comb begin
    hit_part = turn;
    for (int i = PARTITIONS - 1; i >= 0; i--) begin
      if (record_waiting[2'(turn + 2'(i))]) begin
        hit_part = 2'(turn + 2'(i));
      end
    end
  end

  // build packets
  always_comb begin
    state_next = state;
    part_next = part;
    count_next = count;
    patience_next = patience;
    address_next = address;
    fill_next = fill;
    statuses_next = statuses;
    ready_next = '0;
    parked_next = parked & partition_on;
    parked_status_next = parked_status;
    turn_next = turn;
    enter_section = 1'b0;
    enter_part = part;
    write_enable = 1'b0;
    write_address = address[7:0];
    write_data = selected_data;
    swap = 1'b0;
    accept_done = 1'b0;

    case (state)
      IDLE: begin
        if (reader_idle && fill != 9'd0) begin
          swap = 1'b1;
          fill_next = '0;
        end else if (window_possible) begin
          address_next = fill + 9'd1;
          statuses_next = '0;
          enter_section = 1'b1;
          enter_part = 2'd0;
        end else if (hit_possible) begin
          part_next = hit_part;
          turn_next = hit_part + 2'd1;
          address_next = fill + 9'd1;
          count_next = '0;
          patience_next = '0;
          ready_next[hit_part] = 1'b1;
          state_next = HITS;
        end
      end

      HITS: begin
        if (transfer && !selected_window) begin
          write_enable = 1'b1;
          address_next = address + 9'd1;
          count_next = count + 5'd1;
          patience_next = '0;
          if (count == LAST_RECORD) begin
            state_next = HIT_HEADER;
          end else begin
            ready_next[part] = 1'b1;
          end
        end else if (transfer) begin
          // park a window header taken by the registered ready
          parked_next[part] = 1'b1;
          parked_status_next[part*2 +: 2] = selected_data[1:0];
          state_next = HIT_HEADER;
        end else if (patience == PATIENCE || !partition_on[part]) begin
          state_next = HIT_HEADER;
        end else begin
          patience_next = patience + 2'd1;
          ready_next[part] = 1'b1;
        end
      end

      HIT_HEADER: begin
        if (count != 5'd0) begin
          write_enable = 1'b1;
          write_address = fill[7:0];
          write_data = '0;
          write_data[63:60] = PACKET_HITS;
          write_data[57:56] = part;
          write_data[55:48] = 8'(count);
          fill_next = address;
        end
        state_next = IDLE;
      end

      SECTION_HEADER: begin
        if (!partition_on[part]) begin
          statuses_next[part*2 +: 2] = WINDOW_ABSENT;
          count_next = '0;
          state_next = SECTION_ZEROS;
        end else if (transfer) begin
          statuses_next[part*2 +: 2] = selected_data[1:0];
          ready_next[part] = 1'b1;
          state_next = SECTION_WORDS;
        end else begin
          ready_next[part] = 1'b1;
        end
      end

      SECTION_WORDS: begin
        if (!partition_on[part]) begin
          // rewrite the whole section as absent when the clamp closes
          statuses_next[part*2 +: 2] = WINDOW_ABSENT;
          address_next = address - 9'(count);
          count_next = '0;
          state_next = SECTION_ZEROS;
        end else if (transfer) begin
          write_enable = 1'b1;
          write_data = window_ok ? selected_data : '0;
          address_next = address + 9'd1;
          count_next = count + 5'd1;
          if (count == LAST_WORD) begin
            enter_section = 1'b1;
          end else begin
            ready_next[part] = 1'b1;
          end
        end else begin
          ready_next[part] = 1'b1;
        end
      end

      SECTION_ZEROS: begin
        write_enable = 1'b1;
        write_data = '0;
        address_next = address + 9'd1;
        count_next = count + 5'd1;
        if (count == LAST_WORD) begin
          enter_section = 1'b1;
        end
      end

      WINDOW_HEADER: begin
        write_enable = 1'b1;
        write_address = fill[7:0];
        write_data = '0;
        write_data[63:60] = PACKET_WINDOW;
        write_data[59:52] = statuses;
        write_data[TIMESTAMP_BITS-1:0] = head_timestamp;
        fill_next = address;
        accept_done = 1'b1;
        state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // enter the next window section, or write the header after the last
    if (enter_section) begin
      if (state != IDLE) begin
        enter_part = part + 2'd1;
      end
      count_next = '0;
      part_next = enter_part;
      if (state != IDLE && part == 2'(PARTITIONS - 1)) begin
        state_next = WINDOW_HEADER;
      end else if (head_asked[enter_part] && partition_on[enter_part]) begin
        ready_next[enter_part] = 1'b1;
        if (parked[enter_part]) begin
          statuses_next[enter_part*2 +: 2] = parked_status[enter_part*2 +: 2];
          parked_next[enter_part] = 1'b0;
          state_next = SECTION_WORDS;
        end else begin
          state_next = SECTION_HEADER;
        end
      end else begin
        statuses_next[enter_part*2 +: 2] = WINDOW_ABSENT;
        state_next = SECTION_ZEROS;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      part <= '0;
      count <= '0;
      patience <= '0;
      address <= '0;
      fill <= '0;
      statuses <= '0;
      stream_ready <= '0;
      parked <= '0;
      parked_status <= '0;
      turn <= '0;
    end else begin
      state <= state_next;
      part <= part_next;
      count <= count_next;
      patience <= patience_next;
      address <= address_next;
      fill <= fill_next;
      statuses <= statuses_next;
      stream_ready <= ready_next & partition_on;
      parked <= parked_next;
      parked_status <= parked_status_next;
      turn <= turn_next;
    end
  end

  assign swap_length = fill;
  assign building = state != IDLE;

endmodule
