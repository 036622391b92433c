// Memory BIST of every SRAM through the registers

`timescale 1ns/1ps

module bist_tb;

  import l0tp_pkg::*;
  import l0tp_model_pkg::REG_BIST_CONTROL;
  import l0tp_model_pkg::REG_BIST_STATUS;

  `include "netsim_harness.svh"
  `include "probes.svh"

  localparam int BIST_LIMIT = 6000;
  localparam int FIRST_FAIL_BIT = 2;

  int bist_cycles [PROBE_SRAMS] = '{default: 0};

  // Count the cycles in which each SRAM is under test
  always @(posedge clk)
    for (int i = 0; i < PROBE_SRAMS; i++)
      if (probe_sram_bist[i] === 1'b1)
        bist_cycles[i]++;

  initial begin
    logic [31:0] status;
    longint started;
    int stuck;
    bit running_seen;
    int expected_fail;

    // Hold one SRAM bit at 0 when asked, which BIST must find
    stuck = -1;
    void'($value$plusargs("stuck_sram=%d", stuck));
    expected_fail = 0;
    if (stuck >= 0) begin
      probe_stick_sram(stuck);
      expected_fail = 1 << stuck;
      $display("read data bit 3 of SRAM %0d (%s) held at 0", stuck, PROBE_SRAM_NAME[stuck]);
    end

    reset_block();
    wait_ack(1'b0, 2000, "after the reset");

    // Start BIST and poll until done
    started = cycle;
    register_write(REG_BIST_CONTROL, 1);
    $display("[%0d] BIST started", cycle);
    running_seen = 0;
    do begin
      register_read(REG_BIST_STATUS, status);
      if ($isunknown(status)) begin
        error($sformatf("BIST_STATUS %08h has unknown bits", status));
        break;
      end
      running_seen |= status[1];
      if ((cycle - started) % 500 < 12)
        $display("[%0d] BIST_STATUS %08h", cycle, status);
    end while (!status[0] && cycle - started < BIST_LIMIT + 1000);
    $display("[%0d] BIST_STATUS %08h after %0d cycles", cycle, status, cycle - started);

    if (status[0] !== 1'b1)
      failure($sformatf("BIST not done within %0d cycles", cycle - started));
    if (cycle - started > BIST_LIMIT + 20)
      failure($sformatf("BIST took %0d cycles, limit %0d", cycle - started, BIST_LIMIT));
    if (!running_seen)
      failure("BIST running bit never seen");

    // Every SRAM must have been under test and passed, unless one was held stuck
    for (int i = 0; i < PROBE_SRAMS; i++) begin
      logic failed;
      failed = status[FIRST_FAIL_BIT + i];
      $display("SRAM %2d %s: %0d cycles under test, %s", i, PROBE_SRAM_NAME[i], bist_cycles[i],
               failed === 1'b0 ? "pass" : failed === 1'b1 ? "FAIL" : "unknown");
      if (bist_cycles[i] == 0)
        failure($sformatf("SRAM %0d never under test", i));
      if (failed !== 1'b0)
        failure($sformatf("SRAM %0d: BIST reports %b", i, failed));
    end
    if (stuck >= 0 && status[FIRST_FAIL_BIT +: PROBE_SRAMS] !== PROBE_SRAMS'(expected_fail))
      $display("the stuck SRAM %0d was not the only one reported", stuck);
    finish_bench("bist");
  end

endmodule
