// Assembly scheduler, which picks the next user, takes its snapshot, reads the banks and paces the beats.
module bpa_assembly_sched
  import bpa_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // configuration
  input  config_t                                     core_config,
  input  logic [HOPS_BITS-1:0]                        core_hops,

  // commits and user table
  input  logic                                        commit_valid,
  input  logic [USER_BITS-1:0]                        commit_user,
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

  // coefficient unit
  output logic [SUBBANDS-1:0][COUNT_BITS-1:0]         snap_count,
  output logic [SUBBANDS-1:0][AGE_BITS-1:0]           snap_age,
  output logic [7:0][WEIGHT_BITS-1:0]                 snap_weight,

  // lane control, one set per stream
  output logic [STREAMS-1:0][BANKS-1:0]               lane_bank_select,
  output logic [STREAMS-1:0]                          lane_transport_en,
  output logic [STREAMS-1:0][1:0]                     lane_coef_select,
  output logic [STREAMS-1:0]                          lane_multiply_en,
  output logic [STREAMS-1:0]                          lane_product_en,
  output logic [STREAMS-1:0][SLOT_BITS-1:0]           lane_product_slot,
  output logic [STREAMS-1:0]                          lane_product_first,
  output logic [STREAMS-1:0]                          lane_acc_en,
  output logic [STREAMS-1:0][SLOT_BITS-1:0]           lane_out_slot,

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

  // A user is ready when one of subbands 0 to H-1 is at most W newer than every one of them.
  function automatic readiness_t check_ready(
    input user_entry_t [SUBBANDS-1:0] entry,
    input logic [1:0]                 hop_count,
    input logic [2:0]                 window
  );
    readiness_t           result;
    logic [SUBBANDS-1:0]  used;
    logic [SUBBANDS-1:0]  covers;
    for (int k = 0; k < SUBBANDS; k++) begin
      used[k] = 2'(k) <= hop_count;
    end
    for (int m = 0; m < SUBBANDS; m++) begin
      covers[m] = used[m] && entry[m].valid;
      for (int k = 0; k < SUBBANDS; k++) begin
        if (used[k] && (k != m)) begin
          covers[m] &= entry[k].valid && stamp_within(entry[m].slot, entry[k].slot, window);
        end
      end
    end
    result = '0;
    for (int m = SUBBANDS - 1; m >= 0; m--) begin
      if (covers[m]) begin
        result.newest = entry[m].slot;
        for (int k = 0; k < SUBBANDS; k++) begin
          result.age[k] = entry[m].slot[AGE_BITS-1:0] - entry[k].slot[AGE_BITS-1:0];
        end
      end
    end
    result.ready = |covers;
    return result;
  endfunction

  function automatic logic [USER_BITS-1:0] lowest_user(input logic [USERS-1:0] bits);
    logic [USER_BITS-1:0] user;
    user = '0;
    for (int u = USERS - 1; u >= 0; u--) begin
      if (bits[u]) begin
        user = USER_BITS'(u);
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

  // PENDING USERS

  logic             commit_ready;
  logic [USERS-1:0] pending;
  logic [USERS-1:0] pending_set;
  logic [USERS-1:0] pending_clear;
  logic [USERS-1:0] above_last;
  logic [USERS-1:0] upper;
  logic [USER_BITS-1:0] last_user;
  logic [USER_BITS-1:0] choice;
  logic             arbitrate;
  logic             engine_busy;
  logic [COUNT_WIDTH-1:0] engine_count;

  assign tbl_a_user = commit_user;
  assign commit_ready = check_ready(tbl_a_entry, core_config.hop_count, core_config.window).ready;

  always_comb begin
    for (int u = 0; u < USERS; u++) begin
      pending_set[u] = commit_valid && commit_ready && (commit_user == USER_BITS'(u));
      above_last[u] = USER_BITS'(u) > last_user;
    end
    upper = pending & above_last;
    choice = (|upper) ? lowest_user(upper) : lowest_user(pending);
    arbitrate = (|pending) && !snap_valid
             && (!engine_busy || (engine_count == COUNT_WIDTH'(I - 1)));
    for (int u = 0; u < USERS; u++) begin
      pending_clear[u] = arbitrate && (choice == USER_BITS'(u));
    end
  end

  // A commit in the choice cycle keeps its user pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      last_user <= USER_BITS'(USERS - 1);
    end
    else begin
      pending <= (pending & ~pending_clear) | pending_set;
      if (arbitrate) begin
        last_user <= choice;
      end
    end
  end

  // ENGINE

  readiness_t snap_check;
  logic       reading_phase;

  assign tbl_b_user = snap_user;
  assign snap_hops = core_hops;
  assign snap_check = check_ready(tbl_b_entry, core_config.hop_count, core_config.window);

  always_ff @(posedge clk) begin
    if (arbitrate) begin
      snap_user <= choice;
    end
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
      lease_drop <= snap_valid && !snap_check.ready;
      lease_end <= engine_busy && (engine_count == COUNT_WIDTH'(I - 1));

      if (snap_valid) begin
        engine_busy <= snap_check.ready;
        engine_count <= COUNT_WIDTH'(1);
      end
      else if (engine_busy) begin
        engine_count <= engine_count + COUNT_WIDTH'(1);
        if (engine_count == COUNT_WIDTH'(I - 1)) begin
          engine_busy <= 1'b0;
        end
      end

      if (snap_valid) begin
        reading_phase <= snap_check.ready;
      end
      else if (engine_count == COUNT_WIDTH'(I - 2)) begin
        reading_phase <= 1'b0;
      end
    end
  end

  // SNAPSHOT

  logic [SUBBANDS-1:0][RECORD_BITS-1:0] snap_record;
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
      snap_record[k] <= tbl_b_entry[k].record;
      snap_count[k] <= tbl_b_entry[k].count;
    end
    snap_age <= snap_check.age;
    snap_weight <= core_config.weight;
    report_hop_count <= core_config.hop_count;
    report_stamp <= snap_check.newest;
    report_user <= snap_user;
  end

  // OUTPUT PACING

  logic                     out_active;
  logic [4:0]               out_beat;
  logic [COUNT_WIDTH-1:0]   out_time;
  logic [1:0]               select_delay;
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
             || (out_active && !snap_valid && (out_beat < 5'(GROUPS)) && head_ready[out_stream]
                 && (out_time >= COUNT_WIDTH'(BEAT_SPACING * out_beat)));
    for (int s = 0; s < STREAMS; s++) begin
      pop[s] = beat_load && (beat_stream == STREAM_BITS'(s));
    end
    select_load = select_delay[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_beat <= '0;
      out_time <= '0;
      select_delay <= '0;
    end
    else begin
      select_delay <= {select_delay[0], beat_load && (beat_group == 4'(GROUPS - 1))};
      if (out_start) begin
        out_active <= 1'b1;
        out_beat <= 5'd1;
        out_time <= COUNT_WIDTH'(1);
      end
      else if (out_active) begin
        out_time <= out_time + COUNT_WIDTH'(1);
        if (beat_load) begin
          out_beat <= out_beat + 5'd1;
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
    logic [GROUP_WIDTH-1:0]             next_group;
    logic [5:0]                         tag_valid;      // read tags, pins to accumulators
    read_tag_t [5:0]                    tag;

    // age order
    logic [SLOTS-1:0][SLOT_BITS-1:0]    rel;
    logic [SLOTS-1:0][SLOTS-1:0]        older;          // set when slot i is older than slot j

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        rel[j] = slot_sub(SLOT_BITS'(j), head);
      end
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          older[i][j] = rel[i] < rel[j];
        end
      end
    end

    // A new report gives its groups, in order, to every slot that holds no group waiting to leave.
    // Its first read is subband 0 of the oldest of them whose bank is free.
    logic [SLOTS-1:0]                   leftover;
    logic [SLOT_BITS-1:0]               leftover_count;
    logic [SLOTS-1:0][3:0]              start_group;
    logic [SLOTS-1:0]                   start_free;
    logic [SLOT_BITS-1:0]               start_rank;
    logic                               start_any;
    logic [SLOT_BITS-1:0]               start_slot;
    logic [BANKS-1:0]                   start_bank;

    always_comb begin
      leftover_count = '0;
      for (int j = 0; j < SLOTS; j++) begin
        leftover[j] = slot_busy[j] && !slot_reading[j];
        leftover_count += SLOT_BITS'(leftover[j]);
      end
      for (int j = 0; j < SLOTS; j++) begin
        start_group[j] = 4'(s) + 4'(STREAMS) * 4'(rel[j] - leftover_count);
      end
      for (int r = 0; r < SLOTS; r++) begin
        start_free[r] = (SLOT_BITS'(r) < SLOT_BITS'(SLOTS) - leftover_count)
                     && !ingest_busy_next[(s + STREAMS * r) % BANKS];
      end
      start_any = |start_free;
      start_rank = '0;
      for (int r = SLOTS - 1; r >= 0; r--) begin
        if (start_free[r]) begin
          start_rank = SLOT_BITS'(r);
        end
      end
      start_slot = slot_add(head, slot_add(leftover_count, start_rank));
      start_bank = '0;
      for (int r = 0; r < SLOTS; r++) begin
        if (start_rank == SLOT_BITS'(r)) begin
          start_bank[(s + STREAMS * r) % BANKS] = 1'b1;
        end
      end
    end

    // running reads, the oldest slot with a read left and a free bank first
    logic [SLOTS-1:0]                   candidate;
    logic [SLOTS-1:0]                   pick;
    logic                               run_any;
    logic [SLOT_BITS-1:0]               run_slot;
    logic [2:0]                         run_subband;
    logic                               run_upper;
    logic [BANKS-1:0]                   run_bank;

    always_comb begin
      for (int j = 0; j < SLOTS; j++) begin
        candidate[j] = reading_phase && slot_busy[j] && slot_reading[j]
                    && ((slot_bank[j] & ingest_busy_next) == '0);
      end
      run_slot = '0;
      run_subband = '0;
      run_upper = 1'b0;
      run_bank = '0;
      for (int j = 0; j < SLOTS; j++) begin
        pick[j] = candidate[j];
        for (int i = 0; i < SLOTS; i++) begin
          if (candidate[i] && older[i][j]) begin
            pick[j] = 1'b0;
          end
        end
        if (pick[j]) begin
          run_slot |= SLOT_BITS'(j);
          run_subband |= slot_next[j];
          run_upper |= slot_group[j][3];
          run_bank |= slot_bank[j];
        end
      end
      run_any = |candidate;
    end

    // issue
    logic                               tag_next_valid;
    read_tag_t                          tag_next;
    logic [SLOTS-1:0]                   issued;
    logic [RECORD_BITS-1:0]             run_record;

    always_comb begin
      run_record = snap_record[run_subband[1:0]];
      if (snap_valid) begin
        tag_next_valid = start_any && snap_check.ready;
        tag_next.bank = start_bank;
        tag_next.slot = start_slot;
        tag_next.subband = '0;
        tag_next.first = 1'b1;
        tag_next.last = core_config.hop_count == 2'd0;
        issue_addr[s] = {tbl_b_entry[0].record, 1'b0};
        for (int j = 0; j < SLOTS; j++) begin
          issued[j] = start_any && (start_slot == SLOT_BITS'(j));
        end
      end
      else begin
        tag_next_valid = run_any;
        tag_next.bank = run_bank;
        tag_next.slot = run_slot;
        tag_next.subband = run_subband[1:0];
        tag_next.first = run_subband == 3'd0;
        tag_next.last = run_subband[1:0] == report_hop_count;
        issue_addr[s] = {run_record, run_upper};
        issued = pick;
      end
    end

    assign issue_valid[s] = tag_next_valid;
    assign issue_bank[s] = tag_next.bank;

    // window state
    logic                               refill;
    logic [SLOTS-1:0]                   check_alloc;
    logic [SLOTS-1:0]                   pop_alloc;

    always_comb begin
      refill = reading_phase && (next_group < GROUP_WIDTH'(GROUPS));
      for (int j = 0; j < SLOTS; j++) begin
        check_alloc[j] = snap_valid && !leftover[j];
        pop_alloc[j] = pop[s] && refill && (head == SLOT_BITS'(j));
      end
    end

    // The snapshot cycle allocates without waiting for the readiness check, to keep that check off
    // the window state. A failed check frees those slots in the next cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy <= '0;
        slot_reading <= '0;
        slot_done <= '0;
        slot_fresh <= '0;
        head <= '0;
        next_group <= '0;
      end
      else begin
        slot_fresh <= check_alloc;
        if (pop[s]) begin
          head <= slot_add(head, SLOT_BITS'(1));
        end

        if (snap_valid) begin
          next_group <= GROUP_WIDTH'(s) + GROUP_WIDTH'(STREAMS) * GROUP_WIDTH'(SLOT_BITS'(SLOTS) - leftover_count);
        end
        else if (pop[s] && refill) begin
          next_group <= next_group + GROUP_WIDTH'(STREAMS);
        end

        for (int j = 0; j < SLOTS; j++) begin
          if (check_alloc[j]) begin
            slot_busy[j] <= 1'b1;
            slot_reading[j] <= 1'b1;
            slot_done[j] <= 1'b0;
          end
          else if (pop_alloc[j]) begin
            slot_reading[j] <= 1'b1;
            slot_done[j] <= 1'b0;
          end
          else if (pop[s] && (head == SLOT_BITS'(j))) begin
            slot_busy[j] <= 1'b0;
            slot_done[j] <= 1'b0;
          end
          else if (lease_drop && slot_fresh[j]) begin
            slot_busy[j] <= 1'b0;
            slot_reading[j] <= 1'b0;
          end

          if (issued[j]) begin
            slot_reading[j] <= !tag_next.last;
          end

          if (tag_valid[5] && tag[5].last && (tag[5].slot == SLOT_BITS'(j))) begin
            slot_done[j] <= 1'b1;
          end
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

        if (issued[j]) begin
          slot_next[j] <= (snap_valid ? 3'd0 : slot_next[j]) + 3'd1;
        end
        else if (check_alloc[j] || pop_alloc[j]) begin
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
        tag_valid <= {tag_valid[4:0], tag_next_valid};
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
    assign lane_out_slot[s] = head;
    assign head_ready[s] = slot_busy[head] && slot_done[head];
    assign reads_open[s] = (|(slot_busy & slot_reading)) || (next_group < GROUP_WIDTH'(GROUPS));

    // CHECKS

    a_beat0_complete: assert property (@(posedge clk) disable iff (!rst_n)
      !(out_start && (s == 0)) || (head_ready[s] && (slot_group[head] == 4'd0)));

    a_beat_group: assert property (@(posedge clk) disable iff (!rst_n)
      !pop[s] || (slot_group[head] == beat_group));

    a_one_pick: assert property (@(posedge clk) disable iff (!rst_n)
      (pick & (pick - SLOTS'(1))) == '0);
  end

  // BANK READ REGISTERS

  logic [BANKS-1:0]                 read_next;
  logic [BANKS-1:0][ADDR_BITS-1:0]  addr_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_next[b] = 1'b0;
      addr_next[b] = asm_addr[b];
      for (int s = 0; s < STREAMS; s++) begin
        if (issue_valid[s] && issue_bank[s][b]) begin
          read_next[b] = 1'b1;
          addr_next[b] = issue_addr[s];
        end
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
    asm_addr <= addr_next;
  end

  // CHECKS

  a_bank_free: assert property (@(posedge clk) disable iff (!rst_n)
    (read_next & ingest_busy_next) == '0);

  a_reads_before_next_snapshot: assert property (@(posedge clk) disable iff (!rst_n)
    !(engine_busy && (engine_count == COUNT_WIDTH'(I - 1))) || (reads_open == '0));

  a_reports_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !out_start || !out_active);

  a_select_in_interval: assert property (@(posedge clk) disable iff (!rst_n)
    !select_load || (out_time <= COUNT_WIDTH'(I - 1)));

endmodule
