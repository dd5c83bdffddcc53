module iq_issue
  import iq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [SIDE_PORTS-1:0]             grant_valid,
  input  logic [SIDE_PORTS*4-1:0]           grant_source,
  input  logic [SIDE_PORTS-1:0]             grant_dst_valid,
  input  logic [SIDE_PORTS*TAG_W-1:0]       grant_dst,
  input  logic [SIDE_PORTS*ROB_W-1:0]       grant_rob,

  input  logic                              fl_valid,
  input  logic [ROB_W-1:0]                  fl_rob,

  input  logic [4*TAG_W-1:0]                rd_src1,
  input  logic [4*TAG_W-1:0]                rd_src2,
  input  logic [4*PAYLOAD_W-1:0]            rd_payload,

  output logic [SIDE_PORTS-1:0]             iss_valid,
  output logic [SIDE_PORTS*ROB_W-1:0]       iss_rob,
  output logic [SIDE_PORTS-1:0]             iss_dst_valid,
  output logic [SIDE_PORTS*TAG_W-1:0]       iss_dst,
  output logic [SIDE_PORTS*TAG_W-1:0]       iss_src1,
  output logic [SIDE_PORTS*TAG_W-1:0]       iss_src2,
  output logic [SIDE_PORTS*PAYLOAD_W-1:0]   iss_payload
);

  // grant stage (end of S+1) and read stage (end of S+2)
  logic [SIDE_PORTS-1:0]    grant_stage_valid;
  logic [3:0]               grant_stage_source [SIDE_PORTS];
  logic [SIDE_PORTS-1:0]    grant_stage_dst_valid;
  logic [TAG_W-1:0]         grant_stage_dst [SIDE_PORTS];
  logic [ROB_W-1:0]         grant_stage_rob [SIDE_PORTS];

  logic [SIDE_PORTS-1:0]    read_stage_valid;
  logic [3:0]               read_stage_source [SIDE_PORTS];
  logic [SIDE_PORTS-1:0]    read_stage_dst_valid;
  logic [TAG_W-1:0]         read_stage_dst [SIDE_PORTS];
  logic [ROB_W-1:0]         read_stage_rob [SIDE_PORTS];

  logic [SIDE_PORTS-1:0]    grant_keep;
  logic [SIDE_PORTS-1:0]    grant_stage_keep;
  logic [SIDE_PORTS-1:0]    read_stage_keep;

  // flush kill
  always_comb begin
    for (int p = 0; p < SIDE_PORTS; p++) begin
      grant_keep[p] = grant_valid[p] & ~(fl_valid & rob_older(fl_rob, grant_rob[p*ROB_W +: ROB_W]));
      grant_stage_keep[p] = grant_stage_valid[p] & ~(fl_valid & rob_older(fl_rob, grant_stage_rob[p]));
      read_stage_keep[p] = read_stage_valid[p] & ~(fl_valid & rob_older(fl_rob, read_stage_rob[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_stage_valid <= '0;
      read_stage_valid <= '0;
      iss_valid <= '0;
    end else begin
      grant_stage_valid <= grant_keep;
      read_stage_valid <= grant_stage_keep;
      iss_valid <= read_stage_keep;
    end
  end

  always_ff @(posedge clk) begin
    grant_stage_dst_valid <= grant_dst_valid;
    read_stage_dst_valid <= grant_stage_dst_valid;
    for (int p = 0; p < SIDE_PORTS; p++) begin
      grant_stage_source[p] <= grant_source[p*4 +: 4];
      grant_stage_dst[p] <= grant_dst[p*TAG_W +: TAG_W];
      grant_stage_rob[p] <= grant_rob[p*ROB_W +: ROB_W];
      read_stage_source[p] <= grant_stage_source[p];
      read_stage_dst[p] <= grant_stage_dst[p];
      read_stage_rob[p] <= grant_stage_rob[p];
    end
  end

  // crossbar and issue-port registers
  for (genvar p = 0; p < SIDE_PORTS; p++) begin : g_port
    logic                   port_clk;
    logic [TAG_W-1:0]       src1;
    logic [TAG_W-1:0]       src2;
    logic [PAYLOAD_W-1:0]   payload;

    iq_clock_gate u_gate (
      .clk      (clk),
      .en       (read_stage_valid[p]),
      .test_en  (scan_en),
      .gclk     (port_clk)
    );

    always_comb begin
      src1 = '0;
      src2 = '0;
      payload = '0;
      for (int n = 0; n < 4; n++) begin
        src1 = src1 | ({TAG_W{read_stage_source[p][n]}} & rd_src1[n*TAG_W +: TAG_W]);
        src2 = src2 | ({TAG_W{read_stage_source[p][n]}} & rd_src2[n*TAG_W +: TAG_W]);
        payload = payload | ({PAYLOAD_W{read_stage_source[p][n]}} & rd_payload[n*PAYLOAD_W +: PAYLOAD_W]);
      end
    end

    logic [ROB_W-1:0]       rob;
    logic                   dst_valid;
    logic [TAG_W-1:0]       dst;
    logic [TAG_W-1:0]       src1_issue;
    logic [TAG_W-1:0]       src2_issue;
    logic [PAYLOAD_W-1:0]   payload_issue;

    always_ff @(posedge port_clk) begin
      rob <= read_stage_rob[p];
      dst_valid <= read_stage_dst_valid[p];
      dst <= read_stage_dst[p];
      src1_issue <= src1;
      src2_issue <= src2;
      payload_issue <= payload;
    end

    assign iss_rob[p*ROB_W +: ROB_W] = rob;
    assign iss_dst_valid[p] = dst_valid;
    assign iss_dst[p*TAG_W +: TAG_W] = dst;
    assign iss_src1[p*TAG_W +: TAG_W] = src1_issue;
    assign iss_src2[p*TAG_W +: TAG_W] = src2_issue;
    assign iss_payload[p*PAYLOAD_W +: PAYLOAD_W] = payload_issue;
  end

endmodule
