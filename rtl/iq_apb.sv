module iq_apb
  import iq_pkg::*;
(
  input  logic                            pclk,
  input  logic                            apb_rst_n,
  input  logic                            clk,
  input  logic                            core_rst_n,

  input  logic                            apb_psel,
  input  logic                            apb_penable,
  input  logic                            apb_pwrite,
  input  logic [APB_ADDR_W-1:0]           apb_paddr,
  input  logic [BANKS-1:0]                write_data,
  output logic [31:0]                     apb_prdata,
  output logic                            apb_pready,
  output logic                            apb_pslverr,

  input  logic [BANKS*CREDIT_W-1:0]       occupancy,
  input  logic                            error_credit,
  input  logic                            error_conflict,
  output logic [BANKS-1:0]                bank_enable
);

  localparam logic [APB_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [APB_ADDR_W-1:0] ADDR_BANK_EN = 8'h04;
  localparam logic [APB_ADDR_W-1:0] ADDR_STATUS = 8'h08;
  localparam logic [APB_ADDR_W-1:0] ADDR_OCCUPANCY = 8'h0C;

  // pclk side
  logic [BANKS-1:0]     bank_en;
  logic                 ready;
  logic                 busy;
  logic                 request;
  logic                 write_access;
  logic                 status_access;
  logic [1:0]           clear;
  logic                 acknowledge_seen;
  logic                 core_running;

  // clk side
  logic                 request_seen;
  logic                 acknowledge;
  logic                 take;
  logic [1:0]           status;
  logic [1:0]           snapshot_status;
  logic [BANKS*CREDIT_W-1:0] snapshot_occupancy;

  // crossings
  iq_sync u_core_state (
    .clk    (pclk),
    .rst_n  (1'b1),
    .d      (core_rst_n),
    .q      (core_running)
  );

  iq_sync u_acknowledge (
    .clk    (pclk),
    .rst_n  (apb_rst_n),
    .d      (acknowledge),
    .q      (acknowledge_seen)
  );

  iq_sync u_request (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .d      (request),
    .q      (request_seen)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_en
    iq_sync u_bank_en (
      .clk    (clk),
      .rst_n  (1'b1),
      .d      (bank_en[b]),
      .q      (bank_enable[b])
    );
  end

  // access decode
  logic start;
  logic core_register;
  logic known;

  // an access also starts from its access phase, so a start phase lost while presetn was released is not waited for
  assign start = apb_psel & ~busy & ~ready;
  assign core_register = (apb_paddr == ADDR_STATUS) | (apb_paddr == ADDR_OCCUPANCY);
  assign known = (apb_paddr == ADDR_ID) | (apb_paddr == ADDR_BANK_EN) | core_register;

  logic [31:0] occupancy_word;

  always_comb begin
    occupancy_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      occupancy_word[b*8 +: CREDIT_W] = snapshot_occupancy[b*CREDIT_W +: CREDIT_W];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      bank_en <= '1;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      busy <= 1'b0;
      request <= 1'b0;
      write_access <= 1'b0;
      status_access <= 1'b0;
      clear <= '0;
    end else begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;

      // register accesses complete in the first access cycle
      if (start && !core_register) begin
        ready <= 1'b1;
        apb_pslverr <= ~known;
        apb_prdata <= '0;
        if (apb_paddr == ADDR_ID) begin
          apb_prdata <= ID_WORD;
        end
        if (apb_paddr == ADDR_BANK_EN) begin
          apb_prdata <= {{(32-BANKS){1'b0}}, bank_en};
        end
      end

      // core registers go through the handshake
      if (start && core_register) begin
        apb_prdata <= '0;
        if (!core_running) begin
          ready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          busy <= 1'b1;
          request <= ~acknowledge_seen;
          write_access <= apb_pwrite;
          status_access <= apb_paddr == ADDR_STATUS;
          clear <= (apb_pwrite && apb_paddr == ADDR_STATUS) ? write_data[1:0] : 2'b00;
        end
      end

      // Four-phase handshake: the request is raised only once the acknowledge of the previous access has fallen, and
      // an access completes only on a raised acknowledge. A core reset only lowers the acknowledge, so it can never
      // complete an access, whatever order the reset state and the acknowledge reach pclk in.
      if (busy && !core_running) begin
        busy <= 1'b0;
        ready <= 1'b1;
        apb_pslverr <= 1'b1;
        request <= 1'b0;
      end else if (busy && request && acknowledge_seen) begin
        busy <= 1'b0;
        ready <= 1'b1;
        request <= 1'b0;
        if (!write_access) begin
          apb_prdata <= status_access ? {30'b0, snapshot_status} : occupancy_word;
        end
      end else if (busy && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end

      // the core domain clears its side of the handshake in reset
      if (!core_running) begin
        request <= 1'b0;
      end

      if (apb_psel && apb_penable && ready && apb_pwrite && apb_paddr == ADDR_BANK_EN) begin
        bank_en <= write_data;
      end
    end
  end

  // pready is held low from the moment presetn falls
  assign apb_pready = ready & apb_rst_n;

  // core side of the handshake
  assign take = request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      status <= '0;
    end else begin
      acknowledge <= request_seen;
      status <= (status & ~({2{take}} & clear)) | {error_conflict, error_credit};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      snapshot_status <= status;
      snapshot_occupancy <= occupancy;
    end
  end

endmodule
