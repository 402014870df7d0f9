-- Alignment buffer of one link, cycle by cycle, at reduced size

-- The slot table is kept in age order: index a holds slot (sequence - a),
-- and every crossing number is kept as its age against the local crossing.
-- Phase 0 rotates the table by one, which keeps the sequence and crossing
-- counters themselves out of the state.

const
  PHASES: 6;
  READ_PHASES: 4;
  STATION_LINKS: 2;
  SEGMENT_WORDS: 2;
  MAX_SEGMENTS: 2;
  SLOTS: 4;
  ORBIT: 5;
  DEPTH_MAX: 3;
  DEPTH_RESET: 2;
  QUIET_RELEASES: 4;

  -- link inputs: no word, a data word, a data word with a bad CRC, then
  -- headers by age and segment count
  IDLE: 0;
  DATA: 1;
  CORRUPT: 2;
  HEADERS: 3;
  INPUTS: HEADERS + (DEPTH_MAX + 1) * (MAX_SEGMENTS + 1);

type
  phase_t: 0..PHASES-1;
  age_t: 0..ORBIT-1;
  slot_t: 0..SLOTS-1;
  depth_t: 1..DEPTH_MAX;
  count_t: 0..MAX_SEGMENTS;
  entry_t: 0..MAX_SEGMENTS-1;
  word_t: 0..SEGMENT_WORDS-1;
  lane_t: 0..STATION_LINKS-1;
  quiet_t: 0..QUIET_RELEASES;
  input_t: 0..INPUTS-1;
  -- what else happens in the cycle: a depth write taking effect at
  -- phase 0, a link_bc0 that locks or relocks the timer, or both
  event_t: enum {Clock, Write1, Write2, Write3, Bc0, Bc0Write1, Bc0Write2, Bc0Write3};

var
  -- station position of the link
  lane: lane_t;

  -- crossing timer
  locked: boolean;
  phase: phase_t;
  depth: depth_t;
  quiet: quiet_t;

  -- unpacker
  open: boolean;
  frame_age: age_t;
  frame_slot: slot_t;
  frame_count: count_t;
  segment: count_t;
  word: word_t;
  frame_late: boolean;

  -- slot table, with the crossing age of each committed frame as a ghost
  count: array [slot_t] of count_t;
  committed: array [slot_t] of boolean;
  owner_age: array [slot_t] of age_t;

  -- each SRAM entry holds the crossing age of the frame that wrote it, and
  -- is undefined once no commit can make it readable
  sram: array [slot_t] of array [entry_t] of age_t;

  -- deferred write
  hold_valid: boolean;
  hold_slot: slot_t;
  hold_entry: entry_t;
  hold_age: age_t;

  -- readout of the released slot, which sits at index depth
  read_count: count_t;
  read_valid: boolean;
  read_done: count_t;

  -- one core reset per run, so that the liveness check cannot lean on it
  reset_done: boolean;

function IsBc0(event: event_t): boolean;
begin
  return event = Bc0 | event = Bc0Write1 | event = Bc0Write2 | event = Bc0Write3;
end;

function NewDepth(event: event_t): 0..DEPTH_MAX;
begin
  switch event
  case Write1, Bc0Write1: return 1;
  case Write2, Bc0Write2: return 2;
  case Write3, Bc0Write3: return 3;
  else return 0;
  end;
end;

function Older(a: age_t): age_t;
begin
  return (a + 1) % ORBIT;
end;

procedure CloseFrame();
begin
  open := false;
  undefine frame_age;
  undefine frame_slot;
  undefine frame_count;
  undefine segment;
  undefine word;
  undefine frame_late;
end;

procedure DropFrame();
begin
  undefine sram[frame_slot];
  CloseFrame();
end;

procedure MarkLate();
begin
  -- a late frame can never commit, so its data is dead
  frame_late := true;
  undefine frame_age;
end;

procedure ClearSlot(s: slot_t);
begin
  count[s] := 0;
  committed[s] := false;
  undefine owner_age[s];
end;

procedure EndReadout();
begin
  undefine read_count;
  undefine read_done;
  read_valid := false;
end;

procedure CoreReset();
begin
  locked := false;
  undefine phase;
  depth := DEPTH_RESET;
  quiet := 0;
  CloseFrame();
  for s: slot_t do
    ClearSlot(s);
    -- the SRAM keeps its contents, but none of them can be read again
    undefine sram[s];
  end;
  hold_valid := false;
  undefine hold_slot;
  undefine hold_entry;
  undefine hold_age;
  EndReadout();
end;

procedure SramWrite(s: slot_t; e: entry_t; a: age_t; live: boolean);
begin
  assert !committed[s] "write into a committed slot";
  if live then
    sram[s][e] := a;
  else
    undefine sram[s][e];
  end;
end;

-- sequence advance: every slot and crossing gets one crossing older
procedure Rotate();
var
  old_count: array [slot_t] of count_t;
  old_committed: array [slot_t] of boolean;
  old_owner: array [slot_t] of age_t;
  old_sram: array [slot_t] of array [entry_t] of age_t;
  from: slot_t;
begin
  for s: slot_t do
    old_count[s] := count[s];
    old_committed[s] := committed[s];
    if !isundefined(owner_age[s]) then
      old_owner[s] := owner_age[s];
    end;
    for e: entry_t do
      if !isundefined(sram[s][e]) then
        old_sram[s][e] := sram[s][e];
      end;
    end;
  end;

  for s: slot_t do
    from := (s + SLOTS - 1) % SLOTS;
    count[s] := old_count[from];
    committed[s] := old_committed[from];
    if isundefined(old_owner[from]) then
      undefine owner_age[s];
    else
      owner_age[s] := Older(old_owner[from]);
    end;
    for e: entry_t do
      if isundefined(old_sram[from][e]) then
        undefine sram[s][e];
      else
        sram[s][e] := Older(old_sram[from][e]);
      end;
    end;
  end;

  if open then
    frame_slot := (frame_slot + 1) % SLOTS;
    if !frame_late then
      frame_age := Older(frame_age);
    end;
  end;
  if hold_valid then
    hold_slot := (hold_slot + 1) % SLOTS;
    if !isundefined(hold_age) then
      hold_age := Older(hold_age);
    end;
  end;
end;

-- the crossing still in the readout is abandoned and never gets prim_valid,
-- and a frame in progress is dropped without a count
procedure Relock();
begin
  for s: slot_t do
    if committed[s] then
      assert quiet > 0 "committed crossing flushed while prim_valid is enabled";
    end;
    ClearSlot(s);
    undefine sram[s];
  end;
  if open then
    DropFrame();
  end;
  -- crossing numbers restart, so a held write is dead as well
  undefine hold_age;
end;

procedure Release();
begin
  read_count := count[depth];
  read_done := 0;
  if committed[depth] then
    assert owner_age[depth] = depth "released frame belongs to another crossing";
  else
    assert count[depth] = 0 "count without a commit";
  end;
  read_valid := quiet = 0;
  if quiet > 0 then
    quiet := quiet - 1;
  end;

  -- every slot at or beyond the depth is cleared
  for s: slot_t do
    if s >= depth then
      if committed[s] & s != depth then
        assert !read_valid "committed crossing dropped unread while prim_valid is enabled";
      end;
      ClearSlot(s);
      if s != depth then
        undefine sram[s];
      end;
      if open then
        if frame_slot = s then
          MarkLate();
        end;
      end;
    end;
  end;
end;

procedure ReadEntry();
var e: entry_t;
begin
  e := phase / STATION_LINKS;
  if e < read_count then
    assert !isundefined(sram[depth][e]) "read of an entry that no committed frame wrote";
    assert sram[depth][e] = depth "read of an entry from another crossing";
    assert read_done = e "entries read out of order";
    read_done := read_done + 1;
  end;
end;

procedure OpenFrame(age: age_t; hc: count_t);
begin
  if age >= depth then
    return;
  end;

  if committed[age] then
    assert owner_age[age] = age "duplicate error against another crossing";
    return;
  end;

  assert count[age] = 0 "claimed slot is not clean";
  open := true;
  frame_age := age;
  frame_slot := age;
  frame_count := hc;
  segment := 0;
  word := 0;
  frame_late := false;
  undefine sram[age];
end;

procedure Commit();
begin
  assert !committed[frame_slot] "second commit of one slot";
  assert frame_slot < depth "commit outside the window";
  count[frame_slot] := frame_count;
  committed[frame_slot] := true;
  owner_age[frame_slot] := frame_age;
end;

procedure Cycle(input: input_t; event: event_t);
var
  start: boolean;
  read_now: boolean;
  port_busy: boolean;
  complete: boolean;
  complete_entry: entry_t;
begin
  -- crossing timer
  start := IsBc0(event) | phase = PHASES - 1;
  if start then
    phase := 0;
  else
    phase := phase + 1;
  end;

  -- phase 0
  if start then
    if locked then
      Rotate();
    end;
    if NewDepth(event) != 0 then
      depth := NewDepth(event);
      quiet := QUIET_RELEASES;
    end;
    if IsBc0(event) then
      quiet := QUIET_RELEASES;
      if locked then
        Relock();
      end;
    end;
    Release();
    locked := true;
  end;

  -- readout; a lock or relock cycle makes no read, so a write held over
  -- from the cycle before can drain in it
  read_now := phase < READ_PHASES & phase % STATION_LINKS = lane & !IsBc0(event);
  if read_now then
    ReadEntry();
  end;
  if phase = READ_PHASES - 1 then
    if read_valid then
      assert read_done = read_count "release not read completely";
    end;
    undefine sram[depth];
    EndReadout();
  end;

  -- deferred write
  port_busy := read_now;
  if hold_valid then
    assert !read_now "hold register drains in a read cycle";
    if isundefined(hold_age) then
      SramWrite(hold_slot, hold_entry, 0, false);
    else
      SramWrite(hold_slot, hold_entry, hold_age, true);
    end;
    hold_valid := false;
    undefine hold_slot;
    undefine hold_entry;
    undefine hold_age;
    port_busy := true;
  end;

  -- unpacker
  complete := false;
  if input >= HEADERS then
    if open then
      DropFrame();
    end;
    OpenFrame((input - HEADERS) / (MAX_SEGMENTS + 1), (input - HEADERS) % (MAX_SEGMENTS + 1));
  elsif input != IDLE & open then
    if segment < frame_count then
      if word = SEGMENT_WORDS - 1 then
        complete := true;
        complete_entry := segment;
        segment := segment + 1;
        word := 0;
      else
        word := word + 1;
      end;
    elsif input = DATA & !frame_late then
      Commit();
      CloseFrame();
    else
      DropFrame();
    end;
  end;

  -- segment write, or hold it over a read
  if complete then
    if read_now then
      assert !hold_valid "second deferred write";
      hold_valid := true;
      hold_slot := frame_slot;
      hold_entry := complete_entry;
      if !frame_late then
        hold_age := frame_age;
      end;
    else
      assert !port_busy "write port used twice";
      if frame_late then
        SramWrite(frame_slot, complete_entry, 0, false);
      else
        SramWrite(frame_slot, complete_entry, frame_age, true);
      end;
    end;
  end;
end;

ruleset l: lane_t do
  startstate "core reset"
    lane := l;
    reset_done := false;
    CoreReset();
  end;
end;

rule "core reset"
  !reset_done
==>
begin
  reset_done := true;
  CoreReset();
end;

ruleset input: input_t; event: event_t do
  rule "cycle"
    (locked | IsBc0(event))
    -- a depth write takes effect only at phase 0, and only if it changes
    -- the depth
    & (event = Clock | IsBc0(event) | phase = PHASES - 1)
    & (NewDepth(event) = 0 | NewDepth(event) != depth)
    & (input < HEADERS -> (input = IDLE | open))
    & (input = CORRUPT -> segment = frame_count)
    -- headers up to one crossing outside the window
    & (input >= HEADERS ->
         ((input - HEADERS) / (MAX_SEGMENTS + 1)
            < (NewDepth(event) != 0 ? NewDepth(event) : depth)
          | ((input - HEADERS) / (MAX_SEGMENTS + 1)
               = (NewDepth(event) != 0 ? NewDepth(event) : depth)
             & (input - HEADERS) % (MAX_SEGMENTS + 1) = 0)))
  ==>
    Cycle(input, event);
  end;
end;

liveness "a frame for the current crossing can always commit"
  locked & committed[0] & owner_age[0] = 0;
