// Readout path of the top

module l0tp_readout
  import l0tp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,                 // core reset, already synchronized
  input  logic [TIMESTAMP_BITS-1:0] timestamp,             // ts(m) in cycle m
  // Level-0 accept port (straight from the top ports through input buffers)
  input  logic                      accept_valid,
  output logic                      accept_ready,          // registered
  input  logic [TIMESTAMP_BITS-1:0] accept_timestamp,
  // partition state from the power sequencer
  input  logic [PARTITIONS-1:0]     partition_on,          // clamps open: the partition's stream, window_ready and stream_empty are real
  input  logic                      accept_enable,         // 0 from a power-off request on: later accepts go to no partition (absent)
  input  logic                      drain_end,             // last cycle of the drain: no word is asked for after it
  input  logic                      stream_stop,           // 1 from the end of the drain: no more words are taken
  // to and from the partitions (their outputs arrive here after the clamps)
  output logic [PARTITIONS-1:0]     window_valid,          // one-cycle request, per partition
  output logic [31:0]               window_timestamp,
  output logic [1:0]                window_status,         // ok, late or early
  input  logic [PARTITIONS-1:0]     window_ready,
  output logic                      window_waiting,        // an accept waits on the port, registered
  input  logic [PARTITIONS*64-1:0]  stream_data,
  input  logic [PARTITIONS-1:0]     stream_window,
  input  logic [PARTITIONS-1:0]     stream_valid,
  output logic [PARTITIONS-1:0]     stream_ready,
  // readout port (registered outputs)
  output logic [63:0]               readout_tdata,
  output logic                      readout_tvalid,
  input  logic                      readout_tready,
  output logic                      readout_tlast,
  // status and test
  output logic [31:0]               accept_count,
  output logic                      idle,                  // no accept outstanding, no packet being built
  input  logic                      bist_start,
  output logic                      bist_done,
  output logic [1:0]                bist_fail,
  input  logic                      scan_enable            // test enable of any clock gate
);

  // queue to merge
  logic                      accept_pending;
  logic [TIMESTAMP_BITS-1:0] head_timestamp;
  logic [PARTITIONS-1:0]     head_asked;
  logic                      accept_done;

  // merge to buffers
  logic                      write_enable;
  logic [7:0]                write_address;
  logic [63:0]               write_data;
  logic                      reader_idle;
  logic                      swap;
  logic [8:0]                swap_length;
  logic                      building;

  // BIST pins
  logic [1:0]                bist_enable;
  logic [1:0]                bist_memory_enable;
  logic [1:0]                bist_write_enable;
  logic [1:0]                bist_read_enable;
  logic [1:0][7:0]           bist_address;
  logic [1:0][63:0]          bist_write_data;
  logic [1:0][63:0]          bist_read_data;

  l0tp_accept_queue u_accept_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .timestamp        (timestamp),
    .accept_valid     (accept_valid),
    .accept_ready     (accept_ready),
    .accept_timestamp (accept_timestamp),
    .accept_count     (accept_count),
    .partition_on     (partition_on),
    .accept_enable    (accept_enable),
    .window_valid     (window_valid),
    .window_timestamp (window_timestamp),
    .window_status    (window_status),
    .window_ready     (window_ready),
    .window_waiting   (window_waiting),
    .pending          (accept_pending),
    .head_timestamp   (head_timestamp),
    .head_asked       (head_asked),
    .pop              (accept_done)
  );

  l0tp_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .partition_on   (partition_on),
    .drain_end      (drain_end),
    .stream_stop    (stream_stop),
    .stream_data    (stream_data),
    .stream_window  (stream_window),
    .stream_valid   (stream_valid),
    .stream_ready   (stream_ready),
    .accept_pending (accept_pending),
    .head_timestamp (head_timestamp),
    .head_asked     (head_asked),
    .accept_done    (accept_done),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .reader_idle    (reader_idle),
    .swap           (swap),
    .swap_length    (swap_length),
    .building       (building)
  );

  l0tp_readout_buffer u_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .swap               (swap),
    .swap_length        (swap_length),
    .reader_idle        (reader_idle),
    .readout_tdata      (readout_tdata),
    .readout_tvalid     (readout_tvalid),
    .readout_tready     (readout_tready),
    .readout_tlast      (readout_tlast),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bist_read_data)
  );

  l0tp_readout_bist u_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bist_read_data)
  );

  assign idle = !accept_pending && !building;

endmodule
