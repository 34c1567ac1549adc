// Record tracker for in-flight hops, the committed user table, free records and leases.
module bpa_tracker
  import bpa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // framed beat events, one cycle after the input register
  input  logic                        next_start,      // a block start enters in the next cycle
  input  logic                        beat_start,
  input  logic                        beat_dropped,    // start of a block dropped by framing
  input  logic                        beat_admissible, // user below 24 and count above 0
  input  logic                        beat_truncates,  // start that truncates a block framing kept
  input  logic                        beat_last,       // beat 15 of a block framing kept
  input  sideband_t                   beat_sideband,

  // current block, valid from the cycle after its decision
  output logic                        block_store,
  output logic                        block_first,
  output logic [RECORD_BITS-1:0]      block_record,

  // commits
  output logic                        commit_valid,
  output logic [USER_BITS-1:0]        commit_user,
  output user_entry_t [SUBBANDS-1:0]  commit_row,  // row of commit_user after the commit

  // user-table read ports
  input  logic [USER_BITS-1:0]        tbl_a_user,
  output user_entry_t [SUBBANDS-1:0]  tbl_a_entry,
  input  logic [USER_BITS-1:0]        tbl_b_user,
  output user_entry_t [SUBBANDS-1:0]  tbl_b_entry,

  // leases
  input  logic                        snap_valid,
  input  logic [USER_BITS-1:0]        snap_user,
  input  logic [HOPS_BITS-1:0]        snap_hops,
  input  logic                        lease_end,
  input  logic                        lease_drop,

  // counter events
  output logic                        ev_committed,
  output logic                        ev_discarded,
  output logic [5:0]                  ev_aborted,
  output logic                        ev_dropped,
  output logic                        ev_refused
);

  localparam int LEASE_SLOTS = SUBBANDS;

  typedef logic [FLIGHT_ENTRIES-1:0] flight_mask_t;
  typedef logic [RECORDS-1:0]        record_mask_t;

  // HELPERS

  // An open hop is at most 8 behind N, so its age plus the advance of N cannot wrap.
  function automatic logic ages_out(
    input logic [3:0]            age,
    input logic [STAMP_BITS-1:0] advance
  );
    return (advance[STAMP_BITS-1:4] != '0) || ({1'b0, age} + {1'b0, advance[3:0]} >= 5'(STALE_DISTANCE));
  endfunction

  function automatic logic is_swept(
    input logic [STAMP_BITS-1:0] newest,
    input logic [STAMP_BITS-1:0] slot
  );
    return stamp_distance(newest, slot) > STAMP_BITS'(SWEEP_DISTANCE);
  endfunction

  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // Two-level encoder keeps the free-list search shallow.
  function automatic logic [RECORD_BITS-1:0] lowest_record(input record_mask_t bits);
    logic [15:0]      group_any;
    logic [15:0][2:0] group_low;
    logic [3:0]       group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = lowest_of_8(bits[8*g +: 8]);
    end
    group = lowest_of_16(group_any);
    return {group, group_low[group]};
  endfunction

  // The prefix ORs double their span at every level. Written as a chain, they map to one
  // gate per entry in series.
  function automatic record_mask_t lowest_record_bit(input record_mask_t bits);
    record_mask_t below;
    below = bits << 1;
    for (int span = 1; span < RECORDS; span *= 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic flight_mask_t lowest_bit(input flight_mask_t bits);
    flight_mask_t below;
    below = bits << 1;
    for (int span = 1; span < FLIGHT_ENTRIES; span *= 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  function automatic logic [FLIGHT_BITS-1:0] entry_index(input flight_mask_t onehot);
    logic [FLIGHT_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
      if (onehot[i]) begin
        index |= FLIGHT_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [RECORD_BITS-1:0] entry_record(
    input flight_mask_t                               onehot,
    input logic [FLIGHT_ENTRIES-1:0][RECORD_BITS-1:0] records
  );
    logic [RECORD_BITS-1:0] record;
    record = '0;
    for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
      if (onehot[i]) begin
        record |= records[i];
      end
    end
    return record;
  endfunction

  function automatic logic [USER_ENTRIES-1:0] table_bit(input logic [6:0] index);
    logic [USER_ENTRIES-1:0] mask;
    for (int i = 0; i < USER_ENTRIES; i++) begin
      mask[i] = (index == 7'(i));
    end
    return mask;
  endfunction

  function automatic record_mask_t record_bit(input logic [RECORD_BITS-1:0] record);
    record_mask_t mask;
    mask = '0;
    mask[record] = 1'b1;
    return mask;
  endfunction

  // STATE

  // in-flight table
  flight_mask_t                                flight_valid;  // hop open
  flight_mask_t                                flight_holds;  // entry owns its record, open or not
  logic [FLIGHT_ENTRIES-1:0][USER_BITS-1:0]    flight_user;
  logic [FLIGHT_ENTRIES-1:0][SUBBAND_BITS-1:0] flight_subband;
  logic [FLIGHT_ENTRIES-1:0][STAMP_BITS-1:0]   flight_slot;
  logic [FLIGHT_ENTRIES-1:0][COUNT_BITS-1:0]   flight_count;
  logic [FLIGHT_ENTRIES-1:0][COUNT_BITS-1:0]   flight_left;  // blocks still due after the current one
  logic [FLIGHT_ENTRIES-1:0][RECORD_BITS-1:0]  flight_record;
  logic [FLIGHT_ENTRIES-1:0][3:0]              flight_age;   // N minus the hop's stamp

  // user table, index 4 * user + subband
  logic [USER_ENTRIES-1:0]                     table_valid;   // committed and not expired
  logic [USER_ENTRIES-1:0]                     table_holds;   // entry owns its record, expired or not
  logic [USER_ENTRIES-1:0][RECORD_BITS-1:0]    table_record;
  logic [USER_ENTRIES-1:0][STAMP_BITS-1:0]     table_slot;
  logic [USER_ENTRIES-1:0][COUNT_BITS-1:0]     table_count;

  record_mask_t                                free_record;

  // newest stamp and sweep pointer, for the decision and one decision ahead for the lookup
  logic                                        newest_valid;
  logic [STAMP_BITS-1:0]                       newest;
  logic [6:0]                                  sweep_index;
  logic                                        ahead_valid;
  logic [STAMP_BITS-1:0]                       ahead_newest;
  logic [6:0]                                  sweep_ahead;
  logic [USER_ENTRIES-1:0]                     sweep_ahead_select;  // sweep_ahead, one-hot

  // current block
  logic                                        block_last;
  logic [3:0]                                  block_age;     // age of the block's hop, fixed during the block
  flight_mask_t                                block_select;  // the block's in-flight entry, one-hot
  logic [USER_BITS-1:0]                        block_user;
  logic [SUBBAND_BITS-1:0]                     block_subband;
  logic [STAMP_BITS-1:0]                       block_slot;
  logic [STAMP_BITS-1:0]                       block_slot_negated;  // for the commit compare
  logic [COUNT_BITS-1:0]                       block_count;
  logic [6:0]                                  block_index;
  logic [USER_ENTRIES-1:0]                     block_index_select;  // block_index, one-hot

  assign block_index = {block_user, block_subband};

  // Lease of the report being assembled. A lease slot covers the table entry of the leased
  // user and its subband, which holds the leased record until its first release. That
  // release is held, and the record is kept in the slot until the lease ends.
  logic [USER_BITS-1:0]                        lease_user;
  logic [LEASE_SLOTS-1:0]                      lease_valid;
  logic [LEASE_SLOTS-1:0]                      lease_held;
  logic [LEASE_SLOTS-1:0][RECORD_BITS-1:0]     lease_record;

  // LOOKUP

  // The lookup runs one cycle ahead of the decision, so it corrects for the decision in flight.
  // N and the sweep pointer as that decision leaves them are kept in their own registers.
  // A commit in flight can rewrite the swept entry. Entries the decision in flight allocates
  // are never looked up by the next beat, because that beat can only be a block start that
  // truncates the block just admitted. The table is read in the cycle before (see TABLE READ).
  logic                    d_start;
  logic                    d_admit;
  logic                    d_last;
  logic [STAMP_BITS-1:0]   d_advance;
  logic                    d_found_valid;
  logic                    d_found_holds;
  logic [STAMP_BITS-1:0]   d_found_slot;
  logic                    commit_found;     // committed entry of the current block exists
  logic [STAMP_BITS-1:0]   commit_distance;  // its stamp minus the block's stamp

  logic                    admit;
  logic [STAMP_BITS-1:0]   beat_ahead;
  logic                    beat_moves;
  logic [STAMP_BITS-1:0]   lookup_newest;
  logic [STAMP_BITS-1:0]   lookup_advance;
  logic [STAMP_BITS-1:0]   beat_behind;
  logic                    lookup_self_stale;
  logic [3:0]              lookup_self_age;
  logic [STAMP_BITS-1:0]   advance_newer;
  logic [STAMP_BITS-1:0]   advance_kept;
  flight_mask_t            stale_newer;
  flight_mask_t            stale_kept;
  flight_mask_t            lookup_stale;
  flight_mask_t            lookup_match;
  flight_mask_t            lookup_match_count;
  logic                    found_valid;
  logic                    found_holds;
  logic [RECORD_BITS-1:0]  found_record;
  logic [STAMP_BITS-1:0]   found_slot;
  logic                    lookup_far;
  logic                    lookup_swept;
  logic                    lookup_bypass_swept;
  logic                    lookup_bypass;
  logic                    lookup_discard;

  always_comb begin
    admit = beat_start && !beat_dropped && beat_admissible;

    // N as this block leaves it. Every newer stamp lies 8193 or more behind N, and a stamp
    // 17 or more behind can only come after a pause in traffic, so both move N.
    beat_ahead = stamp_distance(beat_sideband.slot, ahead_newest);
    beat_behind = stamp_distance(ahead_newest, beat_sideband.slot);
    beat_moves = !ahead_valid || (beat_behind >= STAMP_BITS'(MOVE_DISTANCE));
    lookup_newest = beat_moves ? beat_sideband.slot : ahead_newest;
    lookup_advance = beat_moves ? beat_ahead : '0;
    lookup_far = ahead_valid && beat_moves && (beat_ahead >= STAMP_BITS'(MOVE_DISTANCE));
    lookup_self_stale = !beat_moves && (beat_behind >= STAMP_BITS'(STALE_DISTANCE));
    lookup_self_age = beat_moves ? '0 : beat_behind[3:0];

    // advance of N over the registered ages, with or without this block's stamp
    advance_newer = stamp_distance(beat_sideband.slot, newest);
    advance_kept = d_admit ? d_advance : '0;

    for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
      stale_newer[i] = ages_out(flight_age[i], advance_newer);
      stale_kept[i] = ages_out(flight_age[i], advance_kept);
      lookup_match[i] = (flight_user[i] == beat_sideband.user)
                     && (flight_subband[i] == beat_sideband.subband)
                     && (flight_slot[i] == beat_sideband.slot);
      lookup_match_count[i] = lookup_match[i] && (flight_count[i] == beat_sideband.count);
    end
    lookup_stale = beat_moves ? stale_newer : stale_kept;

    lookup_swept = lookup_far || (beat_moves ? is_swept(beat_sideband.slot, found_slot)
                                             : is_swept(ahead_newest, found_slot));
    // The swept entry may be the hop that committed in the cycle before, at most 8 behind N.
    // A move of up to 16 leaves it within the sweep distance, so only a far move expires it.
    lookup_bypass_swept = lookup_far;
    lookup_bypass = d_last && (block_index == sweep_ahead);

    lookup_discard = commit_found && (commit_distance <= STAMP_BITS'(DISCARD_DISTANCE));
  end

  // DECISION REGISTERS

  logic                    d_dropped;
  logic                    d_bad;
  logic                    d_truncates;
  sideband_t               d_sideband;
  logic [STAMP_BITS-1:0]   d_newest;
  logic                    d_self_stale;
  logic [3:0]              d_self_age;
  flight_mask_t            d_stale;
  flight_mask_t            d_match;
  flight_mask_t            d_match_count;
  logic [RECORD_BITS-1:0]  d_found_record;
  logic                    d_far;
  logic                    d_swept;
  logic                    d_bypass_swept;
  logic                    d_bypass;
  logic                    d_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_start <= 1'b0;
      d_admit <= 1'b0;
      d_bad <= 1'b0;
      d_last <= 1'b0;
    end
    else begin
      d_start <= beat_start;
      d_admit <= admit;
      d_bad <= beat_start && !beat_dropped && !beat_admissible;
      d_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    d_dropped <= beat_dropped;
    d_truncates <= beat_truncates;
    d_sideband <= beat_sideband;
    d_newest <= lookup_newest;
    d_advance <= lookup_advance;
    d_self_age <= lookup_self_age;
    d_self_stale <= lookup_self_stale;
    d_stale <= lookup_stale;
    d_match <= lookup_match;
    d_match_count <= lookup_match_count;
    d_found_valid <= found_valid;
    d_found_holds <= found_holds;
    d_far <= lookup_far;
    d_found_record <= found_record;
    d_swept <= lookup_swept;
    d_bypass_swept <= lookup_bypass_swept;
    d_bypass <= lookup_bypass;
    d_found_slot <= found_slot;
    d_discard <= lookup_discard;
    commit_found <= d_found_valid;
    commit_distance <= d_found_slot + block_slot_negated;
  end

  // LEASE RELEASE

  logic                    lease_ending;
  logic [LEASE_SLOTS-1:0]  lease_releasing;
  record_mask_t            lease_mask;
  record_mask_t            lease_free;
  logic                    lease_free_any;
  logic [RECORD_BITS-1:0]  lease_free_record;
  record_mask_t            lease_first_mask;

  always_comb begin
    lease_ending = lease_end || lease_drop;
    lease_releasing = lease_valid & lease_held;
    lease_mask = '0;
    lease_free_record = '0;
    for (int k = LEASE_SLOTS - 1; k >= 0; k--) begin
      if (lease_releasing[k]) begin
        lease_mask |= record_bit(lease_record[k]);
        lease_free_record = lease_record[k];
      end
    end
    lease_first_mask = record_bit(lease_free_record);
    lease_free = lease_ending ? lease_mask : '0;
    lease_free_any = lease_ending && (|lease_releasing);
  end

  // DECISION

  // The lease inputs come late in the cycle, so everything else is settled first and they
  // only steer the final selects of the releases, the opening and the free list.
  logic                    truncate_any;
  flight_mask_t            truncate_abort;
  flight_mask_t            stale_abort;
  logic                    stale_any;
  flight_mask_t            stale_first;
  logic [RECORD_BITS-1:0]  abort_record;
  flight_mask_t            gone;
  flight_mask_t            match;
  logic                    hop_open;
  logic                    same_count;
  logic                    own_steps;
  logic                    first;
  logic                    restart;
  logic                    mismatch;
  logic                    do_continue;
  flight_mask_t            abort;
  logic                    abort_any;

  logic [USER_BITS-1:0]    sweep_user;
  logic [SUBBAND_BITS-1:0] sweep_subband;
  logic                    sweep_from_commit;
  logic                    sweep_valid;
  logic                    sweep_live;
  logic [RECORD_BITS-1:0]  sweep_record;
  logic                    sweep_clear;
  logic [LEASE_SLOTS-1:0]  sweep_in_lease;
  logic                    sweep_lease_hit;
  logic                    sweep_snapshot_hit;
  logic                    sweep_free;

  logic                    commit_event;
  logic                    do_commit;
  logic                    do_discard;
  logic                    commit_release;
  logic [LEASE_SLOTS-1:0]  commit_in_lease;
  logic                    commit_lease_hit;
  logic                    commit_snapshot_hit;
  logic                    commit_free;

  logic [LEASE_SLOTS-1:0]  hold_lease;
  logic [LEASE_SLOTS-1:0]  hold_snapshot;
  logic [RECORD_BITS-1:0]  hold_record;

  flight_mask_t            idle;
  flight_mask_t            empty;
  logic                    idle_any;
  logic                    empty_any;
  logic                    pool_any;
  logic                    pool_ready;
  logic                    pool_taken;  // an opening would take the free list's record
  flight_mask_t            idle_first;
  flight_mask_t            empty_first;
  logic [RECORD_BITS-1:0]  pool_record;
  record_mask_t            pool_mask;
  flight_mask_t            abort_first;
  logic                    want_open;
  logic                    open_early;
  logic                    open_late;
  flight_mask_t            select_early;
  logic [RECORD_BITS-1:0]  record_early;
  logic                    release_any;
  logic [RECORD_BITS-1:0]  release_record;
  flight_mask_t            alloc_select;
  logic [RECORD_BITS-1:0]  alloc_record;
  flight_mask_t            load;
  logic                    do_open;
  logic                    take_pool;
  logic                    take_release;
  logic                    refused;
  logic                    dropped;

  logic [RECORD_BITS-1:0]  match_record;
  logic                    match_last;

  record_mask_t            sweep_mask;
  record_mask_t            commit_mask;
  record_mask_t            freed;

  always_comb begin
    // blocks truncated after admission, then stale hops
    truncate_any = d_start && d_truncates && block_store;
    truncate_abort = truncate_any ? block_select : '0;
    stale_abort = d_admit ? (d_stale & flight_valid) : '0;
    stale_any = |stale_abort;
    gone = truncate_abort | stale_abort;

    // The block's own hop. When it is stale the block is stale too and its own steps do not
    // run, so only the truncated entry needs taking out of the match here. That entry is also
    // the only one the decision before could have taken with a different key.
    match = d_match & flight_valid & ~truncate_abort;
    hop_open = |match;
    same_count = |(d_match_count & flight_valid & ~truncate_abort);
    own_steps = d_admit && !d_self_stale;
    first = d_sideband.first_block;
    restart = own_steps && first && hop_open;
    mismatch = own_steps && !first && hop_open && !same_count;
    do_continue = own_steps && !first && hop_open && same_count;
    abort = gone | ((restart || mismatch) ? match : '0);
    abort_any = truncate_any || stale_any || restart || mismatch;

    match_record = '0;
    match_last = 1'b0;
    for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
      if (match[i]) begin
        match_record |= flight_record[i];
        match_last |= (flight_left[i] == COUNT_BITS'(1));
      end
    end

    // sweep of one committed entry
    sweep_user = sweep_index[6:2];
    sweep_subband = sweep_index[1:0];
    sweep_from_commit = d_bypass && commit_valid;
    sweep_valid = sweep_from_commit || d_found_holds;
    sweep_live = sweep_from_commit || d_found_valid;
    sweep_record = sweep_from_commit ? block_record : d_found_record;
    sweep_clear = d_admit && sweep_valid && (sweep_from_commit ? d_bypass_swept : (d_swept || !d_found_valid));

    // commit or discard at beat 15 of a last block
    commit_event = d_last && block_store && block_last;
    do_commit = commit_event && !d_discard;
    do_discard = commit_event && d_discard;
    commit_release = do_commit && d_found_holds;

    // A release is held when it comes from an entry of the lease in force that still holds
    // its leased record, or in the snapshot cycle when it comes from a live entry of the
    // chosen user that the new lease is about to capture.
    for (int k = 0; k < LEASE_SLOTS; k++) begin
      sweep_in_lease[k] = lease_valid[k] && !lease_held[k]
                       && (sweep_user == lease_user) && (sweep_subband == SUBBAND_BITS'(k));
      commit_in_lease[k] = lease_valid[k] && !lease_held[k]
                        && (block_user == lease_user) && (block_subband == SUBBAND_BITS'(k));
    end
    sweep_lease_hit = |sweep_in_lease;
    commit_lease_hit = |commit_in_lease;
    sweep_snapshot_hit = snap_valid && sweep_live && (sweep_user == snap_user) && ({1'b0, sweep_subband} < snap_hops);
    commit_snapshot_hit = snap_valid && d_found_valid && (block_user == snap_user) && ({1'b0, block_subband} < snap_hops);

    sweep_free = sweep_clear && (!sweep_lease_hit || lease_ending) && !sweep_snapshot_hit;
    commit_free = commit_release && (!commit_lease_hit || lease_ending) && !commit_snapshot_hit;

    // slots that take a held record at the next edge, at most one release in a cycle
    for (int k = 0; k < LEASE_SLOTS; k++) begin
      hold_lease[k] = !lease_ending && ((sweep_clear && sweep_in_lease[k])
                                     || (commit_release && commit_in_lease[k]));
      hold_snapshot[k] = (sweep_clear && sweep_snapshot_hit && (sweep_subband == SUBBAND_BITS'(k)))
                      || (commit_release && commit_snapshot_hit && (block_subband == SUBBAND_BITS'(k)));
    end
    hold_record = commit_release ? d_found_record : sweep_record;

    // An aborted or discarded hop leaves its record with its entry (an idle entry), and an
    // opening block takes such an entry together with its record. The candidates are tried
    // in a fixed order: an idle entry, an empty entry with a record from the free list, an
    // entry aborted in this cycle, an empty entry with a record released in this cycle. All
    // but the third come from registers, which keeps the aborts off most of the path.
    idle = flight_holds & ~flight_valid;
    empty = ~flight_holds;
    idle_any = |idle;
    empty_any = |empty;
    pool_any = |free_record;
    pool_ready = empty_any && pool_any;
    idle_first = lowest_bit(idle);
    empty_first = lowest_bit(empty);
    pool_record = lowest_record(free_record);
    pool_mask = lowest_record_bit(free_record);

    // An aborted entry is taken with its record. The truncated entry comes first, since its
    // record is the current block's, then the lowest stale one, then the restarted hop.
    stale_first = lowest_bit(stale_abort);
    if (truncate_any) begin
      abort_first = truncate_abort;
      abort_record = block_record;
    end
    else if (stale_any) begin
      abort_first = stale_first;
      abort_record = entry_record(stale_first, flight_record);
    end
    else begin
      abort_first = match;
      abort_record = match_record;
    end

    // the first three candidates
    want_open = own_steps && first;
    open_early = want_open && (idle_any || pool_ready || abort_any);
    open_late = want_open && !idle_any && !pool_ready && !abort_any && empty_any;
    if (idle_any) begin
      select_early = idle_first;
      record_early = entry_record(idle_first, flight_record);
    end
    else if (pool_ready) begin
      select_early = empty_first;
      record_early = pool_record;
    end
    else begin
      select_early = abort_first;
      record_early = abort_record;
    end
    pool_taken = !idle_any && pool_ready;
    take_pool = want_open && pool_taken;

    // the last candidate, a record released in this cycle
    release_any = sweep_free || lease_free_any;
    release_record = sweep_free ? sweep_record : lease_free_record;
    take_release = open_late && release_any;
    do_open = open_early || take_release;
    alloc_select = open_early ? select_early : empty_first;
    alloc_record = open_early ? record_early : release_record;
    for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
      load[i] = (open_early && select_early[i]) || (take_release && empty_first[i]);
    end

    refused = want_open && !do_open;
    dropped = d_start && (d_dropped || d_bad || (d_admit && d_self_stale)
                          || (own_steps && !first && !do_continue));

    // Records returned to the free list. A taken release is the sweep's when there is one,
    // else the lowest record of the lease.
    sweep_mask = record_bit(sweep_record);
    commit_mask = record_bit(d_found_record);
    freed = (commit_free ? commit_mask : '0)
          | ((sweep_free && !open_late) ? sweep_mask : '0)
          | (lease_free & ~((open_late && !sweep_free) ? lease_first_mask : '0));
  end

  // IN-FLIGHT TABLE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_holds <= '0;
    end
    else begin
      for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
        if (load[i]) begin
          flight_valid[i] <= 1'b1;
          flight_holds[i] <= 1'b1;
        end
        else if (abort[i] || (commit_event && block_select[i])) begin
          flight_valid[i] <= 1'b0;
          flight_holds[i] <= !do_commit;
        end
      end
    end
  end

  // Entry data load only when the entry is taken, so each entry has its own clock gate.
  for (genvar i = 0; i < FLIGHT_ENTRIES; i++) begin : g_flight
    logic entry_clk;

    bpa_clock_gate gate (
      .clk(clk),
      .enable(load[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [USER_BITS-1:0]    user;
    logic [SUBBAND_BITS-1:0] subband;
    logic [STAMP_BITS-1:0]   slot;
    logic [COUNT_BITS-1:0]   count;
    logic [RECORD_BITS-1:0]  record;

    always_ff @(posedge entry_clk) begin
      user <= d_sideband.user;
      subband <= d_sideband.subband;
      slot <= d_sideband.slot;
      count <= d_sideband.count;
    end

    // An entry taken again keeps its own record. An empty entry holds none, so its record
    // follows the record an opening would give it, which keeps the late releases off the
    // enable.
    always_ff @(posedge clk) begin
      if (!flight_holds[i]) begin
        record <= pool_taken ? pool_record : release_record;
      end
    end

    assign flight_user[i] = user;
    assign flight_subband[i] = subband;
    assign flight_slot[i] = slot;
    assign flight_count[i] = count;
    assign flight_record[i] = record;

    always_ff @(posedge clk) begin
      if (load[i]) begin
        flight_left[i] <= d_sideband.count - COUNT_BITS'(1);
      end
      else if (do_continue && match[i]) begin
        flight_left[i] <= flight_left[i] - COUNT_BITS'(1);
      end
    end
  end

  // Ages follow every move of N. Hops that age past 8 are aborted in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
      if (load[i]) begin
        flight_age[i] <= d_self_age;
      end
      else if (d_admit) begin
        flight_age[i] <= flight_age[i] + d_advance[3:0];
      end
    end
  end

  // USER TABLE

  // A far move of N expires every record at once. The records stay held until the sweep or
  // a commit takes each one, since the free list takes one release a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_holds <= '0;
    end
    else begin
      if (d_admit && d_far) begin
        table_valid <= '0;
      end
      if (do_commit) begin
        table_valid[block_index] <= 1'b1;
        table_holds[block_index] <= 1'b1;
      end
      if (sweep_clear) begin
        table_valid[sweep_index] <= 1'b0;
        table_holds[sweep_index] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < USER_ENTRIES; i++) begin : g_table
    logic entry_clk;

    bpa_clock_gate gate (
      .clk(clk),
      .enable(do_commit && (block_index == 7'(i))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [RECORD_BITS-1:0] record;
    logic [STAMP_BITS-1:0]  slot;
    logic [COUNT_BITS-1:0]  count;

    always_ff @(posedge entry_clk) begin
      record <= block_record;
      slot <= block_slot;
      count <= block_count;
    end

    assign table_record[i] = record;
    assign table_slot[i] = slot;
    assign table_count[i] = count;
  end

  user_entry_t [SUBBANDS-1:0][USERS-1:0] table_by_subband;

  always_comb begin
    for (int k = 0; k < SUBBANDS; k++) begin
      for (int u = 0; u < USERS; u++) begin
        table_by_subband[k][u] = '{valid: table_valid[4*u+k], record: table_record[4*u+k],
                                   slot: table_slot[4*u+k], count: table_count[4*u+k]};
      end
    end
    // decoded and-or selects, which map to far fewer cells than an indexed read
    for (int k = 0; k < SUBBANDS; k++) begin
      tbl_a_entry[k] = '0;
      tbl_b_entry[k] = '0;
      for (int u = 0; u < USERS; u++) begin
        tbl_a_entry[k] |= (tbl_a_user == 5'(u)) ? table_by_subband[k][u] : '0;
        tbl_b_entry[k] |= (tbl_b_user == 5'(u)) ? table_by_subband[k][u] : '0;
      end
    end
  end

  // TABLE READ

  // The one table read returns the entry the sweep examines next when a block start follows,
  // and the current block's entry otherwise. It is taken a cycle ahead of the lookup, so the
  // updates of this cycle's decision are bypassed into it. The current block's entry and
  // stamp hold still from beat 1 to the commit, so the commit compare is taken from the
  // reads of the cycles before beat 15. Both entries are also kept one-hot, which leaves
  // only a select and the and-or on the read path.
  logic [6:0]              sweep_next;
  logic [6:0]              read_index;
  logic [USER_ENTRIES-1:0] sweep_next_select;
  logic [USER_ENTRIES-1:0] read_select;
  logic                    read_commit;
  logic                    read_cleared;
  logic                    table_found_valid;
  logic                    table_found_holds;
  logic [RECORD_BITS-1:0]  table_found_record;
  logic [STAMP_BITS-1:0]   table_found_slot;

  always_comb begin
    sweep_next = admit ? ((sweep_ahead == 7'(USER_ENTRIES - 1)) ? '0 : sweep_ahead + 7'd1) : sweep_ahead;
    read_index = next_start ? sweep_next : block_index;
    sweep_next_select = admit ? {sweep_ahead_select[USER_ENTRIES-2:0], sweep_ahead_select[USER_ENTRIES-1]}
                              : sweep_ahead_select;
    read_select = next_start ? sweep_next_select : block_index_select;
    table_found_valid = 1'b0;
    table_found_holds = 1'b0;
    table_found_record = '0;
    table_found_slot = '0;
    for (int i = 0; i < USER_ENTRIES; i++) begin
      if (read_select[i]) begin
        table_found_valid |= table_valid[i];
        table_found_holds |= table_holds[i];
        table_found_record |= table_record[i];
        table_found_slot |= table_slot[i];
      end
    end
    read_commit = do_commit && (block_index == read_index);
    read_cleared = sweep_clear && (sweep_index == read_index);
  end

  always_ff @(posedge clk) begin
    found_valid <= read_commit || (table_found_valid && !read_cleared);
    found_holds <= read_commit || (table_found_holds && !read_cleared);
    found_record <= read_commit ? block_record : table_found_record;
    found_slot <= read_commit ? block_slot : table_found_slot;
  end

  // FREE LIST

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_record <= '1;
    end
    else begin
      free_record <= (free_record | freed) & ~(take_pool ? pool_mask : '0);
    end
  end

  // NEWEST STAMP AND SWEEP POINTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      sweep_index <= '0;
    end
    else begin
      if (d_admit) begin
        newest_valid <= 1'b1;
      end
      sweep_index <= sweep_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (d_admit) begin
      newest <= d_newest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      sweep_ahead <= '0;
      sweep_ahead_select <= USER_ENTRIES'(1);
    end
    else begin
      if (admit) begin
        ahead_valid <= 1'b1;
      end
      sweep_ahead <= sweep_next;
      sweep_ahead_select <= sweep_next_select;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      ahead_newest <= lookup_newest;
    end
  end

  // CURRENT BLOCK

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_store <= 1'b0;
    end
    else if (d_start) begin
      block_store <= do_open || do_continue;
    end
  end

  always_ff @(posedge clk) begin
    if (d_start) begin
      block_first <= do_open;
      block_last <= do_open ? (d_sideband.count == COUNT_BITS'(1)) : match_last;
      block_age <= d_self_age;
      block_select <= do_open ? alloc_select : match;
      block_record <= do_open ? alloc_record : match_record;
      block_user <= d_sideband.user;
      block_subband <= d_sideband.subband;
      block_slot <= d_sideband.slot;
      block_slot_negated <= STAMP_BITS'(0) - d_sideband.slot;
      block_index_select <= table_bit({d_sideband.user, d_sideband.subband});
      block_count <= d_sideband.count;
    end
  end

  // LEASES

  // valid entries of the chosen user in the snapshot cycle, before its own updates
  logic [LEASE_SLOTS-1:0] snap_entry_valid;

  always_comb begin
    for (int k = 0; k < LEASE_SLOTS; k++) begin
      snap_entry_valid[k] = 1'b0;
      for (int u = 0; u < USERS; u++) begin
        snap_entry_valid[k] |= (snap_user == 5'(u)) && table_valid[4*u+k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lease_valid <= '0;
      lease_held <= '0;
    end
    else if (snap_valid) begin
      for (int k = 0; k < LEASE_SLOTS; k++) begin
        lease_valid[k] <= (k < int'(snap_hops)) && snap_entry_valid[k];
      end
      lease_held <= hold_snapshot;
    end
    else if (lease_ending) begin
      lease_valid <= '0;
      lease_held <= '0;
    end
    else begin
      lease_held <= lease_held | hold_lease;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_valid) begin
      lease_user <= snap_user;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LEASE_SLOTS; k++) begin
      if (snap_valid ? hold_snapshot[k] : hold_lease[k]) begin
        lease_record[k] <= hold_record;
      end
    end
  end

  // EVENTS

  flight_mask_t aborted;
  logic         abort_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      ev_committed <= 1'b0;
      ev_discarded <= 1'b0;
      ev_dropped <= 1'b0;
      ev_refused <= 1'b0;
      abort_seen <= 1'b0;
      ev_aborted <= '0;
    end
    else begin
      commit_valid <= do_commit;
      ev_committed <= do_commit;
      ev_discarded <= do_discard;
      ev_dropped <= dropped;
      ev_refused <= refused;
      abort_seen <= abort_any;
      if (abort_seen) begin
        ev_aborted <= 6'(count_ones(aborted));
      end
      else begin
        ev_aborted <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    aborted <= abort;
    if (do_commit) begin
      commit_user <= block_user;
    end
  end

  // adder tree, pairs of partial counts at every level
  function automatic logic [5:0] count_ones(input flight_mask_t bits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 5'(octets[2*i]) + 5'(octets[2*i+1]);
    end
    return 6'(halves[0]) + 6'(halves[1]);
  endfunction

  // COMMITTED ROW

  // The row of the block's user as a commit at beat 15 leaves it: the current row with the
  // block's entry put in. It is read in beat 15's lookup, since no decision changes the row
  // from then until the commit, and it moves to the output at the commit. The output comes
  // straight from a register, which leaves the scheduler a whole cycle for its own logic.
  user_entry_t [SUBBANDS-1:0] row_next;
  user_entry_t [SUBBANDS-1:0] row_ahead;
  logic                       row_ahead_clk;
  logic                       row_clk;

  always_comb begin
    for (int k = 0; k < SUBBANDS; k++) begin
      row_next[k] = '0;
      for (int u = 0; u < USERS; u++) begin
        row_next[k] |= (block_user == 5'(u)) ? table_by_subband[k][u] : '0;
      end
      if (block_subband == SUBBAND_BITS'(k)) begin
        row_next[k] = '{valid: 1'b1, record: block_record, slot: block_slot, count: block_count};
      end
    end
  end

  bpa_clock_gate row_ahead_gate (
    .clk(clk),
    .enable(beat_last),
    .scan_en(scan_en),
    .gated_clk(row_ahead_clk)
  );

  always_ff @(posedge row_ahead_clk) begin
    row_ahead <= row_next;
  end

  bpa_clock_gate row_gate (
    .clk(clk),
    .enable(do_commit),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    commit_row <= row_ahead;
  end

  // CHECKS

  // Every register is unknown until the core reset has acted once, so the checks wait for it.
  logic reset_done;

  initial begin
    reset_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  logic [FLIGHT_BITS-1:0] block_entry;

  assign block_entry = entry_index(block_select);

  a_alloc_record_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !take_pool || free_record[alloc_record]);

  a_alloc_pool_mask: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !pool_any || (pool_mask == record_bit(pool_record)));

  a_alloc_release: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !take_release || (sweep_free && (alloc_record == sweep_record))
                  || (lease_free[alloc_record] && !free_record[alloc_record]));

  a_alloc_entry_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(take_pool || take_release) || !flight_holds[entry_index(alloc_select)]);

  a_alloc_one_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !do_open || ((load == alloc_select) && (alloc_select != '0) && ((alloc_select & (alloc_select - 1'b1)) == '0)));

  a_block_age: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(d_last && block_store) || ((flight_age[block_entry] == block_age)
                                 && (stamp_distance(newest, block_slot) == STAMP_BITS'(block_age))));

  a_block_one_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !block_store || ((block_select != '0) && ((block_select & (block_select - 1'b1)) == '0)));

  a_truncated_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !truncate_any || (flight_valid[block_entry] && (flight_record[block_entry] == block_record)));

  a_alloc_entry_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !do_open || ((alloc_select & flight_valid & ~abort) == '0));

  a_no_double_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (freed & free_record) == '0);

  a_open_holds: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (flight_valid & ~flight_holds) == '0);

  a_unique_hop: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (match & (match - 1'b1)) == '0);

  a_commit_entry_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !commit_event || ((block_select & flight_valid) != '0));

  a_lookup_after_alloc: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(d_start && (do_open || do_continue) && beat_start) || beat_truncates);

  a_lookup_ahead: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (sweep_ahead == (d_admit ? ((sweep_index == 7'(USER_ENTRIES - 1)) ? '0 : sweep_index + 7'd1) : sweep_index))
    && (ahead_valid == (d_admit || newest_valid))
    && (!ahead_valid || (ahead_newest == (d_admit ? d_newest : newest))));

  a_read_selects: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (sweep_ahead_select == table_bit(sweep_ahead))
    && (!block_store || (block_index_select == table_bit(block_index))));

  a_one_release: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(commit_release && sweep_clear));

  a_lease_held_record: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    ((lease_releasing & {free_record[lease_record[3]], free_record[lease_record[2]],
                         free_record[lease_record[1]], free_record[lease_record[0]]}) == '0));

  // The commit compare reads the table three cycles ahead of beat 15's lookup, and no
  // decision may change the table from then on.
  logic [2:0] events_before;

  always_ff @(posedge clk) begin
    events_before <= {events_before[1:0], d_start || d_last};
  end

  a_commit_lookup_quiet: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !beat_last || !(d_start || d_last || (|events_before)));

  a_start_sideband: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !d_start || d_sideband.block_start);

  a_snapshot_port: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !snap_valid || (tbl_b_user == snap_user));

  a_one_lease: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !snap_valid || (lease_ending || (lease_valid == '0)));

  a_no_drop_and_end: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(lease_end && lease_drop));

  a_commit_row: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !commit_valid || (commit_row == tbl_a_entry) || (tbl_a_user != commit_user));

  a_valid_holds: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (table_valid & ~table_holds) == '0);

  a_commit_not_admit: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(do_commit && d_admit));

  // The table read and the sweep decision are two cycles apart, and no expiry falls between.
  logic [1:0] admits_before;

  always_ff @(posedge clk) begin
    admits_before <= {admits_before[0], d_admit && rst_n};
  end

  a_admit_spacing: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !d_admit || (admits_before == '0));

  // Between two visits of the sweep, moves of up to 16 take a live record at most 96 x 16
  // further behind N, so no live record goes round the stamp circle.
  always_ff @(posedge clk) begin
    if (rst_n && reset_done) begin
      for (int i = 0; i < USER_ENTRIES; i++) begin
        assert (!table_valid[i] || (newest_valid && (stamp_distance(newest, table_slot[i])
                                    <= STAMP_BITS'(SWEEP_DISTANCE + USER_ENTRIES * (MOVE_DISTANCE - 1)))));
      end
    end
  end

  // Entries that hold records never share one, and never hold a free one.
  always_ff @(posedge clk) begin
    if (rst_n && reset_done) begin
      for (int i = 0; i < FLIGHT_ENTRIES; i++) begin
        for (int j = i + 1; j < FLIGHT_ENTRIES; j++) begin
          assert (!(flight_holds[i] && flight_holds[j] && (flight_record[i] == flight_record[j])));
        end
        assert (!(flight_holds[i] && free_record[flight_record[i]]));
      end
    end
  end

endmodule
