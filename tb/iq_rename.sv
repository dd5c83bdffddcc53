package iq_rename_pkg;

  import iq_pkg::*;
  import iq_model_pkg::*;

  localparam int POOL = 16;
  localparam int NO_CYCLE = 32'h3fff_ffff;

  // a load that executes outside the queue and returns its tag on ld_
  class rn_load;
    bit [ROB_W-1:0] rob;
    bit [TAG_W-1:0] tag;
    int side;
    int due;
    bit held;
    bit presented;
    bit removed;
    int presented_cycle;
  endclass

  // one uop as rename sends it
  class rn_uop;
    int bank;
    int cls;
    int lat;
    bit dst_valid;
    bit [TAG_W-1:0] dst;
    bit src1_reg;
    bit src2_reg;
    bit [TAG_W-1:0] src1;
    bit [TAG_W-1:0] src2;
    rn_uop src1_uop;
    rn_uop src2_uop;
    rn_load src1_load;
    rn_load src2_load;
    bit src1_ready;
    bit src2_ready;
    bit [PAYLOAD_W-1:0] payload;
    bit without_credit;
    bit [ROB_W-1:0] rob;
    int lane;
    int cycle;
    lane_result_e result;
    bit issued;
    bit removed;
    int issued_cycle;
  endclass

  // uops that a directed test wants in one cycle, in lane order
  class rn_group;
    rn_uop items[$];
    bit flush_valid;
    bit [ROB_W-1:0] flush_rob;
    rn_uop flush_uop;
    int cycle = -1;
  endclass

  // reorder-buffer entry: a queue uop or a load
  class rn_entry;
    bit [ROB_W-1:0] rob;
    rn_uop uop;
    rn_load load;
  endclass

  class iq_rename;

    // traffic knobs
    bit random_on;
    int bank_pct[BANKS];
    int class0_pct = 70;
    int fixed_class = -1;
    int lat_weight[4] = '{4, 3, 2, 1};
    int dst_pct = 85;
    int src_pct = 60;
    int busy_pct = 10;
    int chain_pct = 0;
    int load_pct = 5;
    int load_min = 4;
    int load_span = 12;
    int flush_permille = 0;
    int flush_burst_pct = 0;
    int max_inflight = 200;
    bit lane_per_bank = 0;
    bit junk_in_reset;

    // directed requests
    rn_group groups[$];
    bit flush_request;
    bit [ROB_W-1:0] flush_request_rob;

    // rename state
    int credits[BANKS];
    bit [ROB_W-1:0] next_rob;
    rn_entry rob_list[$];
    rn_uop by_rob[int];
    rn_load loads[$];
    rn_uop last_in_bank[BANKS];

    // tags and busy table
    bit allocated[TAGS];
    bit ready[TAGS];
    bit producer_done[TAGS];
    bit in_pool[TAGS];
    int consumers[TAGS];
    int free_at[TAGS];
    bit [TAG_W-1:0] free_list[$];
    bit [TAG_W-1:0] pool[$];

    // what happened
    int cycle;
    int lanes_offered;
    int unintended;
    int held_back;
    int tags_short;
    int flushes;
    int last_flush_cycle;
    int first_credit_cycle[BANKS];
    int first_lane_cycle[BANKS];

    function new();
      foreach (bank_pct[b]) bank_pct[b] = 100;
      random_on = 0;
      junk_in_reset = 0;
      flush_request = 0;
      flush_request_rob = 0;
      next_rob = 0;
      cycle = 0;
      lanes_offered = 0;
      unintended = 0;
      held_back = 0;
      tags_short = 0;
      flushes = 0;
      last_flush_cycle = -10;
      reset_state();
    endfunction

    function void reset_state();
      foreach (credits[b]) begin
        credits[b] = 0;
        last_in_bank[b] = null;
        first_credit_cycle[b] = -1;
        first_lane_cycle[b] = -1;
      end
      rob_list.delete();
      by_rob.delete();
      loads.delete();
      free_list.delete();
      pool.delete();
      for (int tag = 0; tag < TAGS; tag++) begin
        allocated[tag] = 0;
        ready[tag] = 1;
        producer_done[tag] = 0;
        in_pool[tag] = 0;
        consumers[tag] = 0;
        free_at[tag] = 0;
        free_list.push_back(TAG_W'(tag));
      end
    endfunction

    static function bit [PAYLOAD_W-1:0] random_payload();
      return {$urandom(), $urandom(), $urandom()};
    endfunction

    function int random_lat();
      int total = 0;
      int pick;
      foreach (lat_weight[i]) total += lat_weight[i];
      pick = $urandom_range(total - 1);
      foreach (lat_weight[i]) begin
        if (pick < lat_weight[i]) return i + 1;
        pick -= lat_weight[i];
      end
      return 1;
    endfunction

    function int allocate_tag(int t);
      foreach (free_list[i]) begin
        bit [TAG_W-1:0] tag = free_list[i];
        if (free_at[tag] <= t) begin
          free_list.delete(i);
          allocated[tag] = 1;
          ready[tag] = 0;
          producer_done[tag] = 0;
          consumers[tag] = 0;
          return tag;
        end
      end
      return -1;
    endfunction

    function void release_tag(bit [TAG_W-1:0] tag, int from, bit first);
      if (!allocated[tag]) return;
      allocated[tag] = 0;
      free_at[tag] = from;
      if (in_pool[tag]) begin
        in_pool[tag] = 0;
        foreach (pool[i]) begin
          if (pool[i] == tag) begin
            pool.delete(i);
            break;
          end
        end
      end
      if (first) free_list.push_front(tag);
      else free_list.push_back(tag);
    endfunction

    // a tag is free once its value is broadcast and no consumer or new source can still name it
    function void try_free(bit [TAG_W-1:0] tag);
      if (allocated[tag] && !in_pool[tag] && producer_done[tag] && ready[tag] && consumers[tag] == 0) begin
        release_tag(tag, cycle + 1, 0);
      end
    endfunction

    function void add_to_pool(bit [TAG_W-1:0] tag);
      pool.push_back(tag);
      in_pool[tag] = 1;
      if (pool.size() > POOL) begin
        bit [TAG_W-1:0] old = pool.pop_front();
        in_pool[old] = 0;
        try_free(old);
      end
    endfunction

    function rn_entry new_entry();
      rn_entry e = new();
      e.rob = next_rob;
      next_rob++;
      rob_list.push_back(e);
      return e;
    endfunction

    function bit [ROB_W-1:0] peek_rob();
      return next_rob;
    endfunction

    // loads take a reorder-buffer index and a tag when created
    function rn_load new_load(int side, bit held, int t);
      rn_entry e;
      rn_load ld;
      int tag = allocate_tag(t + 1);
      if (tag < 0) return null;
      ld = new();
      e = new_entry();
      ld.rob = e.rob;
      ld.tag = TAG_W'(tag);
      ld.side = side;
      ld.held = held;
      ld.presented = 0;
      ld.removed = 0;
      ld.presented_cycle = -1;
      ld.due = t + load_min + $urandom_range(load_span);
      e.load = ld;
      loads.push_back(ld);
      add_to_pool(ld.tag);
      return ld;
    endfunction

    function void release_load(rn_load ld);
      ld.held = 0;
      ld.due = 0;
    endfunction

    function void release_all_loads();
      foreach (loads[i]) release_load(loads[i]);
    endfunction

    function rn_uop make_uop(int bank, int cls, int lat, bit dst_valid);
      rn_uop u = new();
      u.bank = bank;
      u.cls = cls;
      u.lat = lat;
      u.dst_valid = dst_valid;
      u.payload = random_payload();
      u.src1 = TAG_W'($urandom());
      u.src2 = TAG_W'($urandom());
      u.src1_reg = 0;
      u.src2_reg = 0;
      u.without_credit = 0;
      u.issued = 0;
      u.removed = 0;
      u.issued_cycle = -1;
      u.cycle = -1;
      return u;
    endfunction

    function rn_group add_group();
      rn_group g = new();
      groups.push_back(g);
      return g;
    endfunction

    function rn_uop random_uop(int bank);
      int cls = ($urandom_range(99) < class0_pct) ? 0 : $urandom_range(1, 3);
      rn_uop u;
      if (fixed_class >= 0) cls = fixed_class;
      u = make_uop(bank, cls, random_lat(), $urandom_range(99) < dst_pct);
      for (int s = 0; s < 2; s++) begin
        bit [TAG_W-1:0] tag;
        bit found = 0;
        if ($urandom_range(99) >= src_pct) continue;
        if (s == 0 && last_in_bank[bank] != null && last_in_bank[bank].dst_valid && !last_in_bank[bank].removed &&
            $urandom_range(99) < chain_pct) begin
          u.src1_reg = 1;
          u.src1_uop = last_in_bank[bank];
          continue;
        end
        if (pool.size() == 0) continue;
        if ($urandom_range(99) < busy_pct) begin
          tag = pool[$urandom_range(pool.size() - 1)];
          found = 1;
        end else begin
          for (int tries = 0; tries < 4 && !found; tries++) begin
            tag = pool[$urandom_range(pool.size() - 1)];
            found = ready[tag];
          end
        end
        if (!found) continue;
        if (s == 0) begin
          u.src1_reg = 1;
          u.src1 = tag;
        end else begin
          u.src2_reg = 1;
          u.src2 = tag;
        end
      end
      return u;
    endfunction

    // resolve a source named by its producer at dispatch time
    function void bind_source(rn_uop u, int s);
      rn_uop producer = s == 0 ? u.src1_uop : u.src2_uop;
      rn_load ld = s == 0 ? u.src1_load : u.src2_load;
      bit uses_reg = s == 0 ? u.src1_reg : u.src2_reg;
      bit [TAG_W-1:0] tag = s == 0 ? u.src1 : u.src2;
      if (producer != null) begin
        tag = producer.dst;
        uses_reg = 1;
      end
      if (ld != null) begin
        tag = ld.tag;
        uses_reg = 1;
      end
      if (uses_reg && !allocated[tag]) uses_reg = 0;
      if (s == 0) begin
        u.src1 = tag;
        u.src1_reg = uses_reg;
        u.src1_ready = !uses_reg || ready[tag];
      end else begin
        u.src2 = tag;
        u.src2_reg = uses_reg;
        u.src2_ready = !uses_reg || ready[tag];
      end
      if (uses_reg) consumers[tag]++;
    endfunction

    // the inputs of cycle t, decided from what was seen up to cycle t-1
    function core_in_t plan(int t, bit in_reset);
      core_in_t in;
      rn_uop lanes[LANES];
      rn_group g;
      int named[BANKS];
      bit flush_valid = 0;
      bit [ROB_W-1:0] flush_rob = 0;
      cycle = t;
      in = '{default: 0};
      in.rst_n = 1;
      foreach (lanes[i]) lanes[i] = null;
      foreach (named[b]) named[b] = 0;

      if (in_reset) begin
        if (junk_in_reset) begin
          in.dsp_valid = 4'($urandom());
          in.dsp_bank = 8'($urandom());
          in.dsp_rob = 36'({$urandom(), $urandom()});
          in.dsp_payload = {LANES{random_payload()}};
          in.fl_valid = $urandom_range(3) == 0;
          in.fl_rob = 9'($urandom());
          in.ld_valid = 2'($urandom());
          in.ld_tag = 16'($urandom());
        end
        return in;
      end

      // directed uops first, then random ones into free lanes
      if (groups.size() > 0 && group_ready(groups[0])) begin
        int lane = 0;
        g = groups.pop_front();
        foreach (g.items[i]) begin
          if (lane < LANES) begin
            lanes[lane] = g.items[i];
            lane++;
          end
        end
        g.cycle = t;
      end
      if (random_on && rob_list.size() >= max_inflight) held_back++;
      if (random_on && rob_list.size() < max_inflight) begin
        int order[$] = '{0, 1, 2, 3};
        order.shuffle();
        foreach (order[i]) begin
          int b = order[i];
          bit used = 0;
          int free_lanes[$];
          foreach (lanes[k]) begin
            if (lanes[k] != null && lanes[k].bank == b) used = 1;
            if (lanes[k] == null) free_lanes.push_back(k);
          end
          if (used || free_lanes.size() == 0 || credits[b] < 1) continue;
          if ($urandom_range(99) >= bank_pct[b]) continue;
          if (!lane_per_bank) lanes[free_lanes[$urandom_range(free_lanes.size() - 1)]] = random_uop(b);
          else if (lanes[b] == null) lanes[b] = random_uop(b);
        end
        if ($urandom_range(99) < load_pct) void'(new_load($urandom_range(1), 0, t));
      end

      // lanes in program order
      for (int lane = 0; lane < LANES; lane++) begin
        rn_uop u = lanes[lane];
        rn_entry e;
        if (u == null) continue;
        bind_source(u, 0);
        bind_source(u, 1);
        if (u.dst_valid) begin
          int tag = allocate_tag(t);
          if (tag < 0) begin
            u.dst_valid = 0;
            tags_short++;
          end else u.dst = TAG_W'(tag);
        end
        if (!u.dst_valid) u.dst = TAG_W'($urandom());
        e = new_entry();
        e.uop = u;
        u.rob = e.rob;
        u.lane = lane;
        u.cycle = t;
        in.dsp_valid[lane] = 1;
        in.dsp_bank[2*lane +: 2] = 2'(u.bank);
        in.dsp_class[2*lane +: 2] = 2'(u.cls);
        in.dsp_lat[2*lane +: 2] = 2'(u.lat - 1);
        in.dsp_rob[ROB_W*lane +: ROB_W] = u.rob;
        in.dsp_dst_valid[lane] = u.dst_valid;
        in.dsp_dst[TAG_W*lane +: TAG_W] = u.dst;
        in.dsp_src1[TAG_W*lane +: TAG_W] = u.src1;
        in.dsp_src1_ready[lane] = u.src1_ready;
        in.dsp_src2[TAG_W*lane +: TAG_W] = u.src2;
        in.dsp_src2_ready[lane] = u.src2_ready;
        in.dsp_payload[PAYLOAD_W*lane +: PAYLOAD_W] = u.payload;
        lanes_offered++;
      end

      // credit rule, the same as the block's copy
      for (int lane = 0; lane < LANES; lane++) begin
        rn_uop u = lanes[lane];
        int k;
        if (u == null || !in.dsp_valid[lane]) continue;
        named[u.bank]++;
        k = named[u.bank];
        if (k > credits[u.bank]) u.result = LANE_NO_CREDIT;
        else if (k > 1) u.result = LANE_CONFLICT;
        else u.result = LANE_ACCEPTED;
        if (u.result == LANE_ACCEPTED) begin
          by_rob[int'(u.rob)] = u;
          if (u.dst_valid) add_to_pool(u.dst);
          last_in_bank[u.bank] = u;
          if (first_lane_cycle[u.bank] < 0) first_lane_cycle[u.bank] = t;
        end else begin
          finish_uop(u);
          u.removed = 1;
          if (!u.without_credit) begin
            unintended++;
            $display("BENCH FAIL: cycle %0d: bench sent lane %0d to bank %0d without a credit or as a second lane", t,
                     lane, u.bank);
          end
        end
      end
      foreach (named[b]) credits[b] -= named[b] < credits[b] ? named[b] : credits[b];

      // flush
      if (g != null && g.flush_valid) begin
        flush_valid = 1;
        flush_rob = g.flush_uop != null ? g.flush_uop.rob : g.flush_rob;
      end
      if (!flush_valid && flush_request) begin
        flush_valid = 1;
        flush_rob = flush_request_rob;
        flush_request = 0;
      end
      if (!flush_valid && rob_list.size() > 0 &&
          ($urandom_range(999) < flush_permille || (t == last_flush_cycle + 1 && $urandom_range(99) < flush_burst_pct))) begin
        flush_valid = 1;
        flush_rob = rob_list[$urandom_range(rob_list.size() - 1)].rob;
      end

      // load returns, a load removed in this cycle may still return in it
      for (int side = 0; side < 2; side++) begin
        rn_load pick = null;
        foreach (loads[i]) begin
          rn_load ld = loads[i];
          if (ld.side != side || ld.presented || ld.removed || ld.held || ld.due > t) continue;
          if (pick == null || ld.due < pick.due) pick = ld;
        end
        if (pick != null) begin
          pick.presented = 1;
          pick.presented_cycle = t;
          producer_done[pick.tag] = 1;
          in.ld_valid[side] = 1;
          in.ld_tag[TAG_W*side +: TAG_W] = pick.tag;
        end
      end
      for (int i = loads.size() - 1; i >= 0; i--) begin
        if (loads[i].presented || loads[i].removed) loads.delete(i);
      end

      if (flush_valid) begin
        in.fl_valid = 1;
        in.fl_rob = flush_rob;
        apply_flush(t, flush_rob);
      end
      retire();
      return in;
    endfunction

    // a directed group waits until rename holds the credits that its lanes need
    function bit group_ready(rn_group g);
      int need[BANKS] = '{default: 0};
      foreach (g.items[i]) begin
        if (!g.items[i].without_credit) need[g.items[i].bank]++;
      end
      foreach (need[b]) begin
        if (need[b] > credits[b]) return 0;
      end
      return 1;
    endfunction

    function void finish_uop(rn_uop u);
      if (u.src1_reg) begin
        consumers[u.src1]--;
        try_free(u.src1);
      end
      if (u.src2_reg) begin
        consumers[u.src2]--;
        try_free(u.src2);
      end
    endfunction

    function void apply_flush(int t, bit [ROB_W-1:0] flush_rob);
      flushes++;
      last_flush_cycle = t;
      for (int i = rob_list.size() - 1; i >= 0; i--) begin
        rn_entry e = rob_list[i];
        if (!rob_older(flush_rob, e.rob)) continue;
        if (e.uop != null) begin
          rn_uop u = e.uop;
          if (!u.issued && !u.removed) begin
            u.removed = 1;
            finish_uop(u);
          end
          if (u.dst_valid && u.result == LANE_ACCEPTED) release_tag(u.dst, t + 3, 1);
        end else begin
          e.load.removed = 1;
          release_tag(e.load.tag, t + 3, 1);
        end
        rob_list.delete(i);
      end
      next_rob = flush_rob + 1;
      foreach (last_in_bank[b]) begin
        if (last_in_bank[b] != null && last_in_bank[b].removed) last_in_bank[b] = null;
      end
    endfunction

    function void retire();
      while (rob_list.size() > 0) begin
        rn_entry e = rob_list[0];
        if (e.uop != null && !(e.uop.issued || e.uop.removed)) break;
        if (e.load != null && !e.load.presented) break;
        void'(rob_list.pop_front());
      end
    endfunction

    // outputs of cycle t
    function void observe(int t, core_in_t in, core_out_t out);
      cycle = t;
      if (!in.rst_n) begin
        reset_state();
        return;
      end
      for (int b = 0; b < BANKS; b++) begin
        int returned = out.crd_count[CREDIT_W*b +: CREDIT_W];
        credits[b] += returned;
        if (returned != 0 && first_credit_cycle[b] < 0) first_credit_cycle[b] = t;
      end
      for (int bus = 0; bus < WK_BUSES; bus++) begin
        if (out.wk_valid[bus] === 1'b1) begin
          bit [TAG_W-1:0] tag = out.wk_tag[TAG_W*bus +: TAG_W];
          ready[tag] = 1;
          try_free(tag);
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        int rob;
        rn_uop u;
        if (out.iss_valid[port] !== 1'b1) continue;
        rob = out.iss_rob[ROB_W*port +: ROB_W];
        if (!by_rob.exists(rob)) continue;
        u = by_rob[rob];
        by_rob.delete(rob);
        u.issued = 1;
        u.issued_cycle = t;
        if (!u.removed) finish_uop(u);
        if (u.dst_valid) begin
          producer_done[u.dst] = 1;
          try_free(u.dst);
        end
      end

      // uops removed by a flush in cycle t could still issue in it
      begin
        int gone[$];
        foreach (by_rob[rob]) begin
          if (by_rob[rob].removed) gone.push_back(rob);
        end
        foreach (gone[i]) by_rob.delete(gone[i]);
      end
      retire();
    endfunction

    function int inflight();
      return rob_list.size();
    endfunction

  endclass

endpackage
