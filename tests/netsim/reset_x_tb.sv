// Control outputs after reset from an unknown state

`timescale 1ns/1ps

module reset_x_tb;

  import l0tp_pkg::*;
  import l0tp_model_pkg::REG_ID;
  import l0tp_model_pkg::REG_STATUS;
  import l0tp_model_pkg::REG_PIPELINE;
  import l0tp_model_pkg::ID_VALUE;

  `include "netsim_harness.svh"

  localparam int RESET_SETTLE = 2;
  localparam int RUN_CYCLES = 600;

  bit checking = 0;
  int unknown_cycles = 0;
  string first_unknown = "";
  longint first_unknown_cycle = -1;
  int readout_words = 0;

  // Check every cycle once the resets have acted
  always @(tick) begin
    string names;
    if (readout_tvalid === 1'b1 && readout_tready === 1'b1)
      readout_words++;
    if (checking) begin
      names = unknown_controls();
      if (names != "") begin
        unknown_cycles++;
        if (first_unknown_cycle < 0) begin
          first_unknown_cycle = cycle;
          first_unknown = names;
        end
        error($sformatf("unknown: %s", names));
      end
    end
  end

  initial begin
    logic [31:0] value;
    $display("reset from X: control outputs checked from cycle %0d of the reset", RESET_SETTLE);
    readout_tready = 1;
    fork
      reset_block();
      begin
        cycles(RESET_SETTLE);
        checking = 1;
      end
    join

    // Run through the first power-up
    wait_ack(1'b0, 2000, "after the reset");
    cycles(RUN_CYCLES - 200);

    // Touch the register port and take one accept
    register_read(REG_ID, value);
    if (value !== ID_VALUE)
      error($sformatf("ID read %08h", value));
    register_write(REG_PIPELINE, 'h8A1C);
    register_read(REG_STATUS, value);
    $display("[%0d] STATUS %08h", cycle, value);
    @(tick);
    accept_timestamp = 48'(primitive_timestamp) + PRIMITIVE_LATENCY - 40;
    accept_valid = 1;
    for (int waited = 0; accept_ready !== 1'b1 && waited < 100; waited++)
      @(tick);
    @(tick);
    accept_valid = 0;
    $display("[%0d] accept presented at age 40", cycle);
    cycles(300);
    $display("[%0d] %0d readout words taken", cycle, readout_words);
    if (readout_words == 0)
      failure("no readout packet after the accept");

    if (unknown_cycles == 0)
      $display("control outputs known in all %0d cycles checked", cycle - RESET_SETTLE);
    else
      failure($sformatf("control outputs unknown in %0d cycles, first in cycle %0d: %s", unknown_cycles,
                        first_unknown_cycle, first_unknown));
    finish_bench("reset_x");
  end

endmodule
