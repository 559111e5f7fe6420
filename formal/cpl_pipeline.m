-- ===========================================================================
-- cpl_pipeline.m  Completion pipeline, tag-state loop, cycle by cycle
-- ===========================================================================

const
  TAGS: 3;

type
  Tag: scalarset(TAGS);

  -- A running state is kept only as its freshness: true while no later
  -- completion of its tag has passed S2.  This stands for an unbounded
  -- version count, so any stale state that S2 uses is an error.
  State: boolean;

  -- gen and sent are observer fields: the tag's allocation count, modulo
  -- two, when the completion was captured, and whether its request's first
  -- beat had been accepted at an earlier edge
  Capture: record
    valid: boolean;
    tag:   Tag;
    last:  boolean;
    gen:   boolean;
    sent:  boolean;
  end;

  ReadStage: record
    valid:    boolean;
    tag:      Tag;
    last:     boolean;
    gen:      boolean;
    sent:     boolean;
    readData: State;
    initial:  State;
    late:     boolean;
  end;

  CheckStage: record
    valid:    boolean;
    tag:      Tag;
    last:     boolean;
    gen:      boolean;
    sent:     boolean;
    readData: State;
    initial:  State;
    first:    boolean;
    busy:     boolean;
  end;

  -- S3, the write register and the write-hold register
  WriteStage: record
    commit: boolean;
    tag:    Tag;
    state:  State;
    ended:  boolean;
  end;

  -- first beat of a request accepted on rq_*, registered
  Issue: record
    valid: boolean;
    tag:   Tag;
  end;

var
  -- pipeline registers
  s0:          Capture;
  s1:          ReadStage;
  s2:          CheckStage;
  s3:          WriteStage;
  writeReg:    WriteStage;
  writeHold:   WriteStage;

  -- tag-state memory, static table and per-tag flops
  memory:      array [Tag] of State;
  staticEntry: array [Tag] of State;
  firstFlag:   array [Tag] of boolean;
  tagBusy:     array [Tag] of boolean;
  tagSent:     array [Tag] of boolean;
  issue:       Issue;

  -- observer
  live:       array [Tag] of boolean;
  generation: array [Tag] of boolean;
  accepted:   array [Tag] of boolean;
  answered:   array [Tag] of boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

-- A commit that ends its request is not forwarded but releases the tag.
function Forward(w: WriteStage; t: Tag): boolean;
begin
  return w.commit & !w.ended & w.tag = t;
end;

function Release(w: WriteStage; t: Tag): boolean;
begin
  return w.commit & w.ended & w.tag = t;
end;

procedure ClearWrite(var w: WriteStage);
begin
  undefine w;
  w.commit := false;
end;

procedure MarkStale(var w: WriteStage; t: Tag);
begin
  if w.commit & w.tag = t then
    w.state := false;
  endif;
end;

-- ---------------------------------------------------------------------------
-- One rising edge of core_clk
-- ---------------------------------------------------------------------------

procedure Advance();
var
  t:           Tag;
  merged:      State;
  busy:        boolean;
  readData:    State;
  readInitial: State;
  nextS2:      CheckStage;
  nextS3:      WriteStage;
begin
  ClearWrite(nextS3);
  undefine readData;
  undefine readInitial;

  -- S2: merge, check and compute the new running state
  if s2.valid then
    t := s2.tag;

    -- The tag state is written one edge after S3, so a release in S3 or
    -- the write register is not yet in the sampled busy flag.
    busy := s2.busy & !Release(s3, t) & !Release(writeReg, t);

    -- forwarding, newest first, ahead of the first-completion flag
    if Forward(s3, t) then
      merged := s3.state;
    elsif Forward(writeReg, t) then
      merged := writeReg.state;
    elsif Forward(writeHold, t) then
      merged := writeHold.state;
    elsif s2.first then
      merged := s2.initial;
    else
      merged := s2.readData;
    endif;

    -- observer
    if busy & live[t] & s2.gen = generation[t] & !s2.sent then
      error "S2 checked a completion captured before the first beat of its request";
    endif;
    if busy != (live[t] & s2.gen = generation[t] & s2.sent) then
      error "S2 saw the wrong tag state";
    endif;
    if busy & !merged then
      error "S2 saw a stale running state";
    endif;

    -- An unexpected completion must leave the request as it was, so the
    -- first one checked still starts from the static entry.
    if busy & !answered[t]
       & (!s2.first | Forward(s3, t) | Forward(writeReg, t)
          | Forward(writeHold, t)) then
      error "S2 started a request from a state other than its static entry";
    endif;

    if busy then
      answered[t] := true;
      if s2.last then
        live[t] := false;
      endif;
    endif;

    -- every older state of this tag is now stale
    if busy then
      memory[t]      := false;
      staticEntry[t] := false;
      MarkStale(s3, t);
      MarkStale(writeReg, t);
      MarkStale(writeHold, t);
      if s1.valid & s1.tag = t then
        s1.readData := false;
        s1.initial  := false;
      endif;

      nextS3.commit := true;
      nextS3.tag    := t;
      nextS3.state  := true;
      nextS3.ended  := s2.last;
    endif;
  endif;

  -- read ports sample the S0 tag; a write at this edge is not yet seen
  if s0.valid then
    readData    := memory[s0.tag];
    readInitial := staticEntry[s0.tag];
  endif;

  -- write port writes what S3 holds, unless it ends its request
  if s3.commit & !s3.ended then
    memory[s3.tag] := s3.state;
  endif;

  -- Per-tag flops are sampled into S2 before this edge changes them.  The
  -- sent flag then holds first beats accepted up to the capture edge, and
  -- S1 takes out the one at that edge.
  undefine nextS2;
  nextS2.valid := s1.valid;
  if s1.valid then
    nextS2.tag      := s1.tag;
    nextS2.last     := s1.last;
    nextS2.gen      := s1.gen;
    nextS2.sent     := s1.sent;
    nextS2.readData := s1.readData;
    nextS2.initial  := s1.initial;
    nextS2.first    := firstFlag[s1.tag];
    nextS2.busy     := tagBusy[s1.tag] & tagSent[s1.tag] & !s1.late;
  endif;

  -- the registered first beat sets the sent flag
  if issue.valid then
    tagSent[issue.tag] := true;
  endif;

  -- the commit in S3 updates the per-tag flops
  if s3.commit then
    firstFlag[s3.tag] := false;
    if s3.ended then
      tagBusy[s3.tag] := false;
    endif;
  endif;

  -- register advance
  writeHold := writeReg;
  writeReg  := s3;
  s3        := nextS3;
  s2        := nextS2;

  undefine s1;
  s1.valid := s0.valid;
  if s0.valid then
    s1.tag      := s0.tag;
    s1.last     := s0.last;
    s1.gen      := s0.gen;
    s1.sent     := s0.sent;
    s1.readData := readData;
    s1.initial  := readInitial;
    s1.late     := issue.valid & issue.tag = s0.tag;
  endif;

  undefine s0;
  s0.valid := false;
end;

-- The static entry is written with the request's initial state, and the
-- previous request's last state stays in the memory, stale.  The sent flag
-- clears with the busy flag, and the first beat follows at a later edge.
procedure Allocate(t: Tag);
begin
  tagBusy[t]     := true;
  firstFlag[t]   := true;
  tagSent[t]     := false;
  staticEntry[t] := true;
  memory[t]      := false;
  live[t]        := true;
  generation[t]  := !generation[t];
  accepted[t]    := false;
  answered[t]    := false;
end;

-- The issue register still holds the first beat of the edge before.
procedure Arrive(t: Tag; last: boolean);
begin
  cover "header captured one edge after its request's first beat"
    issue.valid & issue.tag = t;

  s0.valid := true;
  s0.tag   := t;
  s0.last  := last;
  s0.gen   := generation[t];
  s0.sent  := accepted[t];
end;

procedure Accept(t: Tag);
begin
  issue.valid := true;
  issue.tag   := t;
  accepted[t] := true;
end;

procedure NoBeat();
begin
  undefine issue;
  issue.valid := false;
end;

-- ---------------------------------------------------------------------------
-- Initial state
-- ---------------------------------------------------------------------------

-- The sent flags have no reset, so they start at either value.
ruleset initialSent: boolean do
  startstate "reset"
  begin
    undefine s0;
    s0.valid := false;
    undefine s1;
    s1.valid := false;
    undefine s2;
    s2.valid := false;
    ClearWrite(s3);
    ClearWrite(writeReg);
    ClearWrite(writeHold);
    NoBeat();
    for t: Tag do
      memory[t]      := false;
      staticEntry[t] := false;
      firstFlag[t]   := false;
      tagBusy[t]     := false;
      tagSent[t]     := initialSent;
      live[t]        := false;
      generation[t]  := false;
      accepted[t]    := false;
      answered[t]    := false;
    endfor;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- A tag is handed out only if it was free before the edge, so a tag
-- released at an edge can be handed out from the next edge on.  A tag that
-- the header in S0 holds is not handed out, because that header samples
-- the tag's state only after the edge.
function Allocatable(t: Tag): boolean;
begin
  return !tagBusy[t] & !(s0.valid & s0.tag = t);
end;

-- A request's first beat is accepted once, at any edge after the one that
-- handed out its tag.
function Unsent(t: Tag): boolean;
begin
  return live[t] & !accepted[t];
end;

rule "idle edge"
begin
  Advance();
  NoBeat();
endrule;

ruleset b: Tag do
  rule "idle edge, first beat"
    Unsent(b)
  ==>
  begin
    Advance();
    Accept(b);
  endrule;
endruleset;

ruleset t: Tag; last: boolean do
  rule "completion edge"
  begin
    Advance();
    Arrive(t, last);
    NoBeat();
  endrule;
endruleset;

ruleset t: Tag; last: boolean; b: Tag do
  rule "completion edge, first beat"
    Unsent(b)
  ==>
  begin
    Advance();
    Arrive(t, last);
    Accept(b);
  endrule;
endruleset;

ruleset a: Tag do
  rule "idle edge, allocation"
    Allocatable(a)
  ==>
  begin
    Advance();
    Allocate(a);
    NoBeat();
  endrule;
endruleset;

ruleset a: Tag; b: Tag do
  rule "idle edge, allocation, first beat"
    Allocatable(a) & Unsent(b)
  ==>
  begin
    Advance();
    Allocate(a);
    Accept(b);
  endrule;
endruleset;

ruleset t: Tag; last: boolean; a: Tag do
  rule "completion edge, allocation"
    Allocatable(a)
  ==>
  begin
    Advance();
    Allocate(a);
    Arrive(t, last);
    NoBeat();
  endrule;
endruleset;

ruleset t: Tag; last: boolean; a: Tag; b: Tag do
  rule "completion edge, allocation, first beat"
    Allocatable(a) & Unsent(b)
  ==>
  begin
    Advance();
    Allocate(a);
    Arrive(t, last);
    Accept(b);
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Reached cases
-- ---------------------------------------------------------------------------

cover "distance 1 forwards from S3"
  s2.valid & s2.busy & Forward(s3, s2.tag);

cover "distance 2 forwards from the write register"
  s2.valid & s2.busy & !Forward(s3, s2.tag) & Forward(writeReg, s2.tag);

cover "distance 3 forwards from the write-hold register"
  s2.valid & s2.busy & !Forward(s3, s2.tag) & !Forward(writeReg, s2.tag)
  & Forward(writeHold, s2.tag);

cover "distance 4 reads the memory"
  s2.valid & s2.busy & !s2.first & s2.readData
  & !Forward(s3, s2.tag) & !Forward(writeReg, s2.tag)
  & !Forward(writeHold, s2.tag);

cover "second completion while the first-completion flag is still set"
  s2.valid & s2.busy & s2.first & Forward(s3, s2.tag);

cover "completion one cycle after the last of its request"
  s2.valid & s2.busy & Release(s3, s2.tag);

cover "completion two cycles after the last of its request"
  s2.valid & s2.busy & Release(writeReg, s2.tag);

cover "three tags in S0 to S2"
  s0.valid & s1.valid & s2.valid
  & s0.tag != s1.tag & s1.tag != s2.tag & s0.tag != s2.tag;

cover "completion to a busy tag captured before its request's first beat"
  s2.valid & live[s2.tag] & s2.gen = generation[s2.tag] & !s2.sent;

cover "first beat at the capture edge already in the sent flag"
  s1.valid & s1.late & tagBusy[s1.tag] & tagSent[s1.tag];
