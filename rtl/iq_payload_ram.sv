module iq_payload_ram
  import iq_pkg::*;
(
  input  logic               clk,
  input  logic               wen,
  input  logic [ENTRY_W-1:0] waddr,
  input  logic [MACRO_W-1:0] wdata,
  input  logic               ren,
  input  logic [ENTRY_W-1:0] raddr,
  output logic [MACRO_W-1:0] rdata
);

  fakeregfile_32x46 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({MACRO_W{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
