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

  // status save and configuration restore
  output logic                  save_valid,
  output logic [3:0]            save_address,
  output logic                  restore_valid,
  output logic [6:0]            restore_address,
  input  logic                  restore_ready
);

  localparam int DRAIN_MINIMUM_CYCLES = 32;
  localparam int SAVE_CYCLES = 16;

  // The register file needs two cycles from a restore address to its
  // configuration bus, so the settle time is counted from there.
  localparam int RESTORE_LATENCY = 2;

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

  // synchronize the request
  l0tp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (power_off_request),
    .q     (request)
  );

  // Windows opened and requests sent just before the mask need some cycles
  // to reach the derandomizers, so the drain runs for a minimum time.
  assign drained = (&stream_empty) && readout_idle && (count >= 10'(DRAIN_MINIMUM_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= RESETTING;
      count <= '0;
      partition_reset_n <= '0;
      clamp_open <= '0;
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
          end
        end

        SAVING: begin
          if (count == 10'(SAVE_CYCLES - 1)) begin
            current <= OFF;
            count <= '0;
            clamp_open <= '0;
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
          partition_reset_n <= '0;
          power_off_ack <= 1'b1;
          hit_mask <= 1'b1;
          accept_enable <= 1'b0;
        end
      endcase
    end
  end

  assign state = current;
  assign save_valid = current == SAVING;
  assign save_address = count[3:0];
  assign restore_valid = current == RESTORING;
  assign restore_address = count[6:0];

endmodule
