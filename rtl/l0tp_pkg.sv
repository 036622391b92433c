// Tetbury-L0TP package

package l0tp_pkg;

  // sizing
  localparam int CHANNELS_PER_PARTITION = 6;
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = PARTITIONS * CHANNELS_PER_PARTITION;
  localparam int SECTORS = CHANNELS / 2;
  localparam int CHANNEL_BITS = 3;

  // sample and channel arithmetic
  localparam int SAMPLE_BITS = 12;
  localparam int BASELINE_BITS = 19;
  localparam int BASELINE_FRACTION_BITS = 6;
  localparam int RESIDUAL_BITS = 14;
  localparam int ENERGY_BITS = 18;
  localparam int SECTOR_BITS = 20;
  localparam int FINE_TIME_BITS = 5;
  localparam int GAIN_BITS = 10;
  localparam int GAIN_FRACTION_BITS = 7;
  localparam int SHAPE_BITS = 10;
  localparam int SHAPE_ENTRIES = 32;
  localparam int WINDOW_MIN = 4;
  localparam int WINDOW_MAX = 12;
  localparam int HOLDOFF = 4;
  localparam int SHIFT_RUN = 48;

  // energy bus: {hit, energy} for each channel
  localparam int LANE_BITS = ENERGY_BITS + 1;
  localparam int ENERGY_BUS_BITS = CHANNELS_PER_PARTITION * LANE_BITS;
  localparam int ADC_BITS = CHANNELS_PER_PARTITION * SAMPLE_BITS;

  // fixed latencies in clk cycles
  localparam int PARTITION_LATENCY = 18;
  localparam int TOP_LATENCY = 6;
  localparam int PRIMITIVE_LATENCY = PARTITION_LATENCY + TOP_LATENCY;

  // history and windows
  localparam int TIMESTAMP_BITS = 48;
  localparam int PARTITION_TIMESTAMP_BITS = 32;
  localparam int HISTORY_ROWS = 256;
  localparam int HISTORY_ROW_BITS = 96;
  localparam int WINDOW_ROWS = 16;
  localparam int WINDOW_WORDS = WINDOW_ROWS * 96 / 64;
  localparam int WINDOW_ENTRIES = WINDOW_WORDS + 1;
  localparam int WINDOW_AGE_MIN = 16;
  localparam int WINDOW_AGE_MAX = 192;
  localparam int DERANDOMIZER_ENTRIES = 256;
  localparam int RESERVED_WINDOWS = 2;

  // window status codes
  localparam logic [1:0] WINDOW_OK = 2'd0;
  localparam logic [1:0] WINDOW_LATE = 2'd1;
  localparam logic [1:0] WINDOW_EARLY = 2'd2;
  localparam logic [1:0] WINDOW_ABSENT = 2'd3;

  // readout packet types
  localparam logic [3:0] PACKET_WINDOW = 4'hA;
  localparam logic [3:0] PACKET_HITS = 4'h5;
  localparam int HIT_PACKET_RECORDS = 16;

  // partition configuration bus addresses
  localparam logic [7:0] CFG_CHANNEL = 8'h00;
  localparam logic [7:0] CFG_PIPELINE = 8'h08;
  localparam logic [7:0] CFG_WINDOW_STOP = 8'h09;
  localparam logic [7:0] CFG_BASELINE = 8'h10;
  localparam logic [7:0] CFG_SHAPE = 8'h20;
  localparam int CFG_WORDS = 96;

  // partition status bus addresses
  localparam logic [3:0] STATUS_BASELINE = 4'h0;
  localparam logic [3:0] STATUS_DROPPED = 4'h8;
  localparam logic [3:0] STATUS_MASKED = 4'h9;
  localparam logic [3:0] STATUS_OCCUPANCY = 4'hB;

  // power sequence
  localparam int PARTITION_RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 64;
  localparam int DRAIN_TIMEOUT_CYCLES = 1024;

  // scan
  localparam int PARTITION_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 3;
  localparam int TOP_AXIL_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_AXIL_SCAN_CHAINS;

  // memory BIST
  localparam int PARTITION_SRAMS = 5;
  localparam int TOP_SRAMS = 2;

endpackage
