module bauxite_iq
  import iq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  input  logic [LANES-1:0]              dsp_valid,
  input  logic [LANES*2-1:0]            dsp_bank,
  input  logic [LANES*2-1:0]            dsp_class,
  input  logic [LANES*2-1:0]            dsp_lat,
  input  logic [LANES*ROB_W-1:0]        dsp_rob,
  input  logic [LANES-1:0]              dsp_dst_valid,
  input  logic [LANES*TAG_W-1:0]        dsp_dst,
  input  logic [LANES*TAG_W-1:0]        dsp_src1,
  input  logic [LANES-1:0]              dsp_src1_ready,
  input  logic [LANES*TAG_W-1:0]        dsp_src2,
  input  logic [LANES-1:0]              dsp_src2_ready,
  input  logic [LANES*PAYLOAD_W-1:0]    dsp_payload,

  input  logic                          fl_valid,
  input  logic [ROB_W-1:0]              fl_rob,

  output logic [BANKS*CREDIT_W-1:0]     crd_count,

  output logic [WK_BUSES-1:0]           wk_valid,
  output logic [WK_BUSES*TAG_W-1:0]     wk_tag,

  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [APB_ADDR_W-1:0]         apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  output logic [PORTS-1:0]              iss_valid,
  output logic [PORTS*ROB_W-1:0]        iss_rob,
  output logic [PORTS-1:0]              iss_dst_valid,
  output logic [PORTS*TAG_W-1:0]        iss_dst,
  output logic [PORTS*TAG_W-1:0]        iss_src1,
  output logic [PORTS*TAG_W-1:0]        iss_src2,
  output logic [PORTS*PAYLOAD_W-1:0]    iss_payload,

  input  logic [1:0]                    ld_valid,
  input  logic [2*TAG_W-1:0]            ld_tag,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]         scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic [BANKS-1:0] bank_rst_n;

  iq_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .rst_n_out  (core_rst_n)
  );

  iq_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .rst_n_out  (apb_rst_n)
  );

  // registered flush for the merges
  logic             flush_valid;
  logic [ROB_W-1:0] flush_rob;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= fl_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_rob <= fl_rob;
  end

  // bank reset and flush registers, one copy per bank to sit at that bank's pins
  // keep stops synthesis from merging the equal copies into one register that drives the whole strip
  logic [BANKS-1:0]         bank_flush_valid;
  logic [BANKS*ROB_W-1:0]   bank_flush_rob;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_regs
    logic             reset_q;
    logic             flush_valid_q;
    logic [ROB_W-1:0] flush_rob_q;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_q <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        flush_valid_q <= 1'b0;
      end else begin
        flush_valid_q <= fl_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      flush_rob_q <= fl_rob;
    end

    assign bank_rst_n[b] = reset_q;
    assign bank_flush_valid[b] = flush_valid_q;
    assign bank_flush_rob[b*ROB_W +: ROB_W] = flush_rob_q;
  end

  // bank pins
  logic [BANKS-1:0]             bank_en;
  logic [BANKS-1:0]             wr_valid;
  logic [BANKS*2-1:0]           wr_port;
  logic [BANKS*2-1:0]           wr_lat;
  logic [BANKS*ROB_W-1:0]       wr_rob;
  logic [BANKS-1:0]             wr_dst_valid;
  logic [BANKS*TAG_W-1:0]       wr_dst;
  logic [BANKS*TAG_W-1:0]       wr_src1;
  logic [BANKS-1:0]             wr_src1_ready;
  logic [BANKS*TAG_W-1:0]       wr_src2;
  logic [BANKS-1:0]             wr_src2_ready;
  logic [BANKS*PAYLOAD_W-1:0]   wr_payload;

  logic [BANKS*2-1:0]           nom_valid;
  logic [BANKS*2-1:0]           nom_dst_valid;
  logic [BANKS*2*TAG_W-1:0]     nom_dst;
  logic [BANKS*2*ROB_W-1:0]     nom_rob;
  logic [BANKS*4-1:0]           nom_port;
  logic [BANKS*4-1:0]           nom_lat;
  logic [BANKS*2-1:0]           gnt_valid;

  logic [BANKS*2*TAG_W-1:0]     rd_src1;
  logic [BANKS*2*TAG_W-1:0]     rd_src2;
  logic [BANKS*2*PAYLOAD_W-1:0] rd_payload;

  logic [BANKS*CREDIT_W-1:0]    fr_count;
  logic [BANKS*CREDIT_W-1:0]    occ_count;

  // tag buses, side 0 west and side 1 east
  logic [2*SIDE_BUSES-1:0]        near_valid;
  logic [2*SIDE_BUSES*TAG_W-1:0]  near_tag;
  logic [2*SIDE_BUSES-1:0]        staged_valid;
  logic [2*SIDE_BUSES*TAG_W-1:0]  staged_tag;

  assign wk_valid = staged_valid;
  assign wk_tag = staged_tag;

  // banks 0 and 1 west, 2 and 3 east
  iq_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_rst_n[0]),
    .en             (bank_en[0]),
    .wr_valid       (wr_valid[0]),
    .wr_port        (wr_port[0*2 +: 2]),
    .wr_lat         (wr_lat[0*2 +: 2]),
    .wr_rob         (wr_rob[0*ROB_W +: ROB_W]),
    .wr_dst_valid   (wr_dst_valid[0]),
    .wr_dst         (wr_dst[0*TAG_W +: TAG_W]),
    .wr_src1        (wr_src1[0*TAG_W +: TAG_W]),
    .wr_src1_ready  (wr_src1_ready[0]),
    .wr_src2        (wr_src2[0*TAG_W +: TAG_W]),
    .wr_src2_ready  (wr_src2_ready[0]),
    .wr_payload     (wr_payload[0*PAYLOAD_W +: PAYLOAD_W]),
    .nom_valid      (nom_valid[0*2 +: 2]),
    .nom_dst_valid  (nom_dst_valid[0*2 +: 2]),
    .nom_dst        (nom_dst[0*2*TAG_W +: 2*TAG_W]),
    .nom_rob        (nom_rob[0*2*ROB_W +: 2*ROB_W]),
    .nom_port       (nom_port[0*4 +: 4]),
    .nom_lat        (nom_lat[0*4 +: 4]),
    .gnt_valid      (gnt_valid[0*2 +: 2]),
    .tag_near_valid (near_valid[SIDE_BUSES-1:0]),
    .tag_near_tag   (near_tag[SIDE_BUSES*TAG_W-1:0]),
    .tag_far_valid  (staged_valid[2*SIDE_BUSES-1:SIDE_BUSES]),
    .tag_far_tag    (staged_tag[2*SIDE_BUSES*TAG_W-1:SIDE_BUSES*TAG_W]),
    .fl_valid       (bank_flush_valid[0]),
    .fl_rob         (bank_flush_rob[0*ROB_W +: ROB_W]),
    .rd_src1        (rd_src1[0*2*TAG_W +: 2*TAG_W]),
    .rd_src2        (rd_src2[0*2*TAG_W +: 2*TAG_W]),
    .rd_payload     (rd_payload[0*2*PAYLOAD_W +: 2*PAYLOAD_W]),
    .fr_count       (fr_count[0*CREDIT_W +: CREDIT_W]),
    .occ_count      (occ_count[0*CREDIT_W +: CREDIT_W]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  iq_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_rst_n[1]),
    .en             (bank_en[1]),
    .wr_valid       (wr_valid[1]),
    .wr_port        (wr_port[1*2 +: 2]),
    .wr_lat         (wr_lat[1*2 +: 2]),
    .wr_rob         (wr_rob[1*ROB_W +: ROB_W]),
    .wr_dst_valid   (wr_dst_valid[1]),
    .wr_dst         (wr_dst[1*TAG_W +: TAG_W]),
    .wr_src1        (wr_src1[1*TAG_W +: TAG_W]),
    .wr_src1_ready  (wr_src1_ready[1]),
    .wr_src2        (wr_src2[1*TAG_W +: TAG_W]),
    .wr_src2_ready  (wr_src2_ready[1]),
    .wr_payload     (wr_payload[1*PAYLOAD_W +: PAYLOAD_W]),
    .nom_valid      (nom_valid[1*2 +: 2]),
    .nom_dst_valid  (nom_dst_valid[1*2 +: 2]),
    .nom_dst        (nom_dst[1*2*TAG_W +: 2*TAG_W]),
    .nom_rob        (nom_rob[1*2*ROB_W +: 2*ROB_W]),
    .nom_port       (nom_port[1*4 +: 4]),
    .nom_lat        (nom_lat[1*4 +: 4]),
    .gnt_valid      (gnt_valid[1*2 +: 2]),
    .tag_near_valid (near_valid[SIDE_BUSES-1:0]),
    .tag_near_tag   (near_tag[SIDE_BUSES*TAG_W-1:0]),
    .tag_far_valid  (staged_valid[2*SIDE_BUSES-1:SIDE_BUSES]),
    .tag_far_tag    (staged_tag[2*SIDE_BUSES*TAG_W-1:SIDE_BUSES*TAG_W]),
    .fl_valid       (bank_flush_valid[1]),
    .fl_rob         (bank_flush_rob[1*ROB_W +: ROB_W]),
    .rd_src1        (rd_src1[1*2*TAG_W +: 2*TAG_W]),
    .rd_src2        (rd_src2[1*2*TAG_W +: 2*TAG_W]),
    .rd_payload     (rd_payload[1*2*PAYLOAD_W +: 2*PAYLOAD_W]),
    .fr_count       (fr_count[1*CREDIT_W +: CREDIT_W]),
    .occ_count      (occ_count[1*CREDIT_W +: CREDIT_W]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  iq_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_rst_n[2]),
    .en             (bank_en[2]),
    .wr_valid       (wr_valid[2]),
    .wr_port        (wr_port[2*2 +: 2]),
    .wr_lat         (wr_lat[2*2 +: 2]),
    .wr_rob         (wr_rob[2*ROB_W +: ROB_W]),
    .wr_dst_valid   (wr_dst_valid[2]),
    .wr_dst         (wr_dst[2*TAG_W +: TAG_W]),
    .wr_src1        (wr_src1[2*TAG_W +: TAG_W]),
    .wr_src1_ready  (wr_src1_ready[2]),
    .wr_src2        (wr_src2[2*TAG_W +: TAG_W]),
    .wr_src2_ready  (wr_src2_ready[2]),
    .wr_payload     (wr_payload[2*PAYLOAD_W +: PAYLOAD_W]),
    .nom_valid      (nom_valid[2*2 +: 2]),
    .nom_dst_valid  (nom_dst_valid[2*2 +: 2]),
    .nom_dst        (nom_dst[2*2*TAG_W +: 2*TAG_W]),
    .nom_rob        (nom_rob[2*2*ROB_W +: 2*ROB_W]),
    .nom_port       (nom_port[2*4 +: 4]),
    .nom_lat        (nom_lat[2*4 +: 4]),
    .gnt_valid      (gnt_valid[2*2 +: 2]),
    .tag_near_valid (near_valid[2*SIDE_BUSES-1:SIDE_BUSES]),
    .tag_near_tag   (near_tag[2*SIDE_BUSES*TAG_W-1:SIDE_BUSES*TAG_W]),
    .tag_far_valid  (staged_valid[SIDE_BUSES-1:0]),
    .tag_far_tag    (staged_tag[SIDE_BUSES*TAG_W-1:0]),
    .fl_valid       (bank_flush_valid[2]),
    .fl_rob         (bank_flush_rob[2*ROB_W +: ROB_W]),
    .rd_src1        (rd_src1[2*2*TAG_W +: 2*TAG_W]),
    .rd_src2        (rd_src2[2*2*TAG_W +: 2*TAG_W]),
    .rd_payload     (rd_payload[2*2*PAYLOAD_W +: 2*PAYLOAD_W]),
    .fr_count       (fr_count[2*CREDIT_W +: CREDIT_W]),
    .occ_count      (occ_count[2*CREDIT_W +: CREDIT_W]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  iq_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_rst_n[3]),
    .en             (bank_en[3]),
    .wr_valid       (wr_valid[3]),
    .wr_port        (wr_port[3*2 +: 2]),
    .wr_lat         (wr_lat[3*2 +: 2]),
    .wr_rob         (wr_rob[3*ROB_W +: ROB_W]),
    .wr_dst_valid   (wr_dst_valid[3]),
    .wr_dst         (wr_dst[3*TAG_W +: TAG_W]),
    .wr_src1        (wr_src1[3*TAG_W +: TAG_W]),
    .wr_src1_ready  (wr_src1_ready[3]),
    .wr_src2        (wr_src2[3*TAG_W +: TAG_W]),
    .wr_src2_ready  (wr_src2_ready[3]),
    .wr_payload     (wr_payload[3*PAYLOAD_W +: PAYLOAD_W]),
    .nom_valid      (nom_valid[3*2 +: 2]),
    .nom_dst_valid  (nom_dst_valid[3*2 +: 2]),
    .nom_dst        (nom_dst[3*2*TAG_W +: 2*TAG_W]),
    .nom_rob        (nom_rob[3*2*ROB_W +: 2*ROB_W]),
    .nom_port       (nom_port[3*4 +: 4]),
    .nom_lat        (nom_lat[3*4 +: 4]),
    .gnt_valid      (gnt_valid[3*2 +: 2]),
    .tag_near_valid (near_valid[2*SIDE_BUSES-1:SIDE_BUSES]),
    .tag_near_tag   (near_tag[2*SIDE_BUSES*TAG_W-1:SIDE_BUSES*TAG_W]),
    .tag_far_valid  (staged_valid[SIDE_BUSES-1:0]),
    .tag_far_tag    (staged_tag[SIDE_BUSES*TAG_W-1:0]),
    .fl_valid       (bank_flush_valid[3]),
    .fl_rob         (bank_flush_rob[3*ROB_W +: ROB_W]),
    .rd_src1        (rd_src1[3*2*TAG_W +: 2*TAG_W]),
    .rd_src2        (rd_src2[3*2*TAG_W +: 2*TAG_W]),
    .rd_payload     (rd_payload[3*2*PAYLOAD_W +: 2*PAYLOAD_W]),
    .fr_count       (fr_count[3*CREDIT_W +: CREDIT_W]),
    .occ_count      (occ_count[3*CREDIT_W +: CREDIT_W]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  // spine chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // dispatch
  logic [BANKS*CREDIT_W-1:0]  credit;
  logic [BANKS*3-1:0]         used;
  logic [BANKS*3-1:0]         returned;
  logic                       error_credit;
  logic                       error_conflict;
  logic [BANKS-1:0]           bank_enable;

  iq_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .dsp_valid      (dsp_valid),
    .dsp_bank       (dsp_bank),
    .dsp_class      (dsp_class),
    .dsp_lat        (dsp_lat),
    .dsp_rob        (dsp_rob),
    .dsp_dst_valid  (dsp_dst_valid),
    .dsp_dst        (dsp_dst),
    .dsp_src1       (dsp_src1),
    .dsp_src1_ready (dsp_src1_ready),
    .dsp_src2       (dsp_src2),
    .dsp_src2_ready (dsp_src2_ready),
    .dsp_payload    (dsp_payload),
    .fl_valid       (fl_valid),
    .fl_rob         (fl_rob),
    .staged_valid   (staged_valid),
    .staged_tag     (staged_tag),
    .credit         (credit),
    .used           (used),
    .returned       (returned),
    .error_credit   (error_credit),
    .error_conflict (error_conflict),
    .wr_valid       (wr_valid),
    .wr_port        (wr_port),
    .wr_lat         (wr_lat),
    .wr_rob         (wr_rob),
    .wr_dst_valid   (wr_dst_valid),
    .wr_dst         (wr_dst),
    .wr_src1        (wr_src1),
    .wr_src1_ready  (wr_src1_ready),
    .wr_src2        (wr_src2),
    .wr_src2_ready  (wr_src2_ready),
    .wr_payload     (wr_payload)
  );

  // credits and bank enables
  iq_credit u_credit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bank_ready   (bank_rst_n),
    .bank_enable  (bank_enable),
    .fr_count     (fr_count),
    .used         (used),
    .returned     (returned),
    .credit       (credit),
    .crd_count    (crd_count),
    .en           (bank_en)
  );

  // merge, tags and issue per side
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic [SIDE_PORTS-1:0]         grant_valid;
    logic [SIDE_PORTS*4-1:0]       grant_source;
    logic [SIDE_PORTS-1:0]         grant_dst_valid;
    logic [SIDE_PORTS*TAG_W-1:0]   grant_dst;
    logic [SIDE_PORTS*ROB_W-1:0]   grant_rob;
    logic [SIDE_PORTS*4-1:0]       grant_lat;
    logic [SIDE_PORTS-1:0]         direct_valid;
    logic [SIDE_PORTS*TAG_W-1:0]   direct_tag;

    iq_merge u_merge (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .nom_valid        (nom_valid[s*4 +: 4]),
      .nom_dst_valid    (nom_dst_valid[s*4 +: 4]),
      .nom_dst          (nom_dst[s*4*TAG_W +: 4*TAG_W]),
      .nom_rob          (nom_rob[s*4*ROB_W +: 4*ROB_W]),
      .nom_port         (nom_port[s*8 +: 8]),
      .nom_lat          (nom_lat[s*8 +: 8]),
      .fl_valid         (fl_valid),
      .fl_rob           (fl_rob),
      .flush_valid      (flush_valid),
      .flush_rob        (flush_rob),
      .gnt_valid        (gnt_valid[s*4 +: 4]),
      .grant_valid      (grant_valid),
      .grant_source     (grant_source),
      .grant_dst_valid  (grant_dst_valid),
      .grant_dst        (grant_dst),
      .grant_rob        (grant_rob),
      .grant_lat        (grant_lat),
      .direct_valid     (direct_valid),
      .direct_tag       (direct_tag)
    );

    iq_tag_delay u_tag_delay (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .grant_valid      (grant_valid),
      .grant_dst_valid  (grant_dst_valid),
      .grant_dst        (grant_dst),
      .grant_rob        (grant_rob),
      .grant_lat        (grant_lat),
      .direct_valid     (direct_valid),
      .direct_tag       (direct_tag),
      .fl_valid         (fl_valid),
      .fl_rob           (fl_rob),
      .ld_valid         (ld_valid[s]),
      .ld_tag           (ld_tag[s*TAG_W +: TAG_W]),
      .near_valid       (near_valid[s*SIDE_BUSES +: SIDE_BUSES]),
      .near_tag         (near_tag[s*SIDE_BUSES*TAG_W +: SIDE_BUSES*TAG_W]),
      .staged_valid     (staged_valid[s*SIDE_BUSES +: SIDE_BUSES]),
      .staged_tag       (staged_tag[s*SIDE_BUSES*TAG_W +: SIDE_BUSES*TAG_W])
    );

    iq_issue u_issue (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .grant_valid      (grant_valid),
      .grant_source     (grant_source),
      .grant_dst_valid  (grant_dst_valid),
      .grant_dst        (grant_dst),
      .grant_rob        (grant_rob),
      .fl_valid         (fl_valid),
      .fl_rob           (fl_rob),
      .rd_src1          (rd_src1[s*4*TAG_W +: 4*TAG_W]),
      .rd_src2          (rd_src2[s*4*TAG_W +: 4*TAG_W]),
      .rd_payload       (rd_payload[s*4*PAYLOAD_W +: 4*PAYLOAD_W]),
      .iss_valid        (iss_valid[s*SIDE_PORTS +: SIDE_PORTS]),
      .iss_rob          (iss_rob[s*SIDE_PORTS*ROB_W +: SIDE_PORTS*ROB_W]),
      .iss_dst_valid    (iss_dst_valid[s*SIDE_PORTS +: SIDE_PORTS]),
      .iss_dst          (iss_dst[s*SIDE_PORTS*TAG_W +: SIDE_PORTS*TAG_W]),
      .iss_src1         (iss_src1[s*SIDE_PORTS*TAG_W +: SIDE_PORTS*TAG_W]),
      .iss_src2         (iss_src2[s*SIDE_PORTS*TAG_W +: SIDE_PORTS*TAG_W]),
      .iss_payload      (iss_payload[s*SIDE_PORTS*PAYLOAD_W +: SIDE_PORTS*PAYLOAD_W])
    );
  end

  // registers
  iq_apb u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .write_data     (apb_pwdata[BANKS-1:0]),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .occupancy      (occ_count),
    .error_credit   (error_credit),
    .error_conflict (error_conflict),
    .bank_enable    (bank_enable)
  );

endmodule
