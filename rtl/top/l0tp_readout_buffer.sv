// Readout ping-pong buffers and reader

module l0tp_readout_buffer
  import l0tp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // merge write port
  input  logic                  write_enable,
  input  logic [7:0]            write_address,
  input  logic [63:0]           write_data,
  input  logic                  swap,
  input  logic [8:0]            swap_length,
  output logic                  reader_idle,

  // readout port
  output logic [63:0]           readout_tdata,
  output logic                  readout_tvalid,
  input  logic                  readout_tready,
  output logic                  readout_tlast,

  // BIST pins of both buffers
  input  logic [1:0]            bist_enable,
  input  logic [1:0]            bist_memory_enable,
  input  logic [1:0]            bist_write_enable,
  input  logic [1:0]            bist_read_enable,
  input  logic [1:0][7:0]       bist_address,
  input  logic [1:0][63:0]      bist_write_data,
  output logic [1:0][63:0]      bist_read_data
);

  localparam int BUFFERS = 2;
  localparam logic [6:0] WINDOW_TAIL = 7'(PARTITIONS * WINDOW_WORDS);

  // SRAM input flops
  logic [BUFFERS-1:0]       memory_enable_q;
  logic [BUFFERS-1:0]       write_enable_q;
  logic [BUFFERS-1:0]       read_enable_q;
  logic [7:0]               address_q [BUFFERS];
  logic [63:0]              write_data_q;
  logic [63:0]              read_data [BUFFERS];

  // buffer ownership and reader
  logic                     fill_select;
  logic                     reading;
  logic [8:0]               read_length;
  logic [8:0]               issue_pointer;
  logic [8:0]               commit_pointer;
  logic [2:0]               stage;
  logic [6:0]               words_left;
  logic [6:0]               words_left_next;
  logic [63:0]              read_word;
  logic                     stall;
  logic                     commit;
  logic                     discard;
  logic                     issue;

  // place both buffers
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    l0tp_sram_1p u_sram (
      .clk                (clk),
      .rst_n              (rst_n),
      .memory_enable      (memory_enable_q[b]),
      .write_enable       (write_enable_q[b]),
      .read_enable        (read_enable_q[b]),
      .address            (address_q[b]),
      .write_data         (write_data_q),
      .read_data          (read_data[b]),
      .bist_enable        (bist_enable[b]),
      .bist_memory_enable (bist_memory_enable[b]),
      .bist_write_enable  (bist_write_enable[b]),
      .bist_read_enable   (bist_read_enable[b]),
      .bist_address       (bist_address[b]),
      .bist_write_data    (bist_write_data[b])
    );

    assign bist_read_data[b] = read_data[b];

    // drive the filling buffer from the merge and the other from the reader
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable_q[b] <= 1'b0;
        write_enable_q[b] <= 1'b0;
        read_enable_q[b] <= 1'b0;
        address_q[b] <= '0;
      end else if (fill_select == 1'(b)) begin
        memory_enable_q[b] <= write_enable;
        write_enable_q[b] <= write_enable;
        read_enable_q[b] <= 1'b0;
        if (write_enable) begin
          address_q[b] <= write_address;
        end
      end else begin
        memory_enable_q[b] <= issue;
        write_enable_q[b] <= 1'b0;
        read_enable_q[b] <= issue;
        if (issue) begin
          address_q[b] <= issue_pointer[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else if (write_enable) begin
      write_data_q <= write_data;
    end
  end

  // Reads run three cycles ahead of the output register. A word that
  // reaches the last stage while the output is stalled is dropped with
  // everything behind it, and the reads restart from the commit pointer.
  assign read_word = fill_select ? read_data[0] : read_data[1];
  assign stall = readout_tvalid && !readout_tready;
  assign commit = stage[2] && !stall;
  assign discard = stage[2] && stall;
  assign issue = reading && !stall && issue_pointer != read_length;
  assign reader_idle = !reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      reading <= 1'b0;
      read_length <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
      stage <= '0;
    end else if (swap) begin
      fill_select <= !fill_select;
      reading <= 1'b1;
      read_length <= swap_length;
      issue_pointer <= '0;
      commit_pointer <= '0;
      stage <= '0;
    end else begin
      if (discard) begin
        stage <= '0;
        issue_pointer <= commit_pointer;
      end else begin
        stage <= {stage[1:0], issue};
        if (issue) begin
          issue_pointer <= issue_pointer + 9'd1;
        end
      end
      if (commit) begin
        commit_pointer <= commit_pointer + 9'd1;
        if (commit_pointer + 9'd1 == read_length) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // take packet lengths from the headers
  always_comb begin
    if (words_left != 7'd0) begin
      words_left_next = words_left - 7'd1;
    end else if (read_word[63:60] == PACKET_WINDOW) begin
      words_left_next = WINDOW_TAIL;
    end else begin
      words_left_next = read_word[54:48];
    end
  end

  // load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_tdata <= '0;
      readout_tvalid <= 1'b0;
      readout_tlast <= 1'b0;
      words_left <= '0;
    end else if (commit) begin
      readout_tdata <= read_word;
      readout_tvalid <= 1'b1;
      readout_tlast <= words_left_next == 7'd0;
      words_left <= words_left_next;
    end else if (readout_tready) begin
      readout_tvalid <= 1'b0;
    end
  end

endmodule
