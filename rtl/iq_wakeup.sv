module iq_wakeup
  import iq_pkg::*;
(
  input  logic                          clk,
  input  logic [ENTRIES-1:0]            write,
  input  logic [TAG_W-1:0]              wr_src1,
  input  logic                          wr_src1_ready,
  input  logic [TAG_W-1:0]              wr_src2,
  input  logic                          wr_src2_ready,
  input  logic [ENTRIES-1:0][TAG_W-1:0] src1,
  input  logic [ENTRIES-1:0][TAG_W-1:0] src2,
  input  logic [SIDE_BUSES-1:0]         tag_near_valid,
  input  logic [SIDE_BUSES*TAG_W-1:0]   tag_near_tag,
  input  logic [SIDE_BUSES-1:0]         tag_far_valid,
  input  logic [SIDE_BUSES*TAG_W-1:0]   tag_far_tag,
  output logic [ENTRIES-1:0]            ready1,
  output logic [ENTRIES-1:0]            ready2
);

  localparam int BUSES = 2 * SIDE_BUSES;

  logic [BUSES-1:0]       bus_valid;
  logic [BUSES*TAG_W-1:0] bus_tag;
  logic                   write_ready1;
  logic                   write_ready2;
  logic [ENTRIES-1:0]     hit1;
  logic [ENTRIES-1:0]     hit2;

  function automatic logic tag_hit(input logic [TAG_W-1:0] tag, input logic [BUSES-1:0] valid,
                                   input logic [BUSES*TAG_W-1:0] tags);
    logic [BUSES-1:0] equal;
    for (int k = 0; k < BUSES; k++) begin
      equal[k] = valid[k] & (tags[k*TAG_W +: TAG_W] == tag);
    end
    return |equal;
  endfunction

  assign bus_valid = {tag_far_valid, tag_near_valid};
  assign bus_tag = {tag_far_tag, tag_near_tag};

  // dispatch write bypass
  assign write_ready1 = wr_src1_ready | tag_hit(wr_src1, bus_valid, bus_tag);
  assign write_ready2 = wr_src2_ready | tag_hit(wr_src2, bus_valid, bus_tag);

  // source compares
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign hit1[i] = tag_hit(src1[i], bus_valid, bus_tag);
    assign hit2[i] = tag_hit(src2[i], bus_valid, bus_tag);
  end

  // ready bits, don't care while the entry is free
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready1[i] <= write[i] ? write_ready1 : ready1[i] | hit1[i];
      ready2[i] <= write[i] ? write_ready2 : ready2[i] | hit2[i];
    end
  end

endmodule
