// Drain check of the readout merge

module l0tp_merge_drain
  import l0tp_pkg::*;
(
  input logic                  clk,
  input logic                  stream_stop,
  input logic [PARTITIONS-1:0] stream_ready
);

  // Check that no word is taken once the drain has ended, so that the
  // occupancy that the save adds to LOST holds every word not sent. It is
  // bound into the bench runs with assertions only: a netlist run that
  // starts its registers at random would see it in the cycles before the
  // reset takes hold.
  no_word_after_drain: assert property (@(posedge clk) !stream_stop || stream_ready == '0);

endmodule

bind l0tp_merge l0tp_merge_drain u_drain_check (
  .clk          (clk),
  .stream_stop  (stream_stop),
  .stream_ready (stream_ready)
);
