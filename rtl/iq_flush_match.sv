module iq_flush_match
  import iq_pkg::*;
(
  input  logic                          fl_valid,
  input  logic [ROB_W-1:0]              fl_rob,
  input  logic [ENTRIES-1:0][ROB_W-1:0] rob,
  output logic [ENTRIES-1:0]            flush
);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign flush[i] = fl_valid & rob_older(fl_rob, rob[i]);
  end

endmodule
