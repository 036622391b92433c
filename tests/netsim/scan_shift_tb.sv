// Scan shift of the netlists

`timescale 1ns/1ps

module scan_shift_tb;

  import l0tp_pkg::*;

  `include "netsim_harness.svh"
  `include "probes.svh"

  localparam int MARGIN = 32;
  localparam int MISMATCH_PRINT_LIMIT = 3;

  int phase_cycles;
  int total_cycles;
  bit pattern [SCAN_CHAINS][];
  logic seen [SCAN_CHAINS][];
  bit shifting = 0;
  int clamp_faults [PARTITIONS] = '{default: 0};
  int reset_faults [PARTITIONS] = '{default: 0};

  function automatic int closed_clamps(int p);
    int count;
    count = 0;
    for (int i = 0; i < PROBE_CLAMP_BITS; i++)
      if (probe_clamp_enable[p][i] !== 1'b1)
        count++;
    return count;
  endfunction

  // Watch the clamps and partition resets while the chains shift
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_watch
    always @(probe_clamp_enable[p] or probe_partition_reset_n[p] or posedge shifting) begin
      if (shifting && probe_clamp_enable[p] !== '1) begin
        clamp_faults[p]++;
        if (clamp_faults[p] <= MISMATCH_PRINT_LIMIT)
          error($sformatf("partition %0d: %0d of %0d clamp enables not 1 during the shift", p, closed_clamps(p),
                          PROBE_CLAMP_BITS));
      end
      if (shifting && probe_partition_reset_n[p] !== 1'b1) begin
        reset_faults[p]++;
        if (reset_faults[p] <= MISMATCH_PRINT_LIMIT)
          error($sformatf("partition %0d: reset pin %b during the shift", p, probe_partition_reset_n[p]));
      end
    end
  end

  // Shift every chain at once and record what leaves it. The first bits are
  // set before the clocks start, so seen[k][t] is the output after t edges.
  task automatic shift_all();
    for (int t = 0; t < total_cycles; t++) begin
      if (t == 0) begin
        #(SCAN_PERIOD_NS / 4.0);
        clocks_on = 1;
      end else
        @(tick);
      for (int k = 0; k < SCAN_CHAINS; k++) begin
        seen[k][t] = scan_out[k];
        scan_in[k] = pattern[k][t];
      end
      if (t % 1000 == 0)
        $display("[%0d] shifted %0d of %0d cycles", cycle, t, total_cycles);
    end
  endtask

  // Shifts after which the random bits leave the chain unchanged, or -1
  function automatic int measured_length(int k);
    for (int delay = 1; delay < phase_cycles; delay++) begin
      bit match;
      match = 1;
      for (int t = phase_cycles; t < 2 * phase_cycles && match; t++)
        if (seen[k][t + delay] !== logic'(pattern[k][t]))
          match = 0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic void check_chain(int k);
    int expected;
    int leading_unknown;
    int mismatches;
    int length;
    expected = PROBE_CHAIN_LENGTH[k];

    // Every flop starts unknown, so the chain gives exactly its length in X
    leading_unknown = 0;
    while (leading_unknown < total_cycles && $isunknown(seen[k][leading_unknown]))
      leading_unknown++;

    // Every bit of both patterns must leave in order after the expected length
    mismatches = 0;
    for (int t = expected; t < total_cycles; t++)
      if (seen[k][t] !== logic'(pattern[k][t - expected])) begin
        mismatches++;
        if (mismatches <= MISMATCH_PRINT_LIMIT)
          error($sformatf("chain %0d: bit %0d left as %b, expected %b", k, t - expected, seen[k][t],
                          pattern[k][t - expected]));
      end

    if (mismatches == 0 && leading_unknown == expected) begin
      $display("chain %2d: %4d flops, both patterns in order", k, expected);
      return;
    end
    length = measured_length(k);
    failure($sformatf("chain %0d: expected %0d flops, %0d unknown bits first, %0d bits out of order, %s", k, expected,
                    leading_unknown, mismatches, length < 0 ? "random bits never came out whole"
                    : $sformatf("random bits came out whole after %0d shifts", length)));
  endfunction

  initial begin
    int longest;
    seed_stimulus();
    longest = 0;
    foreach (PROBE_CHAIN_LENGTH[k])
      longest = PROBE_CHAIN_LENGTH[k] > longest ? PROBE_CHAIN_LENGTH[k] : longest;
    phase_cycles = longest + MARGIN;
    total_cycles = 3 * phase_cycles;

    // 0101, then random bits, then 0101 again to bring the random bits out
    for (int k = 0; k < SCAN_CHAINS; k++) begin
      pattern[k] = new[total_cycles];
      seen[k] = new[total_cycles];
      for (int t = 0; t < total_cycles; t++)
        pattern[k][t] = (t >= phase_cycles && t < 2 * phase_cycles) ? 1'($urandom) : 1'(t % 2);
    end
    $display("scan shift: %0d chains, %0d shifts of 0101, random and 0101 bits", SCAN_CHAINS, total_cycles);

    // Hold test mode and both resets released, then start the scan clocks
    scan_mode = !$test$plusargs("scan_mode_low");
    scan_enable = 1;
    rst_n = 1;
    axil_rst_n = 1;
    scan_clocks = 1;
    period_ns = SCAN_PERIOD_NS;
    if (!scan_mode)
      $display("scan_mode held at 0 for this run");
    #(SCAN_PERIOD_NS);
    shifting = 1;
    shift_all();
    shifting = 0;

    for (int k = 0; k < SCAN_CHAINS; k++)
      check_chain(k);
    for (int p = 0; p < PARTITIONS; p++)
      $display("partition %0d: clamps left open, reset left released: %s", p,
               clamp_faults[p] + reset_faults[p] == 0 ? "yes" : "NO");
    finish_bench("scan_shift");
  end

endmodule
