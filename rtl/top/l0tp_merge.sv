// Readout packet merge

module l0tp_merge
  import l0tp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // partition streams, behind the clamps
  input  logic [PARTITIONS-1:0]     partition_on,
  input  logic                      drain_end,
  input  logic                      stream_stop,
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
  localparam logic [4:0] LAST_WORD = 5'(WINDOW_WORDS - 1);
  localparam logic [1:0] PATIENCE = 2'd3;
  localparam logic [4:0] HIT_LENGTH = 5'(HIT_PACKET_RECORDS);
  localparam logic [4:0] SECTION_LENGTH = 5'(WINDOW_WORDS);

  // Write one partition's two-bit field. A loop with constant slices is used
  // because a variable part-select on the left of an assignment was
  // simulated wrongly once synthesis had rewritten it.
  function automatic logic [7:0] with_status(logic [7:0] fields, logic [1:0] index, logic [1:0] value);
    logic [7:0] updated;
    updated = fields;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (2'(p) == index) begin
        updated[2*p +: 2] = value;
      end
    end
    return updated;
  endfunction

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
  logic [PARTITIONS-1:0]     retry_next;
  logic [PARTITIONS-1:0]     head_valid;
  logic [PARTITIONS-1:0]     head_window;
  logic [PARTITIONS-1:0]     parked;
  logic [PARTITIONS-1:0]     parked_next;
  logic [7:0]                parked_status;
  logic [7:0]                parked_status_next;
  logic [1:0]                turn;
  logic [1:0]                turn_next;
  logic [PARTITIONS-1:0]     parked_full;
  logic [PARTITIONS-1:0]     parked_full_next;
  logic [PARTITIONS-1:0]     taken;
  logic [PARTITIONS*64-1:0]  head_data;
  logic [PARTITIONS-1:0]     hold;
  logic [PARTITIONS-1:0]     stream_open;

  logic                      arrival;
  logic                      arrival_record;
  logic                      in_flight;
  logic [4:0]                received;
  logic                      incoming_window;
  logic [63:0]               incoming_data;
  logic                      window_ok;
  logic [PARTITIONS-1:0]     record_waiting;
  logic                      window_blocked;
  logic                      window_possible;
  logic                      hit_possible;
  logic [1:0]                hit_part;
  logic                      enter_section;
  logic [1:0]                enter_part;

  // From the end of the drain every stream counts as closed, while the
  // clamps stay open for the status save. A word asked for in the last cycle
  // before still arrives and completes its hit packet, since the in-flight
  // term follows the clamps alone.
  assign stream_open = partition_on & ~{PARTITIONS{stream_stop}};

  // Capture the streams behind the clamps, as the energy lanes are. The
  // registers also show the scheduler each stream's head one cycle late.
  // A window word taken behind a parked header stays in its partition's
  // register until the window's section is built.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_window <= '0;
      taken <= '0;
    end else begin
      head_valid <= stream_valid;
      head_window <= stream_window;
      taken <= stream_ready;
    end
  end

  // Keep a window's first word from the cycle after its header is parked
  // until its section starts.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      hold[p] = parked_full[p];
      if (part == 2'(p) && state == HIT_HEADER) begin
        hold[p] = parked[p];
      end
      if (part == 2'(p) && state == SECTION_WORDS) begin
        hold[p] = 1'b0;
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_data[p*64 +: 64] <= '0;
      end else if (!hold[p]) begin
        head_data[p*64 +: 64] <= stream_data[p*64 +: 64];
      end
    end
  end

  // A word arrives one cycle after its transfer, always from the served
  // partition. Words are asked for until those received and the one in
  // flight complete the packet. When the word in flight is the last one
  // missing and the stream has none to give, the ask is repeated. Only
  // that term looks at the clamped valid, through one gate before the
  // ready flops.
  assign arrival = head_valid[part] && taken[part];
  assign incoming_window = head_window[part];
  assign incoming_data = head_data[part*64 +: 64];
  assign arrival_record = arrival && !incoming_window;
  assign in_flight = stream_ready[part] && partition_on[part];
  assign received = count + 5'(arrival_record);
  assign window_ok = statuses[part*2 +: 2] == WINDOW_OK;

  // Choose the next packet. The scheduler sees the heads one cycle late,
  // but it runs only after the last word of a packet has arrived, when
  // they are current again.
  assign record_waiting = head_valid & ~head_window & stream_open;

  always_comb begin
    window_blocked = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (head_asked[p] && stream_open[p] && !parked[p] && !(head_valid[p] && head_window[p])) begin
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
    retry_next = '0;
    parked_next = parked & stream_open;
    parked_status_next = parked_status;
    turn_next = turn;
    enter_section = 1'b0;
    enter_part = part;
    write_enable = 1'b0;
    write_address = address[7:0];
    write_data = incoming_data;
    swap = 1'b0;
    accept_done = 1'b0;
    parked_full_next = parked_full & stream_open;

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
        if (arrival && incoming_window) begin
          // park a window header taken while asking for records
          if (stream_open[part]) begin
            parked_next[part] = 1'b1;
            parked_status_next = with_status(parked_status_next, part, incoming_data[1:0]);
          end
          state_next = HIT_HEADER;
        end else begin
          if (arrival) begin
            write_enable = 1'b1;
            address_next = address + 9'd1;
            count_next = received;
            patience_next = '0;
          end else if (patience != PATIENCE) begin
            patience_next = patience + 2'd1;
          end

          // end the packet once nothing more can arrive
          if (received == HIT_LENGTH) begin
            state_next = HIT_HEADER;
          end else if ((!arrival && patience == PATIENCE) || !stream_open[part]) begin
            if (!in_flight) begin
              state_next = HIT_HEADER;
            end
          end else begin
            ready_next[part] = received + 5'(in_flight) < HIT_LENGTH;
            retry_next[part] = in_flight && received + 5'd1 == HIT_LENGTH;
          end
        end
      end

      // Hit packets ask for records before they see them, so a window
      // header and its first word may be taken as well. Both are parked
      // until the window's section is built.
      HIT_HEADER: begin
        if (arrival && stream_open[part]) begin
          parked_full_next[part] = 1'b1;
        end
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

      // Header and words are asked for without a break, since the header
      // is at the head of the stream and all 25 words follow it.
      SECTION_HEADER: begin
        if (!stream_open[part]) begin
          statuses_next = with_status(statuses_next, part, WINDOW_ABSENT);
          count_next = '0;
          state_next = SECTION_ZEROS;
        end else if (arrival) begin
          statuses_next = with_status(statuses_next, part, incoming_data[1:0]);
          ready_next[part] = 1'b1;
          state_next = SECTION_WORDS;
        end else begin
          ready_next[part] = 1'b1;
        end
      end

      // The last word may arrive in the cycle the clamp closes, and then
      // completes the section as usual.
      SECTION_WORDS: begin
        if (arrival && (stream_open[part] || count == LAST_WORD)) begin
          write_enable = 1'b1;
          write_data = window_ok ? incoming_data : '0;
          address_next = address + 9'd1;
          count_next = count + 5'd1;
          if (count == LAST_WORD) begin
            enter_section = 1'b1;
          end else begin
            ready_next[part] = count + 5'd1 + 5'(in_flight) < SECTION_LENGTH;
            retry_next[part] = in_flight && count + 5'd2 == SECTION_LENGTH;
          end
        end else if (!stream_open[part]) begin
          // rewrite the whole section as absent when the clamp closes
          statuses_next = with_status(statuses_next, part, WINDOW_ABSENT);
          address_next = address - 9'(count);
          count_next = '0;
          state_next = SECTION_ZEROS;
        end else if (parked_full[part]) begin
          // start with the word parked behind the header
          write_enable = 1'b1;
          write_data = window_ok ? incoming_data : '0;
          address_next = address + 9'd1;
          count_next = count + 5'd1;
          parked_full_next[part] = 1'b0;
          ready_next[part] = count + 5'd1 + 5'(in_flight) < SECTION_LENGTH;
        end else begin
          ready_next[part] = count + 5'(in_flight) < SECTION_LENGTH;
          retry_next[part] = in_flight && count + 5'd1 == SECTION_LENGTH;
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
      end else if (head_asked[enter_part] && stream_open[enter_part]) begin
        ready_next[enter_part] = 1'b1;
        if (parked[enter_part]) begin
          statuses_next = with_status(statuses_next, enter_part, parked_status[enter_part*2 +: 2]);
          parked_next[enter_part] = 1'b0;
          state_next = SECTION_WORDS;
        end else begin
          state_next = SECTION_HEADER;
        end
      end else begin
        statuses_next = with_status(statuses_next, enter_part, WINDOW_ABSENT);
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
      parked_full <= '0;
      turn <= '0;
    end else begin
      state <= state_next;
      part <= part_next;
      count <= count_next;
      patience <= patience_next;
      address <= address_next;
      fill <= fill_next;
      statuses <= statuses_next;
      stream_ready <= (ready_next | (retry_next & ~stream_valid)) & stream_open & ~{PARTITIONS{drain_end}};
      parked <= parked_next;
      parked_status <= parked_status_next;
      parked_full <= parked_full_next;
      turn <= turn_next;
    end
  end

  assign swap_length = fill;
  assign building = state != IDLE;

endmodule
