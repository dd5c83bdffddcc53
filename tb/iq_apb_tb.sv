module iq_apb_tb;

  import iq_pkg::*;

  localparam realtime CLOCK_PERIOD = 1.176;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam longint CLOCK_PERIOD_PS = 1176;
  localparam int RESET_CYCLES = 36;
  localparam int PRESET_CYCLES = 4;
  localparam int HANDSHAKE_CYCLES = 10;
  localparam int SYNC_CYCLES = 3;
  localparam int HANG_CYCLES = 40;
  localparam int CASE_CYCLES = 66;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_OCCUPANCY = 8'h0C;

  // sweep
  localparam int RACE_PHASES = 12;
  localparam int RACE_OFFSETS = 7;
  localparam int WINDOW_PHASES = 4;
  localparam int WINDOW_OFFSETS = 21;
  localparam int CONFIGS = 5;

  // occupancy values per bank, bank 0 in the low byte
  localparam logic [31:0] FIRST_OCCUPANCY = 32'h0411_0411;
  localparam logic [31:0] SECOND_OCCUPANCY = 32'h0820_0820;
  localparam logic [31:0] THIRD_OCCUPANCY = 32'h0305_0709;
  localparam logic [31:0] FOURTH_OCCUPANCY = 32'h0A0B_0C0D;

  // design ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [APB_ADDR_W-1:0] apb_paddr = 0;
  logic [BANKS-1:0] write_data = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [BANKS-1:0][CREDIT_W-1:0] occupancy = 0;
  logic error_credit = 0;
  logic error_conflict = 0;
  logic [BANKS-1:0] bank_enable;

  iq_apb dut (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .write_data     (write_data),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .occupancy      (occupancy),
    .error_credit   (error_credit),
    .error_conflict (error_conflict),
    .bank_enable    (bank_enable)
  );

  // clocks
  // clk edges fall on odd picoseconds after the first alignment and pclk edges on multiples of 4 ps, so the
  // two never share a time step and no result depends on the simulator's event order
  realtime clock_stretch = 0.001;
  realtime last_clock_rise = 0;

  initial begin
    forever begin
      #(CLOCK_PERIOD / 2.0 + clock_stretch);
      clock_stretch = 0;
      clk = 1;
      last_clock_rise = $realtime;
      #(CLOCK_PERIOD / 2.0);
      clk = 0;
    end
  end

  initial begin
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  function automatic realtime edge_time(int edge_index);
    return PCLK_PERIOD / 2.0 + edge_index * PCLK_PERIOD;
  endfunction

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  task automatic at_edge(int edge_index);
    if (edge_time(edge_index) > $realtime) #(edge_time(edge_index) - $realtime);
  endtask

  // reset synchronizers as in the block
  logic core_reset_stage;
  logic apb_reset_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stage <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_reset_stage <= 1'b1;
      core_rst_n <= core_reset_stage;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_reset_stage <= 1'b0;
      apb_rst_n <= 1'b0;
    end else begin
      apb_reset_stage <= 1'b1;
      apb_rst_n <= apb_reset_stage;
    end
  end

  realtime core_rise_time = 0;

  always @(posedge core_rst_n) core_rise_time = $realtime;

  // late copies on the two clk to pclk crossings
  // each copy replaces the input of its synchronizer alone and models a wire delay within the 1.176 ns
  // max-delay constraint between the clocks
  realtime state_delay = 0;
  realtime acknowledge_delay = 0;
  logic core_reset_late;
  logic acknowledge_late;

  // the copies use blocking delays, because Verilator lags a forced value that follows a nonblocking delayed
  // copy by one change. Each source holds for more than 3 ns, longer than any delay here.
  always @(core_rst_n) core_reset_late = #(state_delay) core_rst_n;
  always @(dut.acknowledge) acknowledge_late = #(acknowledge_delay) dut.acknowledge;

  initial begin
    force dut.u_core_state.d = core_reset_late;
    force dut.u_acknowledge.d = acknowledge_late;
  end

  int bench_errors = 0;
  bit checking = 0;

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("bench error at %0.3f ns: %s", $realtime, text);
  endfunction

  // the forces reach the synchronizers alone
  // a forced port keeps its connection in Verilator 5.032, and these checks report that as bench errors
  always @(negedge core_rst_n) begin
    #(0.2);
    if (dut.core_rst_n !== 1'b0) bench_error("forced core reset copy reaches the core side");
    if (state_delay > 0.2 && dut.u_core_state.d !== 1'b1) bench_error("core reset copy not delayed");
  end

  always @(dut.acknowledge) begin
    #(0.2);
    if (acknowledge_delay > 0.2 && dut.u_acknowledge.d === dut.acknowledge) bench_error("acknowledge copy not delayed");
  end

  // the synchronizers must sample the copies
  always @(posedge pclk) begin
    automatic logic state_sampled = core_reset_late;
    automatic logic acknowledge_sampled = apb_rst_n ? acknowledge_late : 1'b0;
    #0.001;
    if (checking && dut.u_core_state.stage !== state_sampled) bench_error("core reset copy not sampled");
    if (checking && dut.u_acknowledge.stage !== acknowledge_sampled) bench_error("acknowledge copy not sampled");
  end

  // core side: registered error pulses and bank occupancy counts, cleared by the bank reset stage
  logic bank_reset_n = 0;
  logic [BANKS-1:0][CREDIT_W-1:0] target = 0;
  bit credit_pending = 0;
  bit conflict_pending = 0;
  logic [1:0] status_model = 0;

  typedef struct {
    realtime    at;
    logic [31:0] occupancy_word;
    logic [1:0] status;
  } sample_t;

  sample_t samples [$];

  function automatic logic [31:0] occupancy_word(logic [BANKS-1:0][CREDIT_W-1:0] counts);
    logic [31:0] word = 0;
    for (int b = 0; b < BANKS; b++) word[b*8 +: CREDIT_W] = counts[b];
    return word;
  endfunction

  task automatic set_target(logic [31:0] word);
    for (int b = 0; b < BANKS; b++) target[b] = word[b*8 +: CREDIT_W];
  endtask

  // each sample holds what a snapshot taken at that clk edge would capture
  always @(posedge clk) begin
    sample_t sample;
    sample.at = $realtime;
    sample.occupancy_word = occupancy_word(occupancy);
    sample.status = status_model;
    samples.push_back(sample);
    while (samples.size() > 0 && samples[0].at < $realtime - 400.0) void'(samples.pop_front());

    status_model <= !core_rst_n ? 2'b00 : status_model | {error_conflict, error_credit};
    bank_reset_n <= core_rst_n;
    error_credit <= core_rst_n && credit_pending;
    error_conflict <= core_rst_n && conflict_pending;
    credit_pending = 0;
    conflict_pending = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (!bank_reset_n) occupancy[b] <= 0;
      else if (occupancy[b] < target[b]) occupancy[b] <= occupancy[b] + 1'b1;
      else if (occupancy[b] > target[b]) occupancy[b] <= occupancy[b] - 1'b1;
    end
  end

  // core reset held for its minimum length, then released a quarter cycle after the next clk edge
  task automatic core_reset();
    rst_n = 0;
    #(RESET_CYCLES * CLOCK_PERIOD);
    @(posedge clk);
    #(CLOCK_PERIOD / 4.0);
    rst_n = 1;
  endtask

  // clk rises at origin + phase + n periods from the next cycle on
  task automatic align_clock(realtime origin, longint phase_ps);
    longint next_ps;
    longint shift_ps;
    @(posedge clk);
    next_ps = picoseconds($realtime) + CLOCK_PERIOD_PS;
    shift_ps = (picoseconds(origin) + phase_ps - next_ps) % CLOCK_PERIOD_PS;
    if (shift_ps < 0) shift_ps += CLOCK_PERIOD_PS;
    clock_stretch = shift_ps / 1000.0;
  endtask

  typedef struct {
    realtime     start;
    int          cycles;
    bit          completed;
    bit          error;
    logic [31:0] data;
  } access_t;

  function automatic int end_edge(access_t access);
    return int'((access.start - PCLK_PERIOD / 2.0) / PCLK_PERIOD) + access.cycles;
  endfunction

  // read whose first edge (the one that samples apb_psel) is edge_index; called just after a completion, with
  // edge_index the next edge, it follows that access back to back
  task automatic apb_read(input int edge_index, input bit [7:0] address, output access_t access);
    if (edge_time(edge_index - 1) >= $realtime) begin
      at_edge(edge_index - 1);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    at_edge(edge_index);
    access.start = $realtime;
    access.completed = 0;
    access.error = 0;
    access.data = 0;
    access.cycles = 0;
    #1;
    apb_penable = 1;
    for (int cycle = 1; cycle <= HANG_CYCLES; cycle++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        access.completed = 1;
        access.cycles = cycle;
        access.error = apb_pslverr;
        access.data = apb_prdata;
        break;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // register value captured at a clk edge after the start and before apb_pready rose
  function automatic bit captured(access_t access, bit [7:0] address);
    realtime ready_time = access.start + (access.cycles - 1) * PCLK_PERIOD;
    foreach (samples[i]) begin
      if (samples[i].at > access.start && samples[i].at < ready_time) begin
        if (address == ADDR_OCCUPANCY && access.data === samples[i].occupancy_word) return 1;
        if (address == ADDR_STATUS && access.data === {30'b0, samples[i].status}) return 1;
      end
    end
    return 0;
  endfunction

  // outcome of one access against the register rules
  // reset_arrival is when the core reset reaches the pclk side. Running marks an access in whose every cycle the
  // pclk side surely sees the core out of reset.
  function automatic string judge(access_t access, bit [7:0] address, bit running, realtime reset_arrival,
                                  logic [31:0] previous);
    realtime ready_time;
    realtime end_time;
    string result = "";
    if (!access.completed) return " hang";
    ready_time = access.start + (access.cycles - 1) * PCLK_PERIOD;
    end_time = access.start + access.cycles * PCLK_PERIOD;
    if (access.cycles > HANDSHAKE_CYCLES) result = {result, " slow"};
    if (access.error && access.data !== 0) result = {result, " error-data"};
    if (!access.error && !captured(access, address)) begin
      result = {result, access.data === previous ? " stale" : " wrong-data"};
    end
    if (running && access.error) result = {result, " error-running"};
    if (!running) begin
      if (reset_arrival <= access.start - SYNC_CYCLES * PCLK_PERIOD && (!access.error || access.cycles != 1)) begin
        result = {result, " not-refused"};
      end
      if (reset_arrival >= ready_time && access.error) result = {result, " error-early"};
      if (access.cycles > 1 && reset_arrival < ready_time
          && end_time > reset_arrival + (SYNC_CYCLES + 1) * PCLK_PERIOD) begin
        result = {result, " late"};
      end
    end
    return result;
  endfunction

  // results
  string config_name [CONFIGS] = '{"delays equal", "core reset 600 ps late", "core reset 1100 ps late",
                                   "acknowledge 600 ps late", "acknowledge 1100 ps late"};
  realtime config_state [CONFIGS] = '{0.0, 0.6, 1.1, 0.0, 0.0};
  realtime config_acknowledge [CONFIGS] = '{0.0, 0.0, 0.0, 0.6, 1.1};

  int cases = 0;
  int failing_cases = 0;
  int group_cases;
  int group_errors;
  int group_normal;
  int group_failing;
  int group_stale;
  int longest = 0;
  int case_start = 2;

  task automatic note(access_t access);
    if (access.completed && access.cycles > longest) longest = access.cycles;
  endtask

  // one case: both resets, one or two reads, a change, a read raced by a core reset, and two reads after it
  task automatic run_case(bit [7:0] address, int config_index, longint phase_ps, longint offset_ps, int reads_before,
                          string sweep);
    int s = case_start;
    access_t early;
    access_t first;
    access_t race;
    access_t third;
    access_t fourth;
    realtime race_fall;
    realtime clock_before;
    string outcome;
    string first_outcome = "";
    string third_outcome;
    string fourth_outcome;
    string register_name = address == ADDR_OCCUPANCY ? "occupancy" : "status";
    logic [31:0] first_value = address == ADDR_OCCUPANCY ? FIRST_OCCUPANCY : 32'h1;

    // both resets at their minimum length
    at_edge(s);
    #1;
    state_delay = config_state[config_index];
    acknowledge_delay = config_acknowledge[config_index];
    apb_psel = 0;
    apb_penable = 0;
    set_target(0);
    presetn = 0;
    fork
      core_reset();
    join_none
    checking = 1;
    align_clock(edge_time(s), phase_ps);
    at_edge(s + PRESET_CYCLES);
    #1;
    presetn = 1;

    // reads that see the core running
    at_edge(s + 9);
    #1;
    if (address == ADDR_OCCUPANCY) set_target(FIRST_OCCUPANCY);
    else credit_pending = 1;
    if (reads_before == 2) begin
      apb_read(s + 12, address, early);
      if (core_rise_time + state_delay + SYNC_CYCLES * PCLK_PERIOD > early.start) bench_error("first read too early");
      first_outcome = judge(early, address, 1, 0, 0);
      if (early.data !== first_value) first_outcome = {first_outcome, " first-value"};
      note(early);
    end
    if (reads_before == 2) apb_read(end_edge(early) + 1, address, first);
    else apb_read(s + 18, address, first);
    if (core_rise_time + state_delay + SYNC_CYCLES * PCLK_PERIOD > first.start) bench_error("first read too early");
    first_outcome = {first_outcome, judge(first, address, 1, 0, 0)};
    if (first.data !== first_value) first_outcome = {first_outcome, " first-value"};

    // read raced by a core reset falling offset before its start
    at_edge(s + 25);
    #1;
    if (address == ADDR_OCCUPANCY) set_target(SECOND_OCCUPANCY);
    else conflict_pending = 1;
    race_fall = edge_time(s + 31) - offset_ps / 1000.0;
    fork
      begin
        if (race_fall > $realtime) #(race_fall - $realtime);
        core_reset();
      end
    join_none
    apb_read(s + 31, address, race);
    clock_before = race.start - last_clock_rise;
    while (clock_before < 0) clock_before += CLOCK_PERIOD;
    while (clock_before >= CLOCK_PERIOD) clock_before -= CLOCK_PERIOD;
    outcome = judge(race, address, 0, race_fall + state_delay, first.data);

    // two reads once the pclk side surely sees the core out of reset
    at_edge(s + 39);
    #1;
    if (address == ADDR_OCCUPANCY) set_target(THIRD_OCCUPANCY);
    else credit_pending = 1;
    apb_read(s + 43, address, third);
    if (core_rise_time < race_fall || core_rise_time + state_delay + SYNC_CYCLES * PCLK_PERIOD > third.start) begin
      bench_error("read after the reset too early");
    end
    third_outcome = judge(third, address, 1, 0, race.data);

    // back to back, with the values changed in the completing cycle
    if (address == ADDR_OCCUPANCY) set_target(FOURTH_OCCUPANCY);
    else conflict_pending = 1;
    apb_read(end_edge(third) + 1, address, fourth);
    fourth_outcome = judge(fourth, address, 1, 0, third.data);

    note(first);
    note(race);
    note(third);
    note(fourth);
    cases++;
    group_cases++;
    if (race.completed && race.error) group_errors++;
    if (race.completed && !race.error) group_normal++;
    if (race.completed && !race.error && !captured(race, address) && race.data === first.data) group_stale++;
    if (first_outcome != "" || outcome != "" || third_outcome != "" || fourth_outcome != "") begin
      failing_cases++;
      group_failing++;
      if (failing_cases <= 200) begin
        $display("FAIL %s, %s, %s, %0d reads before: clk rose %0.3f, reset fell %0.3f ns before start%s%s%s%s",
                 register_name, config_name[config_index], sweep, reads_before, clock_before, offset_ps / 1000.0,
                 first_outcome == "" ? "" : {"; reads before", first_outcome},
                 outcome == "" ? "" : $sformatf("; raced read%s 0x%08h pslverr %0b after %0d cycles", outcome,
                                                race.data, race.error, race.cycles),
                 third_outcome == "" ? "" : {"; read after reset", third_outcome},
                 fourth_outcome == "" ? "" : {"; second read after reset", fourth_outcome});
      end
    end
    case_start = s + CASE_CYCLES;
  endtask

  task automatic start_group();
    group_cases = 0;
    group_errors = 0;
    group_normal = 0;
    group_failing = 0;
    group_stale = 0;
  endtask

  task automatic end_group(bit [7:0] address, int config_index, int reads_before, string sweep);
    $display("group %s, %s, %s, %0d reads before: %0d cases, %0d pslverr, %0d normal, %0d failing, %0d stale",
             address == ADDR_OCCUPANCY ? "occupancy" : "status", config_name[config_index], sweep, reads_before,
             group_cases, group_errors, group_normal, group_failing, group_stale);
  endtask

  // sweeps
  // the race sweep puts the core reset 0.3 to 1.0 ns before the start, where the pclk side can start the access
  // while the core clears its acknowledge without a snapshot. The window sweep runs from 34.7 ns before the start
  // to 21.3 ns after it. Offsets are 2 ps off the 4 ps grid, so no reset edge meets a clock edge.
  initial begin
    automatic bit [7:0] addresses [2] = '{ADDR_OCCUPANCY, ADDR_STATUS};
    foreach (addresses[a]) begin
      for (int c = 0; c < CONFIGS; c++) begin
        for (int reads = 1; reads <= 2; reads++) begin
          start_group();
          for (int p = 0; p < RACE_PHASES; p++) begin
            for (int o = 0; o < RACE_OFFSETS; o++) begin
              run_case(addresses[a], c, 98 * p + 1, 302 + 116 * o, reads, "reset 0.3 to 1.0 ns before");
            end
          end
          end_group(addresses[a], c, reads, "reset 0.3 to 1.0 ns before");
          start_group();
          for (int p = 0; p < WINDOW_PHASES; p++) begin
            for (int o = 0; o < WINDOW_OFFSETS; o++) begin
              run_case(addresses[a], c, 294 * p + 1, 34702 - 2800 * o, reads, "reset 34.7 ns before to 21.3 ns after");
            end
          end
          end_group(addresses[a], c, reads, "reset 34.7 ns before to 21.3 ns after");
        end
      end
    end

    $display("%0d cases, %0d failing, longest handshake %0d pclk cycles", cases, failing_cases, longest);
    if (failing_cases != 0 || bench_errors != 0) begin
      $display("BENCH FAIL: %0d of %0d cases, %0d bench errors", failing_cases, cases, bench_errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
