// Assembly scheduler, which picks the next user, takes its snapshot, reads the banks and paces the beats.
module bpa_assembly_sched
  import bpa_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // configuration
  input  logic [2:0]                                  core_window,
  input  logic [1:0]                                  core_hop_count,   // H - 1
  input  logic [HOPS_BITS-1:0]                        core_hops,

  // commits and user table
  input  logic                                        commit_valid,
  input  logic [USER_BITS-1:0]                        commit_user,
  input  user_entry_t [SUBBANDS-1:0]                  commit_row,
  output logic [USER_BITS-1:0]                        tbl_a_user,
  input  user_entry_t [SUBBANDS-1:0]                  tbl_a_entry,
  output logic [USER_BITS-1:0]                        tbl_b_user,
  input  user_entry_t [SUBBANDS-1:0]                  tbl_b_entry,

  // leases
  output logic                                        snap_valid,
  output logic [USER_BITS-1:0]                        snap_user,
  output logic [HOPS_BITS-1:0]                        snap_hops,
  output logic                                        lease_end,
  output logic                                        lease_drop,

  // bank reads
  input  logic [BANKS-1:0]                            ingest_busy_next,
  output logic [BANKS-1:0]                            asm_rd_en,
  output logic [BANKS-1:0][ADDR_BITS-1:0]             asm_addr,

  // coefficient unit, in the snapshot cycle: the fetched row, the committed row and the pick
  output logic [SUBBANDS-1:0][COUNT_BITS-1:0]         fetched_count,
  output logic [SUBBANDS-1:0][AGE_BITS-1:0]           fetched_age,
  output logic [SUBBANDS-1:0][AGE_BITS-1:0]           commit_age,
  output logic                                        commit_hit,

  // lane control, one set per stream
  output logic [STREAMS-1:0][BANKS-1:0]               lane_bank_select,
  output logic [STREAMS-1:0]                          lane_transport_en,
  output logic [STREAMS-1:0][1:0]                     lane_coef_select,
  output logic [STREAMS-1:0]                          lane_multiply_en,
  output logic [STREAMS-1:0]                          lane_product_en,
  output logic [STREAMS-1:0][SLOT_BITS-1:0]           lane_product_slot,
  output logic [STREAMS-1:0]                          lane_product_first,
  output logic [STREAMS-1:0]                          lane_acc_en,
  output logic [STREAMS-1:0][SLOTS-1:0]               lane_out_select,  // one-hot

  // report beats
  output logic                                        beat_load,
  output logic                                        beat_first,
  output logic [3:0]                                  beat_group,
  output logic [STREAM_BITS-1:0]                      beat_stream,
  output logic                                        select_load,
  output logic [USER_BITS-1:0]                        report_user,
  output logic [STAMP_BITS-1:0]                       report_stamp
);

  localparam int I = REPORT_INTERVAL;
  localparam int COUNT_WIDTH = 7;
  localparam int GROUP_WIDTH = 5;

  typedef struct packed {
    logic                              ready;
    logic [STAMP_BITS-1:0]             newest;
    logic [SUBBANDS-1:0][AGE_BITS-1:0] age;
  } readiness_t;

  typedef struct packed {
    logic [BANKS-1:0]     bank;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0]           subband;
    logic                 first;
    logic                 last;
  } read_tag_t;

  // HELPERS

  function automatic logic [SUBBANDS-1:0] used_subbands(input logic [1:0] hop_count);
    logic [SUBBANDS-1:0] used;
    for (int k = 0; k < SUBBANDS; k++) begin
      used[k] = 2'(k) <= hop_count;
    end
    return used;
  endfunction

  // A user is ready when subbands 0 to H-1 all hold a record and one of them is at most W newer
  // than every one of them. This part checks the stamps only, the valid bits are left to the caller.
  function automatic readiness_t check_stamps(
    input user_entry_t [SUBBANDS-1:0] entry,
    input logic [1:0]                 hop_count,
    input logic [2:0]                 window
  );
    readiness_t                             result;
    logic [SUBBANDS-1:0]                    used;
    logic [SUBBANDS-1:0]                    covers;
    logic [SUBBANDS-1:0]                    leads;
    logic [SUBBANDS-1:0][SUBBANDS-1:0][3:0] low_distance;   // [m][k] stamp m - stamp k, modulo 16
    used = used_subbands(hop_count);
    for (int m = 0; m < SUBBANDS; m++) begin
      covers[m] = used[m];
      for (int k = 0; k < SUBBANDS; k++) begin
        if (used[k] && (k != m)) begin
          covers[m] &= stamp_within(entry[m].slot, entry[k].slot, window);
        end
      end
    end
    // The newest stamp and the ages only matter for a ready user, whose covering subband is at
    // most 7 ahead of every other. The differences modulo 16 find such a subband without the full
    // compare, and two subbands found that way hold the same stamp once the user is ready.
    result = '0;
    for (int m = 0; m < SUBBANDS; m++) begin
      leads[m] = used[m];
      for (int k = 0; k < SUBBANDS; k++) begin
        low_distance[m][k] = entry[m].slot[3:0] - entry[k].slot[3:0];
        if (used[k]) begin
          leads[m] &= !low_distance[m][k][3];
        end
      end
    end
    for (int m = 0; m < SUBBANDS; m++) begin
      if (leads[m]) begin
        result.newest |= entry[m].slot;
        for (int k = 0; k < SUBBANDS; k++) begin
          result.age[k] |= low_distance[m][k][AGE_BITS-1:0];
        end
      end
    end
    result.ready = |covers;
    return result;
  endfunction

  function automatic logic [USERS-1:0] lowest_select(input logic [USERS-1:0] bits);
    logic [USERS-1:0] select;
    for (int u = 0; u < USERS; u++) begin
      select[u] = bits[u] && ((bits & ((USERS'(1) << u) - USERS'(1))) == '0);
    end
    return select;
  endfunction

  function automatic logic [USER_BITS-1:0] lowest_user(input logic [USERS-1:0] bits);
    logic [USER_BITS-1:0] user;
    user = '0;
    for (int u = 0; u < USERS; u++) begin
      if (bits[u] && ((bits & ((USERS'(1) << u) - USERS'(1))) == '0)) begin
        user |= USER_BITS'(u);
      end
    end
    return user;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_add(
    input logic [SLOT_BITS-1:0] a,
    input logic [SLOT_BITS-1:0] b
  );
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= (SLOT_BITS+1)'(SLOTS)) begin
      sum -= (SLOT_BITS+1)'(SLOTS);
    end
    return sum[SLOT_BITS-1:0];
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_sub(
    input logic [SLOT_BITS-1:0] a,
    input logic [SLOT_BITS-1:0] b
  );
    logic [SLOT_BITS:0] difference;
    difference = {1'b0, a} + (SLOT_BITS+1)'(SLOTS) - {1'b0, b};
    if (difference >= (SLOT_BITS+1)'(SLOTS)) begin
      difference -= (SLOT_BITS+1)'(SLOTS);
    end
    return difference[SLOT_BITS-1:0];
  endfunction

  // [i][j] set when slot i holds an older group than slot j, for a given head
  function automatic logic [SLOTS-1:0][SLOTS-1:0] age_order(input logic [SLOT_BITS-1:0] head);
    logic [SLOTS-1:0][SLOTS-1:0] older;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        older[i][j] = slot_sub(SLOT_BITS'(i), head) < slot_sub(SLOT_BITS'(j), head);
      end
    end
    return older;
  endfunction

  // slot of the r-th group of a new report, one-hot per rank
  function automatic logic [SLOTS-1:0][SLOTS-1:0] rank_slots(
    input logic [SLOT_BITS-1:0] head,
    input logic [SLOT_BITS-1:0] leftover_count
  );
    logic [SLOTS-1:0][SLOTS-1:0] map;
    logic [SLOT_BITS-1:0]        base;
    base = slot_add(head, leftover_count);
    for (int r = 0; r < SLOTS; r++) begin
      for (int j = 0; j < SLOTS; j++) begin
        map[r][j] = slot_add(base, SLOT_BITS'(r)) == SLOT_BITS'(j);
      end
    end
    return map;
  endfunction

  // PENDING USERS

  // The readiness of a commit goes into late_set and joins the pending set in the next cycle, the
  // arbitration cycle of the contract, so the stamp check drives a register only. The round-robin
  // choice over the registered pending set is made a cycle ahead into lookup_user. An arbitration
  // is never followed by another in the next cycle, so that choice sees the pending set and last
  // user of the cycle in which it is used. late_first tells whether the late user goes first.
  readiness_t             commit_check;
  logic                   commit_ready;
  logic [SUBBANDS-1:0]    commit_present;
  logic [USERS-1:0]       commit_select;    // commit_user, one-hot
  logic [USERS-1:0]       pending;
  logic                   late_set;
  logic [USER_BITS-1:0]   late_user;
  logic [USERS-1:0]       late_select;      // late_user, one-hot
  logic                   late_first;
  logic [USERS-1:0]       pending_now;      // including the late set
  logic [USERS-1:0]       above_last;
  logic [USERS-1:0]       upper;
  logic                   commit_above_last;
  logic [USERS-1:0]       ahead_of_commit;  // users served before the committing one
  logic [USER_BITS-1:0]   last_user;
  logic [USER_BITS-1:0]   lookup_user;      // round-robin choice over the registered pending set
  logic [USERS-1:0]       lookup_select;    // lookup_user, one-hot
  logic [USER_BITS-1:0]   next_choice;
  logic [USERS-1:0]       next_select;
  logic                   take_late;
  logic [USER_BITS-1:0]   choice;
  logic [USERS-1:0]       choice_select;
  logic                   arbitrate;
  logic                   engine_busy;
  logic [COUNT_WIDTH-1:0] engine_count;

  always_comb begin
    commit_check = check_stamps(commit_row, core_hop_count, core_window);
    for (int k = 0; k < SUBBANDS; k++) begin
      commit_present[k] = commit_row[k].valid || !used_subbands(core_hop_count)[k];
    end
    commit_ready = commit_check.ready && (&commit_present);
  end

  always_comb begin
    commit_above_last = commit_user > last_user;
    for (int u = 0; u < USERS; u++) begin
      commit_select[u] = commit_user == USER_BITS'(u);
      above_last[u] = USER_BITS'(u) > last_user;
      ahead_of_commit[u] = (above_last[u] && !commit_above_last)
                        || ((above_last[u] == commit_above_last) && (USER_BITS'(u) < commit_user));
    end
    pending_now = pending | (late_set ? late_select : '0);
    upper = pending_now & above_last;
    next_choice = (|upper) ? lowest_user(upper) : lowest_user(pending_now);
    next_select = (|upper) ? lowest_select(upper) : lowest_select(pending_now);
    take_late = late_set && late_first;
    choice = take_late ? late_user : lookup_user;
    choice_select = take_late ? late_select : lookup_select;
    arbitrate = (|pending_now) && !snap_valid
             && (!engine_busy || lease_drop || (engine_count == COUNT_WIDTH'(I - 1)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      late_set <= 1'b0;
      last_user <= USER_BITS'(USERS - 1);
    end
    else begin
      pending <= pending_now & ~(arbitrate ? choice_select : '0);
      late_set <= commit_valid && commit_ready;
      if (arbitrate) begin
        last_user <= choice;
      end
    end
  end

  // In the snapshot cycle lookup_user holds the chosen user, as port B needs.
  always_ff @(posedge clk) begin
    late_user <= commit_user;
    late_select <= commit_select;
    late_first <= (pending_now & ahead_of_commit) == '0;
    lookup_user <= arbitrate ? choice : next_choice;
    lookup_select <= arbitrate ? choice_select : next_select;
  end

  // ENGINE

  // The first read of a report goes out in the snapshot cycle before the readiness check is
  // known. When the check fails, lease_drop in the next cycle cancels that read's tag, stops the
  // reads and frees the engine.
  user_entry_t [SUBBANDS-1:0] fetched_row;
  logic                       fetch_clk;
  logic [SUBBANDS-1:0]        snap_present;
  logic                       snap_ready;
  logic                       reading_phase;

  // The arbitration cycle reads the row of the choice, through port A when it is the late user and
  // through port B otherwise, so both ports are addressed from registers.
  assign tbl_a_user = late_user;
  assign tbl_b_user = lookup_user;
  assign snap_hops = core_hops;

  bpa_clock_gate fetch_gate (
    .clk(clk),
    .enable(arbitrate),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetched_row <= take_late ? tbl_a_entry : tbl_b_entry;
  end

  // The one-hot copy of the snapshot user keeps the commit compare off the widely loaded snap_user.
  logic [USERS-1:0] snap_select;

  always_ff @(posedge clk) begin
    if (arbitrate) begin
      snap_user <= choice;
      snap_select <= choice_select;
    end
  end

  // The row fetched in the arbitration cycle misses only a commit or a sweep that lands in the
  // snapshot cycle. A commit of the chosen user brings its whole row, whose check is the one the
  // pending set already makes, and a sweep only clears valid bits, which come from port B itself.
  readiness_t fetched_check;

  always_comb begin
    commit_hit = commit_valid && ((snap_select & commit_select) != '0);
    fetched_check = check_stamps(fetched_row, core_hop_count, core_window);
    for (int k = 0; k < SUBBANDS; k++) begin
      snap_present[k] = tbl_b_entry[k].valid || !used_subbands(core_hop_count)[k];
      fetched_count[k] = fetched_row[k].count;
    end
    snap_ready = (commit_hit ? commit_check.ready : fetched_check.ready) && (&snap_present);
    fetched_age = fetched_check.age;
    commit_age = commit_check.age;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      engine_busy <= 1'b0;
      engine_count <= '0;
      reading_phase <= 1'b0;
      lease_end <= 1'b0;
      lease_drop <= 1'b0;
    end
    else begin
      snap_valid <= arbitrate;
      lease_drop <= snap_valid && !snap_ready;
      lease_end <= engine_busy && (engine_count == COUNT_WIDTH'(I - 1));

      if (snap_valid) begin
        engine_busy <= 1'b1;
        engine_count <= COUNT_WIDTH'(1);
      end
      else if (engine_busy) begin
        engine_count <= engine_count + COUNT_WIDTH'(1);
        if (lease_drop || (engine_count == COUNT_WIDTH'(I - 1))) begin
          engine_busy <= 1'b0;
        end
      end

      if (snap_valid) begin
        reading_phase <= 1'b1;
      end
      else if (lease_drop || (engine_count == COUNT_WIDTH'(I - 2))) begin
        reading_phase <= 1'b0;
      end
    end
  end

  // SNAPSHOT

  // Only the first read and the coefficient of subband 0 take commit_hit in the snapshot cycle.
  // Everything used later keeps both rows and picks with a captured copy, which keeps the load on
  // commit_hit small. The fetched row stays put until the next arbitration, after the last read.
  logic [SUBBANDS-1:0][RECORD_BITS-1:0] snap_record;
  logic [SUBBANDS-1:0][RECORD_BITS-1:0] commit_record;
  logic                                 snap_hit;
  logic [STAMP_BITS-1:0]                fetched_newest;
  logic [STAMP_BITS-1:0]                commit_newest;
  logic [1:0]                           report_hop_count;
  logic                                 snapshot_clk;

  bpa_clock_gate snapshot_gate (
    .clk(clk),
    .enable(snap_valid),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int k = 0; k < SUBBANDS; k++) begin
      commit_record[k] <= commit_row[k].record;
    end
    snap_hit <= commit_hit;
    fetched_newest <= fetched_check.newest;
    commit_newest <= commit_check.newest;
    report_hop_count <= core_hop_count;
    report_user <= snap_user;
  end

  always_comb begin
    for (int k = 0; k < SUBBANDS; k++) begin
      snap_record[k] = snap_hit ? commit_record[k] : fetched_row[k].record;
    end
    report_stamp = snap_hit ? commit_newest : fetched_newest;
  end

  // OUTPUT PACING

  // A power beat goes when its group is complete at the head of its stream and its time has come.
  // Both are taken a cycle ahead into registers, so that beat_load, which steers the whole port,
  // comes from a few gates.
  logic                     out_active;
  logic [4:0]               out_beat;
  logic [COUNT_WIDTH-1:0]   out_time;
  logic                     out_more;       // a power beat is left
  logic                     out_due;        // the next power beat's time has come
  logic [3:0]               select_delay;   // beat 15 to the selector, through the top-8 stages
  localparam logic [COUNT_WIDTH-1:0] BEAT_TIME = COUNT_WIDTH'(BEAT_SPACING);
  logic                     out_start;
  logic [STREAMS-1:0]       head_ready;
  logic [STREAMS-1:0]       pop;
  logic [STREAM_BITS-1:0]   out_stream;

  assign out_start = engine_busy && (engine_count == COUNT_WIDTH'(BEAT0_DECISION));
  assign out_stream = STREAM_BITS'(out_beat % STREAMS);

  always_comb begin
    beat_first = out_start;
    beat_group = out_start ? 4'd0 : out_beat[3:0];
    beat_stream = out_start ? '0 : out_stream;
    beat_load = out_start
             || (out_active && !snap_valid && out_more && out_due && head_ready[out_stream]);
    for (int s = 0; s < STREAMS; s++) begin
      pop[s] = beat_load && (beat_stream == STREAM_BITS'(s));
    end
    select_load = select_delay[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_beat <= '0;
      out_time <= '0;
      out_more <= 1'b0;
      out_due <= 1'b0;
      select_delay <= '0;
    end
    else begin
      select_delay <= {select_delay[2:0], beat_load && (beat_group == 4'(GROUPS - 1))};
      if (out_start) begin
        out_active <= 1'b1;
        out_beat <= 5'd1;
        out_time <= COUNT_WIDTH'(1);
        out_more <= 1'b1;
        out_due <= BEAT_SPACING <= 1;
      end
      else if (out_active) begin
        out_time <= out_time + COUNT_WIDTH'(1);
        if (beat_load) begin
          out_beat <= out_beat + 5'd1;
          out_more <= out_beat + 5'd1 < 5'(GROUPS);
          out_due <= out_time + COUNT_WIDTH'(1) >= BEAT_TIME * COUNT_WIDTH'(out_beat + 5'd1);
        end
        else begin
          out_due <= out_time + COUNT_WIDTH'(1) >= BEAT_TIME * COUNT_WIDTH'(out_beat);
        end
        if (select_load) begin
          out_active <= 1'b0;
        end
      end
    end
  end

  // READ WINDOW, ONE PER STREAM

  logic [STREAMS-1:0]                   issue_valid;
  logic [STREAMS-1:0][BANKS-1:0]        issue_bank;
  logic [STREAMS-1:0][ADDR_BITS-1:0]    issue_addr;
  logic [STREAMS-1:0]                   reads_open;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [SLOTS-1:0]                   slot_busy;
    logic [SLOTS-1:0]                   slot_reading;
    logic [SLOTS-1:0]                   slot_done;
    logic [SLOTS-1:0]                   slot_fresh;
    logic [SLOTS-1:0][3:0]              slot_group;
    logic [SLOTS-1:0][BANKS-1:0]        slot_bank;      // one-hot bank of the group
    logic [SLOTS-1:0][2:0]              slot_next;      // next subband to read
    logic [SLOT_BITS-1:0]               head;           // oldest slot, next to leave
    logic [SLOTS-1:0]                   head_select;    // the same, one-hot
    logic [SLOTS-1:0]                   head_after;     // the slot after it, one-hot
    logic [SLOTS-1:0][SLOTS-1:0]        older;          // age order, older[i][j] when i is older
    logic                               head_complete;  // the head slot holds a complete group
    logic [GROUP_WIDTH-1:0]             next_group;
    logic [5:0]                         tag_valid;      // read tags, pins to accumulators
    read_tag_t [5:0]                    tag;
    logic [SLOTS-1:0][SLOT_BITS-1:0]    rel;            // position in age order

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        rel[j] = slot_sub(SLOT_BITS'(j), head);
      end
      head_after = {head_select[SLOTS-2:0], head_select[SLOTS-1]};
    end

    // A new report gives its groups, in order, to every slot that holds no group waiting to leave.
    // Its first read is subband 0 of the oldest of them whose bank is free.
    logic [SLOTS-1:0]                   leftover;
    logic [SLOT_BITS-1:0]               leftover_count;
    logic [SLOTS-1:0][3:0]              start_group;

    always_comb begin
      leftover_count = '0;
      for (int j = 0; j < SLOTS; j++) begin
        leftover[j] = slot_busy[j] && !slot_reading[j];
        leftover_count += SLOT_BITS'(leftover[j]);
      end
      for (int j = 0; j < SLOTS; j++) begin
        start_group[j] = 4'(s) + 4'(STREAMS) * 4'(rel[j] - leftover_count);
      end
    end

    // The r-th group of a report goes to slot head + leftover_count + r. That map is taken a cycle
    // ahead into registers. A pop in between moves the head on and takes one slot off the count,
    // so only the number of open ranks changes, and a failed check clears fresh slots only, which
    // is chosen between two ready-made maps. No read is issued in the cycle before a snapshot.
    logic [SLOTS-1:0]                   kept;           // leftover slots that a failed check keeps
    logic [SLOT_BITS-1:0]               kept_count;
    logic [SLOT_BITS-1:0]               open_count;     // open ranks, every leftover slot staying
    logic [SLOT_BITS-1:0]               kept_open_count;
    logic [SLOTS-1:0][SLOTS-1:0]        rank_map_next;
    logic [SLOTS-1:0]                   rank_open_next;
    logic [SLOTS-1:0][SLOTS-1:0]        rank_map;       // [r][j] set when slot j takes rank r
    logic [SLOTS-1:0]                   rank_open;      // rank r has a slot

    always_comb begin
      kept_count = '0;
      for (int j = 0; j < SLOTS; j++) begin
        kept[j] = leftover[j] && !slot_fresh[j];
        kept_count += SLOT_BITS'(kept[j]);
      end
      open_count = SLOT_BITS'(SLOTS) - leftover_count;
      kept_open_count = SLOT_BITS'(SLOTS) - kept_count;
      rank_map_next = lease_drop ? rank_slots(head, kept_count) : rank_slots(head, leftover_count);
      for (int r = 0; r < SLOTS; r++) begin
        if (lease_drop) begin
          rank_open_next[r] = (SLOT_BITS'(r) < kept_open_count)
                           || (pop[s] && (SLOT_BITS'(r) == kept_open_count));
        end
        else begin
          rank_open_next[r] = (SLOT_BITS'(r) < open_count) || (pop[s] && (SLOT_BITS'(r) == open_count));
        end
      end
    end

    always_ff @(posedge clk) begin
      rank_map <= rank_map_next;
      rank_open <= rank_open_next;
    end

    logic [SLOTS-1:0]                   start_free;
    logic [SLOTS-1:0]                   start_pick;
    logic                               start_any;
    logic [SLOT_BITS-1:0]               start_slot;
    logic [BANKS-1:0]                   start_bank;
    logic [SLOTS-1:0]                   start_issued;

    always_comb begin
      for (int r = 0; r < SLOTS; r++) begin
        start_free[r] = rank_open[r] && !ingest_busy_next[(s + STREAMS * r) % BANKS];
      end
      start_any = |start_free;
      start_slot = '0;
      start_bank = '0;
      start_issued = '0;
      for (int r = 0; r < SLOTS; r++) begin
        start_pick[r] = start_free[r];
        for (int q = 0; q < r; q++) begin
          start_pick[r] &= !start_free[q];
        end
        if (start_pick[r]) begin
          start_bank[(s + STREAMS * r) % BANKS] = 1'b1;
        end
        for (int j = 0; j < SLOTS; j++) begin
          if (start_pick[r] && rank_map[r][j]) begin
            start_slot |= SLOT_BITS'(j);
            start_issued[j] = 1'b1;
          end
        end
      end
    end

    // Running reads, the oldest slot with a read left and a free bank first. Only the bank test
    // waits for ingest_busy_next: a slot is picked unless an older eligible slot has a free bank.
    logic [SLOTS-1:0]                   eligible;
    logic [SLOTS-1:0]                   blocked;
    logic [SLOTS-1:0]                   candidate;
    logic [SLOTS-1:0]                   pick;
    logic                               run_any;
    logic [SLOT_BITS-1:0]               run_slot;
    logic [2:0]                         run_subband;
    logic [BANKS-1:0]                   run_bank;
    logic [SLOTS-1:0][ADDR_BITS-1:0]    slot_addr;      // word of the slot's next read
    logic [SLOTS-1:0]                   slot_last;      // the slot's next read is its last
    logic [ADDR_BITS-1:0]               run_addr;

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        eligible[j] = reading_phase && !lease_drop && slot_busy[j] && slot_reading[j];
        blocked[j] = (slot_bank[j] & ingest_busy_next) != '0;
        candidate[j] = eligible[j] && !blocked[j];
        slot_addr[j] = {snap_record[slot_next[j][1:0]], slot_group[j][3]};
        slot_last[j] = slot_next[j][1:0] == report_hop_count;
      end
      run_slot = '0;
      run_subband = '0;
      run_bank = '0;
      run_addr = '0;
      for (int j = 0; j < SLOTS; j++) begin
        pick[j] = candidate[j];
        for (int i = 0; i < SLOTS; i++) begin
          if (eligible[i] && older[i][j]) begin
            pick[j] &= blocked[i];
          end
        end
        if (pick[j]) begin
          run_slot |= SLOT_BITS'(j);
          run_subband |= slot_next[j];
          run_bank |= slot_bank[j];
          run_addr |= slot_addr[j];
        end
      end
      run_any = |candidate;
    end

    // issue
    logic                               tag_next_valid;
    read_tag_t                          tag_next;
    logic [SLOTS-1:0]                   issued;
    logic [SLOTS-1:0]                   issued_last;    // per slot, to keep the tag off the window state

    always_comb begin
      if (snap_valid) begin
        tag_next_valid = start_any;
        tag_next.bank = start_bank;
        tag_next.slot = start_slot;
        tag_next.subband = '0;
        tag_next.first = 1'b1;
        tag_next.last = core_hop_count == 2'd0;
        issue_addr[s] = {commit_hit ? commit_row[0].record : fetched_row[0].record, 1'b0};
        issued = start_issued;
        issued_last = {SLOTS{core_hop_count == 2'd0}};
      end
      else begin
        tag_next_valid = run_any;
        tag_next.bank = run_bank;
        tag_next.slot = run_slot;
        tag_next.subband = run_subband[1:0];
        tag_next.first = run_subband == 3'd0;
        tag_next.last = (pick & slot_last) != '0;
        issue_addr[s] = run_addr;
        issued = pick;
        issued_last = slot_last;
      end
    end

    assign issue_valid[s] = tag_next_valid;
    assign issue_bank[s] = tag_next.bank;

    // window state, first without the head leaving, which only touches the head slot
    logic                               refill;
    logic [SLOTS-1:0]                   check_alloc;
    logic [SLOTS-1:0]                   pop_alloc;
    logic [SLOTS-1:0]                   busy_next;
    logic [SLOTS-1:0]                   reading_next;
    logic [SLOTS-1:0]                   done_next;

    always_comb begin
      refill = reading_phase && (next_group < GROUP_WIDTH'(GROUPS));
      busy_next = slot_busy;
      reading_next = slot_reading;
      done_next = slot_done;
      for (int j = 0; j < SLOTS; j++) begin
        check_alloc[j] = snap_valid && !leftover[j];
        pop_alloc[j] = pop[s] && refill && head_select[j];
        if (check_alloc[j]) begin
          busy_next[j] = 1'b1;
          reading_next[j] = 1'b1;
          done_next[j] = 1'b0;
        end
        else if (lease_drop && slot_fresh[j]) begin
          busy_next[j] = 1'b0;
          reading_next[j] = 1'b0;
        end
        if (issued[j]) begin
          reading_next[j] = !issued_last[j];
        end
        if (tag_valid[5] && tag[5].last && (tag[5].slot == SLOT_BITS'(j))) begin
          done_next[j] = 1'b1;
        end
      end
    end

    // The snapshot cycle allocates without waiting for the readiness check, to keep that check off
    // the window state. A failed check frees those slots in the next cycle. A leaving head slot
    // is either refilled with the next group or freed.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy <= '0;
        slot_reading <= '0;
        slot_done <= '0;
        slot_fresh <= '0;
        head <= '0;
        head_select <= SLOTS'(1);
        older <= age_order('0);
        head_complete <= 1'b0;
        next_group <= '0;
      end
      else begin
        slot_fresh <= check_alloc;
        slot_busy <= busy_next & ~((pop[s] && !refill) ? head_select : '0);
        slot_reading <= reading_next | ((pop[s] && refill) ? head_select : '0);
        slot_done <= done_next & ~(pop[s] ? head_select : '0);
        if (pop[s]) begin
          head <= slot_add(head, SLOT_BITS'(1));
          head_select <= head_after;
          older <= age_order(slot_add(head, SLOT_BITS'(1)));
          head_complete <= |(busy_next & done_next & head_after);
        end
        else begin
          head_complete <= |(busy_next & done_next & head_select);
        end

        if (snap_valid) begin
          next_group <= GROUP_WIDTH'(s) + GROUP_WIDTH'(STREAMS) * GROUP_WIDTH'(SLOT_BITS'(SLOTS) - leftover_count);
        end
        else if (pop[s] && refill) begin
          next_group <= next_group + GROUP_WIDTH'(STREAMS);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (check_alloc[j]) begin
          slot_group[j] <= start_group[j];
          slot_bank[j] <= BANKS'(1) << start_group[j][2:0];
        end
        else if (pop_alloc[j]) begin
          slot_group[j] <= next_group[3:0];
          slot_bank[j] <= BANKS'(1) << next_group[2:0];
        end

        // The snapshot cycle sets every slot, since a leftover slot reads no more until refilled.
        if (snap_valid) begin
          slot_next[j] <= {2'b00, start_issued[j]};
        end
        else if (pick[j]) begin
          slot_next[j] <= slot_next[j] + 3'd1;
        end
        else if (pop_alloc[j]) begin
          slot_next[j] <= '0;
        end
      end
    end

    // read tags, from the SRAM pins to the accumulators
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_valid <= '0;
      end
      else begin
        tag_valid <= {tag_valid[4:1], tag_valid[0] && !lease_drop, tag_next_valid};
      end
    end

    always_ff @(posedge clk) begin
      tag <= {tag[4:0], tag_next};
    end

    assign lane_bank_select[s] = tag_valid[2] ? tag[2].bank : '0;
    assign lane_transport_en[s] = tag_valid[2];
    assign lane_coef_select[s] = tag[2].subband;
    assign lane_multiply_en[s] = tag_valid[3];
    assign lane_product_en[s] = tag_valid[4];
    assign lane_product_slot[s] = tag[4].slot;
    assign lane_product_first[s] = tag[4].first;
    assign lane_acc_en[s] = tag_valid[5];
    assign lane_out_select[s] = head_select;
    assign head_ready[s] = head_complete;
    assign reads_open[s] = (|(slot_busy & slot_reading)) || (next_group < GROUP_WIDTH'(GROUPS));

    // CHECKS

    a_beat0_complete: assert property (@(posedge clk) disable iff (!rst_n)
      !(out_start && (s == 0)) || (head_ready[s] && (slot_group[head] == 4'd0)));

    a_beat_group: assert property (@(posedge clk) disable iff (!rst_n)
      !pop[s] || (slot_group[head] == beat_group));

    a_one_pick: assert property (@(posedge clk) disable iff (!rst_n)
      (pick & (pick - SLOTS'(1))) == '0);

    a_head_state: assert property (@(posedge clk) disable iff (!rst_n)
      (head_select == (SLOTS'(1) << head)) && (older == age_order(head))
      && (head_complete == (slot_busy[head] && slot_done[head])));

    for (genvar r = 0; r < SLOTS; r++) begin : g_rank_check
      logic [SLOT_BITS-1:0] direct_slot;

      assign direct_slot = slot_add(head, slot_add(leftover_count, SLOT_BITS'(r)));

      a_rank_map: assert property (@(posedge clk) disable iff (!rst_n)
        !snap_valid || ((rank_open[r] == (SLOT_BITS'(r) < SLOT_BITS'(SLOTS) - leftover_count))
                        && (rank_map[r] == (SLOTS'(1) << direct_slot))));
    end

    a_no_read_before_snapshot: assert property (@(posedge clk) disable iff (!rst_n)
      !arbitrate || !tag_next_valid);
  end

  // BANK READ REGISTERS

  // A bank is only ever read by the stream of its parity, and its address is a don't-care while
  // it is not read, so the address registers load every cycle.
  logic [BANKS-1:0] read_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_next[b] = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        read_next[b] |= issue_valid[s] && issue_bank[s][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_rd_en <= '0;
    end
    else begin
      asm_rd_en <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      asm_addr[b] <= issue_addr[b % STREAMS];
    end
  end

  // CHECKS

  a_bank_free: assert property (@(posedge clk) disable iff (!rst_n)
    (read_next & ingest_busy_next) == '0);

  for (genvar s = 0; s < STREAMS; s++) begin : g_parity_check
    logic [BANKS-1:0] own_banks;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        own_banks[b] = (b % STREAMS) == s;
      end
    end

    a_bank_parity: assert property (@(posedge clk) disable iff (!rst_n)
      !issue_valid[s] || ((issue_bank[s] & ~own_banks) == '0));
  end

  a_reads_before_next_snapshot: assert property (@(posedge clk) disable iff (!rst_n)
    !(engine_busy && (engine_count == COUNT_WIDTH'(I - 1))) || (reads_open == '0));

  a_reports_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !out_start || !out_active);

  a_select_in_interval: assert property (@(posedge clk) disable iff (!rst_n)
    !select_load || (out_time <= COUNT_WIDTH'(I - 1)));

  a_pacing_flags: assert property (@(posedge clk) disable iff (!rst_n)
    !out_active || ((out_more == (out_beat < 5'(GROUPS)))
                    && (out_due == (out_time >= COUNT_WIDTH'(BEAT_SPACING) * COUNT_WIDTH'(out_beat)))));

endmodule
