-- SIZES

const
  USERS: 2;
  SUBBANDS: 1;
  ENTRIES: 2;
  RECORDS: 3;
  COUNT_MAX: 2;

  -- Slot stamps are scaled down further than in the message-level model. A hop
  -- one slot behind N is stale, so every open hop sits at N and the commit rule
  -- discards duplicates only. Hops out of order are left to that model. Blocks
  -- MOVE or more behind move N, a move of MOVE or more expires every record,
  -- and a block one slot ahead ages the records by one. SWEEP is cut to MOVE
  -- for the run time. SLOTS is the least that keeps a record from going round
  -- the circle before the sweep comes back to it with two entries
  -- (SWEEP + KEYS * (MOVE - 1) < SLOTS).
  SLOTS: 5;
  STALE: 1;
  MOVE: 2;
  SWEEP: 2;

  KEYS: USERS * SUBBANDS;
  REACH: SWEEP + (KEYS - 1) * (MOVE - 1);   -- oldest live record

  -- A rule is one clock cycle. A beat is looked up in the cycle it reaches the
  -- tracker (e + 1) and decided in the next one. Its write is on the bank pins
  -- four cycles after the decision (e + 6) and lands at the end of that cycle.
  -- Lease offsets count from the snapshot cycle C0 and are scaled down from
  -- I = 72.
  WRITE_DELAY: 4;
  LEASE_CYCLES: 5;      -- lease_end in C0 + I
  LATE_READ: 4;         -- earliest read of beam group 15
  END_GAP: 3;           -- beat 15 at least this many edges after beat 0 (15)
  ADMIT_GAP: 3;         -- admitted starts at least this many edges apart (8)

  -- hazard handling under test
  LOOKUP_BYPASS: true;
  SNAPSHOT_DEFER: true;
  LEASE_FREE_BYPASS: true;
  SNAPSHOT_LIVE: true;

-- TYPES

type
  User: 0..USERS-1;
  Subband: 0..SUBBANDS-1;
  Key: 0..KEYS-1;
  Entry: 0..ENTRIES-1;
  RecordId: 0..RECORDS-1;
  Count: 1..COUNT_MAX;
  Blocks: 0..COUNT_MAX;
  Hops: 1..SUBBANDS;

  -- distance behind N, as in the message-level model
  Age: 0..SLOTS-1;
  Lifetime: 0..SLOTS;                   -- SLOTS stands for a lap or more

  Stage: 1..WRITE_DELAY;
  GapCycle: 1..END_GAP;
  AdmitCycle: 1..ADMIT_GAP-1;
  LeaseCycle: 1..LEASE_CYCLES;

  Kind: enum { NO_EVENT, BEAT_0, BEAT_15 };

  -- a beat as framing passes it to the tracker
  Event: record
    kind: Kind;
    truncates: boolean;       -- a block was in progress
    dropped: boolean;         -- by framing, or bad user or count
    user: User;
    subband: Subband;
    age: Age;
    count: Count;
    first: boolean;
    hit: boolean;             -- lookup results, valid in the decision stage
    entry: Entry;
    far: boolean;             -- the move expires every record
    sweep_clear: boolean;
    sweep_rec: RecordId;
    sweep_live: boolean;
  end;

  Hop: record
    valid: boolean;
    user: User;
    subband: Subband;
    age: Age;
    count: Count;
    done: Blocks;
    rec: RecordId;
  end;

  -- The reference expires and sweeps a record by the moves of N since its
  -- commit, the pipeline by the lookup and the record's stamp.
  Committed: record
    valid: boolean;           -- live
    holds: boolean;           -- owns its record, expired or not
    rec: RecordId;
    age: Age;
    lifetime: Lifetime;       -- sum of the moves since the commit
    expired: boolean;         -- one of them was MOVE or more
  end;

  Change: record
    commit: boolean;
    commit_key: Key;
    swept: boolean;
    swept_key: Key;
  end;

  Tracker: record
    flight: array[Entry] of Hop;
    table: array[Key] of Committed;
    free: array[RecordId] of boolean;
    deferred: array[RecordId] of boolean;
    leased: array[RecordId] of boolean;
    admitted: boolean;        -- block in progress holds a hop
    current: Entry;
    sweep: Key;
  end;

  -- Only the write of beat 15 of a hop's last block is followed, since it is
  -- the last to land. The bank pipeline is a fixed-length shift register, so
  -- the writes of one word land in beat order and earlier writes need no
  -- tracking. Beam group 0 of the last block lands at least 15 cycles before
  -- the commit and is left out.
  Write: record
    valid: boolean;
    rec: RecordId;
  end;

  -- A block dropped by framing holds no hop and never arms the drop rule, so
  -- it counts as no block at all.
  Framing: enum { NO_BLOCK, BLOCK };
  Phase: enum { IDLE, REPORT, FAILED };

var
  -- stream
  framing: Framing;
  framing_age: GapCycle;      -- edges since the block start, saturating
  admit_age: AdmitCycle;      -- edges since the last admitted start, while too close
  decision_stage: Event;

  -- tracker and its in-order reference
  n_valid: boolean;
  pipe: Tracker;
  spec: Tracker;
  found: Committed;           -- table read for the sweep of the next block start

  -- banks
  writes: array[Stage] of Write;
  -- A record is complete once the last write of its present owner has landed.
  -- Allocation clears it at once, earlier than the new hop's first write could
  -- land, so a read that meets a reused record always fails.
  complete: array[RecordId] of boolean;

  -- assembly
  phase: Phase;
  lease_cycle: LeaseCycle;
  lease_hops: Hops;

-- HELPERS

function KeyOf(user: User; subband: Subband): Key;
begin
  return user * SUBBANDS + subband;
end;

function Shift(age: Age; distance: Age): Age;
begin
  return (age + distance) % SLOTS;
end;

procedure ShiftEntry(var c: Committed; distance: Age);
begin
  if c.valid then
    c.age := Shift(c.age, distance);
  end;
  if c.holds & !c.expired then
    if distance >= MOVE then
      c.expired := true;
      undefine c.lifetime;
    elsif c.lifetime + distance >= SLOTS then
      c.lifetime := SLOTS;
    else
      c.lifetime := c.lifetime + distance;
    end;
  end;
end;

procedure ClearEntry(var c: Committed);
begin
  undefine c;
  c.valid := false;
  c.holds := false;
end;

procedure ShiftTracker(var t: Tracker; distance: Age);
begin
  for e: Entry do
    if t.flight[e].valid then
      t.flight[e].age := Shift(t.flight[e].age, distance);
    end;
  end;
  for k: Key do
    ShiftEntry(t.table[k], distance);
  end;
end;

procedure ShiftEvent(var ev: Event; distance: Age);
begin
  if ev.kind = BEAT_0 & !ev.dropped then
    ev.age := Shift(ev.age, distance);
  end;
end;

-- N moves forward by distance, and every held stamp falls behind by as much
procedure Advance(distance: Age);
begin
  ShiftTracker(pipe, distance);
  ShiftTracker(spec, distance);
  if found.valid then
    found.age := Shift(found.age, distance);
  end;
  ShiftEvent(decision_stage, distance);
end;

procedure Scrap(r: RecordId);
begin
  complete[r] := false;
end;

procedure ClearEvent(var ev: Event);
begin
  undefine ev;
  ev.kind := NO_EVENT;
end;

procedure ClearWrite(var w: Write);
begin
  undefine w;
  w.valid := false;
end;

-- TRACKER

procedure Release(var t: Tracker; r: RecordId; from_table: boolean; k: Key; live: boolean;
                  pipelined: boolean; snap: boolean; snap_user: User; snap_hops: Hops);
var
  defer: boolean;
begin
  assert !t.free[r] & !t.deferred[r] "double free";
  defer := t.leased[r];

  -- In C0 the lease set is not captured yet, so the pipeline matches the
  -- released table entry against the snapshot user instead. The lease only
  -- takes entries that are live at the start of C0.
  if pipelined & SNAPSHOT_DEFER & snap & from_table & (live | !SNAPSHOT_LIVE) then
    if k / SUBBANDS = snap_user & k % SUBBANDS < snap_hops then
      defer := true;
    end;
  end;

  if defer then
    t.deferred[r] := true;
  else
    t.free[r] := true;
    if pipelined then
      Scrap(r);
    end;
  end;
end;

procedure Abort(var t: Tracker; e: Entry;
                pipelined: boolean; snap: boolean; snap_user: User; snap_hops: Hops);
begin
  assert t.flight[e].valid "abort of a free entry";
  Release(t, t.flight[e].rec, false, 0, false, pipelined, snap, snap_user, snap_hops);
  undefine t.flight[e];
  t.flight[e].valid := false;
end;

procedure EndLease(var t: Tracker; pipelined: boolean);
begin
  for r: RecordId do
    if t.deferred[r] then
      t.deferred[r] := false;
      t.free[r] := true;
      if pipelined then
        Scrap(r);
      end;
    end;
    t.leased[r] := false;
  end;
end;

-- One decision: beat 0 or beat 15 of the event, with the lease inputs of the
-- cycle. The reference finds the hop by a fresh search, defers by record and
-- sweeps the entry as it finds it; the pipeline uses the lookup and the table
-- read of the cycles before.
procedure Decide(var t: Tracker; ev: Event; pipelined: boolean; var w: Write; var change: Change;
                 snap: boolean; snap_user: User; snap_hops: Hops);
var
  e: Entry;
  k: Key;
  hit: boolean;
  hop: Entry;
  have_entry: boolean;
  entry: Entry;
  have_record: boolean;
  rec: RecordId;
  discard: boolean;
  expire: boolean;
  valid: array[Entry] of boolean;
  gone: array[Entry] of boolean;
begin
  ClearWrite(w);
  undefine change;
  change.commit := false;
  change.swept := false;
  for f: Entry do
    valid[f] := t.flight[f].valid;
    gone[f] := false;
  end;

  switch ev.kind
  case BEAT_0:
    -- truncated block
    if ev.truncates & t.admitted then
      gone[t.current] := true;
      Abort(t, t.current, pipelined, snap, snap_user, snap_hops);
    end;
    t.admitted := false;
    undefine t.current;

    if ev.dropped then
      return;
    end;

    -- The lookup ran a cycle before and misses the decision made then, so its
    -- hit is qualified by the valid bits as this decision finds them.
    hit := false;
    if pipelined then
      if ev.hit then
        if (!LOOKUP_BYPASS | valid[ev.entry]) & !gone[ev.entry] then
          assert valid[ev.entry] "decision acts on an entry freed after its lookup";
          hit := true;
          hop := ev.entry;
        end;
      end;
    else
      for f: Entry do
        if t.flight[f].valid & t.flight[f].user = ev.user
           & t.flight[f].subband = ev.subband & t.flight[f].age = ev.age then
          hit := true;
          hop := f;
        end;
      end;
    end;

    -- expiry, after N has moved
    for j: Key do
      if t.table[j].valid then
        if pipelined then
          expire := ev.far;
        else
          expire := t.table[j].expired;
        end;
        if expire then
          t.table[j].valid := false;
          undefine t.table[j].age;
        end;
      end;
    end;

    -- stale hops
    for f: Entry do
      if t.flight[f].valid & t.flight[f].age >= STALE then
        if hit & f = hop then
          hit := false;
        end;
        gone[f] := true;
        Abort(t, f, pipelined, snap, snap_user, snap_hops);
      end;
    end;

    -- sweep
    k := t.sweep;
    if pipelined then
      if ev.sweep_clear then
        Release(t, ev.sweep_rec, true, k, ev.sweep_live, pipelined, snap, snap_user, snap_hops);
        ClearEntry(t.table[k]);
        change.swept := true;
        change.swept_key := k;
      end;
    elsif t.table[k].holds & (!t.table[k].valid | t.table[k].lifetime > SWEEP) then
      Release(t, t.table[k].rec, true, k, t.table[k].valid, pipelined, snap, snap_user, snap_hops);
      ClearEntry(t.table[k]);
    end;
    t.sweep := (k + 1) % KEYS;

    -- stale block
    if ev.age >= STALE then
      return;
    end;

    if ev.first then
      -- restart, then open with the lowest free entry and record
      if hit then
        Abort(t, hop, pipelined, snap, snap_user, snap_hops);
      end;
      have_entry := false;
      for f := ENTRIES - 1 to 0 by -1 do
        if !t.flight[f].valid then
          have_entry := true;
          entry := f;
        end;
      end;
      have_record := false;
      for r := RECORDS - 1 to 0 by -1 do
        if t.free[r] then
          have_record := true;
          rec := r;
        end;
      end;
      if have_entry & have_record then
        t.free[rec] := false;
        t.flight[entry].valid := true;
        t.flight[entry].user := ev.user;
        t.flight[entry].subband := ev.subband;
        t.flight[entry].age := ev.age;
        t.flight[entry].count := ev.count;
        t.flight[entry].done := 0;
        t.flight[entry].rec := rec;
        t.admitted := true;
        t.current := entry;
        if pipelined then
          Scrap(rec);
          for s: Stage do
            if writes[s].valid & writes[s].rec = rec then
              ClearWrite(writes[s]);
            end;
          end;
        end;
      end;
    else
      -- continuation
      if hit then
        if t.flight[hop].count != ev.count then
          Abort(t, hop, pipelined, snap, snap_user, snap_hops);
        else
          t.admitted := true;
          t.current := hop;
        end;
      end;
    end;

  case BEAT_15:
    if t.admitted then
      e := t.current;
      if t.flight[e].done + 1 = t.flight[e].count then
        w.valid := true;
        w.rec := t.flight[e].rec;
      end;
      t.flight[e].done := t.flight[e].done + 1;

      -- commit rule
      if t.flight[e].done = t.flight[e].count then
        k := KeyOf(t.flight[e].user, t.flight[e].subband);
        discard := t.table[k].valid
                   & (t.flight[e].age + SLOTS - t.table[k].age) % SLOTS < STALE;
        if discard then
          Abort(t, e, pipelined, snap, snap_user, snap_hops);
        else
          if t.table[k].holds then
            Release(t, t.table[k].rec, true, k, t.table[k].valid,
                    pipelined, snap, snap_user, snap_hops);
          end;
          t.table[k].valid := true;
          t.table[k].holds := true;
          t.table[k].rec := t.flight[e].rec;
          t.table[k].age := t.flight[e].age;
          t.table[k].lifetime := t.flight[e].age;
          t.table[k].expired := false;
          undefine t.flight[e];
          t.flight[e].valid := false;
          change.commit := true;
          change.commit_key := k;
        end;
      end;
    end;
    t.admitted := false;
    undefine t.current;

  else
  end;
end;

-- BANKS

procedure Land(w: Write);
begin
  if !w.valid | pipe.free[w.rec] then
    return;
  end;
  complete[w.rec] := true;
end;

-- ASSEMBLY

-- Reads go on from C0 + 1 to C0 + I - 1. Beam group 15 is read no earlier than
-- C0 + LATE_READ, and only that read can meet the commit's own last write.
procedure CheckReads();
begin
  if phase != REPORT then
    return;
  end;
  for r: RecordId do
    if pipe.leased[r] then
      assert !pipe.free[r]
             & !exists e: Entry do pipe.flight[e].valid & pipe.flight[e].rec = r end
        "assembly reads a record that was allocated again";
      if lease_cycle >= LATE_READ then
        assert complete[r] "assembly read of beam group 15 misses the committed data";
      end;
    end;
  end;
end;

-- CYCLE

procedure Cycle(beat: Event; snap: boolean; snap_user: User; snap_hops: Hops; ready: boolean);
var
  lease_end: boolean;
  capture: array[RecordId] of boolean;
  k: Key;
  distance: Age;
  ev: Event;
  incoming: Event;
  pipe_write: Write;
  spec_write: Write;
  pipe_change: Change;
  spec_change: Change;
  before: array[Key] of Committed;
  moves: boolean;
begin
  -- assembly side at the start of the cycle
  CheckReads();
  lease_end := phase = FAILED | (phase = REPORT & lease_cycle = LEASE_CYCLES);
  if lease_end then
    EndLease(spec, false);
    if LEASE_FREE_BYPASS then
      EndLease(pipe, true);
    end;
  end;

  -- snapshot of the live entries through table port B, before this cycle's decision
  for r: RecordId do
    capture[r] := false;
  end;
  if snap then
    for s: Subband do
      k := KeyOf(snap_user, s);
      if s < snap_hops & pipe.table[k].valid then
        capture[pipe.table[k].rec] := true;
      end;
    end;
    for r: RecordId do
      spec.leased[r] := capture[r];
    end;
  end;

  -- lookup stage, against the tables as they stand in this cycle
  incoming := beat;
  if incoming.kind = BEAT_0 & !incoming.dropped then
    incoming.hit := false;
    for f: Entry do
      if pipe.flight[f].valid & pipe.flight[f].user = incoming.user
         & pipe.flight[f].subband = incoming.subband
         & pipe.flight[f].age = incoming.age then
        incoming.hit := true;
        incoming.entry := f;
      end;
    end;
  end;

  -- newest stamp, shared by both trackers
  ev := decision_stage;
  if ev.kind = BEAT_0 & !ev.dropped & (!n_valid | ev.age >= MOVE) then
    distance := (SLOTS - ev.age) % SLOTS;
    n_valid := true;
    Advance(distance);
    ShiftEvent(incoming, distance);
    ev := decision_stage;
  end;

  -- decision stage
  before := pipe.table;
  Decide(pipe, ev, true, pipe_write, pipe_change, snap, snap_user, snap_hops);
  Decide(spec, ev, false, spec_write, spec_change, snap, snap_user, snap_hops);
  assert pipe_write = spec_write "pipeline writes another word than the reference";
  if lease_end & !LEASE_FREE_BYPASS then
    EndLease(pipe, true);
  end;

  -- Sweep lookup, against N as this block leaves it. The read of the swept
  -- entry is a cycle old, so a commit to it in this decision is taken from
  -- the commit itself. That hop lies within STALE of N and a move below MOVE
  -- keeps it within SWEEP, so only a far move clears it.
  if incoming.kind = BEAT_0 & !incoming.dropped then
    moves := !n_valid | incoming.age >= MOVE;
    distance := 0;
    if moves then
      distance := (SLOTS - incoming.age) % SLOTS;
    end;
    incoming.far := n_valid & distance >= MOVE;
    incoming.sweep_clear := false;
    k := pipe.sweep;
    if pipe_change.commit & pipe_change.commit_key = k then
      if incoming.far then
        incoming.sweep_clear := true;
        incoming.sweep_rec := pipe.table[k].rec;
        incoming.sweep_live := true;
      end;
    elsif found.holds then
      if !found.valid | incoming.far | Shift(found.age, distance) > SWEEP then
        incoming.sweep_clear := true;
      end;
      if incoming.sweep_clear then
        incoming.sweep_rec := found.rec;
        incoming.sweep_live := found.valid;
      end;
    end;
  end;

  -- Table read for the next block start, which sweeps the entry after this
  -- one's. It takes in this decision's commit and clear but not its expiry.
  k := pipe.sweep;
  if incoming.kind = BEAT_0 & !incoming.dropped then
    k := (k + 1) % KEYS;
  end;
  if (pipe_change.commit & pipe_change.commit_key = k)
     | (pipe_change.swept & pipe_change.swept_key = k) then
    found := pipe.table[k];
  else
    found := before[k];
  end;
  undefine found.lifetime;
  undefine found.expired;

  -- lease set for the next cycle
  if snap then
    for r: RecordId do
      pipe.leased[r] := capture[r];
    end;
  end;

  -- bank writes in flight
  Land(writes[WRITE_DELAY]);
  for s := WRITE_DELAY to 2 by -1 do
    writes[s] := writes[s - 1];
  end;
  writes[1] := pipe_write;

  -- pipeline registers
  decision_stage := incoming;

  -- assembly state
  if snap then
    lease_hops := snap_hops;
    lease_cycle := 1;
    if ready then
      phase := REPORT;
    else
      phase := FAILED;
    end;
  elsif lease_end then
    phase := IDLE;
    undefine lease_cycle;
    undefine lease_hops;
  elsif phase = REPORT then
    lease_cycle := lease_cycle + 1;
  end;

  assert pipe = spec "pipeline tables differ from the in-order reference";
end;

-- START

startstate
begin
  framing := NO_BLOCK;
  undefine framing_age;
  undefine admit_age;
  ClearEvent(decision_stage);
  n_valid := false;
  for e: Entry do
    undefine pipe.flight[e];
    pipe.flight[e].valid := false;
  end;
  for k: Key do
    ClearEntry(pipe.table[k]);
  end;
  ClearEntry(found);
  for r: RecordId do
    pipe.free[r] := true;
    pipe.deferred[r] := false;
    pipe.leased[r] := false;
  end;
  pipe.admitted := false;
  undefine pipe.current;
  pipe.sweep := 0;
  spec := pipe;
  for s: Stage do
    ClearWrite(writes[s]);
  end;
  for r: RecordId do
    Scrap(r);
  end;
  phase := IDLE;
  undefine lease_cycle;
  undefine lease_hops;
end;

-- CLOCK

-- kind 0: no beat, 1: block start, 2: block start with a bad user or count,
-- 3: block start dropped by framing, 4: beat 15.
-- lease 0: none, 1: snapshot of a ready user, 2: snapshot that fails its check.
-- Only user 0 is reported, so the snapshot user is always 0.
function CanClock(kind: 0..4; lease: 0..2; hops: Hops): boolean;
begin
  return
    -- framing
    (kind != 1 | framing = NO_BLOCK | framing_age > 1)
    & (kind != 2 | framing = NO_BLOCK | framing_age > 1)
    & (kind != 3 | framing = BLOCK)
    & (kind != 4 | (framing = BLOCK & framing_age = END_GAP))
    & (kind != 1 | isundefined(admit_age))

    -- engine free, and a report only for a user with its records committed
    & (lease = 0 | phase = IDLE | (phase = REPORT & lease_cycle = LEASE_CYCLES))
    & (lease != 1 | forall s: Subband do s >= hops | pipe.table[KeyOf(0, s)].valid end)
    & (lease != 0 | hops = 1);
end;

procedure Clock(kind: 0..4; user: User; subband: Subband; age: Age; count: Count; first: boolean;
                lease: 0..2; hops: Hops);
var
  beat: Event;
begin
  undefine beat;
  beat.kind := NO_EVENT;
  if kind != 0 & kind != 4 then
    beat.kind := BEAT_0;
    beat.truncates := framing != NO_BLOCK;
    beat.dropped := kind != 1;
    if kind = 1 then
      beat.user := user;
      beat.subband := subband;
      beat.age := age;
      beat.count := count;
      beat.first := first;
      beat.hit := false;
    end;
  elsif kind = 4 then
    beat.kind := BEAT_15;
  end;

  Cycle(beat, lease != 0, 0, hops, lease = 1);

  if kind = 3 | kind = 4 then
    framing := NO_BLOCK;
    undefine framing_age;
  elsif kind != 0 then
    framing := BLOCK;
    framing_age := 1;
  elsif framing = BLOCK & framing_age < END_GAP then
    framing_age := framing_age + 1;
  end;

  if kind = 1 then
    admit_age := 1;
  elsif !isundefined(admit_age) then
    if admit_age < ADMIT_GAP - 1 then
      admit_age := admit_age + 1;
    else
      undefine admit_age;
    end;
  end;
end;

ruleset kind: 0..4; lease: 0..2; hops: Hops do
  rule "cycle"
    kind != 1 & CanClock(kind, lease, hops)
  ==>
  begin
    Clock(kind, 0, 0, 0, 1, false, lease, hops);
  end;
end;

-- Users above 0 only send one-block hops at the newest stamp. They compete for
-- entries and records and release table records that no lease may hold. A far
-- move leaves no open hop and no live entry, so the shortest one stands for
-- all of them.
ruleset user: User; subband: Subband; age: Age; count: Count; first: boolean;
        lease: 0..2; hops: Hops do
  rule "cycle with a block start"
    CanClock(1, lease, hops)
    & (n_valid | age = 0)
    & (age <= STALE | age >= SLOTS - MOVE)
    & (user = 0 | (first & count = 1 & age = 0))
  ==>
  begin
    Clock(1, user, subband, age, count, first, lease, hops);
  end;
end;

-- PROPERTIES

function Holders(r: RecordId): 0..ENTRIES + KEYS + 2;
var
  n: 0..ENTRIES + KEYS + 2;
begin
  n := 0;
  if pipe.free[r] then n := n + 1; end;
  if pipe.deferred[r] then n := n + 1; end;
  for e: Entry do
    if pipe.flight[e].valid & pipe.flight[e].rec = r then n := n + 1; end;
  end;
  for k: Key do
    if pipe.table[k].holds & pipe.table[k].rec = r then n := n + 1; end;
  end;
  return n;
end;

invariant "every record in exactly one place"
  forall r: RecordId do Holders(r) = 1 end;

invariant "deferred only under a lease"
  forall r: RecordId do pipe.deferred[r] -> pipe.leased[r] end;

-- The commit rule and the snapshot look at live entries only, and an entry
-- stays live exactly until N moves by MOVE or more.
invariant "an expired record never joins a report or makes a hop a discard"
  forall k: Key do
    pipe.table[k].holds -> (pipe.table[k].valid = !pipe.table[k].expired)
  end;

-- The sweep finds every record past SWEEP by its stamp before the stamp wraps.
invariant "no live record goes round the stamp circle"
  forall k: Key do
    (pipe.table[k].valid & !pipe.table[k].expired) ->
      (pipe.table[k].lifetime <= REACH & pipe.table[k].lifetime = pipe.table[k].age)
  end;

liveness "every record free again"
  forall r: RecordId do pipe.free[r] end;
