-- SIZES

const
  USERS: 2;
  SUBBANDS: 1;
  ENTRIES: 3;
  RECORDS: 4;
  COUNT_MAX: 2;

  -- Slot stamps are scaled down from 14 bits, keeping STALE (9) < MOVE (17) <
  -- SWEEP (1024). Blocks MOVE or more behind N move it, and a move of MOVE or
  -- more expires every record. Smaller moves age the records, which the sweep
  -- clears past SWEEP. SLOTS is the least that keeps a record from going round
  -- the circle before the sweep comes back to it with two entries
  -- (SWEEP + KEYS * (MOVE - 1) < SLOTS).
  SLOTS: 9;
  STALE: 2;
  MOVE: 3;
  SWEEP: 4;

  KEYS: USERS * SUBBANDS;
  REACH: SWEEP + (KEYS - 1) * (MOVE - 1);   -- oldest live record (2544)

-- TYPES

type
  User: 0..USERS-1;
  Subband: 0..SUBBANDS-1;
  Key: 0..KEYS-1;
  Entry: scalarset(ENTRIES);            -- which free entry or record is taken
  RecordId: scalarset(RECORDS);         -- is invisible outside
  Count: 1..COUNT_MAX;
  Blocks: 0..COUNT_MAX;
  Hops: 1..SUBBANDS;

  -- Every stamp is held as its distance behind N, (N - stamp) mod SLOTS, and all
  -- of them move when N moves. Every rule compares stamps by differences only,
  -- so this is exact and keeps N itself out of the state.
  Age: 0..SLOTS-1;
  Offset: 0..SLOTS-1;

  -- moves of N since the commit, SLOTS standing for a lap or more
  Lifetime: 0..SLOTS;

  Hop: record
    valid: boolean;
    user: User;
    subband: Subband;
    age: Age;
    count: Count;
    done: Blocks;
    rec: RecordId;
  end;

  -- The count of a committed hop matters only for its coefficient, so it is left
  -- out here. The commit checks that the record holds every block.
  Committed: record
    valid: boolean;                     -- live
    holds: boolean;                     -- owns its record, expired or not
    rec: RecordId;
    age: Age;
  end;

  -- data held by a record: whose hop and how many blocks it has summed
  Data: record
    user: User;
    subband: Subband;
    age: Age;
    blocks: Blocks;
    complete: boolean;
    lifetime: Lifetime;                 -- from its commit while in the table
    expired: boolean;                   -- N moved by MOVE or more since
  end;

  Place: enum { FREE, OPEN, COMMITTED, DEFERRED };

  Message: enum { ALLOCATE, WRITE_FIRST, WRITE_ADD, END_BLOCK, COMMIT,
                  RELEASE, DEFER, LEASE, UNLEASE };

  Progress: enum { NO_BLOCK, HOP_BLOCK, VOID_BLOCK };

  Phase: enum { IDLE, REPORT, FAILED };

var
  -- tracker
  n_valid: boolean;
  sweep: Key;
  flight: array[Entry] of Hop;
  table: array[Key] of Committed;
  free: array[RecordId] of boolean;
  deferred: array[RecordId] of boolean;
  block: Progress;                     -- block in progress on the stream
  block_entry: Entry;

  -- records
  place: array[RecordId] of Place;
  leased: array[RecordId] of boolean;
  data: array[RecordId] of Data;

  -- assembly
  phase: Phase;
  lease_user: User;
  lease_hops: Hops;
  lease_valid: array[Subband] of boolean;
  lease_rec: array[Subband] of RecordId;
  lease_age: array[Subband] of Age;

-- RECORD SIDE

-- Every change of a record goes through here. A message that the record's place
-- does not expect is an error.
procedure Send(r: RecordId; m: Message; user: User; subband: Subband; age: Age);
begin
  switch m
  case ALLOCATE:
    assert place[r] = FREE & !leased[r] "allocate of a record in use";
    place[r] := OPEN;
    undefine data[r];

  case WRITE_FIRST:
    assert place[r] = OPEN "first block into a record that is not open";
    data[r].user := user;
    data[r].subband := subband;
    data[r].age := age;
    data[r].blocks := 0;
    data[r].complete := false;

  case WRITE_ADD:
    assert place[r] = OPEN "block added to a record that is not open";
    assert !isundefined(data[r].user) "block added to an empty record";
    assert data[r].user = user & data[r].subband = subband & data[r].age = age
      "block added onto the data of another hop";

  case END_BLOCK:
    assert place[r] = OPEN "block ended in a record that is not open";
    assert data[r].blocks < COUNT_MAX "more blocks than the count";
    data[r].blocks := data[r].blocks + 1;

  case COMMIT:
    assert place[r] = OPEN "commit of a record that is not open";
    place[r] := COMMITTED;
    undefine data[r].blocks;
    data[r].complete := true;
    data[r].lifetime := data[r].age;
    data[r].expired := false;

  case RELEASE:
    assert place[r] = OPEN | place[r] = COMMITTED "release of a free record";
    assert !leased[r] "release of a leased record";
    place[r] := FREE;
    undefine data[r];

  case DEFER:
    assert place[r] = COMMITTED & leased[r] "deferral of a record not leased";
    place[r] := DEFERRED;
    undefine data[r].age;
    undefine data[r].lifetime;
    undefine data[r].expired;
    for s: Subband do
      if lease_valid[s] & lease_rec[s] = r then
        undefine lease_age[s];
      end;
    end;

  case LEASE:
    assert place[r] = COMMITTED & !leased[r] "lease of a record not committed";
    leased[r] := true;

  case UNLEASE:
    assert leased[r] "end of a lease not held";
    leased[r] := false;
    if place[r] = DEFERRED then
      place[r] := FREE;
      undefine data[r];
    end;
  end;
end;

-- TRACKER

function KeyOf(user: User; subband: Subband): Key;
begin
  return user * SUBBANDS + subband;
end;

function Moves(offset: Offset): boolean;
begin
  return offset >= 1 & offset <= SLOTS - MOVE;
end;

-- N moves forward, so every held stamp falls further behind. A far move
-- expires every live entry, which keeps its record.
procedure Advance(offset: Offset);
begin
  for e: Entry do
    if flight[e].valid then
      flight[e].age := (flight[e].age + offset) % SLOTS;
    end;
  end;
  for k: Key do
    if table[k].valid & offset >= MOVE then
      table[k].valid := false;
      undefine table[k].age;
    elsif table[k].valid then
      table[k].age := (table[k].age + offset) % SLOTS;
    end;
  end;

  -- Record side. The stamp of a record is followed only while it is open or
  -- live, since nothing reads it later and a stamp left to run round the
  -- circle would multiply the states.
  for r: RecordId do
    if !isundefined(data[r].age) then
      data[r].age := (data[r].age + offset) % SLOTS;
    end;
    if !isundefined(data[r].lifetime) then
      if offset >= MOVE then
        data[r].expired := true;
        undefine data[r].lifetime;
        undefine data[r].age;
      elsif data[r].lifetime + offset >= SLOTS then
        data[r].lifetime := SLOTS;
      else
        data[r].lifetime := data[r].lifetime + offset;
      end;
    end;
  end;
  for k: Subband do
    if phase != IDLE & lease_valid[k] & !isundefined(lease_age[k]) then
      if offset >= MOVE then
        undefine lease_age[k];
      else
        lease_age[k] := (lease_age[k] + offset) % SLOTS;
      end;
    end;
  end;
end;

procedure Release(r: RecordId);
begin
  assert !free[r] & !deferred[r] "double free";
  if leased[r] then
    deferred[r] := true;
    Send(r, DEFER, 0, 0, 0);
  else
    free[r] := true;
    Send(r, RELEASE, 0, 0, 0);
  end;
end;

procedure Abort(e: Entry);
begin
  assert flight[e].valid "abort of a free entry";
  Release(flight[e].rec);
  flight[e].valid := false;
  undefine flight[e].user;
  undefine flight[e].subband;
  undefine flight[e].age;
  undefine flight[e].count;
  undefine flight[e].done;
  undefine flight[e].rec;
end;

procedure ClearEntry(k: Key);
begin
  table[k].valid := false;
  table[k].holds := false;
  undefine table[k].rec;
  undefine table[k].age;
end;

procedure Truncate();
begin
  if block = HOP_BLOCK then
    Abort(block_entry);
  end;
  block := NO_BLOCK;
  undefine block_entry;
end;

procedure Sweep();
begin
  if table[sweep].holds & (!table[sweep].valid | table[sweep].age > SWEEP) then
    Release(table[sweep].rec);
    ClearEntry(sweep);
  end;
  sweep := (sweep + 1) % KEYS;
end;

procedure Admit(user: User; subband: Subband; offset: Offset; count: Count; first: boolean);
var
  age: Age;
  found: boolean;
  hop: Entry;
  have_entry: boolean;
  entry: Entry;
  have_record: boolean;
  rec: RecordId;
begin
  -- newest stamp
  if !n_valid then
    n_valid := true;
    age := 0;
  elsif Moves(offset) then
    Advance(offset);
    age := 0;
  else
    age := (SLOTS - offset) % SLOTS;
  end;

  -- stale hops
  for e: Entry do
    if flight[e].valid & flight[e].age >= STALE then
      Abort(e);
    end;
  end;

  Sweep();

  -- stale block
  if age >= STALE then
    block := VOID_BLOCK;
    return;
  end;

  found := false;
  for e: Entry do
    if flight[e].valid & flight[e].user = user & flight[e].subband = subband
       & flight[e].age = age then
      assert !found "two open hops with one name";
      found := true;
      hop := e;
    end;
  end;

  if first then
    -- restart, then open
    if found then
      Abort(hop);
    end;
    have_entry := false;
    for e: Entry do
      if !flight[e].valid then
        have_entry := true;
        entry := e;
      end;
    end;
    have_record := false;
    for r: RecordId do
      if free[r] then
        have_record := true;
        rec := r;
      end;
    end;
    if have_entry & have_record then
      free[rec] := false;
      Send(rec, ALLOCATE, 0, 0, 0);
      Send(rec, WRITE_FIRST, user, subband, age);
      flight[entry].valid := true;
      flight[entry].user := user;
      flight[entry].subband := subband;
      flight[entry].age := age;
      flight[entry].count := count;
      flight[entry].done := 0;
      flight[entry].rec := rec;
      block := HOP_BLOCK;
      block_entry := entry;
    else
      block := VOID_BLOCK;
    end;
  else
    -- continuation
    if !found then
      block := VOID_BLOCK;
    elsif flight[hop].count != count then
      Abort(hop);
      block := VOID_BLOCK;
    else
      Send(flight[hop].rec, WRITE_ADD, user, subband, age);
      block := HOP_BLOCK;
      block_entry := hop;
    end;
  end;
end;

procedure EndBlock();
var
  e: Entry;
  k: Key;
  discard: boolean;
begin
  e := block_entry;
  Send(flight[e].rec, END_BLOCK, 0, 0, 0);
  flight[e].done := flight[e].done + 1;

  if flight[e].done = flight[e].count then
    k := KeyOf(flight[e].user, flight[e].subband);
    discard := table[k].valid
               & (flight[e].age + SLOTS - table[k].age) % SLOTS < STALE;
    assert data[flight[e].rec].blocks = flight[e].count "commit of a record short of blocks";
    if discard then
      Abort(e);
    else
      Send(flight[e].rec, COMMIT, 0, 0, 0);
      if table[k].holds then
        Release(table[k].rec);
      end;
      table[k].valid := true;
      table[k].holds := true;
      table[k].rec := flight[e].rec;
      table[k].age := flight[e].age;
      undefine flight[e];
      flight[e].valid := false;
    end;
  end;
end;

-- ASSEMBLY

procedure EndLease();
begin
  for r: RecordId do
    if leased[r] then
      Send(r, UNLEASE, 0, 0, 0);
    end;
    if deferred[r] then
      deferred[r] := false;
      free[r] := true;
    end;
  end;
  phase := IDLE;
  undefine lease_user;
  undefine lease_hops;
  undefine lease_valid;
  undefine lease_rec;
  undefine lease_age;
end;

-- START

startstate
begin
  n_valid := false;
  sweep := 0;
  for e: Entry do
    undefine flight[e];
    flight[e].valid := false;
  end;
  for k: Key do
    undefine table[k];
    table[k].valid := false;
    table[k].holds := false;
  end;
  for r: RecordId do
    free[r] := true;
    deferred[r] := false;
    place[r] := FREE;
    leased[r] := false;
    undefine data[r];
  end;
  block := NO_BLOCK;
  undefine block_entry;
  phase := IDLE;
  undefine lease_user;
  undefine lease_hops;
  undefine lease_valid;
  undefine lease_rec;
  undefine lease_age;
end;

-- STREAM

-- The offset is the block's stamp minus N. One stale block stands for all of
-- them, because a stale block is dropped whatever its stamp and name. A far
-- move leaves no open hop and no live entry, and the stamps it shifts are only
-- compared among themselves, so the shortest one stands for all of them.
ruleset user: User; subband: Subband; offset: Offset; count: Count; first: boolean do
  rule "block start"
    (offset = 0 | (Moves(offset) & offset <= MOVE) | (SLOTS - offset) < STALE
     | ((SLOTS - offset) = STALE & user = 0 & subband = 0 & count = 1 & !first))
    & (n_valid | offset = 0)
  ==>
  begin
    Truncate();
    Admit(user, subband, offset, count, first);
  end;
end;

-- Bad user or zero count, or dropped by framing. The framing drop is allowed
-- after any block, which covers the rule for starts close to a truncation.
rule "block start dropped"
  true
==>
begin
  Truncate();
  block := VOID_BLOCK;
end;

rule "beat 15"
  block != NO_BLOCK
==>
begin
  if block = HOP_BLOCK then
    EndBlock();
  end;
  block := NO_BLOCK;
  undefine block_entry;
end;

-- LEASES

-- The age window is left out, so a user with its records committed may pass or
-- fail the check. After a failed check the lease may end at any time.
ruleset user: User; hops: Hops; ready: boolean do
  rule "snapshot"
    phase = IDLE
  ==>
  var
    complete: boolean;
    k: Key;
  begin
    lease_user := user;
    lease_hops := hops;
    complete := true;
    for s: Subband do
      k := KeyOf(user, s);
      if s < hops & table[k].valid then
        lease_valid[s] := true;
        lease_rec[s] := table[k].rec;
        lease_age[s] := table[k].age;
        Send(table[k].rec, LEASE, 0, 0, 0);
      else
        lease_valid[s] := false;
        undefine lease_rec[s];
        undefine lease_age[s];
        if s < hops then
          complete := false;
        end;
      end;
    end;
    if complete & ready then
      phase := REPORT;
    else
      phase := FAILED;
    end;
  end;
end;

rule "lease end"
  phase != IDLE
==>
begin
  EndLease();
end;

-- PROPERTIES

function Holders(r: RecordId): 0..ENTRIES + KEYS + 2;
var
  n: 0..ENTRIES + KEYS + 2;
begin
  n := 0;
  if free[r] then n := n + 1; end;
  if deferred[r] then n := n + 1; end;
  for e: Entry do
    if flight[e].valid & flight[e].rec = r then n := n + 1; end;
  end;
  for k: Key do
    if table[k].holds & table[k].rec = r then n := n + 1; end;
  end;
  return n;
end;

invariant "every record in exactly one place"
  forall r: RecordId do Holders(r) = 1 end;

invariant "record side agrees with the tables"
  forall r: RecordId do
    ((place[r] = FREE) = free[r])
    & ((place[r] = DEFERRED) = deferred[r])
    & ((place[r] = OPEN) = exists e: Entry do flight[e].valid & flight[e].rec = r end)
    & ((place[r] = COMMITTED) = exists k: Key do table[k].holds & table[k].rec = r end)
  end;

invariant "block in progress holds an open hop"
  block = HOP_BLOCK -> flight[block_entry].valid;

invariant "deferred only under a lease"
  forall r: RecordId do deferred[r] -> (leased[r] & phase != IDLE) end;

invariant "open hops are fresh and named once"
  forall e: Entry do
    flight[e].valid ->
      (flight[e].age < STALE
       & forall f: Entry do
           (f != e & flight[f].valid) ->
             !(flight[f].user = flight[e].user & flight[f].subband = flight[e].subband
               & flight[f].age = flight[e].age)
         end)
  end;

invariant "open hops hold their own data"
  forall e: Entry do
    flight[e].valid ->
      (data[flight[e].rec].user = flight[e].user
       & data[flight[e].rec].subband = flight[e].subband
       & data[flight[e].rec].age = flight[e].age
       & !data[flight[e].rec].complete
       & data[flight[e].rec].blocks = flight[e].done)
  end;

-- The engine reads a leased record at any time until the end of the lease.
invariant "assembly reads the data of the hop committed there"
  phase = REPORT ->
    forall s: Subband do
      s < lease_hops ->
        (place[lease_rec[s]] != FREE & place[lease_rec[s]] != OPEN
         & data[lease_rec[s]].complete & data[lease_rec[s]].user = lease_user
         & data[lease_rec[s]].subband = s
         & isundefined(data[lease_rec[s]].age) = isundefined(lease_age[s])
         & (!isundefined(lease_age[s]) -> data[lease_rec[s]].age = lease_age[s]))
    end;

invariant "committed records hold their hop's data"
  forall u: User do forall s: Subband do
    table[KeyOf(u, s)].holds ->
      (data[table[KeyOf(u, s)].rec].user = u
       & data[table[KeyOf(u, s)].rec].subband = s
       & data[table[KeyOf(u, s)].rec].complete
       & ((table[KeyOf(u, s)].valid & !data[table[KeyOf(u, s)].rec].expired)
          -> data[table[KeyOf(u, s)].rec].age = table[KeyOf(u, s)].age))
  end end;

-- The commit rule and the snapshot look at live entries only, and an entry
-- stays live exactly until N moves by MOVE or more.
invariant "an expired record never joins a report or makes a hop a discard"
  forall k: Key do
    table[k].holds -> (table[k].valid = !data[table[k].rec].expired)
  end;

-- The sweep finds every record past SWEEP by its stamp before the stamp wraps.
invariant "no live record goes round the stamp circle"
  forall k: Key do
    (table[k].valid & !data[table[k].rec].expired) ->
      (data[table[k].rec].lifetime <= REACH & data[table[k].rec].lifetime = table[k].age)
  end;

-- A record that the sweep is due to clear is older than every open hop, so
-- it can never look like a newer commit of the same hop.
invariant "a hop is discarded only for a record as new as the hop"
  forall e: Entry do
    (flight[e].valid
     & table[KeyOf(flight[e].user, flight[e].subband)].valid
     & !data[table[KeyOf(flight[e].user, flight[e].subband)].rec].expired
     & (flight[e].age + SLOTS - table[KeyOf(flight[e].user, flight[e].subband)].age) % SLOTS < STALE)
    -> data[table[KeyOf(flight[e].user, flight[e].subband)].rec].lifetime <= flight[e].age
  end;

liveness "every record free again"
  phase = IDLE & forall r: RecordId do free[r] end;
