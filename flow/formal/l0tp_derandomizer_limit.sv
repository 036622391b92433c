// Derandomizer writer limit check

module l0tp_derandomizer_limit
  import l0tp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       record_write,
  input  logic       window_write,
  input  logic       write_valid,
  input  logic [8:0] occupancy
);

  // The derandomizer proof takes this as given of the writers
  writer_limit: assert property (@(posedge clk) disable iff (!rst_n)
    (record_write || window_write) |-> 32'(occupancy) + 32'(write_valid) < DERANDOMIZER_ENTRIES);

endmodule

bind l0tp_derandomizer l0tp_derandomizer_limit u_writer_limit (
  .clk          (clk),
  .rst_n        (rst_n),
  .record_write (record_write),
  .window_write (window_write),
  .write_valid  (write_valid),
  .occupancy    (occupancy)
);
