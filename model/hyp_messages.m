-- Hypothesis message protocol

const
  SLOTS: 2;
  TAGS: 2;
  REQUESTS: 3;
  COMMITS: 3;
  LANE_JOBS: 2;
  PORTS: 2;

type
  slot_t: 0..SLOTS-1;
  tag_t: 0..TAGS-1;
  hyp_t: 1..REQUESTS;
  seq_t: 0..3;
  count_t: 0..COMMITS;
  port_t: 0..PORTS-1;
  job_t: 0..LANE_JOBS-1;
  effect_t: enum { Unaffected, Depends, Loses };
  kind_t: enum { Win, Release, CtuEnd };
  slot_state_t: enum { Free, Live, Draining };
  md_state_t: enum { Idle, Presented, Waiting, Known, Ended };

  -- a list word, with the hypothesis it was built for as a ghost field
  list_t: record
    valid: boolean;
    tag: tag_t;
    slot: slot_t;
    seq: seq_t;
    count: count_t;
    hyp: hyp_t;
  end;

  -- a request waiting in a port's input buffer for a slot of its region
  intake_t: record
    valid: boolean;
    tag: tag_t;
    hyp: hyp_t;
    seq: seq_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    tag: tag_t;
    hyp: hyp_t;
    seq: seq_t;
    need: boolean;
  end;

  commit_msg_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    hyp: hyp_t;
    effect: array [hyp_t] of effect_t;
  end;

  -- mode decision's own record of one tag
  md_tag_t: record
    state: md_state_t;
    hyp: hyp_t;
    port: port_t;
    slot: slot_t;
    expected: seq_t;
    last_dep: count_t;
    final: boolean;
    late: boolean;
  end;

var
  intake: array [port_t] of intake_t;
  slots: array [slot_t] of slot_rec_t;
  lane: array [job_t] of list_t;
  skid: list_t;
  port_reg: list_t;
  commit_count: count_t;

  md: array [tag_t] of md_tag_t;
  md_commit: commit_msg_t;
  md_hold: boolean;
  md_presented: list_t;
  md_requests: 0..REQUESTS;
  md_commits: 0..COMMITS;
  md_ctu_ends: 0..1;

-- lists of a slot that have not left the block
function in_flight(s: slot_t): boolean;
begin
  if skid.valid & skid.slot = s then return true; end;
  if port_reg.valid & port_reg.slot = s then return true; end;
  for j: job_t do
    if lane[j].valid & lane[j].slot = s then return true; end;
  end;
  return false;
end;

-- purge check before the port register
function current(l: list_t): boolean;
begin
  return slots[l.slot].state = Live & slots[l.slot].seq = l.seq;
end;

function live_in_region(): 0..SLOTS+PORTS;
var n: 0..SLOTS+PORTS;
begin
  n := 0;
  for t: tag_t do
    if md[t].state = Presented | md[t].state = Waiting | md[t].state = Known then
      n := n + 1;
    end;
  end;
  return n;
end;

function md_live(t: tag_t): boolean;
begin
  return md[t].state = Waiting | md[t].state = Known;
end;

function quiescent(): boolean;
begin
  if skid.valid | port_reg.valid | md_commit.valid then return false; end;
  for j: job_t do
    if lane[j].valid then return false; end;
  end;
  for p: port_t do
    if intake[p].valid then return false; end;
  end;
  for s: slot_t do
    if slots[s].state = Draining | (slots[s].state = Live & slots[s].need) then return false; end;
  end;
  for t: tag_t do
    if md[t].state = Presented then return false; end;
  end;
  return true;
end;

procedure end_slot(s: slot_t);
begin
  slots[s].need := false;
  if in_flight(s) then
    slots[s].state := Draining;
  else
    undefine slots[s];
    slots[s].state := Free;
  end;
end;

-- End a hypothesis for mode decision, which still expects a word presented now
procedure md_end(t: tag_t);
begin
  md[t].late := port_reg.valid & port_reg.tag = t;
  md[t].final := false;
  if md[t].late then
    md[t].state := Ended;
  else
    undefine md[t];
    md[t].state := Idle;
  end;
end;

startstate
begin
  for p: port_t do
    undefine intake[p];
    intake[p].valid := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := Free;
  end;
  for j: job_t do
    undefine lane[j];
    lane[j].valid := false;
  end;
  undefine skid;
  skid.valid := false;
  undefine port_reg;
  port_reg.valid := false;
  commit_count := 0;
  for t: tag_t do
    undefine md[t];
    md[t].state := Idle;
  end;
  undefine md_commit;
  md_commit.valid := false;
  md_hold := false;
  undefine md_presented;
  md_presented.valid := false;
  md_requests := 0;
  md_commits := 0;
  md_ctu_ends := 0;
end;

-- Mode decision

-- Present a request, at most SLOTS live per region
ruleset t: tag_t; p: port_t do
  rule "md presents request"
    md[t].state = Idle & md_requests < REQUESTS & live_in_region() < SLOTS
    & !(exists u: tag_t do md[u].state = Presented & md[u].port = p end)
  ==>
  begin
    md_requests := md_requests + 1;
    md[t].state := Presented;
    md[t].hyp := md_requests;
    md[t].port := p;
    md[t].expected := 0;
    md[t].last_dep := 0;
    md[t].final := false;
    md[t].late := false;
    undefine md[t].slot;
  end;
end;

-- Commit a known hypothesis, each other one losing, depending or unaffected
function effect_allowed(h: hyp_t; e: effect_t; w: tag_t): boolean;
begin
  if e = Unaffected then return true; end;
  if h = md[w].hyp then return false; end;
  if h > md_requests then return true; end;
  return exists t: tag_t do
    (md[t].state = Presented | md[t].state = Waiting | md[t].state = Known) & md[t].hyp = h end;
end;

ruleset t: tag_t; e1: effect_t; e2: effect_t; e3: effect_t; hold: boolean do
  rule "md commits"
    !md_commit.valid & md_commits < COMMITS & md[t].state = Known
    & effect_allowed(1, e1, t) & effect_allowed(2, e2, t) & effect_allowed(3, e3, t)
  ==>
  begin
    md_commits := md_commits + 1;
    md_commit.valid := true;
    md_commit.kind := Win;
    md_commit.slot := md[t].slot;
    md_commit.hyp := md[t].hyp;
    md_commit.effect[1] := e1;
    md_commit.effect[2] := e2;
    md_commit.effect[3] := e3;
    md_hold := hold;
  end;
end;

ruleset t: tag_t; hold: boolean do
  rule "md releases"
    !md_commit.valid & md[t].state = Known
  ==>
  begin
    md_commit.valid := true;
    md_commit.kind := Release;
    md_commit.slot := md[t].slot;
    md_commit.hyp := md[t].hyp;
    for h: hyp_t do
      md_commit.effect[h] := Unaffected;
    end;
    md_hold := hold;
  end;
end;

rule "md ends the CTU"
  !md_commit.valid & md_ctu_ends = 0
==>
begin
  md_ctu_ends := 1;
  md_commit.valid := true;
  md_commit.kind := CtuEnd;
  for h: hyp_t do
    md_commit.effect[h] := Unaffected;
  end;
end;

-- Take the list unless mode decision holds the port for its commit
rule "md takes list"
  port_reg.valid & !md_hold
==>
var t: tag_t;
begin
  t := port_reg.tag;
  assert md_presented = port_reg "list port word changed while valid";
  assert md[t].state != Idle & md[t].state != Presented "list for a tag with no hypothesis";
  assert port_reg.hyp = md[t].hyp "list taken for the wrong hypothesis";
  if md[t].state = Ended then
    assert md[t].late "list for an ended hypothesis";
    undefine md[t];
    md[t].state := Idle;
  else
    if md[t].state = Known then
      assert port_reg.slot = md[t].slot "list names another slot";
    else
      md[t].state := Known;
      md[t].slot := port_reg.slot;
    end;
    assert port_reg.seq <= md[t].expected "build sequence ahead of the commits";
    if port_reg.seq = md[t].expected & port_reg.count >= md[t].last_dep then
      md[t].final := true;
    end;
  end;
  undefine port_reg;
  port_reg.valid := false;
  undefine md_presented;
  md_presented.valid := false;
end;

-- Block

ruleset p: port_t do
  rule "accept request"
    !intake[p].valid
    & exists t: tag_t do md[t].state = Presented & md[t].port = p end
  ==>
  begin
    for t: tag_t do
      if md[t].state = Presented & md[t].port = p then
        md[t].state := Waiting;
        intake[p].valid := true;
        intake[p].tag := t;
        intake[p].hyp := md[t].hyp;
        intake[p].seq := 0;
      end;
    end;
  end;
end;

-- Allocate a slot, hyp0 first
ruleset p: port_t; s: slot_t do
  rule "allocate slot"
    intake[p].valid & slots[s].state = Free
    & (p = 0 | !intake[0].valid)
    & !(exists u: slot_t do u < s & slots[u].state = Free end)
  ==>
  begin
    slots[s].state := Live;
    slots[s].tag := intake[p].tag;
    slots[s].hyp := intake[p].hyp;
    slots[s].seq := intake[p].seq;
    slots[s].need := true;
    undefine intake[p];
    intake[p].valid := false;
  end;
end;

ruleset s: slot_t; j: job_t do
  rule "dispatch"
    slots[s].state = Live & slots[s].need & !lane[j].valid
    & !(exists k: job_t do k < j & !lane[k].valid end)
  ==>
  begin
    lane[j].valid := true;
    lane[j].tag := slots[s].tag;
    lane[j].slot := s;
    lane[j].seq := slots[s].seq;
    lane[j].count := commit_count;
    lane[j].hyp := slots[s].hyp;
    slots[s].need := false;
  end;
end;

-- Lanes finish in any order
ruleset j: job_t do
  rule "lane finishes"
    lane[j].valid & !skid.valid
  ==>
  begin
    if current(lane[j]) then
      skid := lane[j];
    end;
    undefine lane[j];
    lane[j].valid := false;
  end;
end;

rule "port register loads"
  skid.valid & !port_reg.valid
==>
begin
  if current(skid) then
    port_reg := skid;
    md_presented := skid;
  end;
  undefine skid;
  skid.valid := false;
end;

ruleset s: slot_t do
  rule "slot drained"
    slots[s].state = Draining & !in_flight(s)
  ==>
  begin
    undefine slots[s];
    slots[s].state := Free;
  end;
end;

-- Commit beats never wait for the list ports
rule "accept commit"
  md_commit.valid
==>
var w: slot_t;
begin
  if md_commit.kind = CtuEnd then
    for s: slot_t do
      if slots[s].state = Live then end_slot(s); end;
    end;
    for p: port_t do
      undefine intake[p];
      intake[p].valid := false;
    end;
    for t: tag_t do
      if md_live(t) then md_end(t); end;
    end;
  else
    w := md_commit.slot;
    assert slots[w].state = Live & slots[w].hyp = md_commit.hyp "commit names a slot that is not live";
    end_slot(w);
    if md_commit.kind = Win then
      commit_count := commit_count + 1;
      for s: slot_t do
        if slots[s].state = Live then
          switch md_commit.effect[slots[s].hyp]
          case Loses:
            end_slot(s);
          case Depends:
            slots[s].seq := slots[s].seq + 1;
            slots[s].need := true;
          else
          end;
        end;
      end;
      for p: port_t do
        if intake[p].valid then
          switch md_commit.effect[intake[p].hyp]
          case Loses:
            undefine intake[p];
            intake[p].valid := false;
          case Depends:
            intake[p].seq := intake[p].seq + 1;
          else
          end;
        end;
      end;
    end;
    for t: tag_t do
      if md_live(t) then
        if md[t].hyp = md_commit.hyp then
          md_end(t);
        elsif md_commit.kind = Win then
          switch md_commit.effect[md[t].hyp]
          case Loses:
            md_end(t);
          case Depends:
            md[t].expected := md[t].expected + 1;
            md[t].last_dep := commit_count;
            md[t].final := false;
          else
          end;
        end;
      end;
    end;
  end;
  undefine md_commit;
  md_commit.valid := false;
  md_hold := false;
end;

-- Nothing left to do
rule "idle"
  quiescent() & md_requests = REQUESTS & md_ctu_ends = 1
==>
begin
end;

invariant "every live hypothesis ends with its newest list"
  quiescent() -> forall t: tag_t do md_live(t) -> md[t].final end;

invariant "no list of an earlier occupant in flight"
  forall j: job_t do lane[j].valid -> slots[lane[j].slot].state != Free
    & slots[lane[j].slot].hyp = lane[j].hyp end
  & (skid.valid -> slots[skid.slot].state != Free & slots[skid.slot].hyp = skid.hyp)
  & (port_reg.valid -> slots[port_reg.slot].state != Free & slots[port_reg.slot].hyp = port_reg.hyp);

invariant "a presented list stays until taken"
  md_presented.valid -> port_reg = md_presented;

liveness "all work can drain"
  quiescent();
