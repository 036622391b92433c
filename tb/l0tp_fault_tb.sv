// Fault harness around the testbench

`timescale 1ns/1ps

module l0tp_fault_tb;

  l0tp_tb bench ();

  initial
    bench.fault_harness = 1'b1;

  // Hold read data bit 3 of partition 2's first history SRAM at 0
  always @(bench.sram_fault)
    if (bench.sram_fault)
      force bench.dut.u_partition2.u_history.g_bank[0].u_sram.read_data[3] = 1'b0;
    else
      release bench.dut.u_partition2.u_history.g_bank[0].u_sram.read_data[3];

  // Load the timestamp counter
  always @(bench.timestamp_load)
    bench.dut.u_timestamp.timestamp = bench.timestamp_value;

endmodule
