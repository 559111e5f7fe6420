-- ===========================================================================
-- tag_protocol.m  Tag allocation, completion and timeout protocol
-- ===========================================================================

const
  TAGS:   2;
  SLOTS:  3;
  CHUNKS: 2;
  DEPTH:  2;

type
  Tag:      scalarset(TAGS);
  Slot:     scalarset(SLOTS);
  Count:    0..CHUNKS;
  Fill:     0..DEPTH;
  Position: 0..DEPTH-1;

  Kind:     enum { MemRead, ConfigWrite };
  Status:   enum { Success, Unsupported };
  TagState: enum { Free, Busy, Quarantined };
  Message:  enum { Release, Timeout, QuarantineEnd };

  -- Phase of one request as the completer and the issue side see it.
  -- Answered means the completer has sent its last completion or has
  -- dropped the request.
  Phase: enum { Idle, Allocated, Outstanding, Silent, Answered };

  Request: record
    phase:     Phase;
    tag:       Tag;
    kind:      Kind;
    length:    Count;
    remaining: Count;
    next:      Count;
    timedOut:  boolean;
  end;

  -- slot, last and live are observer fields that the hardware does not hold
  Completion: record
    slot:      Slot;
    tag:       Tag;
    byteCount: Count;
    lowerAddr: Count;
    units:     Count;
    status:    Status;
    last:      boolean;
    live:      boolean;
  end;

  -- static table entry and running state of one tag
  TagEntry: record
    kind:      Kind;
    length:    Count;
    address:   Count;
    remaining: Count;
    next:      Count;
    first:     boolean;
  end;

var
  tagState: array [Tag] of TagState;
  owner:    array [Tag] of Slot;
  entry:    array [Tag] of TagEntry;
  request:  array [Slot] of Request;
  pipe:     array [Position] of Completion;
  pipeFill: Fill;

  -- observer: a core reset has happened
  resetSeen: boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function Holds(t: Tag): boolean;
begin
  for p: Position do
    if p < pipeFill & pipe[p].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function InPipe(r: Slot): boolean;
begin
  for p: Position do
    if p < pipeFill & pipe[p].slot = r then
      return true;
    endif;
  endfor;
  return false;
end;

function Unanswered(r: Slot): boolean;
begin
  return request[r].phase = Allocated
       | request[r].phase = Outstanding
       | request[r].phase = Silent;
end;

-- Config requests stand for IORd, IOWr, CfgRd0 and CfgWr0.  Their static
-- address has low bits set (an I/O port at 0x2004, say), while the
-- completion carries lower address 0.
function StartAddress(k: Kind): Count;
begin
  if k = MemRead then
    return 0;
  else
    return 1;
  endif;
end;

procedure Capture(r: Slot; units: Count; status: Status; last: boolean);
var
  t: Tag;
begin
  t := request[r].tag;
  pipe[pipeFill].slot      := r;
  pipe[pipeFill].tag       := t;
  pipe[pipeFill].units     := units;
  pipe[pipeFill].status    := status;
  pipe[pipeFill].last      := last;
  pipe[pipeFill].live      := tagState[t] = Busy & owner[t] = r;
  if request[r].kind = MemRead then
    pipe[pipeFill].byteCount := request[r].remaining;
    pipe[pipeFill].lowerAddr := request[r].next;
  else
    pipe[pipeFill].byteCount := 1;
    pipe[pipeFill].lowerAddr := 0;
  endif;
  pipeFill := pipeFill + 1;
end;

procedure PopPipe();
begin
  for p: Position do
    if p + 1 < pipeFill then
      pipe[p] := pipe[p + 1];
    endif;
  endfor;
  pipeFill := pipeFill - 1;
  undefine pipe[pipeFill];
end;

procedure Drop(r: Slot);
begin
  request[r].phase := Answered;
  undefine request[r].remaining;
  undefine request[r].next;
end;

-- ---------------------------------------------------------------------------
-- Tag allocator: the one place where a tag's state changes
-- ---------------------------------------------------------------------------

procedure Deliver(m: Message; t: Tag);
begin
  switch m
  case Release:
    if tagState[t] != Busy then
      error "allocator: release of a tag that is not busy";
    endif;
    tagState[t] := Free;
    undefine owner[t];
    undefine entry[t];

  case Timeout:
    if tagState[t] != Busy then
      error "allocator: timeout of a tag that is not busy";
    endif;
    tagState[t] := Quarantined;
    request[owner[t]].timedOut := true;

  case QuarantineEnd:
    if tagState[t] != Quarantined then
      error "allocator: quarantine end of a tag that is not quarantined";
    endif;

    -- A completion later than the end of quarantine can't be told from
    -- one of the tag's next request, so the completer is taken to have
    -- given up by now.
    if !isundefined(owner[t]) then
      if request[owner[t]].phase = Outstanding
         | request[owner[t]].phase = Silent then
        Drop(owner[t]);
      endif;
    endif;
    tagState[t] := Free;
    undefine owner[t];
    undefine entry[t];
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Completion checker
-- ---------------------------------------------------------------------------

procedure Check(c: Completion);
var
  t:        Tag;
  consumed: Count;
  ended:    boolean;
begin
  t := c.tag;

  if tagState[t] != Busy then
    if c.live then
      error "checker: a completion captured while its request was live was called unexpected";
    endif;
    if !request[c.slot].timedOut then
      error "checker: a completion of a request that has not timed out was called unexpected";
    endif;
    return;
  endif;

  if owner[t] != c.slot then
    error "checker: a completion was checked against another request's state";
  endif;

  -- first completion takes its initial state from the static entry
  if entry[t].first then
    if entry[t].kind = MemRead then
      entry[t].remaining := entry[t].length;
      entry[t].next      := entry[t].address;
    else
      entry[t].remaining := 1;
      entry[t].next      := 0;
    endif;
    entry[t].first := false;
  endif;

  if c.byteCount != entry[t].remaining | c.lowerAddr != entry[t].next then
    error "checker: a header fault was reported for a correct completion";
  endif;

  -- running state and end of request
  if entry[t].kind = MemRead & c.status = Success then
    consumed := c.units;
    if consumed > entry[t].remaining then
      consumed := entry[t].remaining;
    endif;
    entry[t].remaining := entry[t].remaining - consumed;
    entry[t].next      := entry[t].next + consumed;
    ended := entry[t].remaining = 0;
  else
    ended := true;
  endif;

  if ended != c.last then
    error "checker: the request did not end exactly at its last completion";
  endif;

  if ended then
    Deliver(Release, t);
  endif;
end;

-- ---------------------------------------------------------------------------
-- Initial state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  resetSeen := false;
  for t: Tag do
    tagState[t] := Free;
    undefine owner[t];
    undefine entry[t];
  endfor;
  for r: Slot do
    request[r].phase := Idle;
    undefine request[r].tag;
    undefine request[r].kind;
    undefine request[r].length;
    undefine request[r].remaining;
    undefine request[r].next;
    undefine request[r].timedOut;
  endfor;
  for p: Position do
    undefine pipe[p];
  endfor;
  pipeFill := 0;
end;

-- ---------------------------------------------------------------------------
-- Issue side: allocation and request
-- ---------------------------------------------------------------------------

ruleset t: Tag; r: Slot; k: Kind; length: 1..CHUNKS do
  rule "allocate"
    tagState[t] = Free
    & request[r].phase = Idle
    & (k = MemRead | length = 1)
  ==>
  begin
    for s: Slot do
      if (Unanswered(s) | InPipe(s)) & request[s].tag = t then
        error "allocator: a tag was handed out while another request holds it";
      endif;
    endfor;

    tagState[t]        := Busy;
    owner[t]           := r;
    entry[t].kind      := k;
    entry[t].length    := length;
    entry[t].address   := StartAddress(k);
    entry[t].first     := true;
    undefine entry[t].remaining;
    undefine entry[t].next;

    request[r].phase    := Allocated;
    request[r].tag      := t;
    request[r].kind     := k;
    request[r].length   := length;
    request[r].timedOut := false;
  endrule;
endruleset;

ruleset r: Slot do
  rule "request leaves rq"
    request[r].phase = Allocated
  ==>
  begin
    for s: Slot do
      if s != r
         & (request[s].phase = Outstanding | request[s].phase = Silent)
         & request[s].tag = request[r].tag then
        error "completer: a request arrived on a tag that is still outstanding";
      endif;
    endfor;
    request[r].phase     := Outstanding;
    request[r].remaining := request[r].length;
    request[r].next      := 0;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Completer
-- ---------------------------------------------------------------------------

ruleset r: Slot; units: 1..CHUNKS do
  rule "read completion, split or whole"
    request[r].phase = Outstanding
    & request[r].kind = MemRead
    & units <= request[r].remaining
    & pipeFill < DEPTH
  ==>
  begin
    Capture(r, units, Success, units = request[r].remaining);
    request[r].remaining := request[r].remaining - units;
    request[r].next      := request[r].next + units;
    if request[r].remaining = 0 then
      Drop(r);
    endif;
  endrule;
endruleset;

ruleset r: Slot; status: Status do
  rule "completion without data"
    request[r].phase = Outstanding
    & (request[r].kind = ConfigWrite | status = Unsupported)
    & pipeFill < DEPTH
  ==>
  begin
    Capture(r, 0, status, true);
    Drop(r);
  endrule;
endruleset;

ruleset r: Slot do
  rule "completer goes silent"
    request[r].phase = Outstanding
  ==>
  begin
    request[r].phase := Silent;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Checker pipeline and timeout scan
-- ---------------------------------------------------------------------------

rule "check oldest completion"
  pipeFill > 0
==>
begin
  Check(pipe[0]);
  PopPipe();
endrule;

-- The scan may visit any tag at any step, so one visit stands for the
-- whole age count and the limit is taken as one.  It skips a tag held by a
-- completion in S0 to S3 and a tag whose request has not left rq yet.
ruleset t: Tag do
  rule "scan visits tag"
    tagState[t] != Free
    & !Holds(t)
    & (isundefined(owner[t]) | request[owner[t]].phase != Allocated)
  ==>
  begin
    if tagState[t] = Busy then
      Deliver(Timeout, t);
    else
      Deliver(QuarantineEnd, t);
    endif;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Core reset
-- ---------------------------------------------------------------------------

-- The reset empties the checker pipeline and the output stage, and every
-- tag is quarantined. A request that has left rq stays with the completer,
-- which may still answer it, so its completions may be called unexpected.
-- A free tag has no owner, and the quarantine ends it as any other.
rule "core reset"
  true
==>
begin
  for t: Tag do
    if !isundefined(owner[t]) then
      if request[owner[t]].phase = Allocated then
        undefine owner[t];
      endif;
    endif;
    tagState[t] := Quarantined;
    undefine entry[t];
  endfor;
  for r: Slot do
    if request[r].phase = Allocated then
      undefine request[r];
      request[r].phase := Idle;
    elsif request[r].phase = Outstanding | request[r].phase = Silent then
      request[r].timedOut := true;
    endif;
  endfor;
  for p: Position do
    undefine pipe[p];
  endfor;
  pipeFill := 0;
  resetSeen := true;
endrule;

ruleset r: Slot do
  rule "request retires"
    request[r].phase = Answered
    & !InPipe(r)
    & !(exists t: Tag do
          tagState[t] != Free & !isundefined(owner[t]) & owner[t] = r
        endexists)
  ==>
  begin
    undefine request[r];
    request[r].phase := Idle;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "no tag is held by two requests"
  forall r: Slot do
    forall s: Slot do
      (r != s & request[r].phase != Idle & request[s].phase != Idle
       & (Unanswered(r) | InPipe(r)) & (Unanswered(s) | InPipe(s)))
      -> request[r].tag != request[s].tag
    endforall
  endforall;

invariant "a busy tag has something left to end it"
  forall t: Tag do
    tagState[t] = Busy -> (Unanswered(owner[t]) | InPipe(owner[t]))
  endforall;

liveness "every tag can become free"
  (forall t: Tag do tagState[t] = Free endforall)
  & (forall r: Slot do request[r].phase = Idle endforall)
  & pipeFill = 0;

-- ---------------------------------------------------------------------------
-- Reached cases
-- ---------------------------------------------------------------------------

cover "late completion waits for the checker"
  pipeFill > 0 & tagState[pipe[0].tag] != Busy;

cover "split read completion waits for the checker"
  pipeFill > 0 & pipe[0].status = Success & !pipe[0].last;

cover "two requests outstanding at the completer"
  exists r: Slot do exists s: Slot do
    r != s & request[r].phase = Outstanding & request[s].phase = Outstanding
  endexists endexists;

cover "completion of a request from before a core reset waits for the checker"
  resetSeen & pipeFill > 0 & tagState[pipe[0].tag] = Quarantined;

cover "completion held while its tag is quarantined"
  exists t: Tag do tagState[t] = Quarantined & Holds(t) endexists;
