package iq_pkg;

  // sizing
  parameter int ENTRIES = 32;
  parameter int HALF_ENTRIES = ENTRIES / 2;
  parameter int ENTRY_W = 5;
  parameter int HALF_W = $clog2(HALF_ENTRIES);

  // fields
  parameter int TAG_W = 8;
  parameter int ROB_W = 9;
  parameter int PAYLOAD_W = 92;
  parameter int MACRO_W = 46;
  parameter int MACRO_WORDS = 32;
  parameter int CREDIT_W = $clog2(MACRO_WORDS + 1);

  // structure
  parameter int BANKS = 4;
  parameter int LANES = 4;
  parameter int PORTS = 6;
  parameter int SIDE_PORTS = 3;
  parameter int SIDE_BUSES = 4;
  parameter int WK_BUSES = 8;

  // scan
  parameter int BANK_CHAINS = 8;
  parameter int SPINE_CHAINS = 12;
  parameter int TOP_CHAINS = BANKS * BANK_CHAINS + SPINE_CHAINS;

  // apb
  parameter int APB_ADDR_W = 8;
  parameter logic [31:0] ID_WORD = 32'h4951_0100;

  // true when rob index a is older than b; bit ROB_W-1 is the wrap bit
  function automatic logic rob_older(input logic [ROB_W-1:0] a, input logic [ROB_W-1:0] b);
    if (a[ROB_W-1] == b[ROB_W-1]) begin
      return a[ROB_W-2:0] < b[ROB_W-2:0];
    end
    return a[ROB_W-2:0] > b[ROB_W-2:0];
  endfunction

endpackage
