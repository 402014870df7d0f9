-- Alignment buffer of one link as messages between link, unpacker and slot table

-- Words and the timer's phase 0 marks travel in one stream in port order.
-- The unpacker forwards the marks to the slot table behind its own requests,
-- so the table sees commits and releases in the order of the port cycles.
-- The table is kept in age order and crossing numbers as ages, as in the
-- pipeline model.

const
  SLOTS: 4;
  ORBIT: 5;
  DEPTH_MAX: 3;
  DEPTH_RESET: 2;
  MAX_SEGMENTS: 2;
  QUIET_RELEASES: 4;
  STREAM_DEPTH: 2;

type
  age_t: 0..ORBIT-1;
  slot_t: 0..SLOTS-1;
  depth_t: 1..DEPTH_MAX;
  count_t: 0..MAX_SEGMENTS;
  entry_t: 0..MAX_SEGMENTS-1;
  quiet_t: 0..QUIET_RELEASES;
  stream_index_t: 0..STREAM_DEPTH-1;
  stream_fill_t: 0..STREAM_DEPTH;

  -- link to unpacker, in port order
  word_kind_t: enum {Sof, Data, BadCrc, Release, Relock};
  word_t: record
    kind: word_kind_t;
    age: age_t;
    segments: count_t;
    depth: depth_t;
    valid: boolean;
  end;

  -- unpacker to slot table
  request_kind_t: enum {Claim, Write, Commit, Abort, Advance, Flush};
  request_t: record
    kind: request_kind_t;
    slot: slot_t;
    entry: entry_t;
    segments: count_t;
    depth: depth_t;
    valid: boolean;
  end;

  -- slot table to unpacker
  reply_t: enum {Granted, Duplicate, Committed, Late};

  unpacker_mode_t: enum {Hunt, Claiming, Open, Closing};
  slot_state_t: enum {Free, Owned, Revoked, Full};

var
  -- crossing timer at the port
  depth: depth_t;
  quiet: quiet_t;

  stream: array [stream_index_t] of word_t;
  stream_fill: stream_fill_t;

  -- unpacker
  mode: unpacker_mode_t;
  view_depth: depth_t;
  frame_slot: slot_t;
  frame_segments: count_t;
  segment: count_t;

  request: request_t;
  request_full: boolean;
  reply: reply_t;
  reply_full: boolean;

  -- slot table; the crossing age of the owning frame is a ghost
  slot_state: array [slot_t] of slot_state_t;
  count: array [slot_t] of count_t;
  owner_age: array [slot_t] of age_t;
  sram: array [slot_t] of array [entry_t] of age_t;

procedure Push(w: word_t);
begin
  stream[stream_fill] := w;
  stream_fill := stream_fill + 1;
end;

procedure Pop();
begin
  for i: stream_index_t do
    if i < STREAM_DEPTH - 1 then
      if i + 1 < stream_fill then
        stream[i] := stream[i + 1];
      else
        undefine stream[i];
      end;
    end;
  end;
  undefine stream[STREAM_DEPTH - 1];
  stream_fill := stream_fill - 1;
end;

procedure Send(kind: request_kind_t; slot: slot_t);
begin
  assert !request_full "request channel overrun";
  undefine request;
  request.kind := kind;
  request.slot := slot;
  request_full := true;
end;

procedure Answer(r: reply_t);
begin
  assert !reply_full "reply channel overrun";
  reply := r;
  reply_full := true;
end;

procedure CloseFrame();
begin
  mode := Hunt;
  undefine frame_slot;
  undefine frame_segments;
  undefine segment;
end;

procedure FreeSlot(s: slot_t);
begin
  slot_state[s] := Free;
  count[s] := 0;
  undefine owner_age[s];
  undefine sram[s];
end;

-- one crossing later: the table rotates and every age grows by one
procedure Rotate();
var
  old_state: array [slot_t] of slot_state_t;
  old_count: array [slot_t] of count_t;
  old_owner: array [slot_t] of age_t;
  old_sram: array [slot_t] of array [entry_t] of age_t;
  from: slot_t;
begin
  for s: slot_t do
    old_state[s] := slot_state[s];
    old_count[s] := count[s];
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
    slot_state[s] := old_state[from];
    count[s] := old_count[from];
    if isundefined(old_owner[from]) then
      undefine owner_age[s];
    else
      owner_age[s] := (old_owner[from] + 1) % ORBIT;
    end;
    for e: entry_t do
      if isundefined(old_sram[from][e]) then
        undefine sram[s][e];
      else
        sram[s][e] := (old_sram[from][e] + 1) % ORBIT;
      end;
    end;
  end;
end;

-- release at phase 0, with the readout folded into one step
procedure ReleaseSlots(d: depth_t; valid: boolean);
begin
  switch slot_state[d]
  case Full:
    assert owner_age[d] = d "released frame belongs to another crossing";
    for e: entry_t do
      if e < count[d] then
        assert !isundefined(sram[d][e]) "read of an entry that no committed frame wrote";
        assert sram[d][e] = d "read of an entry from another crossing";
      end;
    end;
  else
    assert count[d] = 0 "count without a commit";
  end;

  for s: slot_t do
    if s >= d then
      switch slot_state[s]
      case Full:
        if s != d then
          assert !valid "committed crossing dropped unread while prim_valid is enabled";
        end;
        FreeSlot(s);
      case Owned:
        -- the open frame is late from here on
        slot_state[s] := Revoked;
        undefine sram[s];
      else
      end;
    end;
  end;
end;

procedure TableRequest();
var s: slot_t;
begin
  if request.kind != Advance & request.kind != Flush then
    s := request.slot;
  end;
  switch request.kind
  case Claim:
    switch slot_state[s]
    case Free:
      assert count[s] = 0 "claimed slot is not clean";
      slot_state[s] := Owned;
      owner_age[s] := s;
      undefine sram[s];
      Answer(Granted);
    case Full:
      assert owner_age[s] = s "duplicate error against another crossing";
      Answer(Duplicate);
    else
      error "claim of a slot that a frame already owns";
    end;

  case Write:
    switch slot_state[s]
    case Owned:
      sram[s][request.entry] := owner_age[s];
    case Revoked:
      undefine sram[s][request.entry];
    else
      error "write into a slot the frame does not own";
    end;

  case Commit:
    switch slot_state[s]
    case Owned:
      assert s < request.depth "commit outside the window";
      slot_state[s] := Full;
      count[s] := request.segments;
      Answer(Committed);
    case Revoked:
      FreeSlot(s);
      Answer(Late);
    else
      error "commit of a slot the frame does not own";
    end;

  case Abort:
    switch slot_state[s]
    case Owned, Revoked:
      FreeSlot(s);
    else
      error "abort of a slot the frame does not own";
    end;

  case Advance:
    Rotate();
    ReleaseSlots(request.depth, request.valid);

  case Flush:
    Rotate();
    for t: slot_t do
      if slot_state[t] = Full then
        assert !request.valid "committed crossing flushed while prim_valid is enabled";
      end;
      FreeSlot(t);
    end;
    ReleaseSlots(request.depth, request.valid);
  end;

  undefine request;
  request_full := false;
end;

procedure Forward(w: word_t);
begin
  if w.kind = Release then
    Send(Advance, 0);
  else
    Send(Flush, 0);
  end;
  undefine request.slot;
  request.depth := w.depth;
  request.valid := w.valid;
  view_depth := w.depth;
  if mode = Open then
    if w.kind = Relock then
      -- a relock drops the frame in progress without a count
      CloseFrame();
    else
      frame_slot := (frame_slot + 1) % SLOTS;
    end;
  end;
end;

startstate "locked"
  depth := DEPTH_RESET;
  quiet := QUIET_RELEASES;
  undefine stream;
  stream_fill := 0;
  mode := Hunt;
  view_depth := DEPTH_RESET;
  undefine frame_slot;
  undefine frame_segments;
  undefine segment;
  undefine request;
  request_full := false;
  undefine reply;
  reply_full := false;
  for s: slot_t do
    FreeSlot(s);
  end;
end;

-- timer: phase 0 of the next crossing, where a depth write (d > 0) that
-- changes the depth takes effect
ruleset d: 0..DEPTH_MAX do
  rule "release"
    stream_fill < STREAM_DEPTH & d != depth
  ==>
    var w: word_t;
  begin
    if d != 0 then
      depth := d;
      quiet := QUIET_RELEASES;
    end;
    undefine w;
    w.kind := Release;
    w.depth := depth;
    w.valid := quiet = 0;
    if quiet > 0 then
      quiet := quiet - 1;
    end;
    Push(w);
  end;
end;

-- timer: relock, which is also a phase 0
ruleset d: 0..DEPTH_MAX do
  rule "relock"
    stream_fill < STREAM_DEPTH & d != depth
  ==>
    var w: word_t;
  begin
    if d != 0 then
      depth := d;
    end;
    -- the relock's own release is the first suppressed one
    quiet := QUIET_RELEASES - 1;
    undefine w;
    w.kind := Relock;
    w.depth := depth;
    w.valid := false;
    Push(w);
  end;
end;

-- link: a header for a crossing up to one beyond the window
ruleset age: 0..DEPTH_MAX; n: count_t do
  rule "header"
    stream_fill < STREAM_DEPTH
    & (age < depth | (age = depth & n = 0))
  ==>
    var w: word_t;
  begin
    undefine w;
    w.kind := Sof;
    w.age := age;
    w.segments := n;
    Push(w);
  end;
end;

-- link: a segment or CRC word, good or corrupted
ruleset kind: word_kind_t do
  rule "word"
    (kind = Data | kind = BadCrc)
    & stream_fill < STREAM_DEPTH
  ==>
    var w: word_t;
  begin
    undefine w;
    w.kind := kind;
    Push(w);
  end;
end;

rule "unpacker takes a word"
  stream_fill > 0 & !request_full & (mode = Hunt | mode = Open)
==>
  var w: word_t;
begin
  w := stream[0];
  switch w.kind
  case Release, Relock:
    Forward(w);
    Pop();

  case Sof:
    if mode = Open then
      -- sof error: the open frame goes, and the header is taken next
      Send(Abort, frame_slot);
      CloseFrame();
    else
      Pop();
      if w.age < view_depth then
        Send(Claim, w.age);
        mode := Claiming;
        frame_slot := w.age;
        frame_segments := w.segments;
        segment := 0;
      end;
    end;

  case Data, BadCrc:
    Pop();
    if mode = Open then
      if segment < frame_segments then
        Send(Write, frame_slot);
        request.entry := segment;
        segment := segment + 1;
      elsif w.kind = Data then
        Send(Commit, frame_slot);
        request.segments := frame_segments;
        request.depth := view_depth;
        mode := Closing;
      else
        Send(Abort, frame_slot);
        CloseFrame();
      end;
    end;
  end;
end;

rule "slot table takes a request"
  request_full
==>
  TableRequest();
end;

rule "unpacker takes a reply"
  reply_full
==>
begin
  switch reply
  case Granted:
    assert mode = Claiming "grant without a claim";
    mode := Open;
  case Duplicate:
    assert mode = Claiming "duplicate answer without a claim";
    CloseFrame();
  case Committed, Late:
    assert mode = Closing "commit answer without a commit";
    CloseFrame();
  end;
  undefine reply;
  reply_full := false;
end;

liveness "a frame for the current crossing can always commit"
  slot_state[0] = Full & owner_age[0] = 0 & stream_fill = 0 & !request_full
  & mode = Hunt;
