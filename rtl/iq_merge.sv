module iq_merge
  import iq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    nom_valid,
  input  logic [3:0]                    nom_dst_valid,
  input  logic [4*TAG_W-1:0]            nom_dst,
  input  logic [4*ROB_W-1:0]            nom_rob,
  input  logic [7:0]                    nom_port,
  input  logic [7:0]                    nom_lat,

  input  logic                          fl_valid,
  input  logic [ROB_W-1:0]              fl_rob,
  input  logic                          flush_valid,
  input  logic [ROB_W-1:0]              flush_rob,

  output logic [3:0]                    gnt_valid,

  output logic [SIDE_PORTS-1:0]         grant_valid,
  output logic [SIDE_PORTS*4-1:0]       grant_source,
  output logic [SIDE_PORTS-1:0]         grant_dst_valid,
  output logic [SIDE_PORTS*TAG_W-1:0]   grant_dst,
  output logic [SIDE_PORTS*ROB_W-1:0]   grant_rob,
  output logic [SIDE_PORTS*4-1:0]       grant_lat,

  output logic [SIDE_PORTS-1:0]         direct_valid,
  output logic [SIDE_PORTS*TAG_W-1:0]   direct_tag
);

  // nomination registers; slot_ahead[n][m]: m is bound to the same port as n and is older
  logic [3:0]               slot_valid;
  logic [3:0]               slot_dst_valid;
  logic [TAG_W-1:0]         slot_dst [4];
  logic [ROB_W-1:0]         slot_rob [4];
  logic [SIDE_PORTS-1:0]    slot_port [4];
  logic [3:0]               slot_lat [4];
  logic [3:0]               slot_ahead [4];

  logic [3:0]               oldest;
  logic [3:0]               pick [SIDE_PORTS];

  // oldest nomination per port
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      oldest[n] = slot_valid[n] & ((slot_valid & slot_ahead[n]) == '0);
      gnt_valid[n] = oldest[n];
    end
    for (int p = 0; p < SIDE_PORTS; p++) begin
      for (int n = 0; n < 4; n++) begin
        pick[p][n] = oldest[n] & slot_port[n][p];
      end
    end
  end

  // grant fields per port; at most one nomination is picked per port, so the select is one-hot
  always_comb begin
    grant_valid = '0;
    grant_source = '0;
    grant_dst_valid = '0;
    grant_dst = '0;
    grant_rob = '0;
    grant_lat = '0;
    direct_valid = '0;
    direct_tag = '0;
    for (int p = 0; p < SIDE_PORTS; p++) begin
      for (int n = 0; n < 4; n++) begin
        logic drive;
        drive = pick[p][n] & slot_dst_valid[n] & slot_lat[n][0];
        grant_valid[p] = grant_valid[p] | pick[p][n];
        grant_source[p*4+n] = pick[p][n];
        grant_dst_valid[p] = grant_dst_valid[p] | (pick[p][n] & slot_dst_valid[n]);
        grant_dst[p*TAG_W +: TAG_W] = grant_dst[p*TAG_W +: TAG_W] | ({TAG_W{pick[p][n]}} & slot_dst[n]);
        grant_rob[p*ROB_W +: ROB_W] = grant_rob[p*ROB_W +: ROB_W] | ({ROB_W{pick[p][n]}} & slot_rob[n]);
        grant_lat[p*4 +: 4] = grant_lat[p*4 +: 4] | ({4{pick[p][n]}} & slot_lat[n]);
        direct_valid[p] = direct_valid[p] | drive;
        direct_tag[p*TAG_W +: TAG_W] = direct_tag[p*TAG_W +: TAG_W] | ({TAG_W{drive}} & slot_dst[n]);
      end
    end
  end

  // nomination capture, with the per-port age order decoded here
  logic [3:0]               capture_valid;
  logic [SIDE_PORTS-1:0]    capture_port [4];
  logic [3:0]               capture_ahead [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      capture_port[k] = SIDE_PORTS'(1) << nom_port[k*2 +: 2];
    end
    for (int k = 0; k < 4; k++) begin
      logic [ROB_W-1:0] rob;
      rob = nom_rob[k*ROB_W +: ROB_W];
      capture_valid[k] = nom_valid[k] & ~(fl_valid & rob_older(fl_rob, rob)) & ~(flush_valid & rob_older(flush_rob, rob));
      for (int m = 0; m < 4; m++) begin
        logic same_port;
        logic older;
        same_port = (m != k) && ((capture_port[k] & capture_port[m]) != '0);
        if (m < k) begin
          older = rob_older(nom_rob[m*ROB_W +: ROB_W], rob);
        end else begin
          older = !rob_older(rob, nom_rob[m*ROB_W +: ROB_W]);
        end
        capture_ahead[k][m] = same_port & older;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_dst_valid <= nom_dst_valid;
    for (int k = 0; k < 4; k++) begin
      slot_dst[k] <= nom_dst[k*TAG_W +: TAG_W];
      slot_rob[k] <= nom_rob[k*ROB_W +: ROB_W];
      slot_port[k] <= capture_port[k];
      slot_lat[k] <= 4'(1) << nom_lat[k*2 +: 2];
      slot_ahead[k] <= capture_ahead[k];
    end
  end

`ifndef SYNTHESIS
  // checks start after the first reset, since the state before it is arbitrary
  logic checking = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // one grant per port, and the grant per nomination agrees with the per-port picks
  logic [3:0] picked;
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      picked[n] = slot_valid[n] & (slot_port[n] == '0);
      for (int p = 0; p < SIDE_PORTS; p++) begin
        picked[n] = picked[n] | pick[p][n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      for (int p = 0; p < SIDE_PORTS; p++) begin
        assert ($countones(grant_source[p*4 +: 4]) <= 1);
      end
      assert (gnt_valid == picked);
    end
  end
`endif

endmodule
