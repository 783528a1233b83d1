const
  STREAM_COUNT: 2;
  SOURCE_COUNT: 2;
  LINE_COUNT: 3;
  TAG_COUNT: 2;
  DEPTH: 1;
  CREDIT_COUNT: 1;
  POSITION_LAST: 4;
  PAIRED_SNOOPS: true;
  WRITE_COUNT: PAIRED_SNOOPS ? 2 : 1;

type
  stream_t: scalarset(STREAM_COUNT);
  source_t: scalarset(SOURCE_COUNT);
  tag_t: scalarset(TAG_COUNT);
  line_t: 0 .. LINE_COUNT - 1;
  position_t: 0 .. POSITION_LAST;
  stride_t: 1 .. 2;
  generation_t: 0 .. 1;
  credit_t: 0 .. CREDIT_COUNT;
  write_index_t: 0 .. WRITE_COUNT - 1;
  write_count_t: 0 .. WRITE_COUNT;

  stream_entry_t: record
    valid: boolean;
    source: source_t;
    head: position_t;
    next: position_t;
    stride: stride_t;
    generation: generation_t;
  end;

  read_state_t: enum { READ_FREE, READ_LIVE, READ_RETIRED };

  read_entry_t: record
    state: read_state_t;
    line: line_t;
    stream: stream_t;
    generation: generation_t;
  end;

  bridge_state_t: enum { BRIDGE_IDLE, BRIDGE_QUEUED, BRIDGE_READ };

  -- stale is a reference flag: the data was read from host memory before
  -- the latest snoop of its line took effect
  bridge_entry_t: record
    state: bridge_state_t;
    line: line_t;
    failed: boolean;
    stale: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    stream: stream_t;
    generation: generation_t;
    stale: boolean;
  end;

  line_list_t: record
    count: write_count_t;
    line: array [write_index_t] of line_t;
  end;

var
  streams: array [stream_t] of stream_entry_t;
  reads: array [tag_t] of read_entry_t;
  bridge: array [tag_t] of bridge_entry_t;
  slots: array [line_t] of slot_entry_t;
  credits: credit_t;
  credits_owed: credit_t;
  writes: line_list_t;
  snoop_queue: line_list_t;
  core_reset: boolean;
  snoop_reset: boolean;
  snoop_core_reset: boolean;

function in_window(stream: stream_t; line: line_t): boolean;
begin
  if !streams[stream].valid then
    return false;
  end;
  return streams[stream].head <= line & line < streams[stream].next;
end;

function in_compare(stream: stream_t; line: line_t): boolean;
begin
  if !streams[stream].valid then
    return false;
  end;
  return streams[stream].head <= line & line <= streams[stream].next;
end;

function source_has_stream(source: source_t): boolean;
begin
  return exists s: stream_t do streams[s].valid & streams[s].source = source end;
end;

function queued_count(): 0 .. TAG_COUNT;
var
  count: 0 .. TAG_COUNT;
begin
  count := 0;
  for t: tag_t do
    if bridge[t].state = BRIDGE_QUEUED then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_slot(line: line_t);
begin
  undefine slots[line];
  slots[line].valid := false;
end;

procedure free_read(tag: tag_t);
begin
  undefine reads[tag];
  reads[tag].state := READ_FREE;
end;

procedure idle_bridge(tag: tag_t);
begin
  undefine bridge[tag];
  bridge[tag].state := BRIDGE_IDLE;
end;

procedure clear_lines(var list: line_list_t);
begin
  undefine list;
  list.count := 0;
end;

procedure pop_line(var list: line_list_t);
begin
  for i: write_index_t do
    if i + 1 < list.count then
      list.line[i] := list.line[i + 1];
    end;
  end;
  list.count := list.count - 1;
  undefine list.line[list.count];
end;

procedure push_line(var list: line_list_t; line: line_t);
begin
  list.line[list.count] := line;
  list.count := list.count + 1;
end;

-- a stream past the last line can no longer issue, match or advance
procedure settle_stream(stream: stream_t);
begin
  if streams[stream].valid then
    if streams[stream].head >= LINE_COUNT then
      streams[stream].head := LINE_COUNT;
      streams[stream].next := LINE_COUNT;
      streams[stream].stride := 1;
    end;
  end;
end;

procedure bump(stream: stream_t);
begin
  if streams[stream].generation = 1 then
    for l: line_t do
      clear_slot(l);
    end;
  end;
  streams[stream].generation := 1 - streams[stream].generation;
  streams[stream].next := streams[stream].head;
  for t: tag_t do
    if reads[t].state = READ_LIVE then
      if reads[t].stream = stream then
        reads[t].state := READ_RETIRED;
        undefine reads[t].line;
        undefine reads[t].stream;
        undefine reads[t].generation;
      end;
    end;
  end;
end;

procedure mark_stale(line: line_t);
begin
  if slots[line].valid then
    slots[line].stale := true;
  end;
  for t: tag_t do
    if bridge[t].state = BRIDGE_READ then
      if !bridge[t].failed then
        if bridge[t].line = line then
          bridge[t].stale := true;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for s: stream_t do
    undefine streams[s];
    streams[s].valid := false;
    streams[s].generation := 0;
  end;
  for t: tag_t do
    free_read(t);
    idle_bridge(t);
  end;
  for l: line_t do
    clear_slot(l);
  end;
  credits := 0;
  credits_owed := CREDIT_COUNT;
  clear_lines(writes);
  clear_lines(snoop_queue);
  core_reset := false;
  snoop_reset := false;
  snoop_core_reset := false;
end;

-- host coherence agent
ruleset line: line_t do
  rule "host makes a write visible and sends its snoop"
    !snoop_reset & writes.count < WRITE_COUNT
  ==>
  begin
    push_line(writes, line);
    push_line(snoop_queue, line);
  end;
end;

-- snoop path, core half, with snp_done back to the agent
rule "snoop takes effect"
  !snoop_core_reset & snoop_queue.count > 0
==>
var
  line: line_t;
begin
  line := snoop_queue.line[0];
  if !core_reset then
    for s: stream_t do
      if in_compare(s, line) then
        bump(s);
      end;
    end;
  end;
  mark_stale(line);
  pop_line(snoop_queue);

  assert writes.count > 0 "snp_done with no snoop pending";
  assert writes.line[0] = line "snp_done out of order";
  pop_line(writes);
end;

-- get link
ruleset source: source_t; line: line_t do
  rule "get"
    !core_reset
  ==>
  var
    hit: boolean;
    found: boolean;
    stream: stream_t;
  begin
    if !snoop_core_reset & slots[line].valid then
      hit := in_window(slots[line].stream, line)
           & streams[slots[line].stream].generation = slots[line].generation;
      if hit then
        assert !slots[line].stale "hit returns data read before the latest snoop of its line took effect";
      end;
    end;

    found := false;
    for s: stream_t do
      if streams[s].valid then
        if streams[s].source = source then
          found := true;
          stream := s;
        end;
      end;
    end;
    if found then
      if streams[stream].head <= line & line < streams[stream].next then
        streams[stream].head := streams[stream].head
          + streams[stream].stride * ((line - streams[stream].head) / streams[stream].stride + 1);
      elsif line = streams[stream].next then
        streams[stream].head := line;
      elsif line > streams[stream].next & (line - streams[stream].head) % streams[stream].stride = 0 then
        -- jump past next-issue in the same generation
        streams[stream].head := line + streams[stream].stride;
        streams[stream].next := line + streams[stream].stride;
      end;
      settle_stream(stream);
    end;
  end;
end;

ruleset source: source_t; stride: stride_t; stream: stream_t do
  rule "detector allocates a stream"
    !core_reset & !source_has_stream(source) & !streams[stream].valid
  ==>
  begin
    streams[stream].valid := true;
    streams[stream].source := source;
    streams[stream].head := 0;
    streams[stream].next := 0;
    streams[stream].stride := stride;
  end;
end;

-- host read request
ruleset stream: stream_t; tag: tag_t do
  rule "issue"
    !core_reset & !snoop_core_reset & streams[stream].valid & credits > 0
    & reads[tag].state = READ_FREE
    & streams[stream].next < LINE_COUNT
    & streams[stream].next - streams[stream].head < DEPTH * streams[stream].stride
  ==>
  var
    line: line_t;
  begin
    line := streams[stream].next;
    assert bridge[tag].state = BRIDGE_IDLE "tag owned by two reads";
    reads[tag].state := READ_LIVE;
    reads[tag].line := line;
    reads[tag].stream := stream;
    reads[tag].generation := streams[stream].generation;
    clear_slot(line);
    streams[stream].next := line + streams[stream].stride;
    credits := credits - 1;
    bridge[tag].state := BRIDGE_QUEUED;
    bridge[tag].line := line;
  end;
end;

-- host bridge, which frees the request buffer entry and returns its credit as it reads
ruleset tag: tag_t; failed: boolean do
  rule "bridge reads host memory"
    bridge[tag].state = BRIDGE_QUEUED
  ==>
  begin
    bridge[tag].state := BRIDGE_READ;
    bridge[tag].failed := failed;
    if failed then
      undefine bridge[tag].line;
    else
      bridge[tag].stale := false;
    end;
    assert credits < CREDIT_COUNT "credit beyond the bridge's request buffer";
    credits := credits + 1;
  end;
end;

rule "bridge grants a credit after reset"
  !core_reset & credits_owed > 0
==>
begin
  assert credits < CREDIT_COUNT "credit beyond the bridge's request buffer";
  credits := credits + 1;
  credits_owed := credits_owed - 1;
end;

ruleset tag: tag_t do
  rule "completion"
    !core_reset & bridge[tag].state = BRIDGE_READ
  ==>
  begin
    assert reads[tag].state != READ_FREE "completion for a tag that is not outstanding";
    if reads[tag].state = READ_LIVE & !bridge[tag].failed then
      slots[reads[tag].line].valid := true;
      slots[reads[tag].line].stream := reads[tag].stream;
      slots[reads[tag].line].generation := reads[tag].generation;
      slots[reads[tag].line].stale := bridge[tag].stale;
    end;
    free_read(tag);
    idle_bridge(tag);
  end;
end;

-- resets
rule "core reset asserted"
  !core_reset
==>
begin
  core_reset := true;
  for s: stream_t do
    undefine streams[s];
    streams[s].valid := false;
    streams[s].generation := 0;
  end;
  for t: tag_t do
    free_read(t);
    idle_bridge(t);
  end;
  for l: line_t do
    clear_slot(l);
  end;
  credits := 0;
  credits_owed := 0;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
  credits_owed := CREDIT_COUNT;
end;

-- the minimum length lets both halves of the snoop path clear before either leaves reset,
-- and the agent counts the writes whose snoops it drops as done
rule "snoop reset asserted"
  !PAIRED_SNOOPS & !snoop_reset & !snoop_core_reset
==>
begin
  snoop_reset := true;
  snoop_core_reset := true;
  clear_lines(snoop_queue);
  clear_lines(writes);
end;

rule "snoop side leaves reset"
  snoop_reset
==>
begin
  snoop_reset := false;
end;

-- the release bumps every stream as a snoop that matches them all
rule "core half of the snoop path leaves reset"
  snoop_core_reset
==>
begin
  snoop_core_reset := false;
  for s: stream_t do
    if streams[s].valid then
      bump(s);
    end;
  end;
  for l: line_t do
    mark_stale(l);
  end;
end;

invariant "head never passes next-issue"
  forall s: stream_t do
    streams[s].valid -> (streams[s].head <= streams[s].next
                         & streams[s].next - streams[s].head <= DEPTH * streams[s].stride)
  end;

invariant "no copy of a stream's current generation at or beyond its next-issue"
  forall l: line_t do
    (slots[l].valid & streams[slots[l].stream].valid & slots[l].generation = streams[slots[l].stream].generation)
      -> l < streams[slots[l].stream].next
  end;

invariant "no stale copy of a stream's current generation in its window"
  forall l: line_t do
    (slots[l].valid & in_window(slots[l].stream, l) & slots[l].generation = streams[slots[l].stream].generation)
      -> !slots[l].stale
  end;

invariant "at most one stream per source"
  forall a: stream_t do
    forall b: stream_t do
      (a != b & streams[a].valid & streams[b].valid) -> streams[a].source != streams[b].source
    end
  end;

invariant "each outstanding read owns its tag at the bridge"
  forall t: tag_t do
    (reads[t].state = READ_FREE) = (bridge[t].state = BRIDGE_IDLE)
  end;

invariant "credits are conserved"
  core_reset | credits + credits_owed + queued_count() = CREDIT_COUNT;

liveness "every tag and credit can return"
  !core_reset & credits = CREDIT_COUNT & forall t: tag_t do reads[t].state = READ_FREE end;

liveness "every write can complete"
  writes.count = 0;
