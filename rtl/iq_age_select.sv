module iq_age_select
  import iq_pkg::*;
(
  input  logic                               clk,

  input  logic [HALF_ENTRIES-1:0]            write,
  input  logic [HALF_ENTRIES-1:0]            valid,
  input  logic [HALF_ENTRIES-1:0]            issued,
  input  logic [HALF_ENTRIES-1:0]            ready1,
  input  logic [HALF_ENTRIES-1:0]            ready2,
  input  logic [HALF_ENTRIES-1:0][1:0]       port,
  input  logic [HALF_ENTRIES-1:0][1:0]       lat,
  input  logic [HALF_ENTRIES-1:0][ROB_W-1:0] rob,
  input  logic [HALF_ENTRIES-1:0]            dst_valid,
  input  logic [HALF_ENTRIES-1:0][TAG_W-1:0] dst,

  output logic                               nom_valid,
  output logic                               nom_dst_valid,
  output logic [TAG_W-1:0]                   nom_dst,
  output logic [ROB_W-1:0]                   nom_rob,
  output logic [1:0]                         nom_port,
  output logic [1:0]                         nom_lat,
  output logic [HALF_ENTRIES-1:0]            nominated
);

  logic [HALF_ENTRIES-1:0][HALF_ENTRIES-1:0] older;
  logic [HALF_ENTRIES-1:0]                   candidate;
  logic [HALF_ENTRIES-1:0]                   blocked;
  logic [HALF_ENTRIES-1:0]                   oldest;

  // age matrix, one flop per pair
  for (genvar i = 0; i < HALF_ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < HALF_ENTRIES; j++) begin : g_column
      if (j < i) begin : g_pair
        logic lower_older;

        always_ff @(posedge clk) begin
          lower_older <= write[i] | (lower_older & ~write[j]);
        end

        assign older[i][j] = lower_older;
        assign older[j][i] = ~lower_older;
      end
      else if (j == i) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // oldest ready entry
  assign candidate = valid & ~issued & ready1 & ready2 & ~nominated;

  for (genvar i = 0; i < HALF_ENTRIES; i++) begin : g_select
    assign blocked[i] = |(candidate & older[i]);
    assign oldest[i] = candidate[i] & ~blocked[i];
  end

  assign nom_valid = |candidate;

  // nomination mux
  always_comb begin
    nom_dst_valid = 1'b0;
    nom_dst = '0;
    nom_rob = '0;
    nom_port = '0;
    nom_lat = '0;
    for (int i = 0; i < HALF_ENTRIES; i++) begin
      nom_dst_valid = nom_dst_valid | (oldest[i] & dst_valid[i]);
      nom_dst = nom_dst | (dst[i] & {TAG_W{oldest[i]}});
      nom_rob = nom_rob | (rob[i] & {ROB_W{oldest[i]}});
      nom_port = nom_port | (port[i] & {2{oldest[i]}});
      nom_lat = nom_lat | (lat[i] & {2{oldest[i]}});
    end
  end

  always_ff @(posedge clk) begin
    nominated <= oldest;
  end

endmodule
