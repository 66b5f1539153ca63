-- ----------------------------------------------------------------------
-- dir_pipeline.m  cycle model of the lookup pipeline and replay
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  CORES          : 2;
  LINES          : 2;
  SETS           : 2;      -- line l maps to set l % SETS
  SLOTS          : 2;
  QUEUE_DEPTH    : 2;
  COMMIT_AGE     : 3;      -- cycles from acceptance to commit, 7 in the RTL
  INIT_CYCLES    : 1;
  MAX_MISMATCHES : 1;
  MAX_VERSION    : 0;      -- 1 in the victim run
  MAX_EVENTS     : 6;

  -- A replayed slot whose completion is already queued only blocks its
  -- set again (case P5). Set false to see the duplicate completion.
  REPLAY_KEEPS_QUEUED_COMPLETION : true;

  -- A tracker entry is freed when its completion leaves the port, not
  -- when it is queued (case P1). Set false to see the snoop overtake.
  FREE_AT_PORT : true;

  -- The request register is presented again behind the discarded
  -- requests (case P6). Set false to keep it in place.
  REQUEST_REGISTER_REQUEUED : true;

  -- Set true to hold new snoop responses until every discarded request
  -- has been accepted again, which deadlocks (case P6).
  RESPONSES_AFTER_REQUESTS : false;

-- ======================================================================
-- Types
-- ======================================================================

type
  Core    : scalarset(CORES);
  Line    : 0..LINES-1;
  SetId   : 0..SETS-1;
  Slot    : 0..SLOTS-1;
  Version : 0..MAX_VERSION;

  Op         : enum { ReadShared, ReadUnique, CleanUnique, WriteBack, Evict };
  SnoopOp    : enum { SnpShared, SnpInv, SnpSharedFwd, SnpInvFwd };
  Grant      : enum { GrantInvalid, GrantShared, GrantUnique };
  Source     : enum { NoData, FromL3, FromCore };
  EntryState : enum { EntryInvalid, EntryShared, EntryOwned };
  CacheState : enum { I, S, E, M };
  SlotState  : enum { Free, Issued, Outstanding, Completing };
  EventKind  : enum { NewRequest, SlotReplay, Response };

  Request : record
    op   : Op;
    core : Core;
    line : Line;
  end;

  Entry : record
    state   : EntryState;
    tag     : Line;
    holders : array [Core] of boolean;
  end;

  Targets : array [Core] of boolean;

  Decision : record
    entry     : Entry;
    snooped   : boolean;
    snoopOp   : SnoopOp;
    snoopLine : Line;
    targets   : Targets;
    readL3    : boolean;
    grant     : Grant;
    source    : Source;
  end;

  -- one event in either lane, from issue to commit
  Event : record
    kind      : EventKind;
    age       : 0..COMMIT_AGE;
    request   : Request;
    readEntry : Entry;
    slot      : Slot;
    core      : Core;
    marked    : boolean;
  end;

  -- a request or response kept by the ingress for presenting again
  Retained : record
    isResponse : boolean;
    request    : Request;
    slot       : Slot;
    core       : Core;
    marked     : boolean;
  end;

  Tracker : record
    state   : SlotState;
    set     : SetId;
    waiting : Targets;
  end;

  ReplayRecord : record
    valid   : boolean;
    request : Request;
    saved   : Entry;
    targets : Targets;
    readL3  : boolean;
  end;

  SlotStatus : record
    received  : Targets;
    replayed  : boolean;
    cmpQueued : boolean;
  end;

  CompletionWord : record
    core   : Core;
    grant  : Grant;
    source : Source;
    slot   : Slot;
    set    : SetId;
  end;

  SnoopWord : record
    op      : SnoopOp;
    targets : Targets;
    line    : Line;
    reqcore : Core;
    slot    : Slot;
  end;

  L3Word : record
    core : Core;
    line : Line;
  end;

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

  SnoopIn : record
    valid   : boolean;
    op      : SnoopOp;
    line    : Line;
    reqcore : Core;
    slot    : Slot;
  end;

  ResponseOut : record
    valid : boolean;
    slot  : Slot;
  end;

  CompletionIn : record
    valid  : boolean;
    grant  : Grant;
    source : Source;
  end;

  DataIn : record
    valid   : boolean;
    version : Version;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  -- slice: frame, ingress and lanes
  readPhase    : boolean;
  initCount    : 0..INIT_CYCLES;
  fatal        : boolean;
  mismatches   : 0..MAX_MISMATCHES;
  rq           : Retained;
  rqValid      : boolean;
  events       : array [0..MAX_EVENTS-1] of Event;
  eventCount   : 0..MAX_EVENTS;
  retained     : array [0..MAX_EVENTS] of Retained;
  retainedCount: 0..MAX_EVENTS+1;

  -- slice: tables
  directory    : array [SetId] of Entry;
  trackers     : array [Slot] of Tracker;
  records      : array [Slot] of ReplayRecord;
  status       : array [Slot] of SlotStatus;
  commitOrder  : array [Slot] of Slot;
  commitCount  : 0..SLOTS;

  -- slice: replay sequence
  replaying    : boolean;
  replayList   : array [Slot] of Slot;
  replayCount  : 0..SLOTS;
  replayIssued : 0..SLOTS;

  -- slice: output queues and credits
  cmpQueue     : array [0..QUEUE_DEPTH-1] of CompletionWord;
  cmpCount     : 0..QUEUE_DEPTH;
  cmpCredit    : 0..QUEUE_DEPTH;
  snpQueue     : array [0..QUEUE_DEPTH-1] of SnoopWord;
  snpCount     : 0..QUEUE_DEPTH;
  snpCredit    : 0..QUEUE_DEPTH;
  l3Queue      : array [0..QUEUE_DEPTH-1] of L3Word;
  l3Count      : 0..QUEUE_DEPTH;
  l3Credit     : 0..QUEUE_DEPTH;

  -- environment
  cmpReady     : boolean;
  reqChannel   : array [0..CORES-1] of Request;
  reqCount     : 0..CORES;
  srspPort     : Retained;
  srspValid    : boolean;
  l3Agent      : L3Word;
  l3AgentValid : boolean;
  l3           : array [Line] of Version;
  latest       : array [Line] of Version;
  cores        : array [Core] of CoreState;
  snoopIn      : array [Core] of SnoopIn;
  responseOut  : array [Core] of ResponseOut;
  completionIn : array [Core] of CompletionIn;
  dataIn       : array [Core] of DataIn;

-- ======================================================================
-- Common functions
-- ======================================================================

function SetOf(l : Line) : SetId;
begin
  return l % SETS;
end;

function NoTargets() : Targets;
var t : Targets;
begin
  for c : Core do
    t[c] := false;
  end;
  return t;
end;

function AnyTarget(t : Targets) : boolean;
begin
  return exists c : Core do t[c] endexists;
end;

procedure ClearRetained(var r : Retained);
begin
  undefine r;
  r.isResponse := false;
  r.marked := false;
end;

-- ======================================================================
-- Protocol decision, as in the interface decision table
-- ======================================================================

function Decide(e : Entry; q : Request) : Decision;
var
  d     : Decision;
  r     : Core;
  hit   : boolean;
  owner : Core;
  upgrade : boolean;
begin
  r := q.core;
  hit := e.state != EntryInvalid & e.tag = q.line;
  d.entry := e;
  d.snooped := false;
  d.targets := NoTargets();
  d.readL3 := false;
  d.grant := GrantInvalid;
  d.source := NoData;

  if q.op = WriteBack | q.op = Evict then
    if hit & e.state = EntryOwned & e.holders[r] then
      d.entry.state := EntryInvalid;
      undefine d.entry.tag;
      d.entry.holders[r] := false;
    elsif hit & e.state = EntryShared & e.holders[r] & q.op = Evict then
      d.entry.holders[r] := false;
      if !AnyTarget(d.entry.holders) then
        d.entry.state := EntryInvalid;
        undefine d.entry.tag;
      end;
    end;
    return d;
  end;

  if hit & e.state = EntryOwned & e.holders[r] then
    assert q.op = CleanUnique "read from the owner of the line";
    d.grant := GrantUnique;
    return d;
  end;

  if !hit & e.state != EntryInvalid then
    d.snooped := true;
    d.snoopOp := SnpInv;
    d.snoopLine := e.tag;
    d.targets := e.holders;
    d.entry.state := EntryInvalid;
    undefine d.entry.tag;
    d.entry.holders := NoTargets();
  end;

  upgrade := q.op = CleanUnique & hit & e.state = EntryShared & e.holders[r];

  if d.entry.state = EntryInvalid then
    d.grant := GrantUnique;
    d.source := FromL3;
    d.readL3 := true;
    d.entry.holders := NoTargets();
    d.entry.holders[r] := true;
    d.entry.state := EntryOwned;
    d.entry.tag := q.line;

  elsif d.entry.state = EntryShared & q.op = ReadShared then
    d.entry.holders[r] := true;
    d.grant := GrantShared;
    d.source := FromL3;
    d.readL3 := true;

  elsif d.entry.state = EntryShared then
    for c : Core do
      if d.entry.holders[c] & c != r then
        d.targets[c] := true;
        d.snooped := true;
      end;
    end;
    d.snoopOp := SnpInv;
    d.snoopLine := q.line;
    d.entry.holders := NoTargets();
    d.entry.holders[r] := true;
    d.entry.state := EntryOwned;
    d.grant := GrantUnique;
    if upgrade then
      d.source := NoData;
    else
      d.source := FromL3;
      d.readL3 := true;
    end;

  else
    for c : Core do
      if d.entry.holders[c] then
        owner := c;
      end;
    end;
    d.snooped := true;
    d.targets[owner] := true;
    d.snoopLine := q.line;
    d.source := FromCore;
    if q.op = ReadShared then
      d.snoopOp := SnpSharedFwd;
      d.entry.state := EntryShared;
      d.entry.holders[r] := true;
      d.grant := GrantShared;
    else
      d.snoopOp := SnpInvFwd;
      d.entry.holders := NoTargets();
      d.entry.holders[r] := true;
      d.grant := GrantUnique;
    end;
  end;
  return d;
end;

-- ======================================================================
-- Output queues
-- ======================================================================

procedure PushCompletion(r : Core; g : Grant; s : Source; slot : Slot; set : SetId);
begin
  assert cmpCount < QUEUE_DEPTH "completion queue overflow";
  for i : 0..QUEUE_DEPTH-1 do
    if i < cmpCount then
      assert !(cmpQueue[i].slot = slot & cmpQueue[i].core = r)
        "completion queued twice for one request";
    end;
  end;
  cmpQueue[cmpCount].core := r;
  cmpQueue[cmpCount].grant := g;
  cmpQueue[cmpCount].source := s;
  cmpQueue[cmpCount].slot := slot;
  cmpQueue[cmpCount].set := set;
  cmpCount := cmpCount + 1;
end;

procedure PushSnoop(d : Decision; r : Core; slot : Slot);
begin
  assert snpCount < QUEUE_DEPTH "snoop queue overflow";
  snpQueue[snpCount].op := d.snoopOp;
  snpQueue[snpCount].targets := d.targets;
  snpQueue[snpCount].line := d.snoopLine;
  snpQueue[snpCount].reqcore := r;
  snpQueue[snpCount].slot := slot;
  snpCount := snpCount + 1;
end;

procedure PushL3(r : Core; l : Line);
begin
  assert l3Count < QUEUE_DEPTH "L3 queue overflow";
  l3Queue[l3Count].core := r;
  l3Queue[l3Count].line := l;
  l3Count := l3Count + 1;
end;

procedure FreeSlot(s : Slot);
var j : 0..SLOTS;
begin
  trackers[s].state := Free;
  undefine trackers[s].set;
  trackers[s].waiting := NoTargets();
  records[s].valid := false;
  undefine records[s].request;
  undefine records[s].saved;
  undefine records[s].targets;
  undefine records[s].readL3;
  status[s].received := NoTargets();
  status[s].replayed := false;
  status[s].cmpQueued := false;

  j := 0;
  for i : 0..SLOTS-1 do
    if i < commitCount & commitOrder[i] != s then
      commitOrder[j] := commitOrder[i];
      j := j + 1;
    end;
  end;
  commitCount := j;
  for i : 0..SLOTS-1 do
    if i >= commitCount then
      undefine commitOrder[i];
    end;
  end;
end;

-- ======================================================================
-- Port transfers at a clock edge
-- ======================================================================

procedure SendOutputs();
var ok : boolean;
begin
  -- completion port
  if cmpCount > 0 & cmpReady then
    if !completionIn[cmpQueue[0].core].valid then
      completionIn[cmpQueue[0].core].valid := true;
      completionIn[cmpQueue[0].core].grant := cmpQueue[0].grant;
      completionIn[cmpQueue[0].core].source := cmpQueue[0].source;
      if FREE_AT_PORT then
        FreeSlot(cmpQueue[0].slot);
      end;
      for i : 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          cmpQueue[i] := cmpQueue[i + 1];
        end;
      end;
      cmpCount := cmpCount - 1;
      undefine cmpQueue[QUEUE_DEPTH-1];
      cmpCredit := cmpCredit + 1;
    end;
  end;

  -- snoop port, delivered to every target at once
  if snpCount > 0 then
    ok := true;
    for c : Core do
      if snpQueue[0].targets[c] & snoopIn[c].valid then
        ok := false;
      end;
    end;
    if ok then
      for c : Core do
        if snpQueue[0].targets[c] then
          for i : 0..QUEUE_DEPTH-1 do
            if i < cmpCount then
              assert !(cmpQueue[i].core = c & cmpQueue[i].set = SetOf(snpQueue[0].line))
                "snoop leaves before an earlier completion to its target";
            end;
          end;
          snoopIn[c].valid := true;
          snoopIn[c].op := snpQueue[0].op;
          snoopIn[c].line := snpQueue[0].line;
          snoopIn[c].reqcore := snpQueue[0].reqcore;
          snoopIn[c].slot := snpQueue[0].slot;
        end;
      end;
      for i : 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          snpQueue[i] := snpQueue[i + 1];
        end;
      end;
      snpCount := snpCount - 1;
      undefine snpQueue[QUEUE_DEPTH-1];
      snpCredit := snpCredit + 1;
    end;
  end;

  -- L3 port
  if l3Count > 0 & !l3AgentValid then
    l3Agent := l3Queue[0];
    l3AgentValid := true;
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < QUEUE_DEPTH then
        l3Queue[i] := l3Queue[i + 1];
      end;
    end;
    l3Count := l3Count - 1;
    undefine l3Queue[QUEUE_DEPTH-1];
    l3Credit := l3Credit + 1;
  end;
end;

-- ======================================================================
-- Commit of one event
-- ======================================================================

procedure CommitRequest(v : Event);
var
  d : Decision;
  s : Slot;
  set : SetId;
begin
  s := v.slot;
  set := SetOf(v.request.line);
  d := Decide(v.readEntry, v.request);
  directory[set] := d.entry;

  -- replay record and slot status, written once
  records[s].valid := true;
  records[s].request := v.request;
  records[s].saved := v.readEntry;
  records[s].targets := d.targets;
  records[s].readL3 := d.readL3;
  status[s].received := NoTargets();
  status[s].replayed := v.marked;
  commitOrder[commitCount] := s;
  commitCount := commitCount + 1;

  -- outputs, with credit taken at issue
  if d.snooped then
    PushSnoop(d, v.request.core, s);
  else
    snpCredit := snpCredit + 1;
  end;
  if d.readL3 then
    PushL3(v.request.core, v.request.line);
  else
    l3Credit := l3Credit + 1;
  end;
  if d.snooped then
    trackers[s].state := Outstanding;
    trackers[s].waiting := d.targets;
    status[s].cmpQueued := false;
    cmpCredit := cmpCredit + 1;
  else
    trackers[s].state := Completing;
    status[s].cmpQueued := true;
    PushCompletion(v.request.core, d.grant, d.source, s, set);
    if !FREE_AT_PORT then
      FreeSlot(s);
    end;
  end;
end;

-- The saved entry takes the place of the way, so the decision repeats.
-- Nothing already sent is sent again.
procedure CommitSlotReplay(v : Event);
var
  d : Decision;
  s : Slot;
  set : SetId;
begin
  s := v.slot;
  if !records[s].valid then
    return;
  end;
  set := SetOf(records[s].request.line);
  d := Decide(records[s].saved, records[s].request);
  assert d.targets = records[s].targets & d.readL3 = records[s].readL3
    "replay decided differently";
  directory[set] := d.entry;
  trackers[s].set := set;

  if status[s].cmpQueued & REPLAY_KEEPS_QUEUED_COMPLETION then
    trackers[s].state := Completing;
    return;
  end;

  trackers[s].waiting := NoTargets();
  for c : Core do
    if d.targets[c] & !status[s].received[c] then
      trackers[s].waiting[c] := true;
    end;
  end;
  if AnyTarget(trackers[s].waiting) then
    trackers[s].state := Outstanding;
  else
    trackers[s].state := Completing;
    status[s].cmpQueued := true;
    PushCompletion(records[s].request.core, d.grant, d.source, s, set);
  end;
end;

procedure CommitResponse(v : Event);
var
  s : Slot;
  d : Decision;
begin
  s := v.slot;
  assert trackers[s].state = Outstanding & trackers[s].waiting[v.core]
    "snoop response dropped";
  status[s].received[v.core] := true;
  trackers[s].waiting[v.core] := false;
  if AnyTarget(trackers[s].waiting) then
    cmpCredit := cmpCredit + 1;
  else
    d := Decide(records[s].saved, records[s].request);
    trackers[s].state := Completing;
    status[s].cmpQueued := true;
    PushCompletion(records[s].request.core, d.grant, d.source, s, trackers[s].set);
    if !FREE_AT_PORT then
      FreeSlot(s);
    end;
  end;
end;

-- ======================================================================
-- Mismatch: discard, mark and start the replay
-- ======================================================================

procedure ReturnCredits(v : Event);
begin
  if v.kind = NewRequest then
    cmpCredit := cmpCredit + 1;
    snpCredit := snpCredit + 1;
    l3Credit := l3Credit + 1;
    trackers[v.slot].state := Free;
    undefine trackers[v.slot].set;
  elsif v.kind = Response then
    cmpCredit := cmpCredit + 1;
  end;
end;

-- Events 'first' and younger are discarded, 'first' is the one that
-- mismatched.
procedure Mismatch(first : 0..MAX_EVENTS-1);
var
  v : Event;
  kept : array [0..MAX_EVENTS] of Retained;
  keptCount : 0..MAX_EVENTS+1;
begin
  v := events[first];
  mismatches := mismatches + 1;

  -- a second mismatch on one request or response is fatal
  if v.marked | (v.kind = SlotReplay & status[v.slot].replayed) then
    fatal := true;
    return;
  end;
  if v.kind = SlotReplay then
    status[v.slot].replayed := true;
  end;

  -- discarded requests and responses go back to the ingress in order
  keptCount := 0;
  for i : 0..MAX_EVENTS-1 do
    if i >= first & i < eventCount then
      if events[i].kind != SlotReplay then
        ClearRetained(kept[keptCount]);
        kept[keptCount].isResponse := events[i].kind = Response;
        kept[keptCount].marked := events[i].marked | i = first;
        if events[i].kind = Response then
          kept[keptCount].slot := events[i].slot;
          kept[keptCount].core := events[i].core;
        else
          kept[keptCount].request := events[i].request;
        end;
        keptCount := keptCount + 1;
      end;
      ReturnCredits(events[i]);
    end;
  end;
  for i : 0..MAX_EVENTS-1 do
    if i >= first then
      undefine events[i];
    end;
  end;
  eventCount := first;
  assert eventCount = 0 "older event left behind a mismatch";

  for i : 0..MAX_EVENTS do
    if i < retainedCount then
      kept[keptCount] := retained[i];
      keptCount := keptCount + 1;
    end;
  end;
  if rqValid & REQUEST_REGISTER_REQUEUED then
    kept[keptCount] := rq;
    keptCount := keptCount + 1;
    rqValid := false;
    ClearRetained(rq);
  end;
  for i : 0..MAX_EVENTS do
    if i < keptCount then
      retained[i] := kept[i];
    else
      ClearRetained(retained[i]);
    end;
  end;
  retainedCount := keptCount;

  -- per-copy state back to reset, slots replayed in commit order
  for s : Slot do
    trackers[s].state := Free;
    undefine trackers[s].set;
    trackers[s].waiting := NoTargets();
  end;
  replaying := true;
  replayCount := commitCount;
  replayIssued := 0;
  for i : 0..SLOTS-1 do
    if i < commitCount then
      replayList[i] := commitOrder[i];
    else
      undefine replayList[i];
    end;
  end;
end;

-- ======================================================================
-- Issue into the lanes
-- ======================================================================

function Blocked(q : Request) : boolean;
begin
  if cmpCredit = 0 | snpCredit = 0 | l3Credit = 0 then
    return true;
  end;
  if forall s : Slot do trackers[s].state != Free endforall then
    return true;
  end;
  return exists s : Slot do
    trackers[s].state != Free & trackers[s].set = SetOf(q.line)
  endexists;
end;

procedure IssueRequest(r : Retained);
var s : Slot;
begin
  for t : Slot do
    if trackers[t].state = Free then
      s := t;
    end;
  end;
  trackers[s].state := Issued;
  trackers[s].set := SetOf(r.request.line);
  trackers[s].waiting := NoTargets();
  cmpCredit := cmpCredit - 1;
  snpCredit := snpCredit - 1;
  l3Credit := l3Credit - 1;
  events[eventCount].kind := NewRequest;
  events[eventCount].age := 0;
  events[eventCount].request := r.request;
  events[eventCount].readEntry := directory[SetOf(r.request.line)];
  events[eventCount].slot := s;
  events[eventCount].marked := r.marked;
  eventCount := eventCount + 1;
end;

procedure IssueResponse(r : Retained);
begin
  cmpCredit := cmpCredit - 1;
  events[eventCount].kind := Response;
  events[eventCount].age := 0;
  events[eventCount].slot := r.slot;
  events[eventCount].core := r.core;
  events[eventCount].marked := r.marked;
  eventCount := eventCount + 1;
end;

function FirstRetained(response : boolean) : 0..MAX_EVENTS+1;
begin
  for i : 0..MAX_EVENTS do
    if i < retainedCount then
      if retained[i].isResponse = response then
        return i;
      end;
    end;
  end;
  return MAX_EVENTS + 1;
end;

procedure RemoveRetained(k : 0..MAX_EVENTS);
begin
  for i : 0..MAX_EVENTS-1 do
    if i >= k then
      retained[i] := retained[i + 1];
    end;
  end;
  retainedCount := retainedCount - 1;
  ClearRetained(retained[MAX_EVENTS]);
end;

-- ======================================================================
-- Clock edge
-- ======================================================================

ruleset lane : 0..2 do
  rule "clock edge"
    (lane = 0 | (!fatal & mismatches < MAX_MISMATCHES))
    & (lane = 0 | exists i : 0..MAX_EVENTS-1 do
         i < eventCount & events[i].age = COMMIT_AGE - 1
         & ((lane = 1) = (events[i].kind != Response))
       endexists)
  ==>
  var
    done : boolean;
    v : Event;
    k : 0..MAX_EVENTS+1;
  begin
    done := false;

    -- a fatal slice loads nothing new and accepts nothing
    if fatal then
      return;
    end;

    SendOutputs();

    -- age the lanes, then compare and commit the oldest
    for i : 0..MAX_EVENTS-1 do
      if i < eventCount then
        events[i].age := events[i].age + 1;
      end;
    end;

    -- compare and commit in issue order, request lane first
    while eventCount > 0 & !fatal & done = false do
      if events[0].age = COMMIT_AGE then
        v := events[0];
        if lane != 0 & ((lane = 1) = (v.kind != Response)) then
          Mismatch(0);
          done := true;
        else
          for j : 0..MAX_EVENTS-2 do
            events[j] := events[j + 1];
          end;
          eventCount := eventCount - 1;
          undefine events[eventCount];
          if v.kind = NewRequest then
            CommitRequest(v);
          elsif v.kind = SlotReplay then
            CommitSlotReplay(v);
          else
            CommitResponse(v);
          end;
        end;
      else
        done := true;
      end;
    end;
    if fatal then
      return;
    end;

    if initCount > 0 then
      initCount := initCount - 1;
      readPhase := !readPhase;
      return;
    end;

    -- replay sequence
    if replaying & replayIssued = replayCount
       & !(exists i : 0..MAX_EVENTS-1 do
             i < eventCount & events[i].kind = SlotReplay endexists) then
      replaying := false;
    end;

    -- request lane, one per frame, discarded requests first
    if readPhase then
      k := FirstRetained(false);
      if replaying then
        if replayIssued < replayCount then
          events[eventCount].kind := SlotReplay;
          events[eventCount].age := 0;
          events[eventCount].slot := replayList[replayIssued];
          events[eventCount].marked := false;
          undefine events[eventCount].request;
          undefine events[eventCount].readEntry;
          undefine events[eventCount].core;
          eventCount := eventCount + 1;
          replayIssued := replayIssued + 1;
        end;
      elsif k <= MAX_EVENTS then
        if !Blocked(retained[k].request) then
          IssueRequest(retained[k]);
          RemoveRetained(k);
        end;
      elsif rqValid then
        if !Blocked(rq.request) then
          IssueRequest(rq);
          rqValid := false;
          ClearRetained(rq);
        end;
      end;
    end;

    -- Response lane, one per cycle. It reopens when the slot replays end,
    -- not behind the discarded requests (case P6).
    if !replaying & cmpCredit > 0 then
      k := FirstRetained(true);
      if k <= MAX_EVENTS then
        IssueResponse(retained[k]);
        RemoveRetained(k);
      elsif srspValid & (RESPONSES_AFTER_REQUESTS -> FirstRetained(false) > MAX_EVENTS) then
        IssueResponse(srspPort);
        srspValid := false;
        ClearRetained(srspPort);
      end;
    end;

    -- request port, ready only before a read-phase edge
    if !readPhase & !replaying & FirstRetained(false) > MAX_EVENTS & !rqValid & reqCount > 0 then
      rq.isResponse := false;
      rq.request := reqChannel[0];
      rq.marked := false;
      rqValid := true;
      for i : 0..CORES-2 do
        reqChannel[i] := reqChannel[i + 1];
      end;
      reqCount := reqCount - 1;
      undefine reqChannel[reqCount];
    end;

    readPhase := !readPhase;
  end;
end;

-- ======================================================================
-- Environment: L3 and the response channel
-- ======================================================================

-- cmp_ready is held low for any number of cycles
rule "completion ready changes"
  cmpCount > 0 | !cmpReady
==>
begin
  cmpReady := !cmpReady;
end;

rule "L3 sends a line"
  l3AgentValid & !dataIn[l3Agent.core].valid
==>
begin
  dataIn[l3Agent.core].valid := true;
  dataIn[l3Agent.core].version := l3[l3Agent.line];
  l3AgentValid := false;
  undefine l3Agent;
end;

ruleset c : Core do
  rule "interconnect presents a snoop response"
    responseOut[c].valid & !srspValid
  ==>
  begin
    srspValid := true;
    srspPort.isResponse := true;
    srspPort.core := c;
    srspPort.slot := responseOut[c].slot;
    srspPort.marked := false;
    responseOut[c].valid := false;
    undefine responseOut[c].slot;
  end;
end;

-- ======================================================================
-- Environment: cores
-- ======================================================================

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

procedure Issue(c : Core; o : Op; l : Line);
begin
  cores[c].pending := true;
  cores[c].op := o;
  cores[c].line := l;
  reqChannel[reqCount].op := o;
  reqChannel[reqCount].core := c;
  reqChannel[reqCount].line := l;
  reqCount := reqCount + 1;
end;

procedure Forward(r : Core; v : Version);
begin
  assert !dataIn[r].valid "second data transfer to one core";
  dataIn[r].valid := true;
  dataIn[r].version := v;
end;

ruleset c : Core; l : Line do
  rule "core issues ReadShared"
    !cores[c].pending & cores[c].cache[l] = I
  ==>
  begin
    Issue(c, ReadShared, l);
  end;

  rule "core issues ReadUnique"
    !cores[c].pending & cores[c].cache[l] = I
  ==>
  begin
    Issue(c, ReadUnique, l);
  end;

  rule "core issues CleanUnique"
    !cores[c].pending & cores[c].cache[l] = S
  ==>
  begin
    Issue(c, CleanUnique, l);
  end;

  rule "core drops a clean line"
    !cores[c].pending & (cores[c].cache[l] = S | cores[c].cache[l] = E)
  ==>
  begin
    cores[c].bufferVersion := cores[c].version[l];
    cores[c].cache[l] := I;
    undefine cores[c].version[l];
    Issue(c, Evict, l);
  end;

  rule "core writes a dirty line back"
    !cores[c].pending & cores[c].cache[l] = M
  ==>
  begin
    cores[c].bufferVersion := cores[c].version[l];
    l3[l] := cores[c].version[l];
    cores[c].cache[l] := I;
    undefine cores[c].version[l];
    Issue(c, WriteBack, l);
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

ruleset c : Core do
  rule "core takes a completion"
    completionIn[c].valid
  ==>
  var l : Line;
  begin
    assert cores[c].pending & !cores[c].completed "completion without a request";
    l := cores[c].line;
    cores[c].completed := true;
    cores[c].grant := completionIn[c].grant;
    cores[c].source := completionIn[c].source;
    completionIn[c].valid := false;
    undefine completionIn[c].grant;
    undefine completionIn[c].source;
    if cores[c].op = WriteBack | cores[c].op = Evict then
      ClearRequest(c);
    elsif cores[c].source = NoData then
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
    assert dataIn[c].version = latest[l] "reader got a stale version";
    cores[c].version[l] := dataIn[c].version;
    if cores[c].grant = GrantShared then
      cores[c].cache[l] := S;
    elsif cores[c].source = FromCore then
      cores[c].cache[l] := M;
    else
      cores[c].cache[l] := E;
    end;
    dataIn[c].valid := false;
    undefine dataIn[c].version;
    ClearRequest(c);
  end;

  rule "core answers a snoop"
    snoopIn[c].valid & !completionIn[c].valid & !responseOut[c].valid
    & !(cores[c].pending & cores[c].completed & cores[c].line = snoopIn[c].line)
  ==>
  var
    l : Line;
    op : SnoopOp;
  begin
    l := snoopIn[c].line;
    op := snoopIn[c].op;
    if cores[c].pending & cores[c].line = l
       & (cores[c].op = WriteBack | cores[c].op = Evict) then
      if op = SnpSharedFwd | op = SnpInvFwd then
        Forward(snoopIn[c].reqcore, cores[c].bufferVersion);
      end;
    elsif op = SnpSharedFwd | op = SnpInvFwd then
      assert cores[c].cache[l] = E | cores[c].cache[l] = M
        "forwarding snoop to a core without a unique copy";
      Forward(snoopIn[c].reqcore, cores[c].version[l]);
      if op = SnpSharedFwd then
        if cores[c].cache[l] = M then
          l3[l] := cores[c].version[l];
        end;
        cores[c].cache[l] := S;
      else
        cores[c].cache[l] := I;
        undefine cores[c].version[l];
      end;
    else
      if cores[c].cache[l] = M then
        l3[l] := cores[c].version[l];
      end;
      cores[c].cache[l] := I;
      undefine cores[c].version[l];
    end;
    responseOut[c].valid := true;
    responseOut[c].slot := snoopIn[c].slot;
    snoopIn[c].valid := false;
    undefine snoopIn[c].op;
    undefine snoopIn[c].line;
    undefine snoopIn[c].reqcore;
    undefine snoopIn[c].slot;
  end;
end;

-- ======================================================================
-- Start state
-- ======================================================================

startstate
begin
  readPhase := false;
  initCount := INIT_CYCLES;
  fatal := false;
  mismatches := 0;
  ClearRetained(rq);
  rqValid := false;
  undefine events;
  eventCount := 0;
  for i : 0..MAX_EVENTS do
    ClearRetained(retained[i]);
  end;
  retainedCount := 0;

  for s : SetId do
    directory[s].state := EntryInvalid;
    undefine directory[s].tag;
    directory[s].holders := NoTargets();
  end;
  undefine commitOrder;
  commitCount := 0;
  for s : Slot do
    FreeSlot(s);
  end;

  replaying := false;
  undefine replayList;
  replayCount := 0;
  replayIssued := 0;

  undefine cmpQueue;
  cmpCount := 0;
  cmpCredit := QUEUE_DEPTH;
  undefine snpQueue;
  snpCount := 0;
  snpCredit := QUEUE_DEPTH;
  undefine l3Queue;
  l3Count := 0;
  l3Credit := QUEUE_DEPTH;

  cmpReady := true;
  undefine reqChannel;
  reqCount := 0;
  ClearRetained(srspPort);
  srspValid := false;
  undefine l3Agent;
  l3AgentValid := false;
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
    snoopIn[c].valid := false;
    undefine snoopIn[c].op;
    undefine snoopIn[c].line;
    undefine snoopIn[c].reqcore;
    undefine snoopIn[c].slot;
    responseOut[c].valid := false;
    undefine responseOut[c].slot;
    completionIn[c].valid := false;
    undefine completionIn[c].grant;
    undefine completionIn[c].source;
    dataIn[c].valid := false;
    undefine dataIn[c].version;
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

invariant "one outstanding slot per set"
  forall s : Slot do
    forall t : Slot do
      s != t & trackers[s].state != Free & trackers[t].state != Free
      -> trackers[s].set != trackers[t].set
    endforall
  endforall;

invariant "an outstanding slot has its replay record"
  replaying | forall s : Slot do
    (trackers[s].state = Outstanding | trackers[s].state = Completing)
    -> records[s].valid
  endforall;

function InFlight(k : EventKind) : 0..MAX_EVENTS;
var n : 0..MAX_EVENTS;
begin
  n := 0;
  for i : 0..MAX_EVENTS-1 do
    if i < eventCount then
      if events[i].kind = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "credits match the queues and the lanes"
  fatal
  | (cmpCredit + cmpCount + InFlight(NewRequest) + InFlight(Response) = QUEUE_DEPTH
     & snpCredit + snpCount + InFlight(NewRequest) = QUEUE_DEPTH
     & l3Credit + l3Count + InFlight(NewRequest) = QUEUE_DEPTH);

liveness "every request completes"
  fatal
  | (reqCount = 0 & !rqValid & eventCount = 0 & retainedCount = 0
     & !replaying & cmpCount = 0 & snpCount = 0 & l3Count = 0
     & !srspValid & !l3AgentValid
     & forall c : Core do
         !cores[c].pending & !snoopIn[c].valid & !responseOut[c].valid
         & !completionIn[c].valid & !dataIn[c].valid
       endforall);
