module iq_tag_delay
  import iq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [SIDE_PORTS-1:0]         grant_valid,
  input  logic [SIDE_PORTS-1:0]         grant_dst_valid,
  input  logic [SIDE_PORTS*TAG_W-1:0]   grant_dst,
  input  logic [SIDE_PORTS*ROB_W-1:0]   grant_rob,
  input  logic [SIDE_PORTS*4-1:0]       grant_lat,
  input  logic [SIDE_PORTS-1:0]         direct_valid,
  input  logic [SIDE_PORTS*TAG_W-1:0]   direct_tag,

  input  logic                          fl_valid,
  input  logic [ROB_W-1:0]              fl_rob,

  input  logic                          ld_valid,
  input  logic [TAG_W-1:0]              ld_tag,

  output logic [SIDE_BUSES-1:0]         near_valid,
  output logic [SIDE_BUSES*TAG_W-1:0]   near_tag,
  output logic [SIDE_BUSES-1:0]         staged_valid,
  output logic [SIDE_BUSES*TAG_W-1:0]   staged_tag
);

  // delay line per port, slot k drives k cycles later
  logic [2:0]           line_valid [SIDE_PORTS];
  logic [TAG_W-1:0]     line_tag [SIDE_PORTS][3];
  logic [ROB_W-1:0]     line_rob [SIDE_PORTS][3];

  logic [2:0]           line_valid_next [SIDE_PORTS];
  logic [TAG_W-1:0]     line_tag_next [SIDE_PORTS][3];
  logic [ROB_W-1:0]     line_rob_next [SIDE_PORTS][3];

  logic                 load_valid;
  logic [TAG_W-1:0]     load_tag;

  // A tag goes on its port's bus in the first free cycle from the one its latency names. The line can hold a tag
  // at most two cycles after this one, so the cycle three after the grant is always free.
  logic [3:0]           bus_cycle [SIDE_PORTS];

  always_comb begin
    for (int p = 0; p < SIDE_PORTS; p++) begin
      logic [2:0] lat;
      logic [3:0] open_cycle;
      lat = grant_lat[p*4 +: 3];
      open_cycle[0] = lat[0] & ~line_valid[p][0];
      open_cycle[1] = (lat[0] | lat[1]) & ~line_valid[p][1];
      open_cycle[2] = (lat[0] | lat[1] | lat[2]) & ~line_valid[p][2];
      open_cycle[3] = 1'b1;
      bus_cycle[p] = open_cycle & ~(open_cycle << 1) & ~(open_cycle << 2) & ~(open_cycle << 3);
    end
  end

  // port buses; a latency-1 grant comes straight from the merge and waits in the line when the bus is taken
  always_comb begin
    for (int p = 0; p < SIDE_PORTS; p++) begin
      near_valid[p] = line_valid[p][0] | direct_valid[p];
      near_tag[p*TAG_W +: TAG_W] = line_valid[p][0] ? line_tag[p][0] : direct_tag[p*TAG_W +: TAG_W];
    end
    near_valid[SIDE_PORTS] = load_valid;
    near_tag[SIDE_PORTS*TAG_W +: TAG_W] = load_tag;
  end

  // shift and insert, flush drop
  always_comb begin
    for (int p = 0; p < SIDE_PORTS; p++) begin
      for (int k = 0; k < 3; k++) begin
        logic insert;
        logic shift;
        insert = grant_valid[p] & grant_dst_valid[p] & bus_cycle[p][k+1];
        shift = (k < 2) ? line_valid[p][(k+1)%3] : 1'b0;
        line_tag_next[p][k] = insert ? grant_dst[p*TAG_W +: TAG_W] : line_tag[p][(k+1)%3];
        line_rob_next[p][k] = insert ? grant_rob[p*ROB_W +: ROB_W] : line_rob[p][(k+1)%3];
        line_valid_next[p][k] = (insert | shift) & ~(fl_valid & rob_older(fl_rob, line_rob_next[p][k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < SIDE_PORTS; p++) begin
        line_valid[p] <= '0;
      end
    end else begin
      line_valid <= line_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    line_tag <= line_tag_next;
    line_rob <= line_rob_next;
  end

  // load return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_tag <= ld_tag;
  end

  // far staging and export
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_tag <= near_tag;
  end

`ifndef SYNTHESIS
  // checks start after the first reset, since the state before it is arbitrary
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // one tag per bus, and the direct drive agrees with the grant fields
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      for (int p = 0; p < SIDE_PORTS; p++) begin
        assert (direct_valid[p] == (grant_valid[p] & grant_dst_valid[p] & grant_lat[p*4]));
        assert (!direct_valid[p] || direct_tag[p*TAG_W +: TAG_W] == grant_dst[p*TAG_W +: TAG_W]);
      end
    end
  end
`endif

endmodule
