package iq_model_pkg;

  import iq_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;
  localparam int RING = 64;
  localparam int TAGS = 1 << TAG_W;
  localparam int MAX_MESSAGES = 40;

  // bank credit modes around a BANK_EN change
  localparam int MODE_EXACT = 0;
  localparam int MODE_ON = 1;
  localparam int MODE_OFF = 2;
  localparam int MODE_DISABLED = 3;

  // inputs of one clk cycle, as sampled by the block
  typedef struct {
    bit rst_n;
    bit [LANES-1:0] dsp_valid;
    bit [LANES*2-1:0] dsp_bank;
    bit [LANES*2-1:0] dsp_class;
    bit [LANES*2-1:0] dsp_lat;
    bit [LANES*ROB_W-1:0] dsp_rob;
    bit [LANES-1:0] dsp_dst_valid;
    bit [LANES*TAG_W-1:0] dsp_dst;
    bit [LANES*TAG_W-1:0] dsp_src1;
    bit [LANES-1:0] dsp_src1_ready;
    bit [LANES*TAG_W-1:0] dsp_src2;
    bit [LANES-1:0] dsp_src2_ready;
    bit [LANES*PAYLOAD_W-1:0] dsp_payload;
    bit fl_valid;
    bit [ROB_W-1:0] fl_rob;
    bit [1:0] ld_valid;
    bit [2*TAG_W-1:0] ld_tag;
  } core_in_t;

  // outputs of one clk cycle
  typedef struct {
    logic [BANKS*CREDIT_W-1:0] crd_count;
    logic [WK_BUSES-1:0] wk_valid;
    logic [WK_BUSES*TAG_W-1:0] wk_tag;
    logic [PORTS-1:0] iss_valid;
    logic [PORTS*ROB_W-1:0] iss_rob;
    logic [PORTS-1:0] iss_dst_valid;
    logic [PORTS*TAG_W-1:0] iss_dst;
    logic [PORTS*TAG_W-1:0] iss_src1;
    logic [PORTS*TAG_W-1:0] iss_src2;
    logic [PORTS*PAYLOAD_W-1:0] iss_payload;
  } core_out_t;

  typedef enum int {
    UOP_PENDING,
    UOP_ISSUED,
    UOP_REMOVED,
    UOP_DISCARDED
  } uop_state_e;

  typedef enum int {
    LANE_ACCEPTED,
    LANE_CONFLICT,
    LANE_NO_CREDIT,
    LANE_IGNORED
  } lane_result_e;

  // one tag bus cycle as seen on wk_
  typedef struct {
    int bus_cycle;
    int side;
  } broadcast_t;

  // an issued uop with a destination, its tag bus cycle not yet checked
  typedef struct {
    int id;
    int port;
    int grant;
  } grant_t;

  class iq_uop;
    int id;
    int bank;
    int side;
    int port;
    int lane;
    int cls;
    int lat;
    bit [ROB_W-1:0] rob;
    bit dst_valid;
    bit [TAG_W-1:0] dst;
    bit [TAG_W-1:0] src1;
    bit src1_ready;
    bit [TAG_W-1:0] src2;
    bit src2_ready;
    bit [PAYLOAD_W-1:0] payload;
    int dispatched;
    uop_state_e state;
    int issued;
    int removed;
    int bus_cycle;
    int half;
  endclass

  // credits of one bank as rename holds them, and what the block still owes
  class bank_account;
    int credits = 0;
    int owed[int];
    bit reset_return = 0;

    function int total();
      int sum = 0;
      foreach (owed[deadline]) sum += owed[deadline];
      return sum;
    endfunction

    function void add(int deadline, int amount);
      if (amount == 0) return;
      if (owed.exists(deadline)) owed[deadline] += amount;
      else owed[deadline] = amount;
    endfunction

    // earliest deadline first; returns what could not be matched
    function int consume(int amount);
      int deadline;
      while (amount > 0 && owed.first(deadline)) begin
        if (owed[deadline] > amount) begin
          owed[deadline] -= amount;
          amount = 0;
        end else begin
          amount -= owed[deadline];
          owed.delete(deadline);
        end
      end
      return amount;
    endfunction

    function void retime(int deadline);
      int amount = total();
      owed.delete();
      add(deadline, amount);
    endfunction
  endclass

  class iq_model;
    int errors;
    int messages;
    int cycle;

    // uops in dispatch order, pending ones by reorder-buffer index
    iq_uop uops[$];
    int pending[int];

    // dispatch state
    bank_account account[BANKS];
    int pointer[2];
    bit [1:0] status;
    bit [1:0] status_maybe;
    bit [1:0] status_history[RING * 8];
    bit [1:0] maybe_history[RING * 8];
    int error_cycle[2];

    // bank enables as written on apb, with the clk cycle of the last change
    bit enabled[BANKS];
    int enable_cycle[BANKS];

    // reset tracking
    bit armed;
    bit in_reset;
    int reset_start;
    int reset_end;

    // tag buses
    broadcast_t history[TAGS][$];
    bit wk_seen[WK_BUSES][RING];
    bit [TAG_W-1:0] wk_seen_tag[WK_BUSES][RING];
    bit wk_matched[WK_BUSES][RING];
    bit ld_seen[2][RING];
    bit [TAG_W-1:0] ld_seen_tag[2][RING];
    grant_t grants[$];

    // bus cycles owned by granted uops that issued, per port
    int owner_cycle[PORTS][RING];

    // entries of each bank as the dispatch rule fills them; a flush that removes a uop of a bank leaves its
    // entries unknown until it is empty, since a removed entry can be freed in one of several cycles
    int occupant[BANKS][ENTRIES];
    bit placed[BANKS];
    int lost_cycle[BANKS];
    int held[BANKS];
    int to_place[$];

    // flushes, with the removed uops that have a destination per port
    int flush_cycle[RING];
    int flush_removed[RING][PORTS];

    // figures
    longint issued_total;
    int peak;
    int last_issue_count;
    int lane_results[LANES];

    function new();
      errors = 0;
      messages = 0;
      cycle = 0;
      armed = 0;
      in_reset = 0;
      issued_total = 0;
      peak = 0;
      last_issue_count = 0;
      foreach (status_history[t]) begin
        status_history[t] = 0;
        maybe_history[t] = 0;
      end
      foreach (account[b]) account[b] = new();
      discard_all();
      foreach (enabled[b]) begin
        enabled[b] = 1;
        enable_cycle[b] = -1000;
      end
      reset_end = -1000;
      reset_start = -1000;
    endfunction

    function void fail(string text, bit shown = 0);
      errors++;
      messages++;
      if (messages <= MAX_MESSAGES || shown) $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    endfunction

    static function int bus_of_port(int port);
      return port < 3 ? port : port + 1;
    endfunction

    static function int side_of_bus(int bus);
      return bus < 4 ? 0 : 1;
    endfunction

    static function string uop_text(iq_uop u);
      return $sformatf("uop rob 0x%03h bank %0d port %0d lat %0d dispatched %0d", u.rob, u.bank, u.port, u.lat,
                       u.dispatched);
    endfunction

    function int mode(int bank, int t);
      if (enabled[bank]) return (t <= enable_cycle[bank] + 6) ? MODE_ON : MODE_EXACT;
      return (t <= enable_cycle[bank] + 7) ? MODE_OFF : MODE_DISABLED;
    endfunction

    // a credit freed in cycle t that may be returned up to cycle deadline
    function void owe(int bank, int t, int deadline, int amount);
      int m = mode(bank, t);
      if (m == MODE_OFF || m == MODE_DISABLED) deadline = NEVER;
      if (m == MODE_ON && deadline < enable_cycle[bank] + 12) deadline = enable_cycle[bank] + 12;
      account[bank].add(deadline, amount);
    endfunction

    function iq_uop find(int id);
      return uops[id];
    endfunction

    function bit [1:0] status_at(int t);
      return status_history[t % (RING * 8)];
    endfunction

    function bit [1:0] maybe_at(int t);
      return maybe_history[t % (RING * 8)];
    endfunction

    function void status_record(int t);
      status_history[t % (RING * 8)] = status;
      maybe_history[t % (RING * 8)] = status_maybe;
    endfunction

    // apb writes reach the model with the clk cycle in which they completed
    function void bank_enable_write(bit [3:0] value, int t);
      for (int b = 0; b < BANKS; b++) begin
        if (value[b] != enabled[b]) begin
          enabled[b] = value[b];
          enable_cycle[b] = t;
          if (!value[b]) account[b].retime(NEVER);
          else account[b].retime(t + 12);
        end
      end
    endfunction

    // STATUS write from cycle first, apb_pready rising in cycle ready. The clear acts before that edge, so a bit set
    // at the end of cycle ready or later is kept, one set before the access is cleared, and one set in between may
    // read either way until the next error or clear.
    function void status_clear(bit [1:0] mask, int first, int ready);
      bit [1:0] changed = 0;
      for (int i = 0; i < 2; i++) begin
        if (!mask[i] || !status[i] || error_cycle[i] + 1 >= ready) continue;
        changed[i] = 1;
        if (error_cycle[i] + 1 >= first) begin
          status_maybe[i] = 1;
        end else begin
          status[i] = 0;
          status_maybe[i] = 0;
        end
      end
      for (int t = ready; t <= cycle; t++) begin
        int slot = t % (RING * 8);
        if (t < 0) continue;
        status_history[slot] = (status_history[slot] & ~changed) | (status & changed);
        maybe_history[slot] = (maybe_history[slot] & ~changed) | (status_maybe & changed);
      end
    endfunction

    // a STATUS write abandoned by an apb reset may or may not have cleared its bits
    function void status_unknown(bit [1:0] mask);
      status_maybe |= mask & status;
      status_record(cycle);
    endfunction

    // read of STATUS: the value of some cycle from the start of the access on
    function void check_status(bit [31:0] value, int first, int last);
      bit found = 0;
      if (value[31:2] != 0) fail($sformatf("STATUS reads 0x%08h, bits 31 to 2 set", value));
      for (int t = first - 3; t <= last; t++) begin
        if (t >= 0 && ((status_at(t) ^ value[1:0]) & ~maybe_at(t)) == 0) found = 1;
      end
      if (!found) begin
        fail($sformatf("STATUS reads 0x%0h, expected 0x%0h (cycles %0d to %0d)", value, status_at(last), first, last));
      end
    endfunction

    // read of OCCUPANCY against the entries that can be valid in the access window
    function void check_occupancy(bit [31:0] value, int first, int last);
      iq_uop candidates[$];
      foreach (pending[rob]) candidates.push_back(uops[pending[rob]]);
      for (int i = uops.size() - 1; i >= 0 && uops[i].dispatched >= first - 2000; i--) begin
        if (uops[i].state == UOP_ISSUED || uops[i].state == UOP_REMOVED) candidates.push_back(uops[i]);
      end
      for (int b = 0; b < BANKS; b++) begin
        int low = NEVER;
        int high = 0;
        int count;
        if (value[8*b+6 +: 2] != 0) fail($sformatf("OCCUPANCY 0x%08h has bits set outside the counts", value));
        for (int t = first - 2; t <= last; t++) begin
          int sure = 0;
          int maybe = 0;
          foreach (candidates[i]) begin
            iq_uop u = candidates[i];
            if (u.bank != b) continue;
            if (u.state == UOP_PENDING) begin
              if (u.dispatched + 2 <= t) sure++;
              if (u.dispatched + 1 <= t) maybe++;
            end else if (u.state == UOP_ISSUED) begin
              if (u.dispatched + 2 <= t && t <= u.issued - 2) sure++;
              if (u.dispatched + 1 <= t && t <= u.issued - 1) maybe++;
            end else begin
              if (u.dispatched + 2 <= t && t <= u.removed) sure++;
              if (u.dispatched + 1 <= t && t <= u.removed + 2) maybe++;
            end
          end
          if (sure < low) low = sure;
          if (maybe > high) high = maybe;
        end
        count = value[8*b +: 6];
        if (count < low || count > high) begin
          fail($sformatf("OCCUPANCY bank %0d reads %0d, expected %0d to %0d (cycles %0d to %0d)", b, count, low, high,
                         first, last));
        end
      end
    endfunction

    // earliest issue cycle that the dispatch and wakeup rules allow
    function int earliest(iq_uop u);
      int limit = u.dispatched + 6;
      for (int s = 0; s < 2; s++) begin
        bit ready = s == 0 ? u.src1_ready : u.src2_ready;
        bit [TAG_W-1:0] tag = s == 0 ? u.src1 : u.src2;
        int best = NEVER;
        if (ready) continue;
        foreach (history[tag][i]) begin
          broadcast_t seen = history[tag][i];
          int allowed;
          if (seen.bus_cycle < u.dispatched - 1) continue;
          allowed = seen.bus_cycle + (seen.side == u.side ? 5 : 6);
          if (allowed < best) best = allowed;
        end
        if (best > limit) limit = best;
      end
      return limit;
    endfunction

    function void discard_all();
      foreach (pending[rob]) uops[pending[rob]].state = UOP_DISCARDED;
      pending.delete();
      foreach (account[b]) begin
        account[b].owed.delete();
        account[b].credits = 0;
        account[b].reset_return = 0;
      end
      foreach (occupant[b, e]) occupant[b][e] = -1;
      foreach (placed[b]) begin
        placed[b] = 1;
        lost_cycle[b] = -1000;
        held[b] = 0;
      end
      to_place.delete();
      pointer[0] = 0;
      pointer[1] = 0;
      status = 0;
      status_maybe = 0;
      error_cycle = '{-1000, -1000};
      grants.delete();
      foreach (history[tag]) history[tag].delete();
      for (int k = 0; k < RING; k++) begin
        flush_cycle[k] = -1000;
        for (int port = 0; port < PORTS; port++) begin
          owner_cycle[port][k] = -1000;
          flush_removed[k][port] = 0;
        end
        for (int bus = 0; bus < WK_BUSES; bus++) begin
          wk_seen[bus][k] = 0;
          wk_matched[bus][k] = 0;
        end
        ld_seen[0][k] = 0;
        ld_seen[1][k] = 0;
      end
    endfunction

    // one clk cycle: inputs sampled at the edge that ends cycle t, outputs of cycle t
    function void step(int t, core_in_t in, core_out_t out);
      int issued_count[BANKS];
      int count;
      iq_uop issued_now[$];
      cycle = t;
      last_issue_count = 0;
      foreach (lane_results[i]) lane_results[i] = LANE_IGNORED;

      // core reset
      if (!in.rst_n) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_start = armed ? t : t + 6;
          armed = 1;
          discard_all();
        end
        status = 0;
        status_maybe = 0;
        status_record(t);
        if (t >= reset_start + 2) begin
          if (out.iss_valid !== 0) fail($sformatf("iss_valid 0x%0h during core reset", out.iss_valid));
          if (out.wk_valid !== 0) fail($sformatf("wk_valid 0x%0h during core reset", out.wk_valid));
          if (out.crd_count !== 0) fail($sformatf("crd_count 0x%0h during core reset", out.crd_count));
        end
        ld_seen[0][t % RING] = 0;
        ld_seen[1][t % RING] = 0;
        return;
      end
      if (!armed) return;
      if (in_reset) begin
        in_reset = 0;
        reset_end = t;
        for (int b = 0; b < BANKS; b++) begin
          if (mode(b, t) == MODE_EXACT) begin
            account[b].add(t + 6, ENTRIES);
            account[b].reset_return = 1;
          end else begin
            owe(b, t, t + 6, ENTRIES);
          end
        end
      end

      // unknown control outputs
      if ($isunknown(out.iss_valid)) fail("iss_valid unknown");
      if ($isunknown(out.wk_valid)) fail("wk_valid unknown");
      if ($isunknown(out.crd_count)) fail("crd_count unknown");

      // tag buses of cycle t-1
      for (int bus = 0; bus < WK_BUSES; bus++) begin
        int slot = t % RING;
        wk_seen[bus][slot] = out.wk_valid[bus] === 1'b1;
        wk_seen_tag[bus][slot] = out.wk_tag[bus*TAG_W +: TAG_W];
        wk_matched[bus][slot] = 0;
        if (wk_seen[bus][slot]) begin
          broadcast_t seen;
          bit [TAG_W-1:0] tag = wk_seen_tag[bus][slot];
          if ($isunknown(out.wk_tag[bus*TAG_W +: TAG_W])) fail($sformatf("wk_tag %0d unknown while valid", bus));
          seen.bus_cycle = t - 1;
          seen.side = side_of_bus(bus);
          history[tag].push_back(seen);
          if (history[tag].size() > 6) void'(history[tag].pop_front());
        end
      end

      // load-return buses
      for (int side = 0; side < 2; side++) begin
        int bus = side * 4 + 3;
        int slot = t % RING;
        int from = (t + RING - 2) % RING;
        bit due = t - 2 >= reset_end + 2 && ld_seen[side][from];
        if (due != wk_seen[bus][slot]) begin
          fail($sformatf("wk bus %0d valid %0d, expected %0d from ld_ of cycle %0d", bus, wk_seen[bus][slot], due, t - 2));
        end else if (due && wk_seen_tag[bus][slot] != ld_seen_tag[side][from]) begin
          fail($sformatf("wk bus %0d tag 0x%02h, ld_ of cycle %0d was 0x%02h", bus, wk_seen_tag[bus][slot], t - 2,
                         ld_seen_tag[side][from]));
        end
        wk_matched[bus][slot] = 1;
      end

      // issue ports
      foreach (issued_count[b]) issued_count[b] = 0;
      count = 0;
      for (int port = 0; port < PORTS; port++) begin
        int rob;
        iq_uop u;
        if (out.iss_valid[port] !== 1'b1) continue;
        count++;
        rob = out.iss_rob[port*ROB_W +: ROB_W];
        if (!pending.exists(rob)) begin
          string what = "never accepted";
          for (int i = uops.size() - 1; i >= 0 && i >= uops.size() - 2000; i--) begin
            if (uops[i].rob == rob && uops[i].state == UOP_ISSUED) begin
              what = $sformatf("already issued in cycle %0d", uops[i].issued);
              break;
            end
            if (uops[i].rob == rob && uops[i].state == UOP_REMOVED) begin
              what = $sformatf("removed by the flush of cycle %0d", uops[i].removed);
              break;
            end
          end
          fail($sformatf("port %0d issues rob 0x%03h, %s", port, rob, what));
          continue;
        end
        u = uops[pending[rob]];
        pending.delete(rob);
        u.state = UOP_ISSUED;
        u.issued = t;
        issued_count[u.bank]++;
        held[u.bank]--;
        issued_now.push_back(u);
        issued_total++;
        if (u.port != port) fail($sformatf("%s issues on port %0d", uop_text(u), port));
        if (out.iss_dst_valid[port] !== u.dst_valid) fail($sformatf("%s iss_dst_valid wrong", uop_text(u)));
        if (u.dst_valid && out.iss_dst[port*TAG_W +: TAG_W] !== u.dst) begin
          fail($sformatf("%s iss_dst 0x%02h, dispatched 0x%02h", uop_text(u), out.iss_dst[port*TAG_W +: TAG_W], u.dst));
        end
        if (out.iss_src1[port*TAG_W +: TAG_W] !== u.src1) fail($sformatf("%s iss_src1 wrong", uop_text(u)));
        if (out.iss_src2[port*TAG_W +: TAG_W] !== u.src2) fail($sformatf("%s iss_src2 wrong", uop_text(u)));
        if (out.iss_payload[port*PAYLOAD_W +: PAYLOAD_W] !== u.payload) begin
          fail($sformatf("%s iss_payload 0x%023h, dispatched 0x%023h", uop_text(u),
                         out.iss_payload[port*PAYLOAD_W +: PAYLOAD_W], u.payload));
        end
        if (t < earliest(u)) begin
          fail($sformatf("%s issues in cycle %0d, earliest allowed %0d", uop_text(u), t, earliest(u)));
        end
        if (u.dst_valid) begin
          grant_t g;
          g.id = u.id;
          g.port = port;
          g.grant = t - 3;
          grants.push_back(g);
        end
      end
      last_issue_count = count;
      if (count > peak) peak = count;

      // entries of the lanes of cycle t-2, and one issue per half
      place_lanes(t);
      foreach (issued_now[i]) begin
        for (int j = i + 1; j < issued_now.size(); j++) begin
          iq_uop a = issued_now[i];
          iq_uop b = issued_now[j];
          if (a.bank != b.bank || a.half < 0 || a.half != b.half) continue;
          fail($sformatf("%s and rob 0x%03h issue in one cycle from half %0d of bank %0d", uop_text(a), b.rob, a.half,
                         a.bank));
        end
      end

      // Tag bus cycles of the grants of cycle t-4. Every bus cycle that such a grant can own, up to t-1, is on wk_
      // by now, and the grants of a port are taken in grant order.
      while (grants.size() > 0 && grants[0].grant <= t - 4) begin
        place_tag(grants[0]);
        void'(grants.pop_front());
      end

      // port buses of cycle t-4 that no issued uop owns
      if (t - 3 >= reset_end) begin
        int c = t - 4;
        for (int bus = 0; bus < WK_BUSES; bus++) begin
          if (bus == 3 || bus == 7) continue;
          if (wk_seen[bus][(c + 1) % RING] && !wk_matched[bus][(c + 1) % RING]) claim_removed(bus, c);
        end
      end

      // credits
      for (int b = 0; b < BANKS; b++) begin
        int returned = out.crd_count[b*CREDIT_W +: CREDIT_W];
        int m = mode(b, t);
        int extra = returned;
        if (m == MODE_EXACT) begin
          if (returned < issued_count[b]) begin
            fail($sformatf("bank %0d returns %0d credits with %0d uops issued", b, returned, issued_count[b]));
            extra = 0;
          end else extra = returned - issued_count[b];
        end else begin
          owe(b, t, t, issued_count[b]);
        end
        if (m == MODE_DISABLED && returned != 0) fail($sformatf("disabled bank %0d returns %0d credits", b, returned));
        if (account[b].reset_return && extra != 0) begin
          if (extra != ENTRIES) fail($sformatf("bank %0d returns %0d credits after reset, expected %0d in one cycle", b,
                                                extra, ENTRIES));
          account[b].reset_return = 0;
        end
        if (account[b].consume(extra) != 0) begin
          fail($sformatf("bank %0d returns %0d credits, more than it owes", b, returned));
        end
        if (m == MODE_EXACT || m == MODE_ON) begin
          int deadline;
          while (account[b].owed.first(deadline) && deadline <= t) begin
            fail($sformatf("bank %0d still owes %0d credits due by cycle %0d", b, account[b].owed[deadline], deadline));
            account[b].owed.delete(deadline);
          end
        end
      end

      // dispatch lanes
      dispatch(t, in);

      // flush
      if (in.fl_valid) flush(t, in.fl_rob);

      // load returns
      for (int side = 0; side < 2; side++) begin
        ld_seen[side][t % RING] = in.ld_valid[side];
        ld_seen_tag[side][t % RING] = in.ld_tag[side*TAG_W +: TAG_W];
      end

      // credits usable from the next cycle
      for (int b = 0; b < BANKS; b++) begin
        account[b].credits += out.crd_count[b*CREDIT_W +: CREDIT_W];
        if (account[b].credits > ENTRIES) fail($sformatf("rename holds %0d credits for bank %0d", account[b].credits, b));
      end
      status_record(t);
    endfunction

    // an entry is valid from the cycle after its write up to the cycle in which its issued uop is read (S+2)
    function bit entry_valid(int bank, int entry, int c);
      int id = occupant[bank][entry];
      if (id < 0) return 0;
      return !(uops[id].state == UOP_ISSUED && uops[id].issued - 2 < c);
    endfunction

    // A lane of cycle D is written at the end of D+1 into the half with more free entries, the lower one on a tie,
    // at that half's lowest free entry. The issues that free entries by then are seen up to cycle D+2.
    function void place_lanes(int t);
      foreach (placed[b]) begin
        if (!placed[b] && held[b] == 0 && t >= lost_cycle[b] + 2) begin
          placed[b] = 1;
          for (int e = 0; e < ENTRIES; e++) occupant[b][e] = -1;
        end
      end
      while (to_place.size() > 0 && uops[to_place[0]].dispatched + 2 <= t) begin
        iq_uop u = uops[to_place.pop_front()];
        int free_count[2] = '{0, 0};
        int lowest[2] = '{-1, -1};
        int h;
        if (u.state != UOP_PENDING && u.state != UOP_ISSUED) continue;
        if (!placed[u.bank]) continue;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
          if (entry_valid(u.bank, e, u.dispatched + 1)) continue;
          free_count[e / HALF_ENTRIES]++;
          lowest[e / HALF_ENTRIES] = e;
        end
        h = free_count[1] > free_count[0] ? 1 : 0;
        if (lowest[h] < 0) begin
          fail($sformatf("%s written into a full bank", uop_text(u)));
          continue;
        end
        occupant[u.bank][lowest[h]] = u.id;
        u.half = h;
      end
    endfunction

    function bit owned(int port, int c);
      return owner_cycle[port][c % RING] == c;
    endfunction

    // removed uops of the flushes in cycles g and g+1 that can own bus cycles against a grant in cycle g
    function int removed_owners(int port, int g, output int first_flush);
      int count = 0;
      first_flush = NEVER;
      for (int f = g + 1; f >= g; f--) begin
        if (flush_cycle[f % RING] != f) continue;
        count += flush_removed[f % RING][port];
        first_flush = f;
      end
      if (first_flush != NEVER && count > g - first_flush + 2) count = g - first_flush + 2;
      return count;
    endfunction

    // The tag takes the first bus cycle from grant+lat-1 on that no earlier grant of the port owns. A grant in a
    // flush cycle or the one before also finds cycles owned by removed grants that never issued, and the model
    // cannot see those. It accepts a later cycle then, up to one skipped cycle per removed grant, where a skipped
    // cycle after the flush may look free and one up to the flush must carry another tag (claimed below).
    function void place_tag(grant_t g);
      iq_uop u = uops[g.id];
      int bus = bus_of_port(g.port);
      int due = g.grant + u.lat - 1;
      int expected = -1;
      int first_flush;
      int spare = removed_owners(g.port, g.grant, first_flush);
      for (int c = due; c <= g.grant + 3; c++) begin
        int slot = (c + 1) % RING;
        bit seen = wk_seen[bus][slot] && !wk_matched[bus][slot];
        if (owned(g.port, c)) continue;
        if (expected < 0) expected = c;
        if (seen && wk_seen_tag[bus][slot] == u.dst) begin
          wk_matched[bus][slot] = 1;
          owner_cycle[g.port][c % RING] = c;
          u.bus_cycle = c;
          return;
        end
        if (spare == 0 || !(seen || c > first_flush)) break;
        spare--;
      end
      if (expected < 0) begin
        fail($sformatf("%s issued in cycle %0d: bus cycles %0d to %0d of port %0d all owned by earlier grants",
                       uop_text(u), u.issued, due, g.grant + 3, g.port));
        return;
      end
      fail($sformatf("%s issued in cycle %0d, its tag 0x%02h not on tag bus %0d in cycle %0d (wk_ cycle %0d)",
                     uop_text(u), u.issued, u.dst, bus, expected, expected + 1));
      owner_cycle[g.port][expected % RING] = expected;
    endfunction

    // half that a uop was written into, -1 when unknown
    function int half_of(bit [ROB_W-1:0] rob);
      for (int i = uops.size() - 1; i >= 0; i--) begin
        if (uops[i].rob == rob) return uops[i].half;
      end
      return -1;
    endfunction

    // bus cycle of an issued uop's tag, -1 when it has none or it is not yet placed
    function int tag_bus_cycle(bit [ROB_W-1:0] rob);
      for (int i = uops.size() - 1; i >= 0; i--) begin
        if (uops[i].rob == rob && uops[i].state == UOP_ISSUED) return uops[i].bus_cycle;
      end
      return -1;
    endfunction

    // a tag on a port bus in bus cycle c without an issue: a granted uop removed by a flush in c or later
    function void claim_removed(int bus, int c);
      int slot = (c + 1) % RING;
      bit [TAG_W-1:0] tag = wk_seen_tag[bus][slot];
      int port = bus < 4 ? bus : bus - 1;
      for (int i = uops.size() - 1; i >= 0; i--) begin
        iq_uop u = uops[i];
        if (u.dispatched < c - 400) break;
        if (u.state != UOP_REMOVED || !u.dst_valid || u.dst != tag || u.port != port || u.bus_cycle >= 0) continue;
        if (u.removed < c) continue;
        if (c < u.dispatched + 2 + u.lat) continue;
        u.bus_cycle = c;
        wk_matched[bus][slot] = 1;
        return;
      end
      fail($sformatf("tag bus %0d shows tag 0x%02h in cycle %0d of no granted producer", bus, tag, c));
    endfunction

    function void dispatch(int t, core_in_t in);
      int named[BANKS];
      int spent[BANKS];
      foreach (named[b]) begin
        named[b] = 0;
        spent[b] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int b;
        int k;
        iq_uop u;
        if (!in.dsp_valid[lane]) continue;
        b = in.dsp_bank[2*lane +: 2];
        named[b]++;
        k = named[b];
        if (k > account[b].credits) begin
          lane_results[lane] = LANE_NO_CREDIT;
          status[0] = 1;
          status_maybe[0] = 0;
          error_cycle[0] = t;
          continue;
        end
        spent[b]++;
        if (k > 1) begin
          lane_results[lane] = LANE_CONFLICT;
          status[1] = 1;
          status_maybe[1] = 0;
          error_cycle[1] = t;
          owe(b, t, t + 5, 1);
          continue;
        end
        lane_results[lane] = LANE_ACCEPTED;
        u = new();
        u.id = uops.size();
        u.bank = b;
        u.side = b / 2;
        u.lane = lane;
        u.cls = in.dsp_class[2*lane +: 2];
        u.lat = in.dsp_lat[2*lane +: 2] + 1;
        u.rob = in.dsp_rob[ROB_W*lane +: ROB_W];
        u.dst_valid = in.dsp_dst_valid[lane];
        u.dst = in.dsp_dst[TAG_W*lane +: TAG_W];
        u.src1 = in.dsp_src1[TAG_W*lane +: TAG_W];
        u.src1_ready = in.dsp_src1_ready[lane];
        u.src2 = in.dsp_src2[TAG_W*lane +: TAG_W];
        u.src2_ready = in.dsp_src2_ready[lane];
        u.payload = in.dsp_payload[PAYLOAD_W*lane +: PAYLOAD_W];
        u.dispatched = t;
        u.state = UOP_PENDING;
        u.bus_cycle = -1;
        u.half = -1;
        if (u.cls == 0) begin
          u.port = 3 * u.side + pointer[u.side];
          pointer[u.side] = (pointer[u.side] + 1) % 3;
        end else begin
          u.port = 3 * u.side + u.cls - 1;
        end
        if (pending.exists(int'(u.rob))) fail($sformatf("bench: rob 0x%03h dispatched twice in flight", u.rob));
        pending[int'(u.rob)] = u.id;
        uops.push_back(u);
        to_place.push_back(u.id);
        held[b]++;
      end
      foreach (spent[b]) account[b].credits -= spent[b];
    endfunction

    function void flush(int t, bit [ROB_W-1:0] flush_rob);
      int removed[BANKS];
      int robs[$];
      foreach (removed[b]) removed[b] = 0;
      foreach (pending[rob]) begin
        if (rob_older(flush_rob, ROB_W'(rob))) robs.push_back(rob);
      end
      flush_cycle[t % RING] = t;
      foreach (flush_removed[t % RING][port]) flush_removed[t % RING][port] = 0;
      foreach (robs[i]) begin
        iq_uop u = uops[pending[robs[i]]];
        pending.delete(robs[i]);
        u.state = UOP_REMOVED;
        u.removed = t;
        removed[u.bank]++;
        held[u.bank]--;
        placed[u.bank] = 0;
        lost_cycle[u.bank] = t;
        if (u.dst_valid) flush_removed[t % RING][u.port]++;
      end
      foreach (removed[b]) owe(b, t, t + 5, removed[b]);
    endfunction

    // end of a run: every accepted uop issued or removed, every credit back
    function void final_check();
      foreach (pending[rob]) begin
        fail($sformatf("%s never issued", uop_text(uops[pending[rob]])));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (!enabled[b]) continue;
        if (account[b].total() != 0) fail($sformatf("bank %0d still owes %0d credits", b, account[b].total()));
        if (account[b].credits != ENTRIES) begin
          fail($sformatf("rename holds %0d credits for bank %0d at the end, expected %0d", account[b].credits, b,
                         ENTRIES));
        end
      end
      if (grants.size() != 0) fail("tags of issued uops still unchecked at the end");
    endfunction

  endclass

endpackage
