module bpa_tb;
  import bpa_ref_pkg::*;

  localparam int  LANES       = bpa_pkg::LANES;
  localparam int  INTERVAL    = 256 / LANES + 8;
  localparam int  LEASE       = INTERVAL - 16;
  localparam int  BEAT_STEP   = 16 / LANES;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE  = 3.71;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         est_tvalid = 1'b0;
  logic [127:0] est_tdata = '0;
  logic [31:0]  est_tuser = '0;
  logic         rpt_tvalid;
  logic         rpt_tlast;
  logic [127:0] rpt_tdata;
  logic [18:0]  rpt_tuser;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Inputs chosen by the bench class, copied onto the ports by the clock processes
  logic         drive_rst_n = 1'b0;
  logic         drive_ring_rst_n = 1'b0;
  logic         drive_est_tvalid = 1'b0;
  logic [127:0] drive_est_tdata = '0;
  logic [31:0]  drive_est_tuser = '0;
  logic         drive_ring_in_valid = 1'b0;
  logic [7:0]   drive_ring_in_data = '0;

  bpa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .est_tvalid     (est_tvalid),
    .est_tdata      (est_tdata),
    .est_tuser      (est_tuser),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tlast      (rpt_tlast),
    .rpt_tdata      (rpt_tdata),
    .rpt_tuser      (rpt_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  event core_tick;
  event ring_tick;

  class bpa_bench;

    // STIMULUS TYPES
    typedef struct {
      bit           rst_n;
      bit           valid;
      logic [127:0] data;
      logic [31:0]  user;
    } core_item_t;

    typedef struct {
      bit         rst_n;
      bit         valid;
      logic [7:0] data;
    } ring_item_t;

    typedef logic [127:0] block_t [16];

    typedef struct {
      int user;
      int subband;
      int stamp;
      int count;
      int sent;
      int shape;
    } hop_plan_t;

    // RUN STATE
    string       test_name;
    real         clk_period;
    bpa_model    model;
    core_item_t  core_q [$];
    ring_item_t  ring_q [$];
    longint      core_now = -1;
    longint      ring_now = -1;
    bit          idle_noise = 1'b0;
    bit          trace_ring = 1'b0;
    int unsigned rng_state = 32'h2545_F491;
    int          failures = 0;
    int          max_failures = 1;
    longint      watchdog_edges = 200000;
    longint      valid_driven = 0;

    // REPORT CHECKER STATE
    bit            cur_active = 1'b0;
    report_t       cur;
    int            cur_beat;
    logic [127:0]  cand [8][17];
    int            cand_n;
    longint        reports_done = 0;
    longint        max_interval = 0;
    int            latency = -1;
    report_t       last_of [USERS];
    longint        recent_start [$];
    int            recent_user [$];
    bit            coef_seen [512][4];

    // RING CHECKER STATE
    bit  exp_ring_valid = 1'b0;
    byte exp_ring_choices [$];
    int  exp_ring_pos = 0;
    bit  exp_ring_taken = 1'b0;
    byte exp_ring_in = 8'h00;

    // FAILURES

    function void fail(string text);
      if (failures >= max_failures) return;
      failures++;
      $display("BENCH FAIL %s: %s (clk edge %0d, ring edge %0d)", test_name, text, core_now, ring_now);
      if (failures >= max_failures) begin
        $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
        $finish;
      end
    endfunction

    function void drain_model_errors();
      while (model.errors.size() > 0) fail({"stimulus: ", model.errors.pop_front()});
    endfunction

    // RANDOM NUMBERS

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function int below(int n);
      return int'(rand32() % n);
    endfunction

    // BLOCK DATA

    // Signed component with the given number of magnitude bits.
    function logic [15:0] component(int bits);
      int unsigned r = rand32();
      if (bits >= 16) return r[15:0];
      return 16'($signed(r[15:0]) >>> (16 - bits));
    endfunction

    // Shapes: 0 full range, 1 graded by beam, 2 full scale, 3 zero, 4 small.
    function block_t make_block(int shape);
      block_t b;
      for (int g = 0; g < 16; g++)
        for (int j = 0; j < 4; j++) begin
          int beam = 4 * g + j;
          int bits;
          case (shape)
            1:       bits = 16 - (beam % 11);
            4:       bits = 6;
            default: bits = 16;
          endcase
          if (shape == 2) b[g][32*j +: 32] = 32'h8000_8000;
          else if (shape == 3) b[g][32*j +: 32] = '0;
          else b[g][32*j +: 32] = {component(bits), component(bits)};
        end
      return b;
    endfunction

    function logic [31:0] sideband(int user, int subband, int stamp, int count, bit first);
      return {1'b1, first, 9'(count), 14'(stamp & STAMP_MASK), 2'(subband), 5'(user)};
    endfunction

    // CORE STIMULUS

    function core_item_t idle_item();
      core_item_t item;
      item.rst_n = 1'b1;
      item.valid = 1'b0;
      item.data = '0;
      item.user = '0;
      return item;
    endfunction

    function longint next_edge();
      return core_now + 1 + core_q.size();
    endfunction

    function void push_idle(int n);
      repeat (n) core_q.push_back(idle_item());
    endfunction

    function void push_reset(int n);
      core_item_t item = idle_item();
      item.rst_n = 1'b0;
      repeat (n) core_q.push_back(item);
    endfunction

    function void push_beat(logic [127:0] data, logic [31:0] user);
      core_item_t item = idle_item();
      item.valid = 1'b1;
      item.data = data;
      item.user = user;
      core_q.push_back(item);
    endfunction

    // Beats 1 to 15 carry a sideband that must not be read, so it is scrambled when asked.
    function void push_block(logic [31:0] side, block_t data, int beats = 16, int gap_pct = 0,
                             bit scramble = 1'b0);
      for (int g = 0; g < beats; g++) begin
        logic [31:0] user = side;
        if (g > 0) user = scramble ? {1'b0, 31'(rand32())} : {1'b0, side[30:0]};
        push_beat(data[g], user);
        if (gap_pct > 0 && g < beats - 1 && below(100) < gap_pct) push_idle(1 + below(3));
      end
    endfunction

    function void push_hop_block(int user, int subband, int stamp, int count, bit first, int shape);
      push_block(sideband(user, subband, stamp, count, first), make_block(shape));
    endfunction

    // Idle until the next pushed beat enters at edge e.
    function void pad_to(longint e);
      if (next_edge() > e) fail($sformatf("stimulus: edge %0d already taken, queue reaches %0d", e, next_edge()));
      while (next_edge() < e) push_idle(1);
    endfunction

    task throttle(int depth);
      while (core_q.size() > depth) @(core_tick);
    endtask

    task drain();
      while (core_q.size() > 0) @(core_tick);
      @(core_tick);
    endtask

    function bit engine_busy();
      if (cur_active || model.reports.size() > 0) return 1'b1;
      if (model.pending.size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    task settle();
      do @(core_tick); while (core_q.size() > 0 || engine_busy());
    endtask

    task quiesce();
      settle();
      ring_drain();
      #(300.0);
    endtask

    // Interleaves the blocks of the planned hops, keeping a number of hops in flight.
    task run_hops(hop_plan_t plans [$], int in_flight, int gap_pct = 0, bit scramble = 1'b0,
                  int depth = 48);
      hop_plan_t active [$];
      int rr = 0;
      while (plans.size() > 0 || active.size() > 0) begin
        hop_plan_t h;
        while (active.size() < in_flight && plans.size() > 0) active.push_back(plans.pop_front());
        rr = rr % active.size();
        h = active[rr];
        push_block(sideband(h.user, h.subband, h.stamp, h.count, h.sent == 0), make_block(h.shape),
                   16, gap_pct, scramble);
        active[rr].sent++;
        if (active[rr].sent == h.count) active.delete(rr);
        else rr++;
        throttle(depth);
      end
    endtask

    function hop_plan_t plan(int user, int subband, int stamp, int count, int shape = 0);
      hop_plan_t h;
      h.user = user;
      h.subband = subband;
      h.stamp = stamp & STAMP_MASK;
      h.count = count;
      h.sent = 0;
      h.shape = shape;
      return h;
    endfunction

    // One count-1 hop in each of the first n subbands of a user.
    function void commit_user(int user, int stamp, int subbands, int shape = 0);
      for (int k = 0; k < subbands; k++) push_hop_block(user, k, stamp, 1, 1'b1, shape);
    endfunction

    // RING STIMULUS

    function ring_item_t ring_idle();
      ring_item_t item;
      item.rst_n = 1'b1;
      item.valid = 1'b0;
      item.data = '0;
      return item;
    endfunction

    function void ring_push(bit valid, logic [7:0] data, bit rst = 1'b1);
      ring_item_t item;
      item.rst_n = rst;
      item.valid = valid;
      item.data = data;
      ring_q.push_back(item);
    endfunction

    function void ring_frame(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3,
                             int length = 4, int gap = 1);
      logic [7:0] bytes [4] = '{b0, b1, b2, b3};
      for (int i = 0; i < length; i++) ring_push(1'b1, bytes[i]);
      repeat (gap) ring_push(1'b0, 8'h00);
    endfunction

    function void ring_write(int address, int value, int gap = 1);
      ring_frame(8'h00, 8'h80 | 8'(address), 8'(value >> 8), 8'(value), 4, gap);
    endfunction

    function void ring_read(int address, int gap = 1);
      ring_frame(8'h00, 8'(address), 8'h00, 8'h00, 4, gap);
    endfunction

    task ring_drain();
      while (ring_q.size() > 0) @(ring_tick);
      repeat (2) @(ring_tick);
    endtask

    function void ring_reset(int edges);
      repeat (edges) ring_push(1'b0, 8'h00, 1'b0);
    endfunction

    function void read_counters();
      for (int a = 8'h10; a <= 8'h16; a++) ring_read(a);
    endfunction

    function void set_weights(int w0, int w1, int w2, int w3);
      ring_write(0, w0);
      ring_write(1, w1);
      ring_write(2, w2);
      ring_write(3, w3);
    endfunction

    // Writes the configuration and waits until the core's copy holds it.
    task configure(int window, int hop_count);
      ring_write(8, window);
      ring_write(9, hop_count);
      ring_drain();
      #(COPY_NS + 50.0);
    endtask

    // MODEL PROBE

    // Reports that the model predicts from the queued stimulus and idle edges up to the horizon.
    function void probe(longint horizon, ref report_t found [$]);
      bpa_model m = model.clone();
      longint e = core_now + 1;
      foreach (core_q[i]) begin
        m.core_edge(e, core_q[i].rst_n, core_q[i].valid, core_q[i].data, core_q[i].user);
        e++;
      end
      for (; e <= horizon; e++) m.core_edge(e, 1'b1, 1'b0, '0, '0);
      found = m.reports;
    endfunction

    // REPORT CHECKER

    task start_report(longint e);
      config_t cfgs [$];
      cur = model.reports.pop_front();
      cur_active = 1'b1;
      cur_beat = 0;
      model.report_configs(cur, cfgs);
      cand_n = 0;
      foreach (cfgs[i]) begin
        report_beats_t beats = assemble(cur, cfgs[i]);
        bit seen = 1'b0;
        for (int j = 0; j < cand_n; j++) begin
          bit same = 1'b1;
          foreach (beats[g]) if (cand[j][g] !== beats[g]) same = 1'b0;
          if (same) seen = 1'b1;
        end
        if (!seen && cand_n < 8) begin
          foreach (beats[g]) cand[cand_n][g] = beats[g];
          cand_n++;
        end
      end
      if (cand_n == 0) fail("no configuration available for a report");
    endtask

    task finish_report();
      cur_active = 1'b0;
      if (cur_beat < 17) return;
      reports_done++;
      last_of[cur.user] = cur;
      recent_start.push_back(cur.t);
      recent_user.push_back(cur.user);
      if (recent_start.size() > 64) begin
        void'(recent_start.pop_front());
        void'(recent_user.pop_front());
      end
      if (cur.saturated && cur.t - cur.previous > max_interval) max_interval = cur.t - cur.previous;
      if (cur.lone) begin
        int measured = int'(cur.t - cur.trigger);
        if (latency >= 0 && measured != latency)
          fail($sformatf("report latency %0d differs from the earlier %0d", measured, latency));
        latency = measured;
      end
      if (cur.hops == 2 && cur.age[0] < 4 && cur.count[0] < 512) coef_seen[cur.count[0]][cur.age[0]] = 1'b1;
    endtask

    function bit reported(int user, longint t);
      foreach (recent_start[i]) if (recent_start[i] == t && recent_user[i] == user) return 1'b1;
      return 1'b0;
    endfunction

    task check_beat(longint e);
      int g = cur_beat;
      int kept = 0;
      logic [18:0] user = {14'(cur.stamp), 5'(cur.user)};
      if (g == 0 && e != cur.t) fail($sformatf("report beat 0 of user %0d at edge %0d, due at %0d", cur.user, e, cur.t));
      if (g > 0 && g < 16 && e < cur.t + g * BEAT_STEP)
        fail($sformatf("power beat %0d of user %0d at edge %0d, before %0d", g, cur.user, e, cur.t + g * BEAT_STEP));
      if (rpt_tuser !== user)
        fail($sformatf("rpt_tuser %h on beat %0d, expected user %0d stamp %0d", rpt_tuser, g, cur.user, cur.stamp));
      if (rpt_tlast !== (g == 16)) fail($sformatf("rpt_tlast %b on beat %0d", rpt_tlast, g));
      for (int i = 0; i < cand_n; i++)
        if (cand[i][g] === rpt_tdata) begin
          if (kept != i) foreach (cand[i][b]) cand[kept][b] = cand[i][b];
          kept++;
        end
      if (kept == 0)
        fail($sformatf("report of user %0d at %0d beat %0d: rpt_tdata %h, expected %h", cur.user, cur.t, g,
                       rpt_tdata, cand[0][g]));
      else cand_n = kept;
      cur_beat++;
    endtask

    task check_reports(longint e);
      bit settling = model.core_settling(e);
      if (!cur_active && model.reports.size() > 0 && model.reports[0].t == e) start_report(e);
      if (model.reports.size() > 0 && model.reports[0].t <= e)
        fail($sformatf("model reports overlap at edge %0d", e));

      if (rpt_tvalid === 1'b1) begin
        if (!cur_active) fail("rpt_tvalid high with no report due");
        else check_beat(e);
      end else begin
        if (rpt_tvalid !== 1'b0) fail("rpt_tvalid unknown");
        if (!settling && (rpt_tlast !== 1'b0 || rpt_tdata !== '0 || rpt_tuser !== '0))
          fail("rpt_tlast, rpt_tdata or rpt_tuser not zero while rpt_tvalid is low");
        if (cur_active && cur_beat == 0 && e == cur.t && !settling)
          fail($sformatf("report of user %0d due at edge %0d did not start", cur.user, e));
      end

      if (cur_active) begin
        if (model.in_reset || (cur.cut >= 0 && e >= cur.cut)) finish_report();
        else if (cur_beat == 17) finish_report();
        else if (e >= cur.t + INTERVAL - 1) begin
          fail($sformatf("report of user %0d at %0d has %0d beats by edge %0d", cur.user, cur.t, cur_beat, e));
          finish_report();
        end
      end
    endtask

    // RING CHECKER

    function string ring_byte(int pos, bit taken, byte data);
      string kind = taken ? "taken" : "passing";
      return $sformatf("byte %0d of a %s frame (in %h)", pos, kind, data);
    endfunction

    task check_ring(longint k, bit expected, ref byte choices [$], input int pos, bit taken, byte data);
      if (ring_out_valid === 1'b1) begin
        bit match = 1'b0;
        foreach (choices[i]) if (ring_out_data === choices[i]) match = 1'b1;
        if (!expected) fail("ring_out_valid high with no byte due");
        else if (!match)
          fail($sformatf("ring_out_data %h on %s, expected %h", ring_out_data, ring_byte(pos, taken, data),
                         choices[0]));
      end else if (ring_out_valid === 1'b0) begin
        if (expected && !model.ring_settling(k)) fail({"ring_out_valid low on ", ring_byte(pos, taken, data)});
        else if (ring_out_data !== 8'h00)
          fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      end else fail("ring_out_valid unknown");
    endtask

    // DOMAIN LOOPS

    task core_step(longint e);
      core_item_t item = idle_item();
      if (core_q.size() > 0) item = core_q.pop_front();
      else if (idle_noise) begin
        item.data = {rand32(), rand32(), rand32(), rand32()};
        item.user = rand32();
      end
      drive_rst_n = item.rst_n;
      drive_est_tvalid = item.valid;
      drive_est_tdata = item.data;
      drive_est_tuser = item.user;
      if (item.valid) valid_driven++;
      model.core_edge(e, item.rst_n, item.valid, item.data, item.user);
      core_now = e;
      if (e >= 3) check_reports(e);
      drain_model_errors();
      if (e >= watchdog_edges) begin
        $display("BENCH FAIL %s: watchdog, run still going after %0d edges", test_name, e);
        $finish;
      end
      ->core_tick;
    endtask

    task ring_step(longint k);
      ring_item_t item = ring_idle();
      if (ring_q.size() > 0) item = ring_q.pop_front();
      else if (idle_noise) item.data = 8'(rand32());
      drive_ring_rst_n = item.rst_n;
      drive_ring_in_valid = item.valid;
      drive_ring_in_data = item.data;
      model.ring_edge(k, item.rst_n, item.valid, item.data);
      ring_now = k;
      if (trace_ring)
        $display("ring %0d: in %b %b %h  out %b %h  expected %b %p", k, item.rst_n, item.valid, item.data, ring_out_valid,
                 ring_out_data, exp_ring_valid, exp_ring_choices);
      if (k >= 3) check_ring(k, exp_ring_valid, exp_ring_choices, exp_ring_pos, exp_ring_taken, exp_ring_in);
      exp_ring_valid = model.ro_valid;
      exp_ring_choices = model.ro_choices;
      exp_ring_pos = model.rg_prev_pos;
      exp_ring_taken = model.rg_taken;
      exp_ring_in = item.data;
      drain_model_errors();
      ->ring_tick;
    endtask

    // RUN START AND END

    // Both resets from time zero, the ring released first so the core copies settled registers.
    function void start_run();
      push_reset(100);
      ring_reset(4);
    endfunction

    task finish_run();
      quiesce();
      read_counters();
      ring_drain();
      drain_model_errors();
      if (cur_active) fail("report still in progress at the end");
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE cycles %0d", core_now);
      if (latency >= 0) $display("FIGURE report_latency_cycles %0d", latency);
      $display("BENCH %s: %0d reports checked, counters %p", test_name, reports_done, model.count);
      if (failures == 0) $display("BENCH PASS");
      $finish;
    endtask

    task expect_count(int index, int value, string what);
      if (model.count[index] != value)
        fail($sformatf("stimulus: %s, model counter %0d is %0d, intended %0d", what, index, model.count[index], value));
    endtask

    // WORKLOAD

    task test_workload();
      hop_plan_t plans [$];
      longint first;
      longint last;
      longint stored;
      longint valid_before;
      int stamp = 16379;
      watchdog_edges = 40000;
      for (int s = 0; s < 5; s++) begin
        int order [USERS];
        foreach (order[i]) order[i] = i;
        for (int i = USERS - 1; i > 0; i--) begin
          int j = below(i + 1);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        foreach (order[i])
          for (int k = 0; k < SUBBANDS; k++) plans.push_back(plan(order[i], k, stamp + s, 1 + below(4)));
      end
      drain();
      stored = model.stored_beats;
      valid_before = valid_driven;
      first = next_edge();
      run_hops(plans, 12);
      last = next_edge() - 1;
      drain();
      if (valid_driven - valid_before != last - first + 1) fail("workload stream has idle cycles");
      expect_count(C_REFUSED, 0, "no refusals in the workload");
      quiesce();
      $display("FIGURE report_interval_cycles %0d", max_interval);
      $display("FIGURE ingest_beats_per_cycle %.3f", real'(model.stored_beats - stored) / real'(last - first + 1));
      $display("FIGURE window_start_ns %.1f", clk_period * real'(first + 1));
      $display("FIGURE window_end_ns %.1f", clk_period * real'(last + 1));
      finish_run();
    endtask

    // SLOT ORDER

    // Moves N to the target in steps that the serial order accepts, with blocks that only set N.
    task advance_newest(int target);
      drain();
      while (behind(target, model.newest) != 0) begin
        int step = behind(target, model.newest);
        if (step > 8000) step = 8000;
        push_hop_block(23, 3, model.newest + step, 1, 1'b0, 4);
        drain();
      end
    endtask

    // Subband 1 at every age 0 to 7 ahead of subband 0, where the low three stamp bits wrap and
    // the carry runs from bit 3 through bit k. At k = 13 the stamp itself wraps.
    task carry_pass(int window);
      configure(window, 1);
      for (int k = 2; k <= 13; k++) begin
        int base = (1 << (k + 1)) - 8;
        int users = 0;
        int age_of [USERS];
        int newer_of [USERS];
        longint start;
        advance_newest(base);
        start = next_edge();
        // Newer stamps at base + 8 first and up to base + 14 after, so no block falls 9 behind N
        for (int variant = 0; variant < 2; variant++)
          for (int age = 0; age < 8; age++) begin
            int low = variant == 0 ? 8 - age : 7;
            if (variant == 0 && age < 2) continue;
            age_of[users] = age;
            newer_of[users] = (base + low + age) & STAMP_MASK;
            push_hop_block(users, 1, base + low + age, 1, 1'b1, 0);
            push_hop_block(users, 0, base + low, 1, 1'b1, 0);
            users++;
          end
        quiesce();
        for (int u = 0; u < users; u++)
          if ((last_of[u].t >= start && last_of[u].stamp == newer_of[u]) != (age_of[u] <= window))
            fail($sformatf("stimulus: carry through bit %0d, age %0d, window %0d missed its case", k,
                           age_of[u], window));
      end
    endtask

    // PAUSES AND LAPS

    // Four one-beat blocks without the first-block flag, 8 edges apart, take N once round the stamp
    // circle from about 1000 to 1001. Each is dropped, so only its admission steps act.
    function void push_lap();
      int stamps [4] = '{6000, 11000, 16000, 16385};
      foreach (stamps[i]) begin
        push_block(sideband(20, 0, stamps[i], 1, 1'b0), make_block(0), 1);
        push_idle(7);
      end
    endfunction

    // At H = 4, user 20 commits all subbands at 1000 before the lap and subband 0 at 1001 after it.
    // The records of subbands 1 to 3 expired on the way round, so the user is not ready until they
    // are committed again.
    task lap_case();
      int committed;
      int dropped;
      longint start;
      core_reset_to(3, 64);
      start = next_edge();
      $display("BENCH %s: lap at H = 4 from edge %0d", test_name, start);
      commit_user(20, 1000, SUBBANDS);
      quiesce();
      if (last_of[20].t < start) fail("stimulus: user 20 not reported before the lap");

      committed = model.count[C_COMMITTED];
      dropped = model.count[C_DROPPED];
      start = next_edge();
      push_lap();
      push_hop_block(20, 0, 1001, 1, 1'b1, 0);
      quiesce();
      expect_count(C_COMMITTED, committed + 1, "hop after the lap");
      expect_count(C_DROPPED, dropped + 4, "blocks of the lap");
      if (last_of[20].t >= start) fail("stimulus: user 20 reported with records from before the lap");

      start = next_edge();
      for (int k = 1; k < SUBBANDS; k++) push_hop_block(20, k, 1001, 1, 1'b1, 0);
      quiesce();
      if (last_of[20].t < start || last_of[20].stamp != 1001)
        fail("stimulus: user 20 not reported after the expired subbands were refilled");
      read_counters();
      ring_drain();
    endtask

    // At H = 1, users 0 to 8 commit at 1001 + d, which after the lap lies d slots ahead of their new
    // hops at 1001. A record still in force would make each of them a discard.
    task lap_discard_case();
      int committed;
      int discarded;
      longint start;
      core_reset_to(3, 64);
      $display("BENCH %s: lap ahead of a discard from edge %0d", test_name, next_edge());
      for (int d = 0; d <= 8; d++) push_hop_block(d, 0, 1001 + d, 1, 1'b1, 0);
      quiesce();

      committed = model.count[C_COMMITTED];
      discarded = model.count[C_DISCARDED];
      start = next_edge();
      push_lap();
      for (int d = 0; d <= 8; d++) push_hop_block(d, 0, 1001, 1, 1'b1, 0);
      quiesce();
      expect_count(C_COMMITTED, committed + 9, "hops after the lap");
      expect_count(C_DISCARDED, discarded, "no discards after the lap");
      for (int d = 0; d <= 8; d++)
        if (last_of[d].t < start || last_of[d].stamp != 1001)
          fail($sformatf("stimulus: user %0d not reported after the lap", d));
      read_counters();
      ring_drain();
    endtask

    // At H = 1, user 0 commits at stamp 100 after a core reset. After a pause of the given length,
    // users 1 to 3 send one-block hops in six slots two apart. Where the old record stays in force
    // and its stamp is within reach, a duplicate of it must be discarded.
    task pause_case(int pause, int commits, bit kept);
      int committed;
      int discarded;
      longint start;
      core_reset_to(3, 64);
      start = next_edge();
      $display("BENCH %s: pause of %0d slots from edge %0d", test_name, pause, start);
      push_hop_block(0, 0, 100, 1, 1'b1, 0);
      quiesce();
      if (last_of[0].t < start) fail("stimulus: user 0 not reported before the pause");

      committed = model.count[C_COMMITTED];
      start = next_edge();
      for (int slot = 0; slot < 6; slot++)
        for (int u = 1; u <= 3; u++) begin
          push_hop_block(u, 0, 100 + pause + 2 * slot, 1, 1'b1, 0);
          push_idle(1 + below(5));
        end
      quiesce();
      expect_count(C_COMMITTED, committed + commits, $sformatf("hops after a pause of %0d slots", pause));
      for (int u = 1; u <= 3; u++)
        if (last_of[u].t < start)
          fail($sformatf("stimulus: user %0d not reported after a pause of %0d slots", u, pause));
      if (model.live(0) != kept)
        fail($sformatf("stimulus: record of user 0 after a pause of %0d slots is live %0d", pause, model.live(0)));

      if (kept && behind(model.newest, 100) <= 8) begin
        discarded = model.count[C_DISCARDED];
        push_hop_block(0, 0, 100, 1, 1'b1, 0);
        quiesce();
        expect_count(C_DISCARDED, discarded + 1, "duplicate of the record from before the pause");
      end
      read_counters();
      ring_drain();
    endtask

    // At H = 1, user 5 commits and a block of user 6 moves N by the given amount on the next edge,
    // ahead of user 5's cutoff. A move of 17 or more expires the record, so there is no report.
    task expiry_case(int move);
      int stamp;
      longint start;
      drain();
      stamp = (model.newest + 1) & STAMP_MASK;
      start = next_edge();
      $display("BENCH %s: move of %0d ahead of a cutoff from edge %0d", test_name, move, start);
      push_hop_block(5, 0, stamp, 1, 1'b1, 0);
      push_hop_block(6, 0, stamp + move, 1, 1'b1, 0);
      quiesce();
      if ((last_of[5].t >= start) != (move < LONG_MOVE) || last_of[6].t < start)
        fail($sformatf("stimulus: move of %0d ahead of a cutoff missed its case", move));
    endtask

    task test_slots();
      int slot0 = 16300;
      int period [USERS];
      int offset [USERS];
      int pause_user = 14;
      int pauses [7]        = '{10000, 8192, 13000, 16367, 16368, 16375, 16384};
      int pause_commits [7] = '{18, 18, 18, 18, 6, 15, 18};
      bit pause_kept [7]    = '{0, 0, 0, 0, 1, 1, 1};
      int committed;
      int last_slot = 0;
      longint returned = 0;
      watchdog_edges = 150000;
      configure(2, 1);

      // Periodic users across the 14-bit wrap, with disorder injected around their occasions
      foreach (period[u]) period[u] = 0;
      period[0] = 40;   offset[0] = 0;
      period[2] = 64;   offset[2] = 3;
      period[4] = 2560; offset[4] = 5;
      period[5] = 2560; offset[5] = 1285;
      period[pause_user] = 9000; offset[pause_user] = 11;
      for (int s = 0; s <= 9100; s++) begin
        int stamp = (slot0 + s) & STAMP_MASK;
        for (int u = 0; u < USERS; u++) begin
          if (period[u] == 0 || s < offset[u] || (s - offset[u]) % period[u] != 0) continue;

          // Slots are far apart in time, so the reports of one occasion leave before N moves on by
          // 17 or more, which would expire their records.
          if (s - last_slot >= 17) settle();
          last_slot = s;
          if (u == pause_user) begin
            returned = next_edge();
            commit_user(u, stamp, 2);
            drain();
            if (model.table_entry[4 * u].stamp != stamp || model.table_entry[4 * u + 1].stamp != stamp)
              fail("stimulus: returning user did not commit");
            continue;
          end
          case (below(8))
            0: begin
              push_hop_block(u, 1, stamp, 1, 1'b1, 0);
              push_hop_block(u, 0, stamp, 1, 1'b1, 0);
            end
            1: begin
              commit_user(u, stamp, 2);
              push_hop_block(u, 0, stamp, 1, 1'b1, 0);
            end
            2: begin
              push_hop_block(u, 0, stamp, 2, 1'b1, 0);
              push_hop_block(u, 1, stamp, 1, 1'b1, 0);
              push_hop_block(u, 0, stamp - 2, 1, 1'b1, 0);
              push_hop_block(u, 0, stamp, 2, 1'b0, 0);
            end
            3: begin
              push_hop_block(u, 0, stamp - 3, 2, 1'b1, 0);
              push_hop_block(u, 0, stamp, 1, 1'b1, 0);
              push_hop_block(u, 1, stamp, 1, 1'b1, 0);
              push_hop_block(u, 0, stamp - 3, 2, 1'b0, 0);
            end
            4: begin
              commit_user(u, stamp, 2);
              push_hop_block(u, 1, stamp - 8, 1, 1'b1, 0);
              push_hop_block(u, 1, stamp - 9, 1, 1'b1, 0);
            end
            default: commit_user(u, stamp, 2);
          endcase
        end
        throttle(64);
      end
      quiesce();
      if (last_of[pause_user].t < returned) fail("stimulus: no report for the returning user");

      // A lap of the stamps in moves of 4000, so the old records would alias the new stamps had they
      // not expired. Every user but the one that moves N commits all four subbands first. Users still
      // pending at the first move find their records expired, and the sweep then clears the table at
      // every position except the mover's four.
      begin
        int mover = 16;
        int base = (model.newest + 1) & STAMP_MASK;
        for (int u = 0; u < USERS; u++)
          if (u != mover) commit_user(u, base, SUBBANDS);
        for (int step = 1; step <= 4; step++) begin
          for (int i = 0; i < (step == 2 ? 110 : 4); i++) push_hop_block(mover, 0, base + 4000 * step, 1, 1'b1, 4);
        end
        push_hop_block(mover, 0, base + 16380, 1, 1'b1, 4);
        quiesce();
        committed = model.count[C_COMMITTED];
        returned = next_edge();
        for (int u = 0; u < USERS; u++)
          if (u != mover) commit_user(u, base - 4, SUBBANDS);
        quiesce();
        if (model.count[C_COMMITTED] != committed + SUBBANDS * (USERS - 1))
          fail("stimulus: aliased stamps were not swept");
        for (int u = 0; u < USERS; u++)
          if (u != mover && (last_of[u].t < returned || last_of[u].stamp != ((base - 4) & STAMP_MASK)))
            fail($sformatf("stimulus: aliased user %0d not reported", u));
      end

      // Age window across carries in the stamp, at two windows
      carry_pass(2);
      carry_pass(5);

      // Laps of N in four blocks, and pauses around the stale band and a whole lap
      configure(3, 3);
      lap_case();
      configure(3, 0);
      lap_discard_case();
      foreach (pauses[i]) pause_case(pauses[i], pause_commits[i], pause_kept[i]);
      expiry_case(16);
      expiry_case(17);
      finish_run();
    endtask

    // LIMITS

    // Fills the table with count-2 first blocks at a stamp for the given pairs of user and subband.
    function void open_fillers(int first_pair, int pairs, int stamp);
      for (int i = first_pair; i < first_pair + pairs; i++) push_hop_block(i / 4, i % 4, stamp, 2, 1'b1, 0);
    endfunction

    // Users A, B and T each become pending by one commit, so T's report waits two intervals and
    // commits for T can be placed around its cutoff. Fillers leave exactly three records free, which
    // T's replacing hops take while the records they replace stay leased.
    task lease_trial(input int d, input int delta, ref int stamp);
      int a_user = 20;
      int b_user = 21;
      int t_user = 23;
      longint a_commit;
      longint t_start;
      longint target;
      int refused;
      stamp += 11;
      commit_user(a_user, stamp, 4);
      commit_user(b_user, stamp, 4);
      commit_user(t_user, stamp, 4);
      quiesce();
      open_fillers(0, 29, stamp);
      a_commit = next_edge() + 15;
      push_hop_block(a_user, 0, stamp + 1, 1, 1'b1, 0);
      push_hop_block(b_user, 0, stamp + 1, 1, 1'b1, 0);
      push_hop_block(t_user, 0, stamp + 1, 1, 1'b1, 0);
      t_start = a_commit + F_EDGES + 2 * INTERVAL;
      pad_to(t_start - V_EDGES + d - 15);
      for (int k = 1; k < 4; k++) push_hop_block(t_user, k, stamp + 1, 1, 1'b1, 0);
      target = t_start + LEASE + delta;
      pad_to(target);
      while (core_q.size() > 1) @(core_tick);
      refused = model.count[C_REFUSED];
      push_hop_block(22, 3, stamp + 1, 2, 1'b1, 0);
      drain();
      if (last_of[t_user].t != t_start && !(cur_active && cur.t == t_start))
        fail($sformatf("stimulus: report of user %0d not at edge %0d", t_user, t_start));
      if ((model.count[C_REFUSED] != refused) != (d > 0 && delta < 0))
        fail($sformatf("stimulus: lease trial d %0d delta %0d missed its case", d, delta));
      push_hop_block(19, 0, stamp + 10, 1, 1'b1, 0);
      stamp += 10;
      quiesce();
    endtask

    // LEASE CASES
    // Each case starts from a core reset, commits all 96 user-table entries and then leaves 31
    // count-2 hops open on users 0 to 7, so one entry and one record stay free. The report that
    // holds the lease is that of user 21 (user 9 for the sweep), queued behind user 20 where the
    // case needs it to wait. Subband 1 of every other user is committed 5 slots behind subband 0,
    // outside the window of 3, so only users 20 and 21 (or 9) are ever ready.

    task lease_table(int stamp, int old_user = -1, int old_stamp = 0, bit [3:0] old_subbands = 4'b0011);
      core_reset_to(3, 64);
      for (int k = 0; k < SUBBANDS; k++)
        if (old_user >= 0 && old_subbands[k]) push_hop_block(old_user, k, old_stamp, 1, 1'b1, 0);
      for (int k = 0; k < SUBBANDS; k++)
        for (int u = 0; u < USERS; u++) begin
          bit ready = u == 20 || u == 21 || (u == old_user && old_subbands[1:0] == 2'b11);
          if (u != old_user || !old_subbands[k])
            push_hop_block(u, k, (k == 1 && !ready) ? stamp - 5 : stamp, 1, 1'b1, 0);
        end
      quiesce();
    endtask

    task lease_fill(int stamp);
      open_fillers(0, 31, stamp);
      drain();
      if (model.free_records(core_now) != 1 || model.free_entries() != 1)
        fail($sformatf("stimulus: %0d records and %0d entries free after the fill",
                       model.free_records(core_now), model.free_entries()));
    endtask

    // Last blocks of the 31 fillers. An opening that also took a filler's entry leaves that filler
    // without its hop, and its last block is then dropped instead of committed.
    task close_fillers(int stamp);
      int committed = model.count[C_COMMITTED];
      for (int i = 0; i < 31; i++) push_hop_block(i / 4, i % 4, stamp, 2, 1'b0, 0);
      quiesce();
      expect_count(C_COMMITTED, committed + 31, "fillers closed");
      read_counters();
      ring_drain();
    endtask

    // First edge of the report of the user that the queued stimulus gives.
    function longint report_edge(int user);
      report_t found [$];
      probe(next_edge() + 400, found);
      foreach (found[i]) if (found[i].user == user && found[i].t > core_now) return found[i].t;
      fail($sformatf("stimulus: no report of user %0d ahead", user));
      return 0;
    endfunction

    // Opening blocks 16 edges apart from the first edge, and one at the last edge. Every one before
    // the release must be refused, and the last one taken once the release has come.
    task open_until(longint first, longint last, longint free_edge, int stamp);
      int refused = model.count[C_REFUSED];
      int opened = 0;
      for (longint e = first; e + 16 <= last; e += 16) begin
        pad_to(e);
        push_hop_block(10 + opened, 3, stamp, 2, 1'b1, 0);
        opened++;
      end
      pad_to(last);
      push_hop_block(10 + opened, 3, stamp, 2, 1'b1, 0);
      quiesce();
      if (model.count[C_REFUSED] - refused != opened + (last < free_edge))
        fail($sformatf("stimulus: %0d of %0d openings up to edge %0d refused, release at edge %0d",
                       model.count[C_REFUSED] - refused, opened + 1, last, free_edge));
      read_counters();
      ring_drain();
    endtask

    // A commit one edge after the cutoff replaces a record of the report.
    task lease_replace(int last_offset, ref int stamp);
      int u = 21;
      longint t;
      stamp += 20;
      lease_table(stamp);
      lease_fill(stamp + 1);
      push_hop_block(20, 2, stamp + 1, 1, 1'b1, 0);
      push_hop_block(u, 2, stamp + 1, 1, 1'b1, 0);
      t = report_edge(u);
      pad_to(t - V_EDGES + 1 - 15);
      push_hop_block(u, 0, stamp + 1, 1, 1'b1, 0);
      open_until(t - V_EDGES + 2, t + last_offset, t + LEASE, stamp + 2);
      if (!reported(u, t)) fail($sformatf("stimulus: report of user %0d not at edge %0d", u, t));
      close_fillers(stamp + 1);
    endtask

    // Dropped one-beat blocks that leave the sweep pointer at the given entry and carry N to the
    // target in moves of at most 16, so that no record expires on the way. Each is truncated, so the
    // next block start waits 8 edges.
    function void creep(int entry, int target);
      int pad = (entry - model.sweep + 2 * TABLE_SIZE) % TABLE_SIZE;
      int left = behind(target, model.newest);
      int stamp = model.newest;
      if (pad < (left + 15) / 16) pad += TABLE_SIZE;
      repeat (pad) begin
        int step = left < 16 ? left : 16;
        stamp += step;
        left -= step;
        push_block(sideband(22, 3, stamp, 1, 1'b0), make_block(4), 1);
        push_idle(7);
      end
    endfunction

    // The block start one edge after the cutoff sweeps a record of the report, which lies 1028
    // behind N. The block is the last of a hop that then replaces the report's other record.
    task lease_sweep(int last_offset, ref int stamp);
      int u = 9;
      int jump;
      longint t;
      stamp += 20;
      jump = stamp + 1028;
      lease_table(stamp + 10, u, stamp);

      // Sweep pointer to 4u - 34, so the 35th admission from here examines entry 4u
      creep(4 * u - 34, stamp + 1020);
      lease_fill(jump);
      push_hop_block(20, 2, jump, 1, 1'b1, 0);
      push_hop_block(u, 2, jump, 1, 1'b1, 0);
      push_hop_block(u, 1, jump, 2, 1'b1, 0);
      t = report_edge(u);
      pad_to(t - V_EDGES + 1);
      push_hop_block(u, 1, jump, 2, 1'b0, 0);
      while (core_now < t - V_EDGES + 1) @(core_tick);
      if (model.sweep != 4 * u + 1 || model.table_entry[4 * u].held)
        fail($sformatf("stimulus: sweep at edge %0d reached entry %0d", core_now, model.sweep - 1));
      open_until(t, t + last_offset, t + LEASE, jump);
      if (!reported(u, t)) fail($sformatf("stimulus: report of user %0d not at edge %0d", u, t));
      close_fillers(jump);
    endtask

    // With all 96 entries held and no hop open, 32 fillers must take exactly the last 32 records,
    // so a record that a commit or the sweep failed to release shows as a refused opening.
    task fill_last_records(int stamp);
      int refused = model.count[C_REFUSED];
      int committed;
      open_fillers(0, 32, stamp);
      drain();
      expect_count(C_REFUSED, refused, "openings on the last 32 records");
      if (model.free_records(core_now) != 0 || model.free_entries() != 0)
        fail($sformatf("stimulus: %0d records and %0d entries free after the fill",
                       model.free_records(core_now), model.free_entries()));
      committed = model.count[C_COMMITTED];
      for (int i = 0; i < 32; i++) push_hop_block(i / 4, i % 4, stamp, 2, 1'b0, 0);
      quiesce();
      expect_count(C_COMMITTED, committed + 32, "fillers on the last 32 records closed");
      read_counters();
      ring_drain();
    endtask

    // Every user-table entry releases a record in three ways: a commit that replaces a live record,
    // the sweep of a record more than 1024 behind N, and after a far move, a commit or the sweep
    // of an expired record. At H = 2, subband 1 of every user lies 1025 behind N at the first sweep
    // pass and subband 0 only 1022, so no user may be ready after a commit in subband 2.
    task sweep_table(ref int stamp);
      int first;
      longint start;
      stamp += 20;
      core_reset_to(3, 64);
      for (int u = 0; u < USERS; u++) begin
        push_hop_block(u, 1, stamp, 1, 1'b1, 0);
        push_hop_block(u, 0, stamp + 1, 1, 1'b1, 0);
        push_hop_block(u, 0, stamp + 3, 1, 1'b1, 0);
        for (int k = 2; k < SUBBANDS; k++) begin
          push_hop_block(u, k, stamp + 3, 1, 1'b1, 0);
          push_hop_block(u, k, stamp + 4, 1, 1'b1, 0);
        end
      end
      quiesce();

      // Sweep pass 1025 slots on
      creep(0, stamp + 1025);
      repeat (TABLE_SIZE) begin
        push_block(sideband(22, 3, stamp + 1025, 1, 1'b0), make_block(4), 1);
        push_idle(7);
      end
      start = next_edge();
      for (int u = 0; u < USERS; u++) push_hop_block(u, 2, stamp + 1025, 1, 1'b1, 0);
      quiesce();
      for (int u = 0; u < USERS; u++)
        if (model.table_entry[4 * u + 1].held || last_of[u].t >= start)
          fail($sformatf("stimulus: subband 1 of user %0d not swept", u));
      for (int u = 0; u < USERS; u++) push_hop_block(u, 1, stamp + 1025, 1, 1'b1, 0);
      quiesce();
      stamp += 1026;
      fill_last_records(stamp);

      // Commits into expired entries after a far move. They run one entry ahead of the sweep
      // pointer, which then finds only live entries except at the first admission.
      stamp += 100;
      first = model.sweep + 1;
      for (int i = 0; i < TABLE_SIZE; i++) begin
        int entry = (first + i) % TABLE_SIZE;
        push_hop_block(entry / 4, entry % 4, stamp, 1, 1'b1, 0);
      end
      quiesce();
      stamp++;
      fill_last_records(stamp);

      // Sweep pass over expired entries after a far move, then the table refilled
      stamp += 100;
      repeat (TABLE_SIZE) begin
        push_block(sideband(22, 3, stamp, 1, 1'b0), make_block(4), 1);
        push_idle(7);
      end
      drain();
      foreach (model.table_entry[i])
        if (model.table_entry[i].held) fail($sformatf("stimulus: expired entry %0d not swept", i));
      for (int i = 0; i < TABLE_SIZE; i++) push_hop_block(i / 4, i % 4, stamp, 1, 1'b1, 0);
      quiesce();
      stamp++;
      fill_last_records(stamp);
    endtask

    // At H = 4, the block start one edge after the cutoff sweeps subband k of user 9, which the
    // report does not read, so that record is free at once and must not come free again when the
    // lease ends. The block opens a hop that refills the entry. The next report, of user 20, then
    // holds one record while an entry is free, so any record freed twice shows as a taken opening.
    task lease_sweep_other(int subband, ref int stamp);
      int u = 21;
      int v = 20;
      int swept = 9;
      int jump;
      longint t;
      longint t_next;
      stamp += 20;
      jump = stamp + 1028;
      lease_table(stamp + 10, swept, stamp, 4'(1 << subband));

      // Sweep pointer to 4 * swept + subband - 35, so the 36th admission from here examines it
      creep(4 * swept + subband - 35, stamp + 1020);
      lease_fill(jump);
      commit_user(u, jump, SUBBANDS);
      t = report_edge(u);
      pad_to(t - V_EDGES + 1);
      push_hop_block(swept, subband, jump, 1, 1'b1, 0);
      while (core_now < t - V_EDGES + 1) @(core_tick);
      if (model.sweep != 4 * swept + subband + 1 || model.table_entry[4 * swept + subband].held)
        fail($sformatf("stimulus: sweep at edge %0d reached entry %0d", core_now, model.sweep - 1));
      commit_user(v, jump, SUBBANDS);
      t_next = report_edge(v);
      push_hop_block(v, 0, jump + 1, 1, 1'b1, 0);
      open_until(next_edge(), t_next + LEASE - 1, t_next + LEASE, jump + 1);
      if (!reported(u, t) || !reported(v, t_next))
        fail($sformatf("stimulus: users %0d and %0d not reported at %0d and %0d", u, v, t, t_next));
      close_fillers(jump);
    endtask

    // The check at the cutoff fails, and the record that a commit one edge later releases is
    // free for an opening block two edges after the cutoff.
    task lease_failed_check(ref int stamp);
      int u = 21;
      int refused;
      longint t;
      stamp += 20;
      lease_table(stamp);
      lease_fill(stamp + 1);
      push_hop_block(20, 2, stamp + 1, 1, 1'b1, 0);
      push_hop_block(u, 2, stamp + 1, 1, 1'b1, 0);
      t = report_edge(u);
      pad_to(t - V_EDGES - 30);
      push_hop_block(u, 1, stamp + 8, 1, 1'b1, 0);
      push_hop_block(u, 0, stamp + 8, 1, 1'b1, 0);
      refused = model.count[C_REFUSED];
      push_hop_block(10, 3, stamp + 8, 2, 1'b1, 0);
      push_hop_block(11, 3, stamp + 8, 2, 1'b1, 0);
      quiesce();
      if (model.count[C_REFUSED] != refused + 1 || model.find_hop(10, 3, stamp + 8) < 0)
        fail("stimulus: opening after the failed check did not get the released record");
      if (reported(u, t)) fail($sformatf("stimulus: user %0d reported at %0d after all", u, t));
      close_fillers(stamp + 1);
    endtask

    // The same user chosen again as its first lease ends, and a commit at that edge.
    task lease_again(int last_offset, ref int stamp);
      int u = 21;
      longint t;
      stamp += 20;
      lease_table(stamp);
      lease_fill(stamp + 1);
      push_hop_block(u, 2, stamp + 1, 1, 1'b1, 0);
      t = report_edge(u);
      pad_to(t + LEASE - 34);
      push_hop_block(u, 3, stamp + 1, 1, 1'b1, 0);
      pad_to(t + LEASE - 15);
      push_hop_block(u, 0, stamp + 2, 1, 1'b1, 0);
      open_until(t + LEASE + 1, t + INTERVAL + last_offset, t + INTERVAL + LEASE, stamp + 2);
      if (!reported(u, t) || !reported(u, t + INTERVAL))
        fail($sformatf("stimulus: user %0d not reported at %0d and %0d", u, t, t + INTERVAL));
      close_fillers(stamp + 1);
    endtask

    task test_limits();
      int stamp = 100;
      int refused;
      int aborted;
      int committed;
      block_t data;
      watchdog_edges = 150000;
      configure(1, 3);

      // Full user table
      for (int u = 0; u < USERS; u++) commit_user(u, stamp, 4);
      quiesce();

      // Full in-flight table, then every commit frees an entry and a record for the next opening
      stamp += 2;
      open_fillers(0, 32, stamp);
      drain();
      refused = model.count[C_REFUSED];
      push_hop_block(8, 0, stamp, 2, 1'b1, 0);
      drain();
      expect_count(C_REFUSED, refused + 1, "opening with the table full");
      for (int i = 0; i < 64; i++) begin
        push_hop_block(i / 4, i % 4, stamp, 2, 1'b0, 0);
        if (i < 32) push_hop_block(8 + i / 4, i % 4, stamp, 2, 1'b1, 0);
      end
      drain();
      expect_count(C_REFUSED, refused + 1, "openings right after commits");
      quiesce();

      // Lease releases around t+L, and a commit on either side of the cutoff
      for (int delta = -3; delta <= 3; delta++) lease_trial(1, delta, stamp);
      lease_trial(0, -1, stamp);
      lease_trial(-1, -1, stamp);

      // Abandoned, inconsistent, restarted, truncated and stale hops
      stamp += 11;
      aborted = model.count[C_ABORTED];
      for (int u = 0; u < 6; u++) push_hop_block(u, 0, stamp, 3, 1'b1, 0);
      push_hop_block(6, 0, stamp, 3, 1'b1, 0);
      push_hop_block(6, 0, stamp, 4, 1'b0, 0);
      push_hop_block(7, 0, stamp, 2, 1'b1, 2);
      push_hop_block(7, 0, stamp, 2, 1'b1, 0);
      push_hop_block(8, 0, stamp, 2, 1'b1, 0);
      push_block(sideband(8, 0, stamp, 2, 1'b0), make_block(0), 5);
      push_idle(9);
      push_hop_block(9, 0, stamp, 2, 1'b0, 0);
      push_hop_block(10, 0, stamp - 9, 1, 1'b1, 0);
      push_hop_block(7, 0, stamp, 2, 1'b0, 0);
      push_hop_block(11, 0, stamp + 9, 1, 1'b1, 0);
      drain();
      expect_count(C_ABORTED, aborted + 9, "abandoned and inconsistent hops aborted");
      stamp += 9;
      committed = model.count[C_COMMITTED];
      begin
        hop_plan_t plans [$];
        for (int i = 0; i < 32; i++) plans.push_back(plan(12 + i / 4, i % 4, stamp, 2 + i % 2));
        run_hops(plans, 32);
      end
      drain();
      expect_count(C_COMMITTED, committed + 32, "32 hops in flight all commit");
      quiesce();

      // Saturated sums over 300 blocks and saturated powers
      stamp++;
      begin
        hop_plan_t plans [$];
        plans.push_back(plan(3, 0, stamp, 300, 2));
        plans.push_back(plan(3, 1, stamp, 2, 2));
        plans.push_back(plan(3, 2, stamp, 1, 0));
        plans.push_back(plan(3, 3, stamp, 1, 2));
        run_hops(plans, 4);
      end
      quiesce();

      // Ties in the top 8
      stamp++;
      data = make_block(4);
      foreach (data[g]) begin
        if (g % 3 == 1) data[g][31:0] = 32'h4000_4000;
        if (g % 4 == 3) data[g][63:32] = 32'h4000_4000;
        if (g % 5 == 2) data[g][127:96] = 32'h4000_4000;
      end
      for (int k = 0; k < 4; k++) push_block(sideband(4, k, stamp, 1, 1'b1), data);
      commit_user(5, stamp, 4, 3);
      quiesce();

      // Leases against a free list that holds nothing else
      configure(3, 1);
      lease_replace(LEASE - 1, stamp);
      lease_replace(LEASE, stamp);
      lease_sweep(LEASE - 1, stamp);
      lease_sweep(LEASE, stamp);
      lease_failed_check(stamp);
      lease_again(LEASE - 1, stamp);
      lease_again(LEASE, stamp);

      // Sweeps of another user's record while a lease is taken
      configure(3, 3);
      for (int k = 0; k < SUBBANDS; k++) lease_sweep_other(k, stamp);

      // Releases by commits and by the sweep in every user-table entry
      configure(3, 1);
      sweep_table(stamp);
      finish_run();
    endtask

    // FRAMING

    task framing_case(int lead_beats, int distance, int variant, ref int stamp);
      int lead_user = variant == 1 ? 26 : below(USERS);
      stamp++;
      if (variant == 2) begin
        push_block(sideband(below(USERS), 0, stamp, 1, 1'b1), make_block(0), 3);
        push_idle(1);
      end
      push_block(sideband(lead_user, 0, stamp, 1, 1'b1), make_block(0), lead_beats, 0, 1'b1);
      push_idle(distance - 1);
      push_block(sideband(below(USERS), 0, stamp, 1, 1'b1), make_block(0), 16, 10, 1'b1);
    endtask

    // Hop X loses its first block to a block start one edge later, which the guard drops. The next
    // block start for X comes at the given distance from X's beat 0, inside the guard below 8.
    task guard_case(int distance, bit first, ref int stamp);
      int x_user = 12;
      int committed = model.count[C_COMMITTED];
      int dropped = model.count[C_DROPPED];
      int aborted = model.count[C_ABORTED];
      bit opens = distance >= 8 && first;
      stamp++;
      push_idle(8);
      push_block(sideband(x_user, 0, stamp, 2, 1'b1), make_block(0), 1);
      push_block(sideband(13, 0, stamp, 1, 1'b1), make_block(0), 1);
      push_idle(distance - 2);
      push_block(sideband(x_user, 0, stamp, 2, first), make_block(0), 16, 0, 1'b1);
      push_hop_block(x_user, 0, stamp, 2, 1'b0, 0);
      quiesce();
      expect_count(C_ABORTED, aborted + 1, "hop truncated under the guard");
      expect_count(C_DROPPED, dropped + (opens ? 1 : 3), "blocks inside the guard");
      expect_count(C_COMMITTED, committed + opens, "hop opened after the guard");
      read_counters();
    endtask

    // The committing beat of X and a block start for X on the next edge.
    task recommit_case(bit first, ref int stamp);
      int x_user = 14;
      int committed = model.count[C_COMMITTED];
      int discarded = model.count[C_DISCARDED];
      int dropped = model.count[C_DROPPED];
      int aborted = model.count[C_ABORTED];
      stamp++;
      push_hop_block(x_user, 0, stamp, 2, 1'b1, 0);
      push_block(sideband(x_user, 0, stamp, 2, 1'b0), make_block(0), 16, 0, 1'b1);
      push_block(sideband(x_user, 0, stamp, 2, first), make_block(0), 16, 0, 1'b1);
      if (first) push_hop_block(x_user, 0, stamp, 2, 1'b0, 0);
      quiesce();
      expect_count(C_COMMITTED, committed + 1, "hop committed before the next block");
      expect_count(C_DISCARDED, discarded + first, "hop reopened after its commit");
      expect_count(C_DROPPED, dropped + !first, "continuation after the commit");
      expect_count(C_ABORTED, aborted, "no restart after the commit");
      read_counters();
    endtask

    task test_framing();
      int stamp = 5000;
      int dropped;
      int stray;
      watchdog_edges = 100000;
      idle_noise = 1'b1;
      configure(0, 0);

      // Stray beats before the first block start
      for (int i = 0; i < 5; i++) push_beat({rand32(), rand32(), rand32(), rand32()}, {1'b0, 31'(rand32())});
      push_hop_block(0, 0, stamp, 1, 1'b1, 0);
      drain();
      expect_count(C_STRAY, 5, "stray beats before the first block");

      // Truncation after every beat count, next start at every distance
      for (int k = 1; k <= 15; k++) begin
        for (int d = 1; d <= 9; d++) begin
          dropped = model.count[C_DROPPED];
          framing_case(k, d, 0, stamp);
          drain();
          expect_count(C_DROPPED, dropped + (d < 8), "truncation drop rule");
        end
        read_counters();
      end

      // A block dropped at admission still arms the rule, a framing-dropped block never does
      for (int i = 0; i < 3; i++) begin
        int k = i == 0 ? 1 : (i == 1 ? 7 : 15);
        for (int d = 6; d <= 9; d++) begin
          framing_case(k, d, 1, stamp);
          framing_case(k, d, 2, stamp);
        end
      end

      // Over-long blocks, gaps and continuation blocks
      stray = model.count[C_STRAY];
      for (int i = 0; i < 4; i++) begin
        stamp++;
        push_block(sideband(i, 0, stamp, 2, 1'b1), make_block(0), 16, 30, 1'b1);
        repeat (i + 1) push_beat({rand32(), rand32(), rand32(), rand32()}, {1'b0, 31'(rand32())});
        push_block(sideband(i, 0, stamp, 2, 1'b0), make_block(0), 16, 30, 1'b1);
        push_idle(i);
      end
      drain();
      expect_count(C_STRAY, stray + 10, "beats after beat 15");

      // Dropped at admission: user above 23, count 0, continuation of a hop never opened
      push_hop_block(24, 0, stamp, 1, 1'b1, 0);
      push_hop_block(31, 0, stamp, 1, 1'b1, 0);
      push_hop_block(2, 0, stamp, 0, 1'b1, 0);
      push_hop_block(2, 0, stamp, 3, 1'b0, 0);
      quiesce();

      // Core reset in the middle of a block, the rest of it and more beats after reopening
      stamp++;
      push_hop_block(5, 0, stamp, 1, 1'b1, 0);
      push_block(sideband(6, 0, stamp, 1, 1'b1), make_block(0), 8);
      push_reset(4);
      push_block(sideband(6, 0, stamp, 1, 1'b1), make_block(0), 8);
      push_idle(70);
      for (int i = 0; i < 3; i++) push_beat({rand32(), rand32(), rand32(), rand32()}, {1'b0, 31'(rand32())});
      push_hop_block(7, 0, stamp, 1, 1'b1, 0);
      push_hop_block(8, 0, stamp, 2, 1'b1, 0);
      push_block(sideband(8, 0, stamp, 2, 1'b0), make_block(0), 9);
      push_hop_block(9, 0, stamp, 1, 1'b1, 0);
      drain();
      expect_count(C_STRAY, 3, "stray beats after the core reset");

      // Blocks of one hop next to a truncation and next to its commit
      quiesce();
      guard_case(2, 1'b0, stamp);
      guard_case(2, 1'b1, stamp);
      guard_case(7, 1'b1, stamp);
      guard_case(8, 1'b1, stamp);
      recommit_case(1'b0, stamp);
      recommit_case(1'b1, stamp);

      // STRAY_BEATS up to saturation and four beats past it
      drain();
      stray = 65535 + 4 - model.count[C_STRAY];
      for (int i = 0; i < stray; i++) begin
        push_beat({4{32'(i)}}, 32'(i) & 32'h7FFF_FFFF);
        if (i % 64 == 63) throttle(64);
      end
      drain();
      expect_count(C_STRAY, 65535, "stray beats past saturation");
      finish_run();
    endtask

    // COEFFICIENT

    // One expensive hop per count in subband 0, then count-1 hops in subband 1 at ages 0 to 3.
    int coef_stamp;
    int coef_count [USERS];
    int coef_sent [USERS];
    int coef_phase [USERS];
    bit coef_waiting [USERS];
    int coef_next;

    // Retrigger blocks go first, so each reaches a report of its own before the next.
    function void coefficient_fill();
      while (core_q.size() < 40) begin
        int pick = -1;
        for (int u = 0; u < USERS && pick < 0; u++)
          if (coef_phase[u] >= 1 && coef_phase[u] <= 4 && !coef_waiting[u]) pick = u;
        if (pick >= 0) begin
          push_hop_block(pick, 1, coef_stamp + coef_phase[pick] - 1, 1, 1'b1, 4);
          coef_waiting[pick] = 1'b1;
          continue;
        end
        for (int i = 0; i < USERS && pick < 0; i++) begin
          int u = (coef_next + i) % USERS;
          if (coef_phase[u] == 0 && coef_sent[u] < coef_count[u]) pick = u;
        end
        if (pick < 0) break;
        push_hop_block(pick, 0, coef_stamp, coef_count[pick], coef_sent[pick] == 0, 1);
        coef_sent[pick]++;
        coef_next = pick + 1;
      end
    endfunction

    function bit coefficient_advance();
      bit done = 1'b1;
      for (int u = 0; u < USERS; u++) begin
        if (coef_phase[u] == 0 && coef_sent[u] == coef_count[u]) begin
          if (model.live(4 * u) && model.table_entry[4 * u].stamp == coef_stamp &&
              model.table_entry[4 * u].count == coef_count[u]) coef_phase[u] = 1;
        end else if (coef_waiting[u]) begin
          if (model.table_entry[4 * u + 1].stamp == ((coef_stamp + coef_phase[u] - 1) & STAMP_MASK) &&
              model.live(4 * u + 1) && !model.is_pending(u)) begin
            coef_waiting[u] = 1'b0;
            coef_phase[u]++;
          end
        end
        if (coef_phase[u] != 5) done = 1'b0;
      end
      return done;
    endfunction

    task test_coefficient();
      watchdog_edges = 2400000;
      set_weights(16'h0001, 16'h4000, 16'h8000, 16'hFFFF);
      configure(3, 1);
      for (int round = 0; round * USERS < 511; round++) begin
        coef_stamp = 300 + 4 * round;
        coef_next = 0;
        for (int j = 0; j < USERS; j++) begin
          int u = (j + round) % USERS;
          coef_count[u] = round * USERS + 1 + j;
          coef_sent[u] = 0;
          coef_phase[u] = coef_count[u] > 511 ? 5 : 0;
          coef_waiting[u] = 1'b0;
        end
        // A timed wait rather than the edge event keeps Verilator from evaluating an event
        // trigger in every time step of this long loop. The queue holds 40 beats, so 8 edges is safe.
        do begin
          coefficient_fill();
          #(8.0 * clk_period);
        end while (!coefficient_advance());
      end
      quiesce();
      for (int n = 1; n <= 511; n++)
        for (int a = 0; a < 4; a++)
          if (!coef_seen[n][a]) fail($sformatf("stimulus: count %0d never reported at age %0d", n, a));
      finish_run();
    endtask

    // RESETS

    // A core reset of the given length, then idle up to the edge where the next beat should enter.
    task core_reset_to(int length, int after_release);
      push_reset(length);
      push_idle(after_release);
    endtask

    task test_resets();
      int stamp = 700;
      longint opening;
      watchdog_edges = 60000;
      configure(3, 1);

      // Core reset alone in mid-traffic, with hops open, a report under way and ring reads going on
      begin
        hop_plan_t plans [$];
        for (int u = 0; u < 12; u++)
          for (int k = 0; k < 2; k++) plans.push_back(plan(u, k, stamp, 1 + below(3)));
        run_hops(plans, 6, 0, 1'b0, 100000);
      end
      while (!(cur_active && cur_beat > 3)) @(core_tick);
      if (core_q.size() < 16) fail("stimulus: traffic ended before the core reset");
      core_q.delete();
      for (int a = 0; a < 10; a++) ring_read(a);

      // First block start after a core reset: r+63 is ignored, r+64 is accepted
      core_reset_to(3, 63);
      push_hop_block(3, 0, stamp, 1, 1'b1, 0);
      drain();
      expect_count(C_STRAY, 15, "block start at r+63 ignored");
      core_reset_to(3, 64);
      commit_user(4, stamp, 2);
      quiesce();
      expect_count(C_COMMITTED, 2, "block start at r+64 accepted");

      // Ring reset alone in mid-traffic, with only the weights away from their reset values
      set_weights(16'h1111, 16'h2222, 16'h3333, 16'h4444);
      configure(3, 3);
      stamp++;
      begin
        hop_plan_t plans [$];
        for (int u = 0; u < 24; u++)
          for (int k = 0; k < 4; k++) plans.push_back(plan(u, k, stamp, 1 + below(2)));
        fork
          run_hops(plans, 8);
          begin
            #(2000.0);
            ring_write(0, 16'h5555, 0);
            ring_push(1'b1, 8'h00);
            ring_push(1'b1, 8'h09);
            ring_reset(3);
            ring_push(1'b1, 8'h00);
            ring_push(1'b1, 8'h00);
          end
        join
      end
      quiesce();
      for (int a = 0; a < 10; a++) ring_read(a);

      // First ring byte after a ring reset: r+1 is ignored, r+2 starts a frame
      ring_reset(3);
      ring_push(1'b0, 8'h00);
      ring_frame(8'h00, 8'h00, 8'h80, 8'h12, 4, 0);
      ring_push(1'b1, 8'h34);
      ring_push(1'b0, 8'h00);
      ring_reset(3);
      repeat (2) ring_push(1'b0, 8'h00);
      ring_write(1, 16'h2468);
      for (int a = 0; a < 10; a++) ring_read(a);
      ring_drain();

      // Valid bytes on every edge through a ring reset, none of which may show on ring_out_data
      for (int i = 0; i < 17; i++) ring_push(1'b1, 8'h67 + 8'(17 * i), i < 3 || i >= 11);
      ring_push(1'b0, 8'h00);
      for (int a = 0; a < 10; a++) ring_read(a);
      ring_drain();

      // Ring reset after one and after two writes: reports return to the reset values
      for (int writes = 1; writes <= 2; writes++) begin
        ring_write(2, 16'h0123);
        if (writes == 2) ring_write(9, 0);
        ring_reset(2);
        ring_drain();
        #(COPY_NS + 50.0);
        for (int a = 0; a < 10; a++) ring_read(a);
        stamp++;
        for (int u = 0; u < 3; u++) commit_user(u, stamp, 4);
        quiesce();
      end

      // Core reset after one and after two writes: reports keep the ring's values
      for (int writes = 1; writes <= 2; writes++) begin
        ring_write(0, 16'h0ACE);
        if (writes == 2) ring_write(9, 1);
        ring_drain();
        #(COPY_NS + 50.0);
        core_reset_to(2 + writes, 64);
        stamp++;
        for (int u = 0; u < 3; u++) commit_user(u + 8, stamp, 4);
        quiesce();
        for (int a = 0; a < 10; a++) ring_read(a);
      end

      // A one-block hop right at the opening, judged with the ring's hop count and weights
      ring_write(9, 0);
      ring_write(0, 16'h1234);
      ring_drain();
      #(COPY_NS + 50.0);
      core_reset_to(5, 64);
      opening = next_edge();
      stamp++;
      push_hop_block(17, 0, stamp, 1, 1'b1, 0);
      quiesce();
      expect_count(C_COMMITTED, 1, "hop at the port opening");
      if (last_of[17].t != opening + 15 + F_EDGES) fail("stimulus: hop at the opening not reported");

      // N has no value after a core reset, so a first block 12 behind the N from before the reset,
      // or 12 behind stamp 0, still commits
      for (int i = 0; i < 2; i++) begin
        longint start;
        stamp = i == 0 ? (model.newest - 12) & STAMP_MASK : 16372;
        core_reset_to(3, 64);
        start = next_edge();
        push_hop_block(18, 0, stamp, 1, 1'b1, 0);
        quiesce();
        expect_count(C_COMMITTED, 1, "first hop after a core reset");
        if (last_of[18].t < start) fail($sformatf("stimulus: first hop at stamp %0d not reported", stamp));
        read_counters();
      end
      finish_run();
    endtask

    // RING

    task test_ring();
      int stamp = 40;
      watchdog_edges = 80000;
      idle_noise = 1'b1;

      // Every address read at reset, then written with a pattern and read back
      for (int a = 0; a < 128; a++) ring_read(a, a % 3);
      for (int a = 0; a < 128; a++) ring_write(a, (16'hA5C3 ^ (a * 16'h0101)) & 16'hFFFF, a % 2);
      for (int a = 0; a < 128; a++) ring_read(a, 0);
      for (int a = 0; a < 10; a++) ring_write(a, 16'hFFFF, 0);
      for (int a = 0; a < 10; a++) ring_read(a, 0);
      for (int a = 0; a < 10; a++) ring_write(a, 16'h0000, 0);
      for (int a = 0; a < 10; a++) ring_read(a, 1);

      // Frames for other nodes, with hop counts 1 to 0xFF
      for (int h = 1; h < 256; h++)
        ring_frame(8'(h), (h % 2 ? 8'h80 : 8'h00) | 8'(h % 12), 8'(rand32()), 8'(rand32()), 4, h % 4 == 0);
      for (int a = 0; a < 10; a++) ring_read(a, 0);

      // Partial frames, taken or not, cut after one, two or three bytes
      for (int length = 1; length <= 3; length++) begin
        ring_frame(8'h00, 8'h80 | 8'(length), 8'h00, 8'h77, length, 1);
        ring_frame(8'h00, 8'h05, 8'h00, 8'h00, length, 2);
        ring_frame(8'h02, 8'h80, 8'h12, 8'h34, length, 1);
      end
      for (int a = 0; a < 10; a++) ring_read(a, 0);
      ring_drain();

      // Counters after traffic, read in quiet and during traffic
      set_weights(16'h8000, 16'h6000, 16'h4000, 16'h2000);
      configure(3, 1);
      for (int u = 0; u < 8; u++) commit_user(u, stamp, 2);
      push_hop_block(30, 0, stamp, 1, 1'b1, 0);
      quiesce();
      read_counters();
      ring_drain();
      stamp++;
      begin
        hop_plan_t plans [$];
        for (int u = 0; u < 24; u++)
          for (int k = 0; k < 2; k++) plans.push_back(plan(u, k, stamp + k, 1 + below(3)));
        fork
          run_hops(plans, 8);
          begin
            // Weight writes and counter reads while reports are assembled
            for (int i = 0; i < 6; i++) begin
              #(900.0);
              ring_write(below(4), rand32() & 16'hFFFF, 0);
              read_counters();
            end
          end
        join
      end
      quiesce();
      finish_run();
    endtask

    // SNAPSHOT

    // Keeps many users pending: one commit re-arms a user whose other subband is still in the window.
    function void load_users(int first, int users, int stamp);
      for (int i = 0; i < users; i++) begin
        int u = (first + i) % USERS;
        entry_t other = model.table_entry[4 * u + 1];
        if (model.live(4 * u + 1) && behind(stamp, other.stamp) <= 3) push_hop_block(u, 0, stamp, 1, 1'b1, 0);
        else commit_user(u, stamp, 2);
      end
    endfunction

    task snapshot_case(int offset, bit breaks, ref int stamp, ref int next_load);
      report_t found [$];
      int target = -1;
      longint t = 0;
      longint due;
      drain();
      stamp = (model.newest + 1) & STAMP_MASK;
      load_users(next_load, 10, stamp);
      drain();
      probe(core_now + 3000, found);
      foreach (found[i])
        if (target < 0 && (found[i].user - next_load + USERS) % USERS < 10 &&
            found[i].t - F_EDGES - 2 - 15 >= next_edge()) begin
          target = found[i].user;
          t = found[i].t;
        end
      next_load = (next_load + 10) % USERS;
      if (target < 0) begin
        fail("stimulus: no queued report to aim at");
        return;
      end
      due = t + offset;
      pad_to(due - 15);
      push_hop_block(target, 1, breaks ? stamp + 8 : stamp + 1, 1, 1'b1, 0);
      while (core_now < t - V_EDGES || core_now < due) @(core_tick);
      if (model.is_pending(target) != (!breaks && offset > -F_EDGES))
        fail($sformatf("stimulus: user %0d pending after the choice at %0d is %0d", target, t,
                       model.is_pending(target)));
      while (core_now < t + INTERVAL) @(core_tick);
      if (breaks && (last_of[target].t == t) != (offset > -V_EDGES))
        fail($sformatf("stimulus: readiness check at %0d missed its case", t));
      if (!breaks && (last_of[target].t != t || (last_of[target].stamp == ((stamp + 1) & STAMP_MASK)) !=
          (offset <= -V_EDGES)))
        fail($sformatf("stimulus: report of user %0d at %0d missed its case", target, t));
    endtask

    task test_snapshot();
      int stamp = 9000;
      int next_load = 0;
      watchdog_edges = 60000;
      configure(3, 1);
      load_users(0, 24, stamp);
      for (int offset = -F_EDGES - 2; offset <= -F_EDGES + 4; offset++)
        snapshot_case(offset, 1'b0, stamp, next_load);
      for (int offset = -F_EDGES; offset <= -V_EDGES + 1; offset++)
        snapshot_case(offset, 1'b1, stamp, next_load);
      finish_run();
    endtask

    // HOP COUNTS

    // Count-1 hops at H = 4 give coefficients equal to the weights, and the reports together hold
    // every age in every subband. A weight pattern and its complement show every weight bit both ways.
    task weight_ages(ref int stamp);
      int ages [4][4] = '{'{0, 1, 2, 3}, '{4, 5, 6, 0}, '{7, 0, 3, 5}, '{6, 7, 0, 4}};
      int pattern [8] = '{16'hA5C3, 16'h5A3C, 16'hC3A5, 16'h3C5A, 16'h96E1, 16'h691E, 16'hE196, 16'h1E69};
      block_t data [4];

      // Full-scale I on the subband's own 16 beams, so each sum is 2^15 and P equals the coefficient
      for (int k = 0; k < 4; k++)
        foreach (data[k][g]) data[k][g] = (g / 4 == k) ? {4{32'h0000_0800}} : '0;

      for (int set = 0; set < 2; set++) begin
        longint start;
        for (int a = 0; a < 8; a++) ring_write(a, set ? ~pattern[a] & 16'hFFFF : pattern[a]);
        configure(7, 3);
        start = next_edge();
        for (int r = 0; r < 4; r++) begin
          stamp += 16;
          for (int k = 0; k < 4; k++) push_block(sideband(r, k, stamp - ages[r][k], 1, 1'b1), data[k]);
        end
        quiesce();
        for (int r = 0; r < 4; r++)
          if (last_of[r].t < start || last_of[r].age != ages[r])
            fail($sformatf("stimulus: report %0d of the weight set %0d missed its ages", r, set));
      end
    endtask

    task test_hops();
      int stamp = 12000;
      longint interval_max = 0;
      watchdog_edges = 60000;
      for (int h = 1; h <= 4; h++) begin
        configure(h == 1 ? 0 : 7 - h, h - 1);
        stamp += 10;
        commit_user(h, stamp, h);
        quiesce();
        stamp++;
        max_interval = 0;
        for (int u = 0; u < USERS; u++) commit_user(u, stamp, h);
        quiesce();
        $display("BENCH hops %0d: report interval %0d", h, max_interval);
        if (max_interval > interval_max) interval_max = max_interval;
      end
      $display("FIGURE report_interval_cycles %0d", interval_max);
      weight_ages(stamp);
      finish_run();
    endtask

    // MAIN

    function void prepare();
      if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.9412;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      void'($value$plusargs("max_failures=%d", max_failures));
      trace_ring = $test$plusargs("trace_ring");
      model = new(LANES, clk_period, clk_period, RING_PERIOD, RING_PHASE);
      foreach (last_of[u]) last_of[u].t = -1;
      foreach (coef_seen[n, a]) coef_seen[n][a] = 1'b0;
      start_run();
    endfunction

    task main();
      while (core_now < 170) @(core_tick);
      case (test_name)
        "workload":    test_workload();
        "slots":       test_slots();
        "limits":      test_limits();
        "framing":     test_framing();
        "coefficient": test_coefficient();
        "resets":      test_resets();
        "ring":        test_ring();
        "snapshot":    test_snapshot();
        "hops":        test_hops();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  bpa_bench bench;

  // CLOCKS AND PORT DRIVE
  // At each falling edge the clock process calls the bench class, which checks the
  // outputs and chooses the next inputs, and then copies those onto the ports itself.
  // Inputs are driven from module processes because Verilator does not wake logic
  // that depends on a variable written from a class task: a gated clock never rises,
  // and a gate-level netlist keeps a stale input. Driving the ports in the same time
  // step as the falling edge also saves a time step per cycle.
  real gen_period;
  real gen_rise;
  real gen_ring_rise;

  task core_clock();
    for (longint e = 0; ; e++) begin
      gen_rise = gen_period + real'(e) * gen_period;
      #(gen_rise - gen_period / 2.0 - $realtime);
      bench.core_step(e);
      clk = 1'b0;
      rst_n = drive_rst_n;
      est_tvalid = drive_est_tvalid;
      est_tdata = drive_est_tdata;
      est_tuser = drive_est_tuser;
      #(gen_rise - $realtime);
      clk = 1'b1;
    end
  endtask

  // The ring clock falls on the half-period grid of clk, so that no extra time steps are made.
  task ring_clock();
    real fall;
    for (longint k = 0; ; k++) begin
      gen_ring_rise = RING_PHASE + real'(k) * RING_PERIOD;
      fall = $floor((gen_ring_rise - RING_PERIOD / 2.0) / (gen_period / 2.0)) * (gen_period / 2.0);
      if (fall > $realtime) #(fall - $realtime);
      bench.ring_step(k);
      ring_clk = 1'b0;
      ring_rst_n = drive_ring_rst_n;
      ring_in_valid = drive_ring_in_valid;
      ring_in_data = drive_ring_in_data;
      #(gen_ring_rise - $realtime);
      ring_clk = 1'b1;
    end
  endtask

  initial begin : main
    bench = new;
    bench.prepare();
    gen_period = bench.clk_period;
    fork
      core_clock();
      ring_clock();
    join_none
    bench.main();
  end

endmodule
