-- Scheduler to lane pipeline

const
  SLOTS: 2;
  COMMITS: 3;
  REQUESTS: 3;

type
  slot_t: 0..SLOTS-1;
  seq_t: 0..3;
  count_t: 0..COMMITS;
  commit_t: 1..COMMITS;
  context_t: enum { Empty, Filling, Ready };
  slot_state_t: enum { Free, Live, Draining };
  record_kind_t: enum { Fill, Stream, Patch };
  job_phase_t: enum { Accepted, Read };

  beat_t: record
    valid: boolean;
    number: commit_t;
    writes: boolean;
    ends: boolean;
    victim: slot_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    seq: seq_t;
    need: boolean;
    -- ghost fields below: what mode decision knows and what it was given
    born: count_t;
    ended: boolean;
    expected: seq_t;
    needed_count: count_t;
    delivered: boolean;
    last_seq: seq_t;
    last_count: count_t;
    last_value: count_t;
  end;

  -- shared memory read of P: in the macro, then in the register next to it
  read_t: record
    valid: boolean;
    registered: boolean;
    kind: record_kind_t;
    value: count_t;
    written_since: boolean;
  end;

  bus_t: record
    valid: boolean;
    kind: record_kind_t;
    value: count_t;
  end;

  job_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
    stream: boolean;
    requested: boolean;
    phase: job_phase_t;
    count: count_t;
    value: count_t;
  end;

  list_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
    count: count_t;
    value: count_t;
  end;

-- Every hypothesis reads the one neighbour record P, whose value is the number of
-- the commit that last wrote it.
var
  field: count_t;
  snapshot: count_t;
  context: context_t;
  beat_1: beat_t;        -- commit register: field write, patch onto the row bus
  beat_2: beat_t;        -- descriptor read
  beat_3: beat_t;        -- compare, slot table updated at the end of the cycle
  commit_count: count_t;
  applied_count: count_t;
  wrote: array [commit_t] of boolean;
  slots: array [slot_t] of slot_rec_t;
  hub_read: read_t;
  bus: bus_t;
  job: job_t;
  lane_out: list_t;
  port: list_t;
  requests: 0..REQUESTS;

-- newest commit up to n that wrote P
function last_write(n: count_t): count_t;
var k: count_t;
begin
  k := 0;
  for c: commit_t do
    if c <= n & wrote[c] then k := c; end;
  end;
  return k;
end;

-- slot ended by a beat still in the commit or search stages
function end_pending(s: slot_t): boolean;
begin
  return (beat_1.valid & beat_1.ends & beat_1.victim = s)
       | (beat_2.valid & beat_2.ends & beat_2.victim = s)
       | (beat_3.valid & beat_3.ends & beat_3.victim = s);
end;

function in_flight(s: slot_t): boolean;
begin
  return (job.valid & job.slot = s) | (lane_out.valid & lane_out.slot = s)
       | (port.valid & port.slot = s);
end;

-- purge check before the port register
function current(l: list_t): boolean;
begin
  return slots[l.slot].state = Live & slots[l.slot].seq = l.seq & !end_pending(l.slot);
end;

function quiescent(): boolean;
begin
  if beat_1.valid | beat_2.valid | beat_3.valid | hub_read.valid | bus.valid then return false; end;
  if job.valid | lane_out.valid | port.valid then return false; end;
  for s: slot_t do
    if slots[s].state = Draining | (slots[s].state = Live & slots[s].need) then return false; end;
  end;
  return true;
end;

function dispatchable(s: slot_t): boolean;
begin
  if slots[s].state != Live | !slots[s].need | end_pending(s) then return false; end;
  if slots[s].seq > 0 then return true; end;
  -- first lists read the snapshot once every accepted commit has been patched in
  return context = Ready & applied_count = commit_count;
end;

startstate
begin
  field := 0;
  undefine snapshot;
  context := Empty;
  undefine beat_1;
  beat_1.valid := false;
  undefine beat_2;
  beat_2.valid := false;
  undefine beat_3;
  beat_3.valid := false;
  commit_count := 0;
  applied_count := 0;
  for c: commit_t do
    wrote[c] := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := Free;
  end;
  undefine hub_read;
  hub_read.valid := false;
  undefine bus;
  bus.valid := false;
  undefine job;
  job.valid := false;
  undefine lane_out;
  lane_out.valid := false;
  undefine port;
  port.valid := false;
  requests := 0;
end;

-- One clock cycle. Inputs: a commit beat, a request, list port ready, and the
-- context taken by another region.
ruleset commit_in: boolean; writes: boolean; ends: boolean; victim: slot_t;
        request: boolean; ready: boolean; evict: boolean do
  rule "cycle"
    (commit_in | (!writes & !ends))
    & (ends | victim = 0)
    & (!commit_in | commit_count < COMMITS)
    & (!ends | (slots[victim].state = Live & !end_pending(victim)))
    & (!request | (requests < REQUESTS & exists s: slot_t do slots[s].state = Free end))
    & (!ready | port.valid)
    & (!evict | (context = Ready & !(job.valid & !job.stream)))
  ==>
  var
    next_beat: beat_t;
    next_bus: bus_t;
    next_read: read_t;
    next_job: job_t;
    next_lane_out: list_t;
    next_port: list_t;
    issue_stream: boolean;
    issue_fill: boolean;
    chosen: slot_t;
    found: boolean;
    allocated: boolean;
    n: commit_t;
    field_write: boolean;
  begin
    next_port := port;
    next_lane_out := lane_out;
    next_job := job;
    next_read := hub_read;
    undefine next_bus;
    next_bus.valid := false;
    field_write := beat_1.valid & beat_1.writes;

    -- Choose a job to dispatch: rebuilds first, then first lists
    found := false;
    if !job.valid then
      for s: slot_t do
        if !found & dispatchable(s) & slots[s].seq > 0 then
          found := true;
          chosen := s;
        end;
      end;
      for s: slot_t do
        if !found & dispatchable(s) then
          found := true;
          chosen := s;
        end;
      end;
    end;

    -- Deliver the list in the port register
    if port.valid & ready then
      assert port.value >= last_write(port.count) "list older than its commit count";
      if slots[port.slot].delivered then
        assert port.seq >= slots[port.slot].last_seq "lists of a slot out of order";
      end;
      if slots[port.slot].state = Live then
        slots[port.slot].delivered := true;
        slots[port.slot].last_seq := port.seq;
        slots[port.slot].last_count := port.count;
        slots[port.slot].last_value := port.value;
      end;
      undefine next_port;
      next_port.valid := false;
    end;

    -- Load the port register through the purge check
    if lane_out.valid & !next_port.valid then
      if current(lane_out) then
        assert !slots[lane_out.slot].ended "list of an ended slot enters the port register";
        next_port := lane_out;
      end;
      undefine next_lane_out;
      next_lane_out.valid := false;
    end;

    -- Lane: read the snapshot or take the streamed record, then hand the list on
    if job.valid then
      if job.phase = Accepted & !job.stream then
        next_job.value := snapshot;
        next_job.count := applied_count;
        next_job.phase := Read;
      elsif job.phase = Accepted & bus.valid & bus.kind = Stream then
        next_job.value := bus.value;
        next_job.phase := Read;
      elsif job.phase = Read & !next_lane_out.valid then
        next_lane_out.valid := true;
        next_lane_out.slot := job.slot;
        next_lane_out.seq := job.seq;
        next_lane_out.count := job.count;
        next_lane_out.value := job.value;
        undefine next_job;
        next_job.valid := false;
      end;
    end;

    -- Write the row bus record into the snapshot
    if bus.valid & bus.kind = Patch & context != Empty then
      snapshot := bus.value;
    end;
    if bus.valid & bus.kind = Fill then
      snapshot := bus.value;
      context := Ready;
    end;
    if beat_2.valid then
      applied_count := beat_2.number;
    end;

    -- Patches take the row bus ahead of fill and stream records
    if field_write & context != Empty then
      next_bus.valid := true;
      next_bus.kind := Patch;
      next_bus.value := beat_1.number;
    elsif hub_read.valid & hub_read.registered then
      next_bus.valid := true;
      next_bus.kind := hub_read.kind;
      if hub_read.written_since then
        next_bus.value := field;
      else
        next_bus.value := hub_read.value;
      end;
      undefine next_read;
      next_read.valid := false;
    end;
    if hub_read.valid & !hub_read.registered then
      next_read.registered := true;
    end;
    if next_read.valid & field_write then
      next_read.written_since := true;
    end;

    -- Issue a stream read for a new rebuild job, else a fill for a waiting first list
    issue_stream := job.valid & job.stream & !job.requested & !hub_read.valid;
    issue_fill := !issue_stream & !hub_read.valid & context = Empty
                  & exists s: slot_t do slots[s].state = Live & slots[s].need & slots[s].seq = 0 end;
    if issue_stream | issue_fill then
      next_read.valid := true;
      next_read.registered := false;
      next_read.value := field;
      next_read.written_since := field_write;
      if issue_stream then
        next_read.kind := Stream;
        next_job.requested := true;
      else
        next_read.kind := Fill;
        context := Filling;
      end;
    end;

    -- Write the motion field
    if field_write then
      field := beat_1.number;
      wrote[beat_1.number] := true;
    end;

    -- Dispatch the chosen job
    if found then
      assert !slots[chosen].ended "ended slot dispatched";
      next_job.valid := true;
      next_job.slot := chosen;
      next_job.seq := slots[chosen].seq;
      next_job.stream := slots[chosen].seq > 0;
      next_job.requested := false;
      next_job.phase := Accepted;
      if next_job.stream then
        next_job.count := commit_count;
      else
        undefine next_job.count;
      end;
      undefine next_job.value;
      slots[chosen].need := false;
    end;

    -- Search result: end the victim, mark dependants for a rebuild
    if beat_3.valid then
      n := beat_3.number;
      for s: slot_t do
        if slots[s].state = Live & slots[s].born < n then
          if beat_3.ends & beat_3.victim = s then
            slots[s].need := false;
            slots[s].state := Draining;
          elsif beat_3.writes then
            slots[s].seq := slots[s].seq + 1;
            slots[s].need := true;
          end;
        end;
      end;
    end;

    -- Accept a commit beat and count the dependants mode decision expects
    undefine next_beat;
    next_beat.valid := false;
    if commit_in then
      commit_count := commit_count + 1;
      next_beat.valid := true;
      next_beat.number := commit_count;
      next_beat.writes := writes;
      next_beat.ends := ends;
      if ends then
        next_beat.victim := victim;
      end;
      for s: slot_t do
        if slots[s].state = Live & !end_pending(s) & !(ends & victim = s) & writes then
          slots[s].expected := slots[s].expected + 1;
          slots[s].needed_count := commit_count;
        end;
      end;
      if ends then
        slots[victim].ended := true;
      end;
    end;

    -- Allocate a slot to a new request
    if request then
      allocated := false;
      for s: slot_t do
        if !allocated & slots[s].state = Free then
          allocated := true;
          requests := requests + 1;
          slots[s].state := Live;
          slots[s].seq := 0;
          slots[s].need := true;
          slots[s].born := commit_count;
          slots[s].needed_count := commit_count;
          slots[s].ended := false;
          slots[s].expected := 0;
          slots[s].delivered := false;
          undefine slots[s].last_seq;
          undefine slots[s].last_count;
          undefine slots[s].last_value;
        end;
      end;
    end;

    -- Context taken by another region
    if evict & !(found & !next_job.stream) then
      context := Empty;
      undefine snapshot;
    end;

    beat_3 := beat_2;
    beat_2 := beat_1;
    beat_1 := next_beat;
    bus := next_bus;
    hub_read := next_read;
    job := next_job;
    lane_out := next_lane_out;
    port := next_port;

    -- Free ended slots whose lists have all left
    for s: slot_t do
      if slots[s].state = Draining & !in_flight(s) then
        undefine slots[s];
        slots[s].state := Free;
      end;
    end;
  end;
end;

invariant "snapshot holds the newest record once patched"
  (context = Ready & !(bus.valid & bus.kind = Patch)) -> snapshot = field;

invariant "every live slot ends with its newest list"
  quiescent() -> forall s: slot_t do slots[s].state = Live ->
    (slots[s].seq = slots[s].expected & slots[s].delivered
     & slots[s].last_seq = slots[s].seq & slots[s].last_count >= slots[s].needed_count
     & slots[s].last_value = field) end;

liveness "all work can drain"
  quiescent();
