module bauxite_iq_tb;

  import iq_pkg::*;
  import iq_model_pkg::*;
  import iq_rename_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 36;
  localparam int PRESET_CYCLES = 4;
  localparam int APB_MAX_WAITS = 10;
  localparam int EDGES = 1024;
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_BANK_EN = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_OCCUPANCY = 8'h0C;

  // run options
  string test_name;
  int seed;
  real period_ns;
  real pclk_offset;
  bit clocks_running = 0;

  // design ports
  logic clk = 0;
  logic rst_n = 0;
  logic pclk = 0;
  logic presetn = 0;
  logic [LANES-1:0] dsp_valid = 0;
  logic [LANES*2-1:0] dsp_bank = 0;
  logic [LANES*2-1:0] dsp_class = 0;
  logic [LANES*2-1:0] dsp_lat = 0;
  logic [LANES*ROB_W-1:0] dsp_rob = 0;
  logic [LANES-1:0] dsp_dst_valid = 0;
  logic [LANES*TAG_W-1:0] dsp_dst = 0;
  logic [LANES*TAG_W-1:0] dsp_src1 = 0;
  logic [LANES-1:0] dsp_src1_ready = 0;
  logic [LANES*TAG_W-1:0] dsp_src2 = 0;
  logic [LANES-1:0] dsp_src2_ready = 0;
  logic [LANES*PAYLOAD_W-1:0] dsp_payload = 0;
  logic fl_valid = 0;
  logic [ROB_W-1:0] fl_rob = 0;
  logic [BANKS*CREDIT_W-1:0] crd_count;
  logic [WK_BUSES-1:0] wk_valid;
  logic [WK_BUSES*TAG_W-1:0] wk_tag;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [APB_ADDR_W-1:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [PORTS-1:0] iss_valid;
  logic [PORTS*ROB_W-1:0] iss_rob;
  logic [PORTS-1:0] iss_dst_valid;
  logic [PORTS*TAG_W-1:0] iss_dst;
  logic [PORTS*TAG_W-1:0] iss_src1;
  logic [PORTS*TAG_W-1:0] iss_src2;
  logic [PORTS*PAYLOAD_W-1:0] iss_payload;
  logic [1:0] ld_valid = 0;
  logic [2*TAG_W-1:0] ld_tag = 0;
  logic scan_en = 0;
  logic [TOP_CHAINS-1:0] scan_in = 0;
  logic [TOP_CHAINS-1:0] scan_out;

  bauxite_iq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .dsp_valid(dsp_valid),
    .dsp_bank(dsp_bank),
    .dsp_class(dsp_class),
    .dsp_lat(dsp_lat),
    .dsp_rob(dsp_rob),
    .dsp_dst_valid(dsp_dst_valid),
    .dsp_dst(dsp_dst),
    .dsp_src1(dsp_src1),
    .dsp_src1_ready(dsp_src1_ready),
    .dsp_src2(dsp_src2),
    .dsp_src2_ready(dsp_src2_ready),
    .dsp_payload(dsp_payload),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .crd_count(crd_count),
    .wk_valid(wk_valid),
    .wk_tag(wk_tag),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .iss_valid(iss_valid),
    .iss_rob(iss_rob),
    .iss_dst_valid(iss_dst_valid),
    .iss_dst(iss_dst),
    .iss_src1(iss_src1),
    .iss_src2(iss_src2),
    .iss_payload(iss_payload),
    .ld_valid(ld_valid),
    .ld_tag(ld_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  iq_model model;
  iq_rename rename;
  int cycle = 0;
  int trace_from = -1;
  int trace_to = -1;
  int merge_late = 0;
  typedef string name_list_t[$];
  name_list_t tests;
  event cycle_done;
  core_in_t applied;
  core_out_t sampled;

  // apb state as the bench expects it
  bit [3:0] bank_enable = 4'hF;
  bit apb_lock = 0;
  bit apb_background_on = 0;
  bit apb_background_writes = 0;
  bit apb_armed = 0;
  int apb_max_waits = 0;
  int apb_accesses = 0;
  int apb_ready_cycle = 0;
  realtime clk_edge[EDGES];
  realtime core_fall_time = -1000.0;
  realtime core_rise_time = -1000.0;
  realtime apb_rise_time = -1000.0;

  function automatic void fail(string text, bit shown = 0);
    model.fail(text, shown);
  endfunction

  // clocks
  initial begin
    wait (clocks_running);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(pclk_offset);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // core cycle: check at mid-cycle, then drive the next cycle's inputs
  initial begin
    wait (clocks_running);
    forever begin
      @(negedge clk);
      sampled.crd_count = crd_count;
      sampled.wk_valid = wk_valid;
      sampled.wk_tag = wk_tag;
      sampled.iss_valid = iss_valid;
      sampled.iss_rob = iss_rob;
      sampled.iss_dst_valid = iss_dst_valid;
      sampled.iss_dst = iss_dst;
      sampled.iss_src1 = iss_src1;
      sampled.iss_src2 = iss_src2;
      sampled.iss_payload = iss_payload;
      applied.rst_n = rst_n;
      if (cycle >= trace_from && cycle <= trace_to) begin
        $display("cycle %0d rst_n %b dsp %b bank %h rob %h fl %b %h ld %b %h | iss %b rob %h crd %h wk %b %h", cycle,
                 rst_n, applied.dsp_valid, applied.dsp_bank, applied.dsp_rob, applied.fl_valid, applied.fl_rob,
                 applied.ld_valid, applied.ld_tag, iss_valid, iss_rob, crd_count, wk_valid, wk_tag);
      end
      model.step(cycle, applied, sampled);
      rename.observe(cycle, applied, sampled);
      -> cycle_done;
      @(posedge clk);
      cycle++;
      clk_edge[cycle % EDGES] = $realtime;
      #(period_ns / 4.0);
      applied = rename.plan(cycle, !rst_n);
      dsp_valid = applied.dsp_valid;
      dsp_bank = applied.dsp_bank;
      dsp_class = applied.dsp_class;
      dsp_lat = applied.dsp_lat;
      dsp_rob = applied.dsp_rob;
      dsp_dst_valid = applied.dsp_dst_valid;
      dsp_dst = applied.dsp_dst;
      dsp_src1 = applied.dsp_src1;
      dsp_src1_ready = applied.dsp_src1_ready;
      dsp_src2 = applied.dsp_src2;
      dsp_src2_ready = applied.dsp_src2_ready;
      dsp_payload = applied.dsp_payload;
      fl_valid = applied.fl_valid;
      fl_rob = applied.fl_rob;
      ld_valid = applied.ld_valid;
      ld_tag = applied.ld_tag;
    end
  end

  // reset edges as seen by the bench
  always @(negedge rst_n) core_fall_time = $realtime;
  always @(posedge rst_n) core_rise_time = $realtime;
  always @(posedge presetn) apb_rise_time = $realtime;
  always @(negedge presetn) begin
    bank_enable = 4'hF;
    if (model != null) model.bank_enable_write(4'hF, cycle);
  end

  // apb outputs: no completion in reset, nothing unknown after it
  always @(negedge pclk) begin
    if (apb_armed && !presetn && apb_pready !== 1'b0) fail("apb_pready not low while presetn is low");
    if (apb_armed && presetn && $realtime - apb_rise_time > 3 * PCLK_PERIOD) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // clk cycle in progress at time t
  function automatic int cycle_at(realtime t);
    for (int c = cycle; c > 0 && c > cycle - EDGES + 1; c--) begin
      if (clk_edge[c % EDGES] <= t) return c;
    end
    return 0;
  endfunction

  // core reset at its minimum length, asserted between clk edges
  task automatic core_reset(int low_cycles = RESET_CYCLES, bit junk = 1);
    @(posedge clk);
    #(period_ns * (0.02 + 0.1 * $urandom_range(100) / 100.0));
    rst_n = 0;
    rename.junk_in_reset = junk;
    repeat (low_cycles) @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1;
    rename.junk_in_reset = 0;
  endtask

  // apb reset at its minimum length; the caller may start an access in the first cycle after it
  task automatic apb_reset(int low_cycles = PRESET_CYCLES);
    realtime offset;
    @(posedge pclk);
    offset = 0.5 + 2.5 * $urandom_range(100) / 100.0;
    #(offset);
    presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    repeat (low_cycles) @(posedge pclk);
    #(offset + 0.01);
    presetn = 1;
  endtask

  // 2: the apb side surely sees the core in reset for the whole access, 0: surely out of it, 1: either
  function automatic int core_reset_view(realtime start);
    realtime sync = 3 * PCLK_PERIOD + 1.0;
    if (!rst_n && core_fall_time <= start - sync && core_rise_time < core_fall_time) return 2;
    if (rst_n && core_rise_time <= start - sync && core_fall_time < core_rise_time) return 0;
    return 1;
  endfunction

  task automatic apb_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, input bit at_once,
                            output bit [31:0] rdata, output bit error, output bit abandoned);
    int waits = 0;
    int first;
    int last;
    realtime start;
    int view;
    wait (!apb_lock);
    apb_lock = 1;
    rdata = 0;
    error = 0;
    abandoned = 0;
    if (!at_once) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    start = $realtime;
    first = cycle;
    @(posedge pclk);
    #1;
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_ready_cycle = cycle_at($realtime - PCLK_PERIOD / 2.0);
        @(posedge pclk);
        break;
      end
      waits++;
      if (waits > 3 * APB_MAX_WAITS) begin
        fail($sformatf("apb access to 0x%02h never completes", addr));
        abandoned = 1;
        break;
      end
      @(posedge pclk);
    end
    last = cycle;
    view = core_reset_view(start);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_lock = 0;
    apb_accesses++;
    if (abandoned) begin
      if (write && addr == ADDR_STATUS) model.status_unknown(wdata[1:0]);
      return;
    end

    // response against the register map
    if (waits > apb_max_waits) apb_max_waits = waits;
    case (addr)
      ADDR_ID, ADDR_BANK_EN: begin
        if (error) fail($sformatf("apb access to 0x%02h completes with pslverr", addr));
        if (waits != 0 && start - apb_rise_time > 3 * PCLK_PERIOD) begin
          fail($sformatf("apb access to 0x%02h takes %0d wait states", addr, waits));
        end
        if (!write && addr == ADDR_ID && rdata !== ID_WORD) fail($sformatf("ID reads 0x%08h", rdata));
        if (!write && addr == ADDR_BANK_EN && rdata !== {28'h0, bank_enable}) begin
          fail($sformatf("BANK_EN reads 0x%08h, expected 0x%0h", rdata, bank_enable));
        end
        if (write && addr == ADDR_BANK_EN) begin
          bank_enable = wdata[3:0];
          model.bank_enable_write(wdata[3:0], last);
        end
      end
      ADDR_STATUS, ADDR_OCCUPANCY: begin
        if (waits > APB_MAX_WAITS) fail($sformatf("apb access to 0x%02h takes %0d wait states", addr, waits));
        if (view == 2 && !error) fail($sformatf("apb access to 0x%02h during core reset without pslverr", addr));
        if (view == 0 && error) fail($sformatf("apb access to 0x%02h completes with pslverr", addr));
        if (error && !write && rdata !== 0) fail($sformatf("apb read of 0x%02h with pslverr returns 0x%08h", addr, rdata));
        if (!error && view == 0 && !write && addr == ADDR_STATUS) model.check_status(rdata, first, last);
        if (!error && view == 0 && !write && addr == ADDR_OCCUPANCY) model.check_occupancy(rdata, first, last);
        if (!error && view == 0 && write && addr == ADDR_STATUS) begin
          model.status_clear(wdata[1:0], first, apb_ready_cycle);
        end
      end
      default: begin
        if (!error) fail($sformatf("apb access to unmapped 0x%02h without pslverr", addr));
        if (!write && rdata !== 0) fail($sformatf("apb read of unmapped 0x%02h returns 0x%08h", addr, rdata));
        if (waits > APB_MAX_WAITS) fail($sformatf("apb access to 0x%02h takes %0d wait states", addr, waits));
      end
    endcase
  endtask

  task automatic apb_read(input bit [7:0] addr, output bit [31:0] rdata);
    bit error;
    bit abandoned;
    apb_access(0, addr, 0, 0, rdata, error, abandoned);
  endtask

  task automatic apb_write(input bit [7:0] addr, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    apb_access(1, addr, wdata, 0, rdata, error, abandoned);
  endtask

  task automatic expect_read(input bit [7:0] addr, input bit [31:0] expected);
    bit [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected) fail($sformatf("apb read of 0x%02h returns 0x%08h, expected 0x%08h", addr, rdata, expected));
  endtask

  // random register traffic beside the core traffic
  task automatic apb_background();
    bit [31:0] rdata;
    while (apb_background_on) begin
      int pick = $urandom_range(9);
      if (pick < 4) apb_read(ADDR_OCCUPANCY, rdata);
      else if (pick < 6) apb_read(ADDR_STATUS, rdata);
      else if (pick < 7) apb_read(ADDR_ID, rdata);
      else if (pick < 8) apb_read(ADDR_BANK_EN, rdata);
      else if (apb_background_writes) apb_write(ADDR_BANK_EN, 32'($urandom_range(15)) | 32'h9);
      else apb_read(8'(4 * $urandom_range(4, 63)), rdata);
      repeat ($urandom_range(2, 12)) @(posedge pclk);
    end
  endtask

  // run start: both resets, then the credits of every enabled bank
  task automatic start_run();
    if (clocks_running) begin
      fork
        core_reset(RESET_CYCLES, 0);
        apb_reset();
      join
    end else begin
      rst_n = 0;
      presetn = 0;
      clocks_running = 1;
      repeat (PRESET_CYCLES + 1) @(posedge pclk);
      #1;
      presetn = 1;
      apb_armed = 1;
      wait (cycle >= 40);
      @(posedge clk);
      #(period_ns / 8.0);
      rst_n = 1;
    end
    wait_credits();
    repeat (PRESET_CYCLES) @(posedge pclk);
  endtask

  task automatic wait_credits();
    int limit = cycle + 40;
    while (cycle < limit) begin
      bit all = 1;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_enable[b] && rename.first_credit_cycle[b] < 0) all = 0;
      end
      if (all) return;
      wait_cycles(1);
    end
    fail("credits not returned after reset");
  endtask

  function automatic bit quiet();
    if (model.pending.size() != 0) return 0;
    for (int b = 0; b < BANKS; b++) begin
      if (model.enabled[b] && rename.credits[b] != ENTRIES) return 0;
    end
    return 1;
  endfunction

  // stop new work and let everything issue
  task automatic drain(int limit = 600);
    int stop = cycle + limit;
    rename.random_on = 0;
    rename.flush_permille = 0;
    rename.release_all_loads();
    while (!quiet() && cycle < stop) wait_cycles(1);
    if (!quiet()) fail($sformatf("queue not drained after %0d cycles (%0d uops pending)", limit, model.pending.size()));
    wait_cycles(12);
  endtask

  task automatic send(rn_group g);
    int limit = cycle + 200;
    rename.groups.push_back(g);
    while (g.cycle < 0 && cycle < limit) wait_cycles(1);
    if (g.cycle < 0) fail("bench: directed group never presented");
  endtask

  task automatic send_one(rn_uop u);
    rn_group g = new();
    g.items.push_back(u);
    send(g);
  endtask

  task automatic flush_now(rn_uop older);
    rn_group g = new();
    g.flush_valid = 1;
    g.flush_uop = older;
    send(g);
  endtask

  task automatic wait_issued(rn_uop u, int limit = 100);
    int stop = cycle + limit;
    while (!u.issued && !u.removed && cycle < stop) wait_cycles(1);
  endtask

  function automatic void expect_issue(rn_uop u, int expected, string what);
    if (!u.issued) fail($sformatf("%s: rob 0x%03h not issued, expected in cycle %0d", what, u.rob, expected));
    else if (u.issued_cycle != expected) begin
      fail($sformatf("%s: rob 0x%03h issued in cycle %0d, expected %0d (dispatched %0d)", what, u.rob, u.issued_cycle,
                     expected, u.cycle));
    end
  endfunction

  function automatic void traffic_defaults();
    rename.random_on = 1;
    foreach (rename.bank_pct[b]) rename.bank_pct[b] = 100;
    rename.class0_pct = 70;
    rename.fixed_class = -1;
    rename.lat_weight = '{4, 3, 2, 1};
    rename.dst_pct = 85;
    rename.src_pct = 60;
    rename.busy_pct = 10;
    rename.chain_pct = 0;
    rename.load_pct = 5;
    rename.flush_permille = 0;
    rename.flush_burst_pct = 0;
  endfunction

  function automatic void traffic_random();
    rename.random_on = 1;
    foreach (rename.bank_pct[b]) rename.bank_pct[b] = $urandom_range(4) == 0 ? $urandom_range(0, 40) : 100;
    rename.class0_pct = $urandom_range(100);
    rename.fixed_class = -1;
    foreach (rename.lat_weight[i]) rename.lat_weight[i] = $urandom_range(4);
    rename.lat_weight[$urandom_range(3)] += 1;
    rename.dst_pct = $urandom_range(40, 100);
    rename.src_pct = $urandom_range(100);
    rename.busy_pct = $urandom_range(60);
    rename.chain_pct = $urandom_range(3) == 0 ? $urandom_range(100) : 0;
    rename.load_pct = $urandom_range(30);
    rename.load_span = $urandom_range(4, 20);
    rename.flush_permille = $urandom_range(3) == 0 ? 0 : $urandom_range(5, 40);
    rename.flush_burst_pct = $urandom_range(50);
  endfunction

  task automatic finish_run(bit check_status = 1);
    bit [31:0] rdata;
    apb_background_on = 0;
    wait (!apb_lock);
    drain();
    if (bank_enable != 4'hF) begin
      apb_write(ADDR_BANK_EN, 32'hF);
      wait_cycles(20);
    end
    if (check_status) expect_read(ADDR_STATUS, 0);
    expect_read(ADDR_OCCUPANCY, 0);
    wait_cycles(4);
    model.final_check();
    if (rename.unintended != 0) fail($sformatf("bench sent %0d lanes that it did not mean to be discarded", rename.unintended));
    $display("run %s: %0d uops issued, %0d lanes offered, %0d flushes, %0d apb accesses, peak %0d", test_name,
             model.issued_total, rename.lanes_offered, rename.flushes, apb_accesses, model.peak);
  endtask

  // sustained four lanes a cycle, one per bank
  task automatic test_workload();
    int window = 2000;
    int start;
    longint issued_start;
    longint offered_start;
    realtime time_start;
    real rate;
    start_run();
    traffic_defaults();
    rename.src_pct = 50;
    rename.busy_pct = 4;
    rename.load_pct = 10;
    rename.load_min = 3;
    rename.load_span = 8;
    apb_background_on = 1;
    fork
      apb_background();
    join_none
    wait_cycles(300);
    start = cycle;
    issued_start = model.issued_total;
    offered_start = rename.lanes_offered;
    time_start = $realtime;
    wait_cycles(window);
    rate = real'(model.issued_total - issued_start) / window;
    $display("FIGURE issue_rate %0.4f", rate);
    $display("FIGURE offer_rate %0.4f", real'(rename.lanes_offered - offered_start) / window);
    $display("FIGURE steady_start_ns %0.1f", time_start);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (rate < 3.96) fail($sformatf("sustained issue rate %0.4f, the specification requires four a cycle", rate));
    finish_run();
  endtask

  // Every entry of a bank waits on two held loads, and the two sources of an entry are paired with the loads in
  // either order. The first load and traffic in the other banks must then wake no entry alone.
  task automatic full_bank_wait(int bank, bit swap);
    rn_load near_load = rename.new_load(bank / 2, 1, cycle);
    rn_load far_load = rename.new_load(1 - bank / 2, 1, cycle);
    rn_load first = swap ? far_load : near_load;
    rn_load second = swap ? near_load : far_load;
    rn_uop waiting[$];
    int stop;

    // fill the bank
    for (int i = 0; i < ENTRIES; i++) begin
      rn_uop u = rename.make_uop(bank, $urandom_range(3), $urandom_range(1, 4), 1);
      if ((i % 4 < 2) ^ swap) begin
        u.src1_load = first;
        u.src2_load = second;
      end else begin
        u.src1_load = second;
        u.src2_load = first;
      end
      waiting.push_back(u);
      send_one(u);
    end
    wait_cycles(4);

    // first load, then tags on every other bus
    rename.release_load(first);
    for (int i = 0; i < 12; i++) begin
      rn_group g = new();
      for (int b = 0; b < BANKS; b++) begin
        if (b != bank) g.items.push_back(rename.make_uop(b, $urandom_range(3), $urandom_range(1, 4), 1));
      end
      send(g);
    end
    wait_cycles(12);
    foreach (waiting[i]) begin
      if (waiting[i].issued) begin
        fail($sformatf("bank %0d: rob 0x%03h issued in cycle %0d before its second load returned", bank, waiting[i].rob,
                       waiting[i].issued_cycle));
      end
    end

    // second load wakes the whole bank
    rename.release_load(second);
    stop = cycle + 200;
    foreach (waiting[i]) begin
      while (!waiting[i].issued && cycle < stop) wait_cycles(1);
      if (!waiting[i].issued) fail($sformatf("bank %0d: rob 0x%03h not issued after both loads", bank, waiting[i].rob));
    end
    drain();
  endtask

  // six uops in one cycle: every half of both sides wakes at once
  task automatic test_peak();
    start_run();
    for (int wave = 0; wave < 4; wave++) begin
      rn_load loads[2];
      foreach (loads[s]) loads[s] = rename.new_load(s, 1, cycle);
      for (int i = 0; i < 24; i++) begin
        rn_group g = new();
        for (int b = 0; b < BANKS; b++) begin
          int cls = wave == 0 ? 1 + (i + b) % 3 : wave == 1 ? 0 : $urandom_range(3);
          rn_uop u = rename.make_uop(b, cls, wave < 2 ? 1 : $urandom_range(1, 4), wave >= 2);
          u.src1_load = loads[b / 2];
          g.items.push_back(u);
        end
        send(g);
      end
      wait_cycles(4);
      foreach (loads[s]) rename.release_load(loads[s]);
      drain();
    end
    $display("FIGURE peak_issue %0d", model.peak);
    if (model.peak != PORTS) fail($sformatf("peak issue %0d in one cycle, the specification gives %0d", model.peak, PORTS));

    // full banks
    for (int b = 0; b < BANKS; b++) begin
      full_bank_wait(b, 0);
      full_bank_wait(b, 1);
    end
    finish_run();
  endtask

  // Age order in every half. A bank is filled with uops that wait on one load, half 0's bound to the side's first
  // port and half 1's to its second, so each half issues its uops oldest first, one a cycle, from cycle t+6 of the
  // load return. The entries are written in index order, and then in reverse index order by freeing one entry of
  // each half at a time from the top and writing it again.
  task automatic test_age();
    start_run();
    for (int b = 0; b < BANKS; b++) begin
      age_order(b, 0);
      age_order(b, 1);
    end
    finish_run();
  endtask

  // Half of each write, seen in issue order. From an empty bank, pairs of uops fill entries 0 to pairs-1 of both
  // halves, and a last pair goes to entry pairs of the lower and then the upper half. The uops of one half, the
  // stream, wait on one load, the last of them bound to another port. The other half holds uops that wait on a
  // second held load and its last uop, which waits on the first load and is bound to a third port. When the first
  // load returns, the stream issues oldest first, one a cycle, and the lone uop of the other half issues at once.
  task automatic test_halves();
    int sizes[3] = '{0, 6, 15};
    start_run();
    for (int b = 0; b < BANKS; b++) begin
      for (int stream = 0; stream < 2; stream++) begin
        foreach (sizes[i]) half_order(b, sizes[i], stream);
      end
    end
    finish_run();
  endtask

  task automatic half_order(int bank, int pairs, int stream);
    rn_load wake = rename.new_load(bank / 2, 1, cycle);
    rn_load hold = rename.new_load(bank / 2, 1, cycle);
    rn_uop stream_uops[$];
    rn_uop lone;
    int first;
    for (int i = 0; i < 2 * pairs + 2; i++) begin
      bit last = i >= 2 * pairs;
      rn_uop u;
      if (i % 2 == stream) begin
        u = rename.make_uop(bank, last ? 2 : 1, 1, $urandom_range(1));
        u.src1_load = wake;
        stream_uops.push_back(u);
      end else if (last) begin
        u = rename.make_uop(bank, 3, 1, $urandom_range(1));
        u.src1_load = wake;
        lone = u;
      end else begin
        u = rename.make_uop(bank, $urandom_range(3), $urandom_range(1, 4), $urandom_range(1));
        u.src1_load = hold;
      end
      send_one(u);
    end
    wait_cycles(4);
    foreach (stream_uops[k]) begin
      if (model.half_of(stream_uops[k].rob) != stream) fail("bench: model places a uop outside its half");
    end
    if (model.half_of(lone.rob) != 1 - stream) fail("bench: model places the lone uop outside its half");
    rename.release_load(wake);
    wait_cycles(pairs + 12);
    first = wake.presented_cycle + 6;
    foreach (stream_uops[k]) begin
      rn_uop u = stream_uops[k];
      if (!u.issued || u.issued_cycle != first + k) begin
        fail($sformatf("bank %0d, %0d pairs: uop %0d of half %0d (rob 0x%03h) issued in cycle %0d, expected %0d", bank,
                       pairs, k, stream, u.rob, u.issued ? u.issued_cycle : -1, first + k));
      end
    end
    if (!lone.issued || lone.issued_cycle != first) begin
      fail($sformatf("bank %0d, %0d pairs: lone uop of half %0d (rob 0x%03h) issued in cycle %0d, expected %0d", bank,
                     pairs, 1 - stream, lone.rob, lone.issued ? lone.issued_cycle : -1, first));
    end
    rename.release_load(hold);
    drain();
  endtask

  task automatic age_order(int bank, bit reverse);
    rn_load wake = rename.new_load(bank / 2, 1, cycle);
    rn_uop halves[2][$];
    int first;
    if (!reverse) begin
      for (int i = 0; i < ENTRIES; i++) begin
        rn_uop u = rename.make_uop(bank, 1 + i % 2, 1, 0);
        u.src1_load = wake;
        send_one(u);
        halves[i % 2].push_back(u);
      end
    end else begin
      rn_load hold[HALF_ENTRIES];
      rn_uop filler[ENTRIES];
      foreach (hold[k]) hold[k] = rename.new_load(bank / 2, 1, cycle);

      // an empty bank takes lower and upper half in turn, so fillers 2k and 2k+1 go to entry k of each half
      foreach (filler[i]) begin
        filler[i] = rename.make_uop(bank, $urandom_range(3), $urandom_range(1, 4), 0);
        filler[i].src1_load = hold[i / 2];
        send_one(filler[i]);
      end
      for (int k = HALF_ENTRIES - 1; k >= 0; k--) begin
        rename.release_load(hold[k]);
        wait_issued(filler[2 * k], 40);
        wait_issued(filler[2 * k + 1], 40);
        if (!filler[2 * k].issued || !filler[2 * k + 1].issued) begin
          fail($sformatf("bank %0d: uops in entry %0d of its halves not issued", bank, k));
        end
        for (int h = 0; h < 2; h++) begin
          rn_uop u = rename.make_uop(bank, 1 + h, 1, 0);
          u.src1_load = wake;
          send_one(u);
          halves[h].push_back(u);
        end
      end
    end
    wait_cycles(4);
    rename.release_load(wake);
    wait_cycles(30);
    first = wake.presented_cycle + 6;
    foreach (halves[h]) begin
      foreach (halves[h][k]) begin
        rn_uop u = halves[h][k];
        if (!u.issued || u.issued_cycle != first + k) begin
          fail($sformatf("bank %0d half %0d, %s order: uop %0d by age (rob 0x%03h) issued in cycle %0d, expected %0d",
                         bank, h, reverse ? "reverse index" : "index", k, u.rob, u.issued ? u.issued_cycle : -1,
                         first + k));
        end
      end
    end
    drain();
  endtask

  // exact latencies with no contention
  task automatic test_latency();
    start_run();

    // dispatch to issue
    for (int b = 0; b < BANKS; b++) begin
      for (int cls = 0; cls < 4; cls++) begin
        rn_uop u = rename.make_uop(b, cls, $urandom_range(1, 4), $urandom_range(1));
        send_one(u);
        wait_issued(u, 20);
        expect_issue(u, u.cycle + 6, "dispatch to issue");
        wait_cycles(2);
      end
    end

    // dependent of a producer of latency L, same and far side
    for (int lat = 1; lat <= 4; lat++) begin
      for (int pb = 0; pb < BANKS; pb++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int cb = kind == 0 ? pb : kind == 1 ? pb ^ 1 : pb ^ 2;
          rn_group g = new();
          rn_uop p = rename.make_uop(pb, 1, lat, 1);
          rn_uop c = rename.make_uop(cb, 2, $urandom_range(1, 4), 1);
          if ($urandom_range(1)) c.src1_uop = p;
          else c.src2_uop = p;
          g.items.push_back(p);
          if (kind != 0) g.items.push_back(c);
          send(g);
          if (kind == 0) send_one(c);
          wait_issued(c, 30);
          expect_issue(p, p.cycle + 6, "producer");
          expect_issue(c, p.issued_cycle + lat + (kind == 2 ? 2 : 1), kind == 2 ? "far-side dependent" : "same-side dependent");
          wait_cycles(6);
        end
      end
    end

    // dependent dispatched around its producer's broadcast
    for (int delay = 0; delay <= 7; delay++) begin
      for (int far = 0; far < 2; far++) begin
        rn_uop p = rename.make_uop(0, 1, 1, 1);
        rn_uop c = rename.make_uop(far ? 2 : 1, 1, 1, 1);
        int bus_cycle;
        c.src1_uop = p;
        if (delay == 0) begin
          rn_group g = new();
          g.items = '{p, c};
          send(g);
        end else begin
          send_one(p);
          wait_cycles(delay - 1);
          send_one(c);
        end
        wait_issued(c, 30);
        bus_cycle = p.cycle + 3;
        expect_issue(c, c.cycle + 6 > bus_cycle + 5 + far ? c.cycle + 6 : bus_cycle + 5 + far, "dispatch window");
        wait_cycles(4);
      end
    end

    // load return to a waiting uop
    for (int side = 0; side < 2; side++) begin
      for (int b = 0; b < BANKS; b++) begin
        rn_load ld = rename.new_load(side, 1, cycle);
        rn_uop c = rename.make_uop(b, $urandom_range(3), $urandom_range(1, 4), 1);
        c.src2_load = ld;
        send_one(c);
        wait_cycles(8);
        rename.release_load(ld);
        wait_issued(c, 30);
        expect_issue(c, ld.presented_cycle + (b / 2 == side ? 6 : 7), "load-return dependent");
        wait_cycles(2);
      end
    end
    finish_run();
  endtask

  // back-to-back one-cycle uops: every granted entry must leave exactly once
  task automatic test_duplicate();
    int start;
    longint issued_start;
    start_run();
    traffic_defaults();
    rename.lat_weight = '{1, 0, 0, 0};
    rename.dst_pct = 100;
    rename.load_pct = 0;

    // one bank, independent
    rename.bank_pct = '{100, 0, 0, 0};
    rename.src_pct = 0;
    rename.class0_pct = 100;
    wait_cycles(50);
    start = cycle;
    issued_start = model.issued_total;
    wait_cycles(300);
    $display("FIGURE single_bank_rate %0.3f", real'(model.issued_total - issued_start) / (cycle - start));

    // one bank, one port
    rename.class0_pct = 0;
    rename.fixed_class = 1;
    wait_cycles(300);
    rename.fixed_class = -1;

    // chains of one-cycle dependents in every bank
    rename.bank_pct = '{100, 100, 100, 100};
    rename.chain_pct = 100;
    rename.src_pct = 100;
    rename.class0_pct = 50;
    wait_cycles(400);

    // mixed
    rename.chain_pct = 30;
    rename.busy_pct = 50;
    wait_cycles(400);
    finish_run();
  endtask

  // uop of a select case, alone in its half, listed oldest first
  typedef struct {
    int side;
    int position;
    int port;
    int lat;
    int offset;
  } merge_item_t;

  // issue and tag bus cycles by the select and tag slot rules
  function automatic void merge_expect(merge_item_t items[$], int ready[$], ref int issue[$], ref int bus[$]);
    int base = ready[0];
    bit owned[SIDE_PORTS][80];
    issue.delete();
    bus.delete();
    foreach (items[i]) begin
      if (ready[i] < base) base = ready[i];
      issue.push_back(-1);
      bus.push_back(-1);
    end
    foreach (owned[p, k]) owned[p][k] = 0;
    for (int c = 0; c < 70; c++) begin
      for (int p = 0; p < SIDE_PORTS; p++) begin

        // a half leaves out the entry it nominated in the previous cycle, and the oldest nomination is granted
        foreach (items[i]) begin
          int since = c - (ready[i] - base);
          int slot = c + items[i].lat;
          if (issue[i] >= 0 || items[i].port != p || since < 0 || since % 2 != 0) continue;
          while (owned[p][slot]) slot++;
          owned[p][slot] = 1;
          issue[i] = base + c + 4;
          bus[i] = base + slot;
          break;
        end
      end
    end
  endfunction

  function automatic string merge_text(merge_item_t items[$]);
    string text = "";
    foreach (items[i]) begin
      text = {text, $sformatf(" [pos %0d port %0d lat %0d wake %0d]", items[i].position, items[i].port,
                              items[i].lat, items[i].offset)};
    end
    return text;
  endfunction

  // one select case on each side at once
  task automatic merge_case(merge_item_t items[$]);
    rn_load park[2];
    rn_load wake[$];
    int wake_side[$];
    int wake_offset[$];
    int uses[$];
    rn_uop uops[$];
    int filled[BANKS] = '{default: 0};
    int lowest = 100;
    int highest = -100;
    foreach (park[s]) park[s] = rename.new_load(s, 1, cycle);

    // a wakeup load for each side and cycle
    foreach (items[i]) begin
      int found = -1;
      foreach (wake[w]) begin
        if (wake_side[w] == items[i].side && wake_offset[w] == items[i].offset) found = w;
      end
      if (found < 0) begin
        found = wake.size();
        wake.push_back(rename.new_load(items[i].side, 1, cycle));
        wake_side.push_back(items[i].side);
        wake_offset.push_back(items[i].offset);
      end
      uses.push_back(found);
      if (items[i].offset < lowest) lowest = items[i].offset;
      if (items[i].offset > highest) highest = items[i].offset;
    end

    // an empty bank fills its lower half first, so a parked uop puts the next one in the upper half
    foreach (items[i]) begin
      int bank = 2 * items[i].side + items[i].position / 2;
      if (filled[bank] % 2 != items[i].position % 2) begin
        rn_uop filler = rename.make_uop(bank, 1, 1, 1);
        filler.src1_load = park[items[i].side];
        send_one(filler);
        filled[bank]++;
      end
      filled[bank]++;
    end

    // reorder-buffer indexes from a multiple of 16, so bit 3 orders them
    while (rename.peek_rob() % 16 != 0) begin
      rn_load pad = rename.new_load(rename.peek_rob() % 2, 0, cycle);
      rename.release_load(pad);
    end
    foreach (items[i]) begin
      rn_uop u = rename.make_uop(2 * items[i].side + items[i].position / 2, 1 + items[i].port, items[i].lat, 1);
      u.src1_load = wake[uses[i]];
      send_one(u);
      uops.push_back(u);
    end
    wait_cycles(10);

    // wakeup loads in order
    for (int offset = lowest; offset <= highest; offset++) begin
      foreach (wake[w]) begin
        if (wake_offset[w] == offset) rename.release_load(wake[w]);
      end
      wait_cycles(1);
    end
    wait_cycles(24);
    drain();

    // each side against the rules
    for (int side = 0; side < 2; side++) begin
      merge_item_t own[$];
      int ready[$];
      int index[$];
      int issue[$];
      int bus[$];
      foreach (items[i]) begin
        if (items[i].side != side) continue;
        own.push_back(items[i]);
        ready.push_back(wake[uses[i]].presented_cycle + 2);
        index.push_back(i);
      end
      if (own.size() == 0) continue;
      merge_expect(own, ready, issue, bus);
      foreach (own[k]) begin
        rn_uop u = uops[index[k]];
        int seen = model.tag_bus_cycle(u.rob);
        if (!u.issued || u.issued_cycle != issue[k]) begin
          fail($sformatf("side %0d, uops oldest first%s: uop %0d (rob 0x%03h) issued in cycle %0d, expected %0d",
                         side, merge_text(own), k, u.rob, u.issued ? u.issued_cycle : -1, issue[k]));
        end else if (seen != bus[k]) begin
          fail($sformatf("side %0d, uops oldest first%s: uop %0d (rob 0x%03h) tag in bus cycle %0d, expected %0d",
                         side, merge_text(own), k, u.rob, seen, bus[k]));
        end
        if (bus[k] > issue[k]) fail($sformatf("bench: tag of uop %0d expected after cycle S+4", k));
        if (bus[k] > issue[k] - 4 + own[k].lat) merge_late++;
      end
    end
  endtask

  function automatic merge_item_t merge_item(int side, int position, int port, int lat, int offset);
    merge_item_t item;
    item.side = side;
    item.position = position;
    item.port = port;
    item.lat = lat;
    item.offset = offset;
    return item;
  endfunction

  // select cases of one side
  function automatic void merge_cases(int side, ref merge_item_t flat[$], ref int sizes[$]);
    int fill[3][3] = '{'{4, 4, 4}, '{4, 3, 2}, '{2, 3, 4}};
    for (int port = 0; port < SIDE_PORTS; port++) begin

      // age order between every two halves, also behind an earlier grant of longer latency
      for (int older = 0; older < 4; older++) begin
        for (int younger = 0; younger < 4; younger++) begin
          int third = 0;
          if (older == younger) continue;
          while (third == older || third == younger) third++;
          flat.push_back(merge_item(side, older, port, 1, 0));
          flat.push_back(merge_item(side, younger, port, 1, 0));
          sizes.push_back(2);
          flat.push_back(merge_item(side, third, port, 2, -1));
          flat.push_back(merge_item(side, older, port, 3, 0));
          flat.push_back(merge_item(side, younger, port, 1, 0));
          sizes.push_back(3);
        end
      end

      // oldest uop whose tag cycle an earlier grant owns, a second uop woken up to two cycles later
      for (int position = 0; position < 4; position++) begin
        int other = (position + 1 + port) % 4;
        int third = 0;
        while (third == position || third == other) third++;
        for (int lat = 1; lat <= 3; lat++) begin
          for (int after = 0; after <= 2; after++) begin
            for (int second = 1; second <= 4; second++) begin
              merge_item_t taker = merge_item(side, third, port, lat + 1, -1);
              merge_item_t oldest = merge_item(side, position, port, lat, 0);
              merge_item_t next = merge_item(side, other, port, second, after);
              bit next_slot = second == lat + 2 - after;
              if (after == 0 ? second == lat : !next_slot) continue;
              flat.push_back(taker);
              flat.push_back(oldest);
              flat.push_back(next);
              sizes.push_back(3);
              if (after == 0) continue;

              // no earlier grant, then the second uop older than the delayed one
              flat.push_back(oldest);
              flat.push_back(next);
              sizes.push_back(2);
              flat.push_back(taker);
              flat.push_back(next);
              flat.push_back(oldest);
              sizes.push_back(3);
            end
          end
        end
      end

      // latency-1 uop after three grants in a row, its tag as late as S+4 when they own its three cycles
      foreach (fill[f]) begin
        for (int k = 0; k < 3; k++) flat.push_back(merge_item(side, (k + port + f) % 4, port, fill[f][k], k - 3));
        flat.push_back(merge_item(side, (3 + port + f) % 4, port, 1, 0));
        sizes.push_back(4);
      end
    end
  endfunction

  // select and tag slot cases on both sides at once
  task automatic test_merge_cases();
    merge_item_t west[$];
    merge_item_t east[$];
    int west_sizes[$];
    int east_sizes[$];
    int west_at = 0;
    int east_at = 0;
    merge_cases(0, west, west_sizes);
    merge_cases(1, east, east_sizes);
    foreach (west_sizes[n]) begin
      merge_item_t both[$];
      for (int i = 0; i < west_sizes[n]; i++) both.push_back(west[west_at + i]);
      for (int i = 0; i < east_sizes[n]; i++) both.push_back(east[east_at + i]);
      west_at += west_sizes[n];
      east_at += east_sizes[n];
      merge_case(both);
    end
    $display("FIGURE merge_cases %0d", west_sizes.size());
    $display("FIGURE merge_late_tags %0d", merge_late);
    if (merge_late == 0) fail("bench: no select case delayed a tag");
  endtask

  // Oldest uop X against a stream of younger, longer-latency uops bound to one port. X is granted as soon as it is
  // nominated, and its tag is driven by cycle S+4.
  task automatic test_starve();
    int worst = 0;
    int late = 0;
    int cases[6][3] = '{'{1, 2, 0}, '{1, 2, 1}, '{1, 3, 0}, '{2, 4, 0}, '{1, 4, 1}, '{2, 3, 1}};
    start_run();
    for (int n = 0; n < 12; n++) begin
      int x_lat = cases[n % 6][0];
      int s_lat = cases[n % 6][1];
      int side = cases[n % 6][2];
      rn_load ld = rename.new_load(side, 1, cycle);
      rn_uop x = rename.make_uop(0, 1, x_lat, 1);
      int first;
      x.src1_load = ld;
      send_one(x);
      traffic_defaults();
      rename.bank_pct = '{100, 100, 0, 0};
      rename.fixed_class = 1;
      rename.lat_weight = '{0, 0, 0, 0};
      rename.lat_weight[s_lat - 1] = 1;
      rename.dst_pct = 100;
      rename.src_pct = 0;
      rename.load_pct = 0;
      wait_cycles(12 + n);
      rename.release_load(ld);
      wait_issued(x, 80);
      first = ld.presented_cycle + (side == 0 ? 6 : 7);
      expect_issue(x, first, $sformatf("oldest uop X (latency %0d) behind latency-%0d uops", x_lat, s_lat));
      wait_cycles(2);
      if (x.issued) begin
        int nominated = x.issued_cycle - 4;
        int bus = model.tag_bus_cycle(x.rob);
        if (bus < 0) fail($sformatf("tag of oldest uop X (rob 0x%03h) not placed", x.rob));
        else if (bus > nominated + 4) begin
          fail($sformatf("tag of oldest uop X (latency %0d) in bus cycle %0d, after S+4 = %0d", x_lat, bus,
                         nominated + 4));
        end else begin
          if (bus - nominated - x_lat > worst) worst = bus - nominated - x_lat;
          if (bus > nominated + x_lat) late++;
        end
      end
      drain();
    end
    $display("FIGURE starve_max_tag_delay %0d", worst);
    $display("FIGURE starve_late_tags %0d", late);
    if (late == 0) fail("bench: no stream delayed the tag of X");
    test_merge_cases();
    finish_run();
  endtask

  // flush in every pipeline cycle, tag reuse at F+3, repeated flushes at full rate
  task automatic test_flush();
    int flush_targets[4] = '{'h0C4, 'h0FC, 'h1EC, 'h054};
    start_run();

    // one young uop, flushed k cycles after its dispatch
    for (int lat = 1; lat <= 4; lat += 3) begin
      for (int k = 0; k <= 6; k++) begin
        rn_group g = new();
        rn_uop older = rename.make_uop(1, 1, 1, 1);
        rn_uop young = rename.make_uop(0, 2, lat, 1);
        rn_uop consumer = rename.make_uop(2, 0, 1, 1);
        consumer.src1_uop = young;
        g.items.push_back(older);
        g.items.push_back(young);
        g.items.push_back(consumer);
        if (k == 0) begin
          g.flush_valid = 1;
          g.flush_uop = older;
        end
        send(g);
        if (k > 0) begin
          wait_cycles(k - 1);
          flush_now(older);
        end
        wait_cycles(12);
        expect_issue(older, older.cycle + 6, "older uop across a flush");
        if (k == 6) expect_issue(young, young.cycle + 6, "uop issued in the flush cycle");
        else if (young.issued) fail($sformatf("uop flushed %0d cycles after dispatch issued", k));
        if (consumer.issued) fail("consumer of a flushed uop issued");
      end
    end

    // Delayed tag of a granted producer flushed before its bus cycle, on every port. The flush point is one or two
    // uops older than the producer, and the producer's index has bit 1 set, so that a stored index that loses a low
    // bit reads as not younger than the flush. The older uop is bound to another port, so the producer is granted
    // in cycle D+3 without contention.
    for (int side = 0; side < 2; side++) begin
      for (int cls = 1; cls <= 3; cls++) begin
        for (int lat = 2; lat <= 4; lat++) begin
          for (int k = 1; k < lat; k++) begin
            int gap = 1 + (cls + k) % 2;
            int want = 2 + (lat + k) % 2;
            int bank = 2 * side + (cls + lat) % 2;
            rn_group g = new();
            rn_uop older = rename.make_uop(bank ^ 1, 1 + cls % 3, 1, 1);
            rn_uop middle = rename.make_uop(bank ^ 2, 0, $urandom_range(1, 4), 1);
            rn_uop producer = rename.make_uop(bank, cls, lat, 1);
            rn_uop consumer = rename.make_uop(bank ^ 3, 0, 1, 1);
            consumer.src1_uop = producer;
            while ((rename.peek_rob() + gap) % 4 != want) begin
              rn_load pad = rename.new_load(side, 0, cycle);
              if (pad == null) wait_cycles(1);
              else rename.release_load(pad);
            end
            g.items.push_back(older);
            if (gap == 2) g.items.push_back(middle);
            g.items.push_back(producer);
            g.items.push_back(consumer);
            send(g);
            if (producer.rob[1:0] != want || producer.rob != ROB_W'(older.rob + gap)) fail("bench: producer not at its index");

            // the grant is in cycle D+3 and the bus cycle D+2+lat
            wait_cycles(k + 1);
            flush_now(older);
            if (rename.last_flush_cycle != producer.cycle + 2 + k) fail("bench: flush not in the producer's delay");
            wait_cycles(12);
            expect_issue(older, older.cycle + 6, "older uop across a flush of a delayed tag");
            if (producer.issued) fail($sformatf("latency-%0d producer flushed %0d cycles after its grant issued", lat, k - 1));
            if (consumer.issued) fail($sformatf("consumer of a latency-%0d producer flushed before its tag issued", lat));
          end
        end
      end
    end

    // Bus cycle of a removed tag, free for a grant after the flush and still owned for a grant in the flush cycle.
    // The young uop is granted in D+3 and the older one in D+5 on the same port, with the bus cycle that the older
    // one's latency names owned by the young one's tag. The flush is in D+4 or D+5.
    for (int side = 0; side < 2; side++) begin
      for (int cls = 1; cls <= 3; cls++) begin
        for (int lat = 1; lat <= 2; lat++) begin
          for (int late = 0; late < 2; late++) begin
            rn_load ld = rename.new_load(side, 1, cycle);
            rn_uop older = rename.make_uop(2 * side, cls, lat, 1);
            rn_uop young = rename.make_uop(2 * side + 1, cls, lat + 2, 1);
            rn_group g = new();
            int bus;
            older.src1_load = ld;
            g.items = '{older, young};
            send(g);
            wait_cycles(1);
            rename.release_load(ld);
            wait_cycles(2 + late);
            flush_now(older);
            wait_cycles(12);
            if (ld.presented_cycle != g.cycle + 2 || rename.last_flush_cycle != g.cycle + 4 + late) begin
              fail("bench: load or flush not in its cycle");
            end
            expect_issue(older, g.cycle + 8, "older uop granted after a flush");
            if (young.issued) fail($sformatf("latency-%0d uop flushed after its grant issued", lat + 2));
            bus = model.tag_bus_cycle(older.rob);
            if (bus != g.cycle + 4 + lat + late) begin
              string when = late ? "in the cycle of" : "the cycle after";
              fail($sformatf("latency-%0d uop granted %s the flush of its bus cycle owner: tag in cycle %0d, expected %0d",
                             lat, when, bus, g.cycle + 4 + lat + late));
            end
          end
        end
      end
    end

    // flushed while waiting in the entry array
    begin
      rn_load ld = rename.new_load(1, 1, cycle);
      rn_uop older = rename.make_uop(3, 0, 2, 1);
      rn_uop young = rename.make_uop(2, 0, 3, 1);
      rn_group g = new();
      older.src1_load = ld;
      young.src1_load = ld;
      g.items.push_back(older);
      g.items.push_back(young);
      send(g);
      wait_cycles(10);
      flush_now(older);
      rename.release_load(ld);
      wait_cycles(12);
      if (young.issued) fail("waiting uop issued after its flush");
    end

    // tags of squashed producers reused by new-path uops at F+3
    for (int lat = 1; lat <= 4; lat++) begin
      for (int due = 0; due < 2; due++) begin
        rn_group g = new();
        rn_group renewed = new();
        rn_uop older = rename.make_uop(1, 2, 1, 1);
        rn_uop wrong = rename.make_uop(0, 1, lat, 1);
        rn_uop wrong_consumer = rename.make_uop(2, 2, 1, 1);
        rn_uop producer = rename.make_uop($urandom_range(1), 3, 1, 1);
        rn_uop consumer = rename.make_uop(producer.bank ^ $urandom_range(1, 3), 0, 1, 1);
        wrong_consumer.src1_uop = wrong;
        consumer.src1_uop = producer;
        g.items.push_back(older);
        g.items.push_back(wrong);
        g.items.push_back(wrong_consumer);
        send(g);
        wait_cycles(1 + lat - due);
        flush_now(older);
        wait_cycles(2);
        renewed.items.push_back(producer);
        renewed.items.push_back(consumer);
        send(renewed);
        if (renewed.cycle != rename.last_flush_cycle + 3) fail("bench: new path not dispatched at F+3");
        if (producer.dst != wrong.dst) fail("bench: squashed tag not reused at F+3");
        wait_issued(consumer, 30);
        expect_issue(producer, producer.cycle + 6, "new-path producer on a reused tag");
        expect_issue(consumer, producer.issued_cycle + 1 + (consumer.bank / 2 == producer.bank / 2 ? 1 : 2),
                     "new-path dependent on a reused tag");
        wait_cycles(4);
      end
    end

    // flushes in consecutive cycles
    for (int n = 0; n < 6; n++) begin
      rn_uop a = rename.make_uop(0, 0, 1, 1);
      rn_uop b = rename.make_uop(1, 0, 2, 1);
      rn_uop c = rename.make_uop(2, 0, 3, 1);
      rn_uop d = rename.make_uop(3, 0, 4, 1);
      rn_group g = new();
      g.items = '{a, b, c, d};
      send(g);
      wait_cycles(n);
      flush_now(n % 2 ? b : c);
      flush_now(n % 2 ? c : a);
      wait_cycles(10);
    end

    // flush points whose bit 4 splits the waiting uops, two of them across the wrap bit
    foreach (flush_targets[n]) begin
      rn_load ld;
      rn_uop flush_point;
      while (rename.peek_rob() != ROB_W'(flush_targets[n] - 20)) begin
        rn_load pad = rename.new_load(rename.peek_rob() % 2, 0, cycle);
        if (pad == null) begin
          wait_cycles(1);
          continue;
        end
        rename.release_load(pad);
        if (rename.peek_rob() % 16 == 0) wait_cycles(8);
      end
      ld = rename.new_load(0, 1, cycle);
      for (int i = 0; i < 10; i++) begin
        rn_group g = new();
        for (int b = 0; b < BANKS; b++) begin
          rn_uop u = rename.make_uop(b, $urandom_range(3), $urandom_range(1, 4), 1);
          u.src1_load = ld;
          g.items.push_back(u);
          if (i * BANKS + b == 19) flush_point = u;
        end
        send(g);
      end
      if (flush_point.rob != ROB_W'(flush_targets[n])) fail("bench: flush point not at its reorder-buffer index");
      flush_now(flush_point);
      wait_cycles(2);
      rename.release_load(ld);
      drain();
    end

    // Every entry of every bank on both sides of a flush point whose bit 4 decides the order. A fill puts 128 uops
    // in consecutive indices behind one held load, lane b to bank b, so 16 consecutive indices hold four uops of
    // each bank. Flushes at T, T-16 and so on down to T-112, with bit 4 of T set, keep and then remove every other
    // window of 16 indices, and the second fill moves the windows by 16.
    for (int fill = 0; fill < 2; fill++) begin
      rn_load ld;
      rn_uop filled[$];
      int top;
      while (rename.peek_rob() % 32 != (fill == 0 ? 31 : 15)) begin
        rn_load pad = rename.new_load(rename.peek_rob() % 2, 0, cycle);
        if (pad == null) begin
          wait_cycles(1);
          continue;
        end
        rename.release_load(pad);
        if (rename.peek_rob() % 16 == 0) wait_cycles(8);
      end
      ld = rename.new_load(0, 1, cycle);
      for (int i = 0; i < ENTRIES; i++) begin
        rn_group g = new();
        for (int b = 0; b < BANKS; b++) begin
          rn_uop u = rename.make_uop(b, $urandom_range(3), $urandom_range(1, 4), 1);
          u.src1_load = ld;
          g.items.push_back(u);
          filled.push_back(u);
        end
        send(g);
      end
      foreach (filled[i]) begin
        if (filled[i].rob != ROB_W'(ld.rob + 1 + i)) fail("bench: fill not in consecutive indices");
      end
      wait_cycles(4);
      top = ld.rob + (fill == 0 ? 128 : 112);
      for (int n = 0; n < 8; n++) begin
        rn_group g = new();
        g.flush_valid = 1;
        g.flush_rob = ROB_W'(top - 16 * n);
        send(g);
        wait_cycles(8);
      end
      rename.release_load(ld);
      drain();
      foreach (filled[i]) begin
        bit kept = fill == 0 && i < 16;
        if (filled[i].issued != kept) begin
          fail($sformatf("rob 0x%03h in bank %0d %s after the flushes of fill %0d", filled[i].rob, filled[i].bank,
                         kept ? "not issued" : "issued", fill));
        end
      end
    end

    // repeated flushes at full rate
    traffic_defaults();
    rename.flush_permille = 30;
    rename.flush_burst_pct = 30;
    rename.load_pct = 15;
    rename.busy_pct = 30;
    wait_cycles(4000);
    $display("FIGURE flushes %0d", rename.flushes);
    finish_run();
  endtask

  // each reset alone in traffic, both together, and a disabled bank across a core reset
  task automatic test_reset();
    bit [31:0] rdata;
    start_run();
    traffic_defaults();
    rename.flush_permille = 10;
    rename.load_pct = 10;

    // core reset alone, with register reads while it is low
    for (int n = 0; n < 3; n++) begin
      wait_cycles($urandom_range(100, 300));
      fork
        core_reset();
        begin
          wait_cycles(20);
          apb_read(n == 1 ? ADDR_STATUS : ADDR_OCCUPANCY, rdata);
          apb_read(ADDR_BANK_EN, rdata);
        end
      join
      wait_cycles(12);
      for (int b = 0; b < BANKS; b++) begin
        if (rename.first_lane_cycle[b] != rename.first_credit_cycle[b] + 1) begin
          fail($sformatf("bank %0d: first credit in cycle %0d, first lane accepted in cycle %0d", b,
                         rename.first_credit_cycle[b], rename.first_lane_cycle[b]));
        end
      end
      expect_read(ADDR_STATUS, 0);
    end

    // disabled bank across a core reset
    apb_write(ADDR_BANK_EN, 32'hB);
    wait_cycles(60);
    core_reset();
    wait_cycles(30);
    if (rename.credits[2] != 0) fail($sformatf("disabled bank 2 returned %0d credits after reset", rename.credits[2]));
    apb_write(ADDR_BANK_EN, 32'hF);
    wait_cycles(20);
    if (rename.first_credit_cycle[2] < 0) fail("bank 2 returned no credits when enabled after reset");

    // apb reset alone, with a disabled bank holding credits
    for (int n = 0; n < 2; n++) begin
      apb_write(ADDR_BANK_EN, n ? 32'h6 : 32'hD);
      wait_cycles($urandom_range(40, 120));
      apb_reset();
      expect_first_access(n);
      expect_read(ADDR_BANK_EN, 32'hF);
      wait_cycles(30);
    end

    // both resets at their minimum length, from a random state
    for (int n = 0; n < 3; n++) begin
      traffic_random();
      apb_background_on = 1;
      apb_background_writes = 1;
      fork
        apb_background();
      join_none
      wait_cycles($urandom_range(80, 400));
      apb_background_on = 0;
      wait (!apb_lock);
      fork
        core_reset();
        begin
          #($urandom_range(0, 20) * 1.0);
          apb_reset();
          expect_first_access(n);
        end
      join
      wait_cycles(8);
      expect_read(ADDR_STATUS, 0);
    end
    traffic_defaults();
    wait_cycles(200);
    finish_run();
  endtask

  // the access in the first pclk cycle after presetn rises
  task automatic expect_first_access(int n);
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    case (n % 3)
      0: begin
        apb_access(0, ADDR_ID, 0, 1, rdata, error, abandoned);
        if (abandoned || error || rdata !== ID_WORD) fail($sformatf("first access after presetn reads ID 0x%08h", rdata));
      end
      1: begin
        apb_access(0, ADDR_BANK_EN, 0, 1, rdata, error, abandoned);
        if (abandoned || error || rdata !== 32'hF) fail($sformatf("first access after presetn reads BANK_EN 0x%08h", rdata));
      end
      default: begin
        apb_access(0, ADDR_STATUS, 0, 1, rdata, error, abandoned);
        if (abandoned) fail("first access after presetn abandoned");
      end
    endcase
  endtask

  // each reset asserted in each pclk cycle of a transfer to a core-domain register
  task automatic test_reset_apb();
    bit [31:0] rdata;
    int length = 12;
    start_run();
    traffic_defaults();
    rename.load_pct = 10;
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < length; k++) begin
        bit [7:0] addr = k % 2 ? ADDR_STATUS : ADDR_OCCUPANCY;
        bit write = k % 4 == 3;
        bit error;
        bit abandoned;
        wait_cycles($urandom_range(30, 90));
        fork
          apb_access(write, addr, write ? 32'h3 : 0, 0, rdata, error, abandoned);
          begin
            @(posedge pclk);
            repeat (k) @(posedge pclk);
            if (which == 0) core_reset();
            else apb_reset();
          end
        join
        if (which == 1) expect_first_access(k);
        wait_cycles(20);
        if (addr == ADDR_STATUS) expect_read(addr, 0);
        else apb_read(addr, rdata);
      end
    end
    finish_run();
  endtask

  // protocol errors at a full bank, STATUS over apb
  task automatic test_errors();
    rn_load ld;
    bit [31:0] rdata;
    start_run();
    ld = rename.new_load(0, 1, cycle);

    // 28 uops waiting in bank 0
    for (int i = 0; i < 28; i++) begin
      rn_uop u = rename.make_uop(0, $urandom_range(3), $urandom_range(1, 4), 1);
      u.src1_load = ld;
      send_one(u);
    end
    wait_cycles(10);
    expect_read(ADDR_STATUS, 0);
    expect_read(ADDR_OCCUPANCY, 28);

    // bank conflict alone
    send(error_group(2, 1, ld));
    wait_cycles(12);
    expect_read(ADDR_STATUS, 2);
    apb_write(ADDR_STATUS, 0);
    expect_read(ADDR_STATUS, 2);
    apb_write(ADDR_STATUS, 2);
    expect_read(ADDR_STATUS, 0);

    // both in one cycle: one accepted, two conflicts, one without a credit
    send(error_group(4, 3, ld));
    wait_cycles(12);
    expect_read(ADDR_STATUS, 3);
    apb_write(ADDR_STATUS, 1);
    expect_read(ADDR_STATUS, 2);
    apb_write(ADDR_STATUS, 2);
    expect_read(ADDR_STATUS, 0);

    // fill the bank, then lanes without a credit
    while (rename.credits[0] > 0) begin
      rn_uop u = rename.make_uop(0, 0, 1, 1);
      u.src1_load = ld;
      send_one(u);
    end
    wait_cycles(10);
    expect_read(ADDR_OCCUPANCY, 32);
    send(error_group(1, 1, ld));
    send(error_group(2, 2, ld));
    wait_cycles(12);
    expect_read(ADDR_STATUS, 1);
    expect_read(ADDR_OCCUPANCY, 32);
    if (model.account[0].credits != 0) fail("credits changed by lanes without a credit");
    apb_write(ADDR_STATUS, 3);
    expect_read(ADDR_STATUS, 0);
    clear_sweep();

    // the same at a full bank with traffic on the other banks
    traffic_defaults();
    rename.bank_pct = '{0, 100, 100, 100};
    wait_cycles(50);
    send(error_group(3, 3, ld));
    wait_cycles(12);
    expect_read(ADDR_STATUS, 1);
    apb_write(ADDR_STATUS, 1);
    rename.release_load(ld);
    wait_cycles(60);
    expect_read(ADDR_STATUS, 0);

    // a clear, then a new error before the next access, with the write on either handshake phase
    rename.bank_pct = '{0, 0, 0, 0};
    wait_cycles(20);
    for (int n = 0; n < 4; n++) begin
      if (n % 2) apb_read(ADDR_OCCUPANCY, rdata);
      apb_write(ADDR_STATUS, 3);
      wait_cycles(4);
      send(error_group(2, 1, null));
      wait_cycles(12);
      expect_read(ADDR_STATUS, 2);
      apb_write(ADDR_STATUS, 2);
      expect_read(ADDR_STATUS, 0);
    end

    // later lanes to one bank with few credits
    drain();
    for (int b = 0; b < BANKS; b++) lane_rules(b);
    finish_run(0);
  endtask

  // A lane without a credit to the full bank 0 sets STATUS.CREDIT in a cycle swept across the end of a clear. The
  // clear acts before apb_pready rises, so a bit set at the end of that cycle or later must read back. The sweep
  // is followed by steps aimed at the cycle of apb_pready, since the handshake length moves with the clock phase.
  // The read starts back to back with the write in every other step.
  task automatic clear_sweep();
    int landed = 0;
    int aim = 0;
    int shifts[3] = '{0, -1, 1};
    for (int step = 0; step < 60 && (step < 21 || landed < 4); step++) begin
      int n = step < 21 ? 24 + step : aim + shifts[step % 3];
      rn_group g = error_group(1, 1, null);
      bit [31:0] rdata;
      bit error;
      bit abandoned;
      int after;
      fork
        apb_write(ADDR_STATUS, 32'h1);
        begin
          @(posedge pclk);
          wait_cycles(n);
          send(g);
        end
      join
      after = g.cycle + 1 - apb_ready_cycle;
      aim = n - after;
      if (after == 0) landed++;
      apb_access(0, ADDR_STATUS, 0, step % 2, rdata, error, abandoned);
      if (after >= 0 && !rdata[0]) begin
        fail($sformatf("STATUS.CREDIT set %0d cycles after the clear completed reads 0x%0h", after, rdata));
      end
      apb_write(ADDR_STATUS, 32'h1);
      expect_read(ADDR_STATUS, 0);
    end
    $display("FIGURE status_clear_landed %0d", landed);
    if (landed == 0) fail("bench: no error set in the cycle in which a clear completed");
  endtask

  // Four lanes to the bank with three and then two credits, then three lanes with one credit, lane 3 always the
  // last to name it. The lanes to the bank wait on a held load, so the bank fills up.
  task automatic lane_rules(int bank);
    bit [3:0] masks[3] = '{4'b1111, 4'b1111, 4'b1101};
    bit [31:0] expected[3] = '{3, 3, 1};
    rn_load ld = rename.new_load(bank / 2, 1, cycle);
    while (rename.credits[bank] > 3) begin
      rn_uop u = rename.make_uop(bank, $urandom_range(3), $urandom_range(1, 4), 0);
      u.src1_load = ld;
      send_one(u);
    end
    wait_cycles(8);
    foreach (masks[n]) begin
      if (rename.credits[bank] != 3 - n) begin
        fail($sformatf("bench: rename holds %0d credits for bank %0d", rename.credits[bank], bank));
      end
      send(lane_group(bank, masks[n], ld));
      wait_cycles(12);
      expect_read(ADDR_STATUS, expected[n]);
      apb_write(ADDR_STATUS, 3);
      expect_read(ADDR_STATUS, 0);
      if (rename.credits[bank] != 2 - n) begin
        fail($sformatf("bank %0d: rename holds %0d credits after lanes 0x%0h, expected %0d", bank, rename.credits[bank],
                       masks[n], 2 - n));
      end
    end
    expect_read(ADDR_OCCUPANCY, 32'(ENTRIES) << (8 * bank));
    rename.release_load(ld);
    drain();
  endtask

  // lanes in mask name the bank and wait on ld, the others go to its neighbour
  function automatic rn_group lane_group(int bank, bit [3:0] mask, rn_load ld);
    rn_group g = new();
    int named = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      rn_uop u;
      if (mask[lane]) begin
        u = rename.make_uop(bank, $urandom_range(3), $urandom_range(1, 4), 0);
        u.src2_load = ld;
        u.without_credit = named > 0;
        named++;
      end else begin
        u = rename.make_uop(bank ^ 1, $urandom_range(3), $urandom_range(1, 4), 1);
      end
      g.items.push_back(u);
    end
    return g;
  endfunction

  // lanes to bank 0 in one cycle; the first ones use credits, the rest are sent without one
  function automatic rn_group error_group(int lanes, int without, rn_load ld);
    rn_group g = new();
    for (int i = 0; i < lanes; i++) begin
      rn_uop u = rename.make_uop(0, $urandom_range(3), $urandom_range(1, 4), $urandom_range(1));
      u.src2_load = ld;
      u.without_credit = i >= lanes - without;
      g.items.push_back(u);
    end
    return g;
  endfunction

  // bank disable and enable with credits outstanding
  task automatic test_enable();
    bit [31:0] rdata;
    rn_load ld;
    start_run();
    traffic_defaults();

    // bank 0 disabled in traffic, drains, all its credits withheld
    wait_cycles(150);
    apb_write(ADDR_BANK_EN, 32'hE);
    wait_cycles(150);
    if (rename.credits[0] != 0) fail($sformatf("rename holds %0d credits of disabled bank 0", rename.credits[0]));
    apb_read(ADDR_OCCUPANCY, rdata);
    if (rdata[5:0] != 0) fail($sformatf("disabled bank 0 holds %0d entries", rdata[5:0]));
    wait_cycles(40);
    apb_write(ADDR_BANK_EN, 32'hF);
    wait_cycles(30);

    // disabled while holding uops that cannot issue, enabled again before they do
    ld = rename.new_load(1, 1, cycle);
    for (int i = 0; i < 6; i++) begin
      rn_group g = new();
      rn_uop a = rename.make_uop(1, 0, $urandom_range(1, 4), 1);
      rn_uop b = rename.make_uop(3, 0, $urandom_range(1, 4), 1);
      a.src1_load = ld;
      b.src2_load = ld;
      g.items = '{a, b};
      send(g);
    end
    apb_write(ADDR_BANK_EN, 32'h5);
    wait_cycles(100);
    apb_write(ADDR_BANK_EN, 32'hF);
    wait_cycles(20);
    rename.release_load(ld);
    wait_cycles(100);

    // every bank disabled, the whole queue empties and stops
    apb_write(ADDR_BANK_EN, 32'h0);
    wait_cycles(200);
    for (int b = 0; b < BANKS; b++) begin
      if (rename.credits[b] != 0) fail($sformatf("rename holds %0d credits of disabled bank %0d", rename.credits[b], b));
    end
    if (model.pending.size() != 0) fail("disabled banks did not drain");
    expect_read(ADDR_OCCUPANCY, 0);
    apb_write(ADDR_BANK_EN, 32'hF);
    wait_cycles(100);

    // enables written at random with traffic
    apb_background_on = 1;
    apb_background_writes = 1;
    fork
      apb_background();
    join_none
    wait_cycles(2500);
    finish_run();
  endtask

  // register map
  task automatic test_apb();
    bit [31:0] rdata;
    rn_load loads[2];
    int counts[BANKS] = '{5, 11, 17, 31};
    start_run();
    expect_read(ADDR_ID, ID_WORD);
    apb_write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_WORD);
    expect_read(ADDR_BANK_EN, 32'hF);
    apb_write(ADDR_BANK_EN, 32'h5);
    expect_read(ADDR_BANK_EN, 32'h5);
    apb_write(ADDR_BANK_EN, 32'hFFFF_FFF0);
    expect_read(ADDR_BANK_EN, 32'h0);
    apb_write(ADDR_BANK_EN, 32'hF);
    wait_cycles(20);
    expect_read(ADDR_STATUS, 0);
    expect_read(ADDR_OCCUPANCY, 0);

    // known contents
    foreach (loads[s]) loads[s] = rename.new_load(s, 1, cycle);
    for (int i = 0; i < 31; i++) begin
      rn_group g = new();
      for (int b = 0; b < BANKS; b++) begin
        if (i < counts[b]) begin
          rn_uop u = rename.make_uop(b, $urandom_range(3), $urandom_range(1, 4), 1);
          u.src1_load = loads[b / 2];
          g.items.push_back(u);
        end
      end
      send(g);
    end
    wait_cycles(10);
    expect_read(ADDR_OCCUPANCY, {2'b0, 6'(counts[3]), 2'b0, 6'(counts[2]), 2'b0, 6'(counts[1]), 2'b0, 6'(counts[0])});
    apb_write(ADDR_OCCUPANCY, 32'h0);
    expect_read(ADDR_OCCUPANCY, {2'b0, 6'(counts[3]), 2'b0, 6'(counts[2]), 2'b0, 6'(counts[1]), 2'b0, 6'(counts[0])});

    // back to back, each setup phase in the cycle after the previous access completes
    for (int n = 0; n < 8; n++) begin
      bit write = n % 4 == 3;
      bit [7:0] addr = n % 2 ? ADDR_STATUS : ADDR_OCCUPANCY;
      bit [31:0] expected = 0;
      bit error;
      bit abandoned;
      if (addr == ADDR_OCCUPANCY) begin
        expected = {2'b0, 6'(counts[3]), 2'b0, 6'(counts[2]), 2'b0, 6'(counts[1]), 2'b0, 6'(counts[0])};
      end
      apb_access(write, addr, 32'h3, 1, rdata, error, abandoned);
      if (error || abandoned || (!write && rdata !== expected)) begin
        fail($sformatf("back-to-back %s of 0x%02h: pslverr %b, 0x%08h", write ? "write" : "read", addr, error, rdata));
      end
    end

    // unmapped addresses
    for (int a = 16; a < 256; a += 4) begin
      apb_read(8'(a), rdata);
      if (a % 32 == 16) apb_write(8'(a), 32'hFFFF_FFFF);
    end
    expect_read(ADDR_BANK_EN, 32'hF);
    expect_read(ADDR_STATUS, 0);

    // core reset: core-domain registers fail, apb-domain ones work
    fork
      core_reset(RESET_CYCLES * 8, 0);
      begin
        wait_cycles(45);
        expect_read(ADDR_ID, ID_WORD);
        apb_read(ADDR_STATUS, rdata);
        apb_read(ADDR_OCCUPANCY, rdata);
        apb_write(ADDR_STATUS, 32'h3);
        apb_write(ADDR_BANK_EN, 32'h7);
        expect_read(ADDR_BANK_EN, 32'h7);
      end
    join
    wait_cycles(30);
    if (rename.credits[3] != 0) fail("bank 3 disabled during core reset returned credits");
    apb_write(ADDR_BANK_EN, 32'hF);
    wait_cycles(20);
    expect_read(ADDR_OCCUPANCY, 0);

    // core reset while an access waits for the core, then accesses in the same reset and after it
    for (int n = 0; n < 2; n++) begin
      bit error;
      bit abandoned;
      fork
        core_reset(RESET_CYCLES * 8, 0);
        begin
          apb_access(n, n ? ADDR_STATUS : ADDR_OCCUPANCY, 0, 0, rdata, error, abandoned);
          if (!error || rdata !== 0) fail($sformatf("access waiting at a core reset completes with pslverr %b, 0x%08h", error, rdata));
          expect_read(ADDR_ID, ID_WORD);
          expect_read(ADDR_BANK_EN, 32'hF);
          apb_access(0, ADDR_OCCUPANCY, 0, 0, rdata, error, abandoned);
          if (!error) fail("OCCUPANCY read in core reset after an abandoned handshake completes without pslverr");
        end
      join
      while (core_reset_view($realtime) != 0) wait_cycles(1);
      expect_read(ADDR_STATUS, 0);
      expect_read(ADDR_OCCUPANCY, 0);
      wait_cycles(20);
    end

    // apb reset with the bench requesting a transfer throughout
    fork
      apb_reset(8);
      begin
        @(negedge presetn);
        #1;
        apb_psel = 1;
        apb_penable = 0;
        apb_paddr = ADDR_ID;
        @(posedge pclk);
        #1;
        apb_penable = 1;
      end
    join
    apb_psel = 0;
    apb_penable = 0;
    expect_first_access(0);
    apb_reset();
    expect_first_access(2);
    $display("FIGURE apb_max_wait %0d", apb_max_waits);
    traffic_defaults();
    apb_background_on = 1;
    fork
      apb_background();
    join_none
    wait_cycles(300);
    finish_run();
  endtask

  // Four independent uops a cycle, one per bank, from the cycle after the reset credits appear. The warm-up covers
  // the queue filling up when issue falls behind. +mix selects the latencies, +lanes=random puts banks in random lanes.
  task automatic test_sustained();
    int warm_up = 2000;
    int window = 16000;
    string mix = "long";
    string lanes = "fixed";
    int first_credit = 0;
    int start;
    longint issued_start;
    longint offered_start;
    int queue_start;
    real rate;
    void'($value$plusargs("mix=%s", mix));
    void'($value$plusargs("lanes=%s", lanes));
    traffic_defaults();
    rename.class0_pct = 100;
    rename.dst_pct = 100;
    rename.src_pct = 0;
    rename.load_pct = 0;
    rename.lane_per_bank = lanes != "random";
    case (mix)
      "long": rename.lat_weight = '{0, 1, 0, 1};
      "weighted": rename.lat_weight = '{4, 2, 2, 2};
      "even": rename.lat_weight = '{1, 1, 1, 1};
      default: fail($sformatf("bench: unknown mix %s", mix));
    endcase
    start_run();
    foreach (rename.first_credit_cycle[b]) begin
      if (rename.first_credit_cycle[b] > first_credit) first_credit = rename.first_credit_cycle[b];
      if (rename.first_lane_cycle[b] != rename.first_credit_cycle[b] + 1) fail("bench: first lane not after the credits");
    end
    while (cycle < first_credit + warm_up) wait_cycles(1);

    // measured window
    start = cycle;
    issued_start = model.issued_total;
    offered_start = rename.lanes_offered;
    queue_start = model.pending.size();
    wait_cycles(window);
    rate = real'(model.issued_total - issued_start) / window;
    $display("FIGURE sustained_rate %0.4f", rate);
    $display("FIGURE sustained_offer_rate %0.4f", real'(rename.lanes_offered - offered_start) / window);
    $display("FIGURE sustained_queue %0d", queue_start);
    $display("FIGURE sustained_window %0d", window);
    if (rename.held_back != 0) fail($sformatf("bench: rename held back lanes in %0d cycles", rename.held_back));
    if (rename.tags_short != 0) fail($sformatf("bench: %0d lanes sent without a free tag", rename.tags_short));
    if (rate < 3.96) begin
      fail($sformatf("sustained issue rate %0.4f over cycles %0d to %0d, below 3.96 for four a cycle", rate, start,
                     cycle - 1), 1);
    end
    finish_run();
  endtask

  // everything at random
  task automatic test_random();
    start_run();
    apb_background_on = 1;
    apb_background_writes = 1;
    fork
      apb_background();
    join_none
    for (int phase = 0; phase < 12; phase++) begin
      traffic_random();
      wait_cycles($urandom_range(200, 500));
      if ($urandom_range(3) == 0) begin
        rename.random_on = 0;
        wait_cycles($urandom_range(5, 40));
      end
    end
    finish_run();
  endtask

  // watchdog
  initial begin
    real limit_us = 60.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in cycle %0d", limit_us, cycle);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    void'($urandom(seed));
    pclk_offset = 3.37 + 0.713 * (seed % 7);
    model = new();
    rename = new();
    $display("run %s seed %0d clk %0.3f ns pclk offset %0.3f ns", test_name, seed, period_ns, pclk_offset);

    // tests joined by + run one after another, each from both resets
    tests = split_names(test_name);
    foreach (tests[i]) begin
      test_name = tests[i];
      case (test_name)
        "workload": test_workload();
        "sustained": test_sustained();
        "peak": test_peak();
        "latency": test_latency();
        "age": test_age();
        "halves": test_halves();
        "duplicate": test_duplicate();
        "starve": test_starve();
        "flush": test_flush();
        "reset": test_reset();
        "reset_apb": test_reset_apb();
        "errors": test_errors();
        "enable": test_enable();
        "apb": test_apb();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE uops %0d", model.issued_total);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  end

  function automatic name_list_t split_names(string text);
    name_list_t names;
    int from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "+") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
    return names;
  endfunction

endmodule
