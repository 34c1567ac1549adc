package bpa_ref_pkg;

  // SIZES AND TIMING
  localparam int USERS      = 24;
  localparam int SUBBANDS   = 4;
  localparam int BEAMS      = 64;
  localparam int ENTRIES    = 32;
  localparam int RECORDS    = 128;
  localparam int TABLE_SIZE = USERS * SUBBANDS;
  localparam int STAMP_MASK = 16383;
  localparam int STALE      = 9;
  localparam int LONG_MOVE  = 17;
  localparam int SWEEP_AGE  = 1024;
  localparam int F_EDGES    = 19;
  localparam int V_EDGES    = 17;
  localparam real COPY_NS   = 200.0;

  // COUNTER INDICES
  localparam int C_REPORTS   = 0;
  localparam int C_COMMITTED = 1;
  localparam int C_DISCARDED = 2;
  localparam int C_ABORTED   = 3;
  localparam int C_DROPPED   = 4;
  localparam int C_REFUSED   = 5;
  localparam int C_STRAY     = 6;
  localparam int COUNTERS    = 7;

  // RECORD STATES
  localparam int R_FREE      = 0;
  localparam int R_OPEN      = 1;
  localparam int R_COMMITTED = 2;
  localparam int R_HELD      = 3;

  typedef struct packed {
    logic [7:0][15:0] weight;
    logic [2:0]       window;
    logic [1:0]       hop_count;
  } config_t;

  typedef struct {
    config_t cfg;
    real     possible_ns;
    real     definite_ns;
  } config_version_t;

  typedef struct {
    bit valid;
    int user;
    int subband;
    int stamp;
    int count;
    int blocks;
    int record;
  } hop_t;

  // An expired entry still holds its record until the sweep clears it or a commit replaces it.
  typedef struct {
    bit held;
    bit expired;
    int stamp;
    int count;
    int record;
  } entry_t;

  typedef struct {
    longint      t;
    int          user;
    int          stamp;
    int          hops;
    int unsigned sums[SUBBANDS][BEAMS];
    int          count[SUBBANDS];
    int          age[SUBBANDS];
    longint      trigger;
    bit          lone;
    bit          saturated;
    longint      previous;
    longint      cut;
  } report_t;

  typedef struct {
    real time_ns;
    int  value[COUNTERS];
  } counter_log_t;

  typedef struct {
    int     user;
    longint commit;
  } pending_t;

  typedef logic [127:0] report_beats_t [17];

  function automatic config_t default_config();
    config_t cfg;
    cfg.weight[0] = 16'h8000;
    cfg.weight[1] = 16'h7000;
    cfg.weight[2] = 16'h6000;
    cfg.weight[3] = 16'h5000;
    cfg.weight[4] = 16'h4000;
    cfg.weight[5] = 16'h3000;
    cfg.weight[6] = 16'h2000;
    cfg.weight[7] = 16'h1000;
    cfg.window    = 3'd3;
    cfg.hop_count = 2'd3;
    return cfg;
  endfunction

  // Serial distance: how far stamp a lies behind stamp b.
  function automatic int behind(int b, int a);
    return (b - a) & STAMP_MASK;
  endfunction

  function automatic int unsigned beam_power(logic [31:0] iq);
    longint i = longint'($signed(iq[15:0]));
    longint q = longint'($signed(iq[31:16]));
    return 32'((i * i + q * q) >>> 7);
  endfunction

  function automatic int unsigned coefficient(int unsigned weight, int count);
    return 32'((2 * longint'(weight) + count) / (2 * count));
  endfunction

  function automatic int unsigned register_value(config_t cfg, int address);
    if (address < 8) return cfg.weight[address];
    if (address == 8) return cfg.window;
    if (address == 9) return cfg.hop_count;
    return 0;
  endfunction

  function automatic config_t register_write(config_t cfg, int address, int unsigned value);
    config_t next = cfg;
    if (address < 8) next.weight[address] = value[15:0];
    else if (address == 8) next.window = value[2:0];
    else if (address == 9) next.hop_count = value[1:0];
    return next;
  endfunction

  // Assembled powers and selector beat of a report under one set of weights.
  function automatic report_beats_t assemble(report_t r, config_t cfg);
    report_beats_t beats;
    longint unsigned power [BEAMS];
    bit taken [BEAMS];
    int unsigned coef [SUBBANDS];
    for (int k = 0; k < r.hops; k++)
      coef[k] = coefficient(cfg.weight[r.age[k]], r.count[k]);
    for (int b = 0; b < BEAMS; b++) begin
      longint unsigned acc = 0;
      for (int k = 0; k < r.hops; k++)
        acc += longint'(r.sums[k][b]) * longint'(coef[k]);
      acc = (acc + 64'd16384) >> 15;
      power[b] = (acc > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : acc;
      taken[b] = 1'b0;
    end
    for (int g = 0; g < 16; g++)
      for (int j = 0; j < 4; j++)
        beats[g][32*j +: 32] = power[4*g + j][31:0];
    beats[16] = '0;
    for (int i = 0; i < 8; i++) begin
      int best = -1;
      for (int b = 0; b < BEAMS; b++)
        if (!taken[b] && (best < 0 || power[b] > power[best])) best = b;
      taken[best] = 1'b1;
      beats[16][8*i +: 6] = best[5:0];
    end
    return beats;
  endfunction

  class bpa_model;

    int    lanes;
    int    interval;
    int    lease;
    real   clk_period;
    real   clk_phase;
    real   ring_period;
    real   ring_phase;
    string errors [$];

    // CORE RESET
    bit     rst_d1;
    bit     rst_d2;
    longint reset_assert;
    bit     in_reset;

    // FRAMING
    longint port_open;
    bit     blk_active;
    int     blk_beats;
    longint blk_last;
    bit     blk_fdrop;
    int     blk_hop;
    bit     guard_valid;
    longint guard_last;

    // TABLES
    bit          n_valid;
    int          newest;
    int          sweep;
    hop_t        hops [ENTRIES];
    entry_t      table_entry [TABLE_SIZE];
    int unsigned sums [RECORDS][BEAMS];
    int          rec_state [RECORDS];
    longint      rec_release [RECORDS];
    longint      rec_lease_end [RECORDS];

    // ENGINE
    pending_t pending [$];
    longint  next_start;
    int      last_chosen;
    longint  last_report;
    bit      idle_seen;
    report_t reports [$];
    longint  report_count_at [$];

    // COUNTERS
    int           count [COUNTERS];
    counter_log_t counter_log [$];
    longint       stored_beats;

    // CONFIGURATION COPIES
    config_version_t versions [$];

    // RING
    config_t ring_cfg;
    bit      rr_d1;
    bit      rr_d2;
    longint  ring_assert;
    bit      ring_in_reset;
    bit      rg_prev_valid;
    int      rg_prev_pos;
    bit      rg_taken;
    bit      rg_write;
    int      rg_address;
    int      rg_high;
    bit      ro_valid;
    byte     ro_choices [$];

    function new(int lanes_in, real clk_period_in, real clk_phase_in, real ring_period_in,
                 real ring_phase_in);
      config_version_t v;
      lanes       = lanes_in;
      interval    = 256 / lanes + 8;
      lease       = interval - 16;
      clk_period  = clk_period_in;
      clk_phase   = clk_phase_in;
      ring_period = ring_period_in;
      ring_phase  = ring_phase_in;
      rst_d1 = 1'b0;
      rst_d2 = 1'b0;
      reset_assert = 0;
      rr_d1 = 1'b0;
      rr_d2 = 1'b0;
      ring_assert = 0;
      in_reset = 1'b1;
      ring_in_reset = 1'b1;
      stored_beats = 0;
      ring_cfg = default_config();
      v.cfg = default_config();
      v.possible_ns = 0.0;
      v.definite_ns = 0.0;
      versions.push_back(v);
      clear_core(0);
      clear_ring();
      ro_valid = 1'b0;
    endfunction

    function bpa_model clone();
      bpa_model copy = new this;
      return copy;
    endfunction

    function real edge_ns(longint e);
      return clk_phase + real'(e) * clk_period;
    endfunction

    function real ring_edge_ns(longint k);
      return ring_phase + real'(k) * ring_period;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // COUNTERS

    function void bump(int index);
      if (count[index] < 65535) count[index]++;
    endfunction

    function void log_counters(longint e);
      counter_log_t entry;
      if (counter_log.size() > 0 && counter_log[$].value == count) return;
      entry.time_ns = edge_ns(e);
      entry.value = count;
      counter_log.push_back(entry);
      while (counter_log.size() > 2 && counter_log[1].time_ns < entry.time_ns - 1000.0)
        void'(counter_log.pop_front());
    endfunction

    // Counter values in effect at some time in [lo, hi].
    function void counter_values(int index, real lo, real hi, ref int values [$]);
      values.delete();
      for (int i = 0; i < counter_log.size(); i++) begin
        bit last_before = (i + 1 == counter_log.size()) || (counter_log[i + 1].time_ns > lo);
        if (counter_log[i].time_ns > hi) break;
        if (counter_log[i].time_ns > lo || last_before) values.push_back(counter_log[i].value[index]);
      end
    endfunction

    // CONFIGURATION

    function void push_version(config_t cfg, real possible, real definite);
      config_version_t v;
      v.cfg = cfg;
      v.possible_ns = possible;
      v.definite_ns = definite;
      versions.push_back(v);
    endfunction

    // Every configuration the core may hold at some time in [lo, hi].
    function void configs_between(real lo, real hi, ref config_t list [$]);
      list.delete();
      for (int i = 0; i < versions.size(); i++) begin
        real superseded = 1.0e30;
        for (int j = i + 1; j < versions.size(); j++)
          if (versions[j].definite_ns < superseded) superseded = versions[j].definite_ns;
        if (versions[i].possible_ns <= hi && superseded > lo) list.push_back(versions[i].cfg);
      end
    endfunction

    function void prune_versions(real now);
      while (versions.size() > 1 && versions[1].definite_ns < now - 2000.0)
        void'(versions.pop_front());
    endfunction

    // CORE RESET

    function void clear_core(longint e);
      n_valid = 1'b0;
      newest = 0;
      sweep = 0;
      blk_active = 1'b0;
      blk_beats = 0;
      blk_last = 0;
      blk_fdrop = 1'b0;
      blk_hop = -1;
      guard_valid = 1'b0;
      guard_last = 0;
      port_open = e + 63;
      foreach (hops[i]) hops[i].valid = 1'b0;
      foreach (table_entry[i]) begin
        table_entry[i].held = 1'b0;
        table_entry[i].expired = 1'b0;
      end
      foreach (rec_state[i]) begin
        rec_state[i] = R_FREE;
        rec_release[i] = 0;
        rec_lease_end[i] = 0;
      end
      pending.delete();
      next_start = 0;
      last_chosen = USERS - 1;
      last_report = -1;
      idle_seen = 1'b1;
      report_count_at.delete();
      foreach (count[i]) count[i] = 0;
    endfunction

    function void core_reset_edge(longint e);
      // Reports that have not begun are lost, a report in progress stops here.
      for (int i = reports.size() - 1; i >= 0; i--) begin
        if (reports[i].t > e) reports.delete(i);
        else if (reports[i].cut < 0) reports[i].cut = e;
      end
      clear_core(e);
      // The copy taken during the closed port already holds the ring registers.
      foreach (versions[i])
        if (versions[i].possible_ns <= edge_ns(e) && versions[i].definite_ns > edge_ns(e + 63))
          versions[i].definite_ns = edge_ns(e + 63);
      log_counters(e);
    endfunction

    // RECORDS

    function void release_record(int record, longint e);
      longint at = e;
      if (rec_lease_end[record] > at) at = rec_lease_end[record];
      if (at > e) begin
        rec_state[record] = R_HELD;
        rec_release[record] = at;
      end else begin
        rec_state[record] = R_FREE;
      end
    endfunction

    function int free_record(longint e);
      foreach (rec_state[i])
        if (rec_state[i] == R_HELD && rec_release[i] <= e) rec_state[i] = R_FREE;
      foreach (rec_state[i])
        if (rec_state[i] == R_FREE) return i;
      return -1;
    endfunction

    function int free_records(longint e);
      int n = 0;
      foreach (rec_state[i])
        if (rec_state[i] == R_FREE || (rec_state[i] == R_HELD && rec_release[i] <= e)) n++;
      return n;
    endfunction

    function int free_entries();
      int n = 0;
      foreach (hops[i]) if (!hops[i].valid) n++;
      return n;
    endfunction

    function int free_entry();
      foreach (hops[i])
        if (!hops[i].valid) return i;
      return -1;
    endfunction

    function int find_hop(int user, int subband, int stamp);
      foreach (hops[i])
        if (hops[i].valid && hops[i].user == user && hops[i].subband == subband &&
            hops[i].stamp == stamp) return i;
      return -1;
    endfunction

    function void abort_hop(int h);
      rec_state[hops[h].record] = R_FREE;
      hops[h].valid = 1'b0;
      if (blk_hop == h) blk_hop = -1;
      bump(C_ABORTED);
    endfunction

    // READINESS

    // A committed record that has not expired, the only kind the judge and readiness see.
    function bit live(int index);
      return table_entry[index].held && !table_entry[index].expired;
    endfunction

    function bit ready_under(int user, config_t cfg, output int stamp);
      int h = int'(cfg.hop_count) + 1;
      stamp = 0;
      for (int k = 0; k < h; k++)
        if (!live(4 * user + k)) return 1'b0;
      for (int m = 0; m < h; m++) begin
        bit ok = 1'b1;
        for (int k = 0; k < h; k++)
          if (behind(table_entry[4 * user + m].stamp, table_entry[4 * user + k].stamp) >
              int'(cfg.window)) ok = 1'b0;
        if (ok) begin
          stamp = table_entry[4 * user + m].stamp;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Readiness at edge e, which a configuration change in flight must not make uncertain.
    function bit ready_at(int user, longint e, output int stamp, output int hops_used);
      config_t list [$];
      bit first_ready;
      int first_stamp;
      configs_between(edge_ns(e), edge_ns(e), list);
      first_ready = ready_under(user, list[0], first_stamp);
      hops_used = int'(list[0].hop_count) + 1;
      foreach (list[i]) begin
        int s;
        bit r = ready_under(user, list[i], s);
        if (r != first_ready || (r && (s != first_stamp ||
            int'(list[i].hop_count) + 1 != hops_used)))
          error($sformatf("readiness of user %0d at edge %0d depends on a configuration write still in flight",
                          user, e));
      end
      stamp = first_stamp;
      return first_ready;
    endfunction

    // ADMISSION AND COMMIT

    function void admit(longint e, logic [31:0] side);
      int user    = int'(side[4:0]);
      int subband = int'(side[6:5]);
      int stamp   = int'(side[20:7]);
      int blocks  = int'(side[29:21]);
      bit first   = side[30];
      int h;
      int entry;

      if (user > USERS - 1 || blocks == 0) begin
        bump(C_DROPPED);
        return;
      end
      if (!n_valid || behind(newest, stamp) >= LONG_MOVE) begin
        if (n_valid && behind(stamp, newest) >= LONG_MOVE)
          foreach (table_entry[i]) table_entry[i].expired = table_entry[i].held;
        newest = stamp;
        n_valid = 1'b1;
      end
      foreach (hops[i])
        if (hops[i].valid && behind(newest, hops[i].stamp) >= STALE) abort_hop(i);

      entry = sweep;
      if (table_entry[entry].held &&
          (table_entry[entry].expired || behind(newest, table_entry[entry].stamp) > SWEEP_AGE)) begin
        release_record(table_entry[entry].record, e);
        table_entry[entry].held = 1'b0;
        table_entry[entry].expired = 1'b0;
      end
      sweep = (sweep + 1) % TABLE_SIZE;

      if (behind(newest, stamp) >= STALE) begin
        bump(C_DROPPED);
        return;
      end

      h = find_hop(user, subband, stamp);
      if (first) begin
        int slot;
        int record;
        if (h >= 0) abort_hop(h);
        slot = free_entry();
        record = free_record(e);
        if (slot < 0 || record < 0) begin
          bump(C_REFUSED);
          return;
        end
        rec_state[record] = R_OPEN;
        rec_lease_end[record] = 0;
        foreach (sums[record][b]) sums[record][b] = 0;
        hops[slot].valid = 1'b1;
        hops[slot].user = user;
        hops[slot].subband = subband;
        hops[slot].stamp = stamp;
        hops[slot].count = blocks;
        hops[slot].blocks = 0;
        hops[slot].record = record;
        blk_hop = slot;
      end else begin
        if (h < 0) begin
          bump(C_DROPPED);
          return;
        end
        if (hops[h].count != blocks) begin
          abort_hop(h);
          bump(C_DROPPED);
          return;
        end
        blk_hop = h;
      end
    endfunction

    function void finish_hop(int h, longint e);
      int user = hops[h].user;
      int index = 4 * user + hops[h].subband;
      int s;
      int hops_used;
      if (live(index) && behind(table_entry[index].stamp, hops[h].stamp) <= 8) begin
        rec_state[hops[h].record] = R_FREE;
        bump(C_DISCARDED);
      end else begin
        if (table_entry[index].held) release_record(table_entry[index].record, e);
        table_entry[index].held = 1'b1;
        table_entry[index].expired = 1'b0;
        table_entry[index].stamp = hops[h].stamp;
        table_entry[index].count = hops[h].count;
        table_entry[index].record = hops[h].record;
        rec_state[hops[h].record] = R_COMMITTED;
        bump(C_COMMITTED);
        if (ready_at(user, e, s, hops_used)) begin
          pending_t p;
          p.user = user;
          p.commit = e;
          pending.push_back(p);
        end
      end
      hops[h].valid = 1'b0;
      blk_hop = -1;
    endfunction

    function void accumulate(int beat, logic [127:0] data);
      int record = hops[blk_hop].record;
      for (int j = 0; j < 4; j++) begin
        int b = 4 * beat + j;
        longint unsigned total = longint'(sums[record][b]) + longint'(beam_power(data[32*j +: 32]));
        sums[record][b] = (total > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : total[31:0];
      end
      stored_beats++;
    endfunction

    function void beat(longint e, logic [127:0] data, logic [31:0] side);
      if (side[31]) begin
        bit drop;
        // The guard runs from the latest truncated block that the guard did not drop itself.
        if (blk_active && blk_beats < 16) begin
          if (blk_hop >= 0) abort_hop(blk_hop);
          if (!blk_fdrop) begin
            guard_valid = 1'b1;
            guard_last = blk_last;
          end
        end
        drop = guard_valid && e - guard_last < 8;
        blk_active = 1'b1;
        blk_beats = 1;
        blk_last = e;
        blk_fdrop = drop;
        blk_hop = -1;
        if (drop) bump(C_DROPPED);
        else admit(e, side);
        if (blk_hop >= 0) accumulate(0, data);
      end else if (!blk_active || blk_beats >= 16) begin
        bump(C_STRAY);
      end else begin
        blk_beats++;
        blk_last = e;
        if (blk_hop >= 0) begin
          accumulate(blk_beats - 1, data);
          if (blk_beats == 16) begin
            hops[blk_hop].blocks++;
            if (hops[blk_hop].blocks == hops[blk_hop].count) finish_hop(blk_hop, e);
          end
        end
      end
    endfunction

    // ASSEMBLY ENGINE

    function bit is_pending(int user);
      foreach (pending[i]) if (pending[i].user == user) return 1'b1;
      return 1'b0;
    endfunction

    function void push_report(longint t, int user, int stamp, int hops_used, longint trigger, bit lone);
      report_t r;
      r.t = t;
      r.user = user;
      r.stamp = stamp;
      r.hops = hops_used;
      r.trigger = trigger;
      r.lone = lone;
      r.saturated = !idle_seen && last_report >= 0;
      r.previous = last_report;
      r.cut = -1;
      for (int k = 0; k < SUBBANDS; k++) begin
        r.count[k] = 1;
        r.age[k] = 0;
        foreach (r.sums[k][b]) r.sums[k][b] = 0;
      end
      for (int k = 0; k < hops_used; k++) begin
        entry_t entry = table_entry[4 * user + k];
        r.count[k] = entry.count;
        r.age[k] = behind(stamp, entry.stamp);
        r.sums[k] = sums[entry.record];
        if (rec_lease_end[entry.record] < t + lease) rec_lease_end[entry.record] = t + lease;
      end
      reports.push_back(r);
      report_count_at.push_back(t);
      next_start = t + interval;
      last_report = t;
      idle_seen = 1'b0;
    endfunction

    function void decide(longint t);
      longint since [USERS];
      int     user = -1;
      int     candidates = 0;
      int     stamp;
      int     hops_used;

      if (t < next_start) return;
      if (pending.size() > 0) begin
        // Earliest commit of each user that no choice has cleared
        foreach (since[u]) since[u] = -1;
        foreach (pending[i]) if (since[pending[i].user] < 0) since[pending[i].user] = pending[i].commit;
        for (int i = 1; i <= USERS; i++) begin
          int u = (last_chosen + i) % USERS;
          if (since[u] >= 0 && since[u] <= t - F_EDGES) begin
            if (user < 0) user = u;
            candidates++;
          end
        end
      end
      if (user < 0) begin
        idle_seen = 1'b1;
        return;
      end

      last_chosen = user;
      for (int i = pending.size() - 1; i >= 0; i--)
        if (pending[i].user == user && pending[i].commit <= t - F_EDGES) pending.delete(i);
      if (ready_at(user, t - V_EDGES, stamp, hops_used))
        push_report(t, user, stamp, hops_used, since[user], candidates == 1 && t == since[user] + F_EDGES);
      else next_start = t + 2;
    endfunction

    // CORE EDGE

    function void core_edge(longint e, bit rst_in, bit valid, logic [127:0] data, logic [31:0] side);
      if (!rst_in && rst_d1) reset_assert = e;
      in_reset = !rst_d2;
      rst_d2 = rst_d1;
      rst_d1 = rst_in;
      if (in_reset) begin
        core_reset_edge(e);
        return;
      end

      while (report_count_at.size() > 0 && report_count_at[0] <= e) begin
        void'(report_count_at.pop_front());
        bump(C_REPORTS);
      end
      if (valid && e >= port_open) beat(e, data, side);
      decide(e + V_EDGES);
      log_counters(e);
      if (e % 1024 == 0) prune_versions(edge_ns(e));
    endfunction

    // Core outputs need not follow the model while a reset takes hold.
    function bit core_settling(longint e);
      return e >= reset_assert && e <= reset_assert + 2;
    endfunction

    // Weight sets that a report may legally use.
    function void report_configs(report_t r, ref config_t list [$]);
      config_t all [$];
      configs_between(edge_ns(r.t - F_EDGES - 8), edge_ns(r.t), all);
      list.delete();
      foreach (all[i]) begin
        if (int'(all[i].hop_count) + 1 != r.hops)
          error($sformatf("report at edge %0d overlaps a hop count change", r.t));
        else list.push_back(all[i]);
      end
    endfunction

    // RING

    function void clear_ring();
      rg_prev_valid = 1'b0;
      rg_prev_pos = 3;
      rg_taken = 1'b0;
      rg_write = 1'b0;
      rg_address = 0;
      rg_high = 0;
    endfunction

    function void ring_register(int address, int half, real at_ns, ref byte choices [$]);
      choices.delete();
      if (address >= 8'h10 && address <= 8'h16) begin
        int values [$];
        counter_values(address - 8'h10, at_ns - COPY_NS - ring_period, at_ns - ring_period / 2.0, values);
        foreach (values[i]) begin
          byte b = half ? byte'(values[i] >> 8) : byte'(values[i]);
          if (!(b inside {choices})) choices.push_back(b);
        end
      end else begin
        int unsigned value = register_value(ring_cfg, address);
        choices.push_back(half ? byte'(value >> 8) : byte'(value));
      end
    endfunction

    function void ring_edge(longint k, bit rst_in, bit valid, byte data);
      int pos;
      real now = ring_edge_ns(k);
      if (!rst_in && rr_d1) ring_assert = k;
      ring_in_reset = !rr_d2;
      rr_d2 = rr_d1;
      rr_d1 = rst_in;
      ro_choices.delete();
      ro_valid = 1'b0;
      if (ring_in_reset) begin
        if (ring_cfg != default_config() || k == ring_assert + 2) begin
          ring_cfg = default_config();
          push_version(ring_cfg, ring_edge_ns(ring_assert), 1.0e30);
        end
        versions[$].definite_ns = ring_edge_ns(k + 1) + COPY_NS;
        clear_ring();
        return;
      end
      if (!valid) begin
        rg_prev_valid = 1'b0;
        return;
      end

      pos = (rg_prev_valid && rg_prev_pos != 3) ? rg_prev_pos + 1 : 0;
      rg_prev_valid = 1'b1;
      rg_prev_pos = pos;
      ro_valid = 1'b1;
      case (pos)
        0: begin
          rg_taken = (data == 8'h00);
          ro_choices.push_back((data == 8'h00 || data == 8'hFF) ? 8'hFF : data - 8'd1);
        end
        1: begin
          rg_write = data[7];
          rg_address = int'(data[6:0]);
          ro_choices.push_back(data);
        end
        2: begin
          rg_high = int'(data);
          if (!rg_taken) ro_choices.push_back(data);
          else if (rg_write && rg_address < 10) begin
            config_t next = register_write(ring_cfg, rg_address, {8'(rg_high), 8'h00});
            ro_choices.push_back(byte'(register_value(next, rg_address) >> 8));
          end else ring_register(rg_address, 1, now, ro_choices);
        end
        default: begin
          if (!rg_taken) ro_choices.push_back(data);
          else begin
            if (rg_write && rg_address < 10) begin
              config_t next = register_write(ring_cfg, rg_address, {8'(rg_high), data});
              if (next != ring_cfg) begin
                ring_cfg = next;
                push_version(ring_cfg, now, now + COPY_NS);
              end
            end
            ring_register(rg_address, 0, now, ro_choices);
          end
        end
      endcase
    endfunction

    function bit ring_settling(longint k);
      return k >= ring_assert && k <= ring_assert + 2;
    endfunction

  endclass

endpackage
