module iq_entry_array
  import iq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [ENTRIES-1:0]            write,
  input  logic [1:0]                    wr_port,
  input  logic [1:0]                    wr_lat,
  input  logic [ROB_W-1:0]              wr_rob,
  input  logic                          wr_dst_valid,
  input  logic [TAG_W-1:0]              wr_dst,
  input  logic [TAG_W-1:0]              wr_src1,
  input  logic [TAG_W-1:0]              wr_src2,

  input  logic [ENTRIES-1:0]            grant,
  input  logic [ENTRIES-1:0]            free,

  output logic [ENTRIES-1:0]            valid,
  output logic [ENTRIES-1:0]            issued,
  output logic [ENTRIES-1:0][1:0]       port,
  output logic [ENTRIES-1:0][1:0]       lat,
  output logic [ENTRIES-1:0][ROB_W-1:0] rob,
  output logic [ENTRIES-1:0]            dst_valid,
  output logic [ENTRIES-1:0][TAG_W-1:0] dst,
  output logic [ENTRIES-1:0][TAG_W-1:0] src1,
  output logic [ENTRIES-1:0][TAG_W-1:0] src2
);

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else begin
      valid <= write | (valid & ~free);
    end
  end

  always_ff @(posedge clk) begin
    issued <= ~write & (issued | grant);
  end

  // static fields behind one clock gate per entry
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic [1:0]       port_q;
    logic [1:0]       lat_q;
    logic [ROB_W-1:0] rob_q;
    logic             dst_valid_q;
    logic [TAG_W-1:0] dst_q;
    logic [TAG_W-1:0] src1_q;
    logic [TAG_W-1:0] src2_q;

    iq_clock_gate u_gate (
      .clk     (clk),
      .en      (write[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      port_q <= wr_port;
      lat_q <= wr_lat;
      rob_q <= wr_rob;
      dst_valid_q <= wr_dst_valid;
      dst_q <= wr_dst;
      src1_q <= wr_src1;
      src2_q <= wr_src2;
    end

    assign port[i] = port_q;
    assign lat[i] = lat_q;
    assign rob[i] = rob_q;
    assign dst_valid[i] = dst_valid_q;
    assign dst[i] = dst_q;
    assign src1[i] = src1_q;
    assign src2[i] = src2_q;
  end

endmodule
