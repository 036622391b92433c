// Power sequencer

module l0tp_sequencer
  import l0tp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // power handshake
  input  logic                  power_off_request,
  output logic                  power_off_ack,

  // drain
  input  logic [PARTITIONS-1:0] stream_empty,
  input  logic                  readout_idle,

  // partition control, before the scan gates
  output logic [2:0]            state,
  output logic [PARTITIONS-1:0] partition_reset_n,
  output logic [PARTITIONS-1:0] clamp_open,
  output logic                  hit_mask,
  output logic                  accept_enable,

  // end of the drain
  output logic                  window_stop,
  output logic                  drain_end,
  output logic                  stream_stop,

  // status save and configuration restore
  output logic                  save_valid,
  output logic [3:0]            save_address,
  output logic                  restore_valid,
  output logic [6:0]            restore_address,
  input  logic                  restore_ready
);

  localparam int DRAIN_MINIMUM_CYCLES = 32;

  // The window stop reaches the partition pins 4 cycles after the save
  // starts, and at most 24 cycles later the masked count on a partition's
  // status pins holds every window opened before it. Status data for an
  // address sent in save cycle k is at the pins in cycle k + 3, while the
  // clamps are still open. MASKED is read last, and the other status in
  // the twelve cycles before it, so that the saved baselines are those of
  // the last cycles before the clamps close.
  localparam int STOP_LATENCY = 4;
  localparam int MASKED_SETTLE_CYCLES = 24;
  localparam int STATUS_LATENCY = 3;
  localparam int MASKED_READY = STOP_LATENCY + MASKED_SETTLE_CYCLES - STATUS_LATENCY;
  localparam int MASKED_STEP = MASKED_READY > 12 ? MASKED_READY : 12;
  localparam int SWEEP_START = MASKED_STEP - 12;
  localparam int SAVE_CYCLES = MASKED_STEP + STATUS_LATENCY + 1;

  // a status address that reads 0 and is saved nowhere
  localparam logic [3:0] STATUS_NONE = 4'hF;

  // The register file needs three cycles from a restore address to its
  // configuration bus, so the settle time is counted from there.
  localparam int RESTORE_LATENCY = 3;

  typedef enum logic [2:0] {
    RUNNING   = 3'd0,
    DRAINING  = 3'd1,
    SAVING    = 3'd2,
    OFF       = 3'd3,
    RESETTING = 3'd4,
    RESTORING = 3'd5,
    SETTLING  = 3'd6
  } state_t;

  state_t     current;
  logic [9:0] count;
  logic       request;
  logic       drained;
  logic [PARTITIONS-1:0] partitions_empty;
  logic [3:0] sweep_address;

  // synchronize the request
  l0tp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (power_off_request),
    .q     (request)
  );

  // Capture the empty flags behind the clamps. Once the mask is set and
  // the minimum drain time has passed, no partition turns busy again, so
  // the extra cycle only delays the end of the drain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partitions_empty <= '0;
    end else begin
      partitions_empty <= stream_empty;
    end
  end

  // Windows opened and requests sent just before the mask need some cycles
  // to reach the derandomizers, so the drain runs for a minimum time.
  assign drained = (&partitions_empty) && readout_idle && (count >= 10'(DRAIN_MINIMUM_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= RESETTING;
      count <= '0;
      partition_reset_n <= '0;
      clamp_open <= '0;
      stream_stop <= 1'b0;
      hit_mask <= 1'b1;
      accept_enable <= 1'b0;
      power_off_ack <= 1'b1;
    end else begin
      count <= count + 1'b1;
      case (current)
        RUNNING: begin
          count <= '0;
          if (request) begin
            current <= DRAINING;
            hit_mask <= 1'b1;
            accept_enable <= 1'b0;
          end
        end

        DRAINING: begin
          if (drained || count == 10'(DRAIN_TIMEOUT_CYCLES - 1)) begin
            current <= SAVING;
            count <= '0;
            stream_stop <= 1'b1;
          end
        end

        SAVING: begin
          if (count == 10'(SAVE_CYCLES - 1)) begin
            current <= OFF;
            count <= '0;
            clamp_open <= '0;
            stream_stop <= 1'b0;
            partition_reset_n <= '0;
            power_off_ack <= 1'b1;
          end
        end

        OFF: begin
          count <= '0;
          if (!request) begin
            current <= RESETTING;
          end
        end

        // A request during the power-up goes straight back to off, because
        // the acknowledge is still high and the supply may go at once.
        RESETTING: begin
          if (request) begin
            current <= OFF;
            count <= '0;
          end else if (count == 10'(PARTITION_RESET_CYCLES - 1)) begin
            current <= RESTORING;
            count <= '0;
            partition_reset_n <= '1;
          end
        end

        RESTORING: begin
          count <= count + 10'(restore_ready);
          if (request) begin
            current <= OFF;
            count <= '0;
            partition_reset_n <= '0;
          end else if (restore_ready && count == 10'(CFG_WORDS - 1)) begin
            current <= SETTLING;
            count <= '0;
          end
        end

        SETTLING: begin
          if (request) begin
            current <= OFF;
            count <= '0;
            partition_reset_n <= '0;
          end else if (count == 10'(SETTLE_CYCLES + RESTORE_LATENCY - 1)) begin
            current <= RUNNING;
            count <= '0;
            clamp_open <= '1;
            power_off_ack <= 1'b0;
            hit_mask <= 1'b0;
            accept_enable <= 1'b1;
          end
        end

        default: begin
          current <= OFF;
          count <= '0;
          clamp_open <= '0;
          stream_stop <= 1'b0;
          partition_reset_n <= '0;
          power_off_ack <= 1'b1;
          hit_mask <= 1'b1;
          accept_enable <= 1'b0;
        end
      endcase
    end
  end

  assign state = current;

  // stop the windows in the first cycle of the save
  assign window_stop = current == SAVING && count == '0;

  // Flag the last cycle of the drain, so that the merge asks for no word
  // that would arrive after it
  assign drain_end = current == DRAINING && (drained || count == 10'(DRAIN_TIMEOUT_CYCLES - 1));

  // Sweep the status addresses, MASKED last. In the other cycles of the
  // save an address that is saved nowhere goes out, so that save_valid
  // still keeps register reads off the status buses for the whole save.
  assign sweep_address = 4'(count - 10'(SWEEP_START));
  assign save_valid = current == SAVING;

  always_comb begin
    save_address = STATUS_NONE;
    if (count == 10'(MASKED_STEP)) begin
      save_address = STATUS_MASKED;
    end else if (count >= 10'(SWEEP_START) && count < 10'(MASKED_STEP) && sweep_address != STATUS_MASKED) begin
      save_address = sweep_address;
    end
  end

  assign restore_valid = current == RESTORING;
  assign restore_address = count[6:0];

endmodule
