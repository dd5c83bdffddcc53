module iq_payload
  import iq_pkg::*;
(
  input  logic                          clk,

  input  logic                          wr_valid,
  input  logic [ENTRY_W-1:0]            write_entry,
  input  logic [PAYLOAD_W-1:0]          wr_payload,

  input  logic [1:0]                    gnt_valid,
  input  logic [ENTRIES-1:0]            nominated,
  input  logic [ENTRIES-1:0][TAG_W-1:0] src1,
  input  logic [ENTRIES-1:0][TAG_W-1:0] src2,
  output logic [ENTRIES-1:0]            read,

  output logic [2*TAG_W-1:0]            rd_src1,
  output logic [2*TAG_W-1:0]            rd_src2,
  output logic [2*PAYLOAD_W-1:0]        rd_payload
);

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int BASE = h * HALF_ENTRIES;

    logic [ENTRY_W-1:0]      grant_entry;
    logic [ENTRY_W-1:0]      read_entry;
    logic                    read_enable;
    logic [HALF_ENTRIES-1:0] read_half;
    logic [TAG_W-1:0]        read_src1;
    logic [TAG_W-1:0]        read_src2;
    logic [TAG_W-1:0]        src1_q;
    logic [TAG_W-1:0]        src2_q;

    // read address and enable
    always_comb begin
      grant_entry = '0;
      for (int i = 0; i < HALF_ENTRIES; i++) begin
        grant_entry = grant_entry | (nominated[BASE + i] ? ENTRY_W'(BASE + i) : '0);
      end
    end

    always_ff @(posedge clk) begin
      read_entry <= grant_entry;
      read_enable <= gnt_valid[h];
    end

    for (genvar i = 0; i < HALF_ENTRIES; i++) begin : g_entry
      assign read_half[i] = read_enable & (read_entry == ENTRY_W'(BASE + i));
    end

    assign read[BASE +: HALF_ENTRIES] = read_half;

    // source tags of the read entry
    always_comb begin
      read_src1 = '0;
      read_src2 = '0;
      for (int i = 0; i < HALF_ENTRIES; i++) begin
        read_src1 = read_src1 | (src1[BASE + i] & {TAG_W{read_half[i]}});
        read_src2 = read_src2 | (src2[BASE + i] & {TAG_W{read_half[i]}});
      end
    end

    always_ff @(posedge clk) begin
      src1_q <= read_src1;
      src2_q <= read_src2;
    end

    assign rd_src1[h*TAG_W +: TAG_W] = src1_q;
    assign rd_src2[h*TAG_W +: TAG_W] = src2_q;

    // payload copy of this half
    iq_payload_ram u_low (
      .clk   (clk),
      .wen   (wr_valid),
      .waddr (write_entry),
      .wdata (wr_payload[MACRO_W-1:0]),
      .ren   (read_enable),
      .raddr (read_entry),
      .rdata (rd_payload[h*PAYLOAD_W +: MACRO_W])
    );

    iq_payload_ram u_high (
      .clk   (clk),
      .wen   (wr_valid),
      .waddr (write_entry),
      .wdata (wr_payload[PAYLOAD_W-1:MACRO_W]),
      .ren   (read_enable),
      .raddr (read_entry),
      .rdata (rd_payload[h*PAYLOAD_W+MACRO_W +: MACRO_W])
    );
  end

endmodule
