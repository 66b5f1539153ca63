-- ----------------------------------------------------------------------
-- dir_messages.m  message-level model of the directory protocol
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  CORES       : 3;
  LINES       : 2;
  MAX_VERSION : 2;

  -- A core takes a snoop only after every completion that left the slice
  -- before it (case P1). Set false to see the counterexample.
  SNOOP_AFTER_COMPLETION : true;

  -- A unique copy forwarded by a core is installed dirty (case P2). Set
  -- false to see the counterexample.
  FORWARD_INSTALLS_DIRTY : true;

-- ======================================================================
-- Types
-- ======================================================================

type
  Core    : scalarset(CORES);
  Line    : scalarset(LINES);
  Version : 0..MAX_VERSION;

  Op         : enum { ReadShared, ReadUnique, CleanUnique, WriteBack, Evict };
  SnoopOp    : enum { SnpShared, SnpInv, SnpSharedFwd, SnpInvFwd };
  Grant      : enum { GrantInvalid, GrantShared, GrantUnique };
  Source     : enum { NoData, FromL3, FromCore };
  EntryState : enum { EntryInvalid, EntryShared, EntryOwned };
  CacheState : enum { I, S, E, M };

  Request : record
    op   : Op;
    core : Core;
    line : Line;
  end;

  -- one directory way, the single set
  Entry : record
    state   : EntryState;
    tag     : Line;
    holders : array [Core] of boolean;
  end;

  -- the one tracker entry that a single set can use
  Tracker : record
    busy      : boolean;
    request   : Request;
    waiting   : array [Core] of boolean;
    grant     : Grant;
    source    : Source;
  end;

  Snoop : record
    valid   : boolean;
    op      : SnoopOp;
    line    : Line;
    reqcore : Core;
  end;

  Completion : record
    valid  : boolean;
    grant  : Grant;
    source : Source;
  end;

  Data : record
    valid   : boolean;
    version : Version;
  end;

  L3Request : record
    valid : boolean;
    line  : Line;
  end;

  -- A core has at most one request outstanding. A WriteBack or Evict keeps
  -- its line in the write-back buffer until the completion arrives.
  CoreState : record
    cache         : array [Line] of CacheState;
    version       : array [Line] of Version;
    pending       : boolean;
    op            : Op;
    line          : Line;
    completed     : boolean;
    grant         : Grant;
    source        : Source;
    bufferVersion : Version;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  requests    : array [0..CORES-1] of Request;
  requestCount: 0..CORES;
  entry       : Entry;
  tracker     : Tracker;
  l3          : array [Line] of Version;
  latest      : array [Line] of Version;
  cores       : array [Core] of CoreState;
  snoops      : array [Core] of Snoop;
  responses   : array [Core] of boolean;
  completions : array [Core] of Completion;
  dataIn      : array [Core] of Data;
  l3Requests  : array [Core] of L3Request;

-- ======================================================================
-- Channel procedures
-- ======================================================================

procedure ClearSnoop(c : Core);
begin
  snoops[c].valid := false;
  undefine snoops[c].op;
  undefine snoops[c].line;
  undefine snoops[c].reqcore;
end;

procedure SendSnoop(c : Core; op : SnoopOp; l : Line; r : Core);
begin
  assert !snoops[c].valid "second snoop to one core";
  snoops[c].valid := true;
  snoops[c].op := op;
  snoops[c].line := l;
  snoops[c].reqcore := r;
end;

procedure SendCompletion(c : Core; g : Grant; s : Source);
begin
  assert !completions[c].valid "second completion to one core";
  completions[c].valid := true;
  completions[c].grant := g;
  completions[c].source := s;
end;

procedure SendData(c : Core; v : Version);
begin
  assert !dataIn[c].valid "second data transfer to one core";
  assert cores[c].pending & cores[c].op != WriteBack & cores[c].op != Evict
    "data for a core with no read outstanding";
  dataIn[c].valid := true;
  dataIn[c].version := v;
end;

procedure SendL3Request(c : Core; l : Line);
begin
  assert !l3Requests[c].valid "second L3 request for one core";
  l3Requests[c].valid := true;
  l3Requests[c].line := l;
end;

procedure PushRequest(o : Op; c : Core; l : Line);
begin
  requests[requestCount].op := o;
  requests[requestCount].core := c;
  requests[requestCount].line := l;
  requestCount := requestCount + 1;
end;

procedure PopRequest();
begin
  for i : 0..CORES-2 do
    if i + 1 < requestCount then
      requests[i] := requests[i + 1];
    end;
  end;
  requestCount := requestCount - 1;
  undefine requests[requestCount];
end;

procedure ClearEntry();
begin
  entry.state := EntryInvalid;
  undefine entry.tag;
  for c : Core do
    entry.holders[c] := false;
  end;
end;

procedure OwnEntry(l : Line; c : Core);
begin
  entry.state := EntryOwned;
  entry.tag := l;
  for d : Core do
    entry.holders[d] := (d = c);
  end;
end;

procedure FreeTracker();
begin
  tracker.busy := false;
  undefine tracker.request;
  undefine tracker.grant;
  undefine tracker.source;
  for c : Core do
    tracker.waiting[c] := false;
  end;
end;

procedure ClearRequest(c : Core);
begin
  cores[c].pending := false;
  undefine cores[c].op;
  undefine cores[c].line;
  cores[c].completed := false;
  undefine cores[c].grant;
  undefine cores[c].source;
  undefine cores[c].bufferVersion;
end;

function HolderCount() : 0..CORES;
var n : 0..CORES;
begin
  n := 0;
  for c : Core do
    if entry.holders[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function Owner() : Core;
begin
  for c : Core do
    if entry.holders[c] then
      return c;
    end;
  end;
  error "owned entry without an owner";
end;

-- ======================================================================
-- Slice: lookup of the oldest request
-- ======================================================================

-- The whole lookup is one step because the set is blocked from lookup to
-- completion, so no other request can see the entry in between.
procedure Lookup(q : Request);
var
  r        : Core;
  l        : Line;
  hit      : boolean;
  snooped  : boolean;
  grant    : Grant;
  source   : Source;
  readL3   : boolean;
  upgrade  : boolean;
begin
  r := q.core;
  l := q.line;
  hit := entry.state != EntryInvalid & entry.tag = l;
  snooped := false;
  readL3 := false;

  -- requests that change no copy
  if q.op = WriteBack | q.op = Evict then
    if hit & entry.state = EntryOwned & entry.holders[r] then
      cover "WriteBack or Evict by the owner" true;
      ClearEntry();
    elsif hit & entry.state = EntryShared & entry.holders[r] & q.op = Evict then
      entry.holders[r] := false;
      if HolderCount() = 0 then
        ClearEntry();
      end;
    else
      cover "WriteBack or Evict finds another state" true;
    end;
    SendCompletion(r, GrantInvalid, NoData);
    return;
  end;

  -- reads
  if hit & entry.state = EntryOwned & entry.holders[r] then
    if q.op = CleanUnique then
      SendCompletion(r, GrantUnique, NoData);
      return;
    end;
    error "read from the owner of the line";
  end;

  -- victim of a miss in a full set
  if !hit & entry.state != EntryInvalid then
    cover "victim evicted" true;
    for c : Core do
      if entry.holders[c] then
        SendSnoop(c, SnpInv, entry.tag, r);
        tracker.waiting[c] := true;
        snooped := true;
      end;
    end;
    ClearEntry();
  end;

  upgrade := q.op = CleanUnique & hit & entry.state = EntryShared & entry.holders[r];

  if entry.state = EntryInvalid then
    OwnEntry(l, r);
    grant := GrantUnique;
    source := FromL3;
    readL3 := true;

  elsif entry.state = EntryShared & q.op = ReadShared then
    entry.holders[r] := true;
    grant := GrantShared;
    source := FromL3;
    readL3 := true;

  elsif entry.state = EntryShared then
    for c : Core do
      if entry.holders[c] & c != r then
        SendSnoop(c, SnpInv, l, r);
        tracker.waiting[c] := true;
        snooped := true;
      end;
    end;
    OwnEntry(l, r);
    grant := GrantUnique;
    if upgrade then
      source := NoData;
    else
      source := FromL3;
      readL3 := true;
    end;

  elsif q.op = ReadShared then
    cover "ReadShared forwarded by the owner" true;
    SendSnoop(Owner(), SnpSharedFwd, l, r);
    tracker.waiting[Owner()] := true;
    snooped := true;
    entry.state := EntryShared;
    entry.holders[r] := true;
    grant := GrantShared;
    source := FromCore;

  else
    cover "unique read forwarded by the owner" true;
    SendSnoop(Owner(), SnpInvFwd, l, r);
    tracker.waiting[Owner()] := true;
    snooped := true;
    OwnEntry(l, r);
    grant := GrantUnique;
    source := FromCore;
  end;

  if q.op = CleanUnique & !upgrade then
    cover "CleanUnique served as ReadUnique" true;
  end;

  if readL3 then
    SendL3Request(r, l);
  end;

  if snooped then
    tracker.busy := true;
    tracker.request := q;
    tracker.grant := grant;
    tracker.source := source;
  else
    SendCompletion(r, grant, source);
  end;
end;

rule "slice looks up the oldest request"
  requestCount > 0 & !tracker.busy
==>
var q : Request;
begin
  q := requests[0];
  PopRequest();
  Lookup(q);
end;

ruleset c : Core do
  rule "slice takes a snoop response"
    responses[c]
  ==>
  begin
    assert tracker.busy & tracker.waiting[c] "unexpected snoop response";
    responses[c] := false;
    tracker.waiting[c] := false;
    if forall d : Core do !tracker.waiting[d] endforall then
      SendCompletion(tracker.request.core, tracker.grant, tracker.source);
      FreeTracker();
    end;
  end;
end;

-- ======================================================================
-- L3
-- ======================================================================

ruleset c : Core do
  rule "L3 sends a line"
    l3Requests[c].valid
  ==>
  begin
    SendData(c, l3[l3Requests[c].line]);
    l3Requests[c].valid := false;
    undefine l3Requests[c].line;
  end;
end;

-- ======================================================================
-- Cores: new requests and stores
-- ======================================================================

ruleset c : Core; l : Line do
  rule "core issues ReadShared"
    !cores[c].pending & cores[c].cache[l] = I
  ==>
  begin
    cores[c].pending := true;
    cores[c].op := ReadShared;
    cores[c].line := l;
    PushRequest(ReadShared, c, l);
  end;

  rule "core issues ReadUnique"
    !cores[c].pending & cores[c].cache[l] = I
  ==>
  begin
    cores[c].pending := true;
    cores[c].op := ReadUnique;
    cores[c].line := l;
    PushRequest(ReadUnique, c, l);
  end;

  rule "core issues CleanUnique"
    !cores[c].pending & cores[c].cache[l] = S
  ==>
  begin
    cores[c].pending := true;
    cores[c].op := CleanUnique;
    cores[c].line := l;
    PushRequest(CleanUnique, c, l);
  end;

  rule "core drops a clean line"
    !cores[c].pending & (cores[c].cache[l] = S | cores[c].cache[l] = E)
  ==>
  begin
    cores[c].pending := true;
    cores[c].op := Evict;
    cores[c].line := l;
    cores[c].bufferVersion := cores[c].version[l];
    cores[c].cache[l] := I;
    undefine cores[c].version[l];
    PushRequest(Evict, c, l);
  end;

  -- The write to the L3 is done before the WriteBack request is sent.
  rule "core writes a dirty line back"
    !cores[c].pending & cores[c].cache[l] = M
  ==>
  begin
    cores[c].pending := true;
    cores[c].op := WriteBack;
    cores[c].line := l;
    cores[c].bufferVersion := cores[c].version[l];
    l3[l] := cores[c].version[l];
    cores[c].cache[l] := I;
    undefine cores[c].version[l];
    PushRequest(WriteBack, c, l);
  end;

  rule "core stores to a unique line"
    (cores[c].cache[l] = E | cores[c].cache[l] = M)
    & cores[c].version[l] < MAX_VERSION
  ==>
  begin
    cores[c].version[l] := cores[c].version[l] + 1;
    latest[l] := cores[c].version[l];
    cores[c].cache[l] := M;
  end;
end;

-- ======================================================================
-- Cores: completions and data
-- ======================================================================

ruleset c : Core do
  rule "core takes a completion"
    completions[c].valid
  ==>
  var l : Line;
  begin
    assert cores[c].pending & !cores[c].completed "completion without a request";
    l := cores[c].line;
    cores[c].completed := true;
    cores[c].grant := completions[c].grant;
    cores[c].source := completions[c].source;
    completions[c].valid := false;
    undefine completions[c].grant;
    undefine completions[c].source;

    if cores[c].op = WriteBack | cores[c].op = Evict then
      assert cores[c].grant = GrantInvalid "write-back buffer freed with a grant";
      ClearRequest(c);
    elsif cores[c].source = NoData then
      assert cores[c].grant = GrantUnique "grant without data";
      assert cores[c].cache[l] = S "upgrade completion for a core without a copy";
      cores[c].cache[l] := E;
      ClearRequest(c);
    end;
  end;

  rule "core takes data"
    dataIn[c].valid & cores[c].completed
  ==>
  var l : Line;
  begin
    l := cores[c].line;
    assert cores[c].source != NoData "data not announced by the completion";
    assert dataIn[c].version = latest[l] "reader got a stale version";
    cores[c].version[l] := dataIn[c].version;
    if cores[c].grant = GrantShared then
      cores[c].cache[l] := S;
    elsif cores[c].source = FromCore & FORWARD_INSTALLS_DIRTY then
      cores[c].cache[l] := M;
    else
      cores[c].cache[l] := E;
    end;
    dataIn[c].valid := false;
    undefine dataIn[c].version;
    ClearRequest(c);
  end;
end;

-- ======================================================================
-- Cores: snoops
-- ======================================================================

procedure Respond(c : Core);
begin
  assert !responses[c] "second response from one core";
  responses[c] := true;
end;

ruleset c : Core do
  rule "core answers a snoop"
    snoops[c].valid
    & (!SNOOP_AFTER_COMPLETION | !completions[c].valid)
    -- a read that has its completion waits only for its data
    & !(cores[c].pending & cores[c].completed & cores[c].line = snoops[c].line)
  ==>
  var
    l : Line;
    r : Core;
    op : SnoopOp;
    fromBuffer : boolean;
    v : Version;
  begin
    l := snoops[c].line;
    r := snoops[c].reqcore;
    op := snoops[c].op;
    fromBuffer := cores[c].pending & cores[c].line = l
                  & (cores[c].op = WriteBack | cores[c].op = Evict);

    if fromBuffer then
      cover "snoop answered from the write-back buffer" true;
      v := cores[c].bufferVersion;
      if op = SnpSharedFwd then
        SendData(r, v);
        Respond(c);  -- forwarded, kept shared
      elsif op = SnpInvFwd then
        SendData(r, v);
        Respond(c);  -- forwarded, invalidated
      else
        Respond(c);
      end;

    elsif op = SnpSharedFwd | op = SnpInvFwd then
      assert cores[c].cache[l] = E | cores[c].cache[l] = M
        "forwarding snoop to a core without a unique copy";
      SendData(r, cores[c].version[l]);
      if op = SnpSharedFwd then
        if cores[c].cache[l] = M then
          l3[l] := cores[c].version[l];
        end;
        cores[c].cache[l] := S;
        Respond(c);  -- forwarded, kept shared
      else
        cores[c].cache[l] := I;
        undefine cores[c].version[l];
        Respond(c);  -- forwarded, invalidated
      end;

    elsif op = SnpShared then
      if cores[c].cache[l] = M then
        l3[l] := cores[c].version[l];
      end;
      if cores[c].cache[l] != I then
        cores[c].cache[l] := S;
      end;
      Respond(c);

    else
      if cores[c].cache[l] = M then
        l3[l] := cores[c].version[l];
      end;
      cores[c].cache[l] := I;
      undefine cores[c].version[l];
      Respond(c);
    end;

    ClearSnoop(c);
  end;
end;

-- ======================================================================
-- Start state
-- ======================================================================

startstate
begin
  requestCount := 0;
  undefine requests;
  ClearEntry();
  FreeTracker();
  for l : Line do
    l3[l] := 0;
    latest[l] := 0;
  end;
  for c : Core do
    for l : Line do
      cores[c].cache[l] := I;
      undefine cores[c].version[l];
    end;
    ClearRequest(c);
    ClearSnoop(c);
    responses[c] := false;
    completions[c].valid := false;
    undefine completions[c].grant;
    undefine completions[c].source;
    dataIn[c].valid := false;
    undefine dataIn[c].version;
    l3Requests[c].valid := false;
    undefine l3Requests[c].line;
  end;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "single writer or multiple readers"
  forall l : Line do
    forall c : Core do
      (cores[c].cache[l] = E | cores[c].cache[l] = M)
      -> forall d : Core do d = c | cores[d].cache[l] = I endforall
    endforall
  endforall;

invariant "every copy holds the latest version"
  forall l : Line do
    forall c : Core do
      cores[c].cache[l] != I -> cores[c].version[l] = latest[l]
    endforall
  endforall;

invariant "the L3 is current when no core owns the line"
  forall l : Line do
    (forall c : Core do cores[c].cache[l] != M endforall
     & !(exists c : Core do
           dataIn[c].valid | (snoops[c].valid & snoops[c].line = l)
         endexists))
    -> l3[l] = latest[l]
  endforall;

invariant "every copy is tracked or being snooped"
  forall l : Line do
    forall c : Core do
      cores[c].cache[l] != I
      -> ((entry.state != EntryInvalid & entry.tag = l & entry.holders[c])
          | (snoops[c].valid & snoops[c].line = l))
    endforall
  endforall;

invariant "a unique copy is the recorded owner or being snooped"
  forall l : Line do
    forall c : Core do
      (cores[c].cache[l] = E | cores[c].cache[l] = M)
      -> ((entry.state = EntryOwned & entry.tag = l & entry.holders[c])
          | (snoops[c].valid & snoops[c].line = l))
    endforall
  endforall;

invariant "the requester has no completion while its snoops are open"
  forall c : Core do
    completions[c].valid
    -> !(tracker.busy & tracker.request.core = c)
  endforall;

liveness "every request completes"
  requestCount = 0 & !tracker.busy
  & forall c : Core do
      !cores[c].pending & !snoops[c].valid & !responses[c]
      & !completions[c].valid & !dataIn[c].valid & !l3Requests[c].valid
    endforall;
