const
  STREAM_COUNT: 2;
  SOURCE_COUNT: 2;
  LINE_COUNT: 3;
  TAG_COUNT: 2;
  DEPTH: 1;
  FILL_PATIENCE: 1;
  POSITION_LAST: 4;
  GETS_IN_FLIGHT: 2;
  PAIRS: false;

type
  stream_t: scalarset(STREAM_COUNT);
  source_t: scalarset(SOURCE_COUNT);
  line_t: 0 .. LINE_COUNT - 1;
  position_t: 0 .. POSITION_LAST;
  stride_t: 1 .. 2;
  generation_t: 0 .. 1;
  tag_t: scalarset(TAG_COUNT);
  queue_index_t: 0 .. TAG_COUNT - 1;
  bank_t: 0 .. 1;
  queue_count_t: 0 .. TAG_COUNT;
  wait_t: 0 .. FILL_PATIENCE;

  stream_entry_t: record
    valid: boolean;
    source: source_t;
    head: position_t;
    next: position_t;
    stride: stride_t;
    generation: generation_t;
  end;

  read_phase_t: enum { READ_FREE, READ_HOST, READ_QUEUED };

  -- stale is a reference flag that the design never reads
  read_entry_t: record
    phase: read_phase_t;
    line: line_t;
    stream: stream_t;
    generation: generation_t;
    live: boolean;
    stale: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    stream: stream_t;
    generation: generation_t;
    stale: boolean;
  end;

  arrival_t: record
    valid: boolean;
    source: source_t;
    line: line_t;
  end;

  lookup_t: record
    valid: boolean;
    source: source_t;
    line: line_t;
    has_stream: boolean;
    stream: stream_t;
    stream_changed: boolean;
    alive: boolean;
    tag_stream: stream_t;
    tag_generation: generation_t;
    stale: boolean;
  end;

  fill_queue_t: record
    count: queue_count_t;
    tag: array [queue_index_t] of tag_t;
    waited: wait_t;
  end;

  snoop_stage_t: record
    valid: boolean;
    line: line_t;
  end;

  mask_stage_t: record
    valid: boolean;
    mask: array [stream_t] of boolean;
  end;

  choice_t: record
    issue: boolean;
    issue_stream: stream_t;
    issue_tag: tag_t;
    allocate: boolean;
    stride: stride_t;
    target: stream_t;
  end;

  edge_t: record
    bumped: array [stream_t] of boolean;
    cleared: array [line_t] of boolean;
    flush: boolean;
    allocated: boolean;
    allocated_stream: stream_t;
    allocated_source: source_t;
    snooped: boolean;
    snooped_line: line_t;
  end;

var
  streams: array [stream_t] of stream_entry_t;
  reads: array [tag_t] of read_entry_t;
  host_pending: array [tag_t] of boolean;
  slots: array [line_t] of slot_entry_t;
  fills: array [bank_t] of fill_queue_t;
  g0: arrival_t;
  g1: arrival_t;
  g2: lookup_t;
  g3: lookup_t;
  s0: snoop_stage_t;
  s1: mask_stage_t;
  held: boolean;

function bank_of(line: line_t): bank_t;
begin
  return line % 2;
end;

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

function fill_forced(): boolean;
begin
  if !g1.valid then
    return false;
  end;
  return fills[bank_of(g1.line)].count > 0 & fills[bank_of(g1.line)].waited = FILL_PATIENCE;
end;

function arrival_free(): boolean;
begin
  return !g0.valid & !s0.valid;
end;

function get_room(source: source_t): boolean;
var
  count: 0 .. 3;
  same: boolean;
begin
  count := 0;
  same := true;
  if g1.valid then
    count := count + 1;
    same := same & g1.source = source;
  end;
  if g2.valid then
    count := count + 1;
    same := same & g2.source = source;
  end;
  if g3.valid then
    count := count + 1;
    same := same & g3.source = source;
  end;
  if !PAIRS then
    return arrival_free() & count = 0;
  end;
  return arrival_free() & count < GETS_IN_FLIGHT & same;
end;

function tag_free(): boolean;
begin
  return exists t: tag_t do reads[t].phase = READ_FREE end;
end;

function can_issue(stream: stream_t): boolean;
begin
  if !streams[stream].valid then
    return false;
  end;
  if s1.valid then
    if s1.mask[stream] then
      return false;
    end;
  end;
  return streams[stream].next < LINE_COUNT
       & streams[stream].next - streams[stream].head < DEPTH * streams[stream].stride
       & tag_free();
end;

function snoop_relevant(line: line_t): boolean;
begin
  if slots[line].valid then
    return true;
  end;
  if exists s: stream_t do in_compare(s, line) end then
    return true;
  end;
  if exists t: tag_t do reads[t].phase != READ_FREE & reads[t].live & reads[t].line = line end then
    return true;
  end;
  if g1.valid then
    if g1.line = line then
      return true;
    end;
  end;
  if g2.valid then
    if g2.line = line then
      return true;
    end;
  end;
  if g3.valid then
    if g3.line = line then
      return true;
    end;
  end;
  return false;
end;

function g3_owned(): boolean;
begin
  if !g3.valid then
    return false;
  end;
  if !g3.has_stream then
    return false;
  end;
  if !streams[g3.stream].valid then
    return false;
  end;
  return streams[g3.stream].source = g3.source;
end;

function allocate_ok(stride: stride_t; target: stream_t): boolean;
begin
  if !g3.valid then
    return false;
  end;
  if g3_owned() then
    return PAIRS & target = g3.stream & (streams[target].stride != stride | streams[target].head = LINE_COUNT);
  end;
  if exists s: stream_t do !streams[s].valid end then
    return !streams[target].valid;
  end;
  return true;
end;

procedure clear_slot(line: line_t);
begin
  slots[line].valid := false;
  undefine slots[line].stream;
  undefine slots[line].generation;
  undefine slots[line].stale;
end;

procedure retire_read(tag: tag_t);
begin
  reads[tag].live := false;
  undefine reads[tag].line;
  undefine reads[tag].stream;
  undefine reads[tag].generation;
  undefine reads[tag].stale;
end;

procedure free_read(tag: tag_t);
begin
  undefine reads[tag];
  reads[tag].phase := READ_FREE;
end;

procedure settle(var lookup: lookup_t; edge: edge_t);
begin
  if lookup.valid then
    if lookup.alive then
      if edge.flush | edge.cleared[lookup.line] then
        lookup.alive := false;
      else
        if edge.bumped[lookup.tag_stream] then
          lookup.stale := true;
        end;
        if edge.snooped then
          if edge.snooped_line = lookup.line then
            lookup.stale := true;
          end;
        end;
      end;
    end;
    if lookup.has_stream then
      if edge.bumped[lookup.stream] then
        lookup.stream_changed := true;
      end;
    end;
    if edge.allocated then
      if edge.allocated_source = lookup.source then
        lookup.has_stream := true;
        lookup.stream := edge.allocated_stream;
        lookup.stream_changed := true;
      end;
    end;
    if !lookup.alive then
      undefine lookup.tag_stream;
      undefine lookup.tag_generation;
      undefine lookup.stale;
    end;
  end;
end;

procedure clock(choice: choice_t);
var
  edge: edge_t;
  hold: boolean;
  next_g2: lookup_t;
  next_g3: lookup_t;
  hit: boolean;
  advance: boolean;
  advance_stream: stream_t;
  new_head: position_t;
  jump: boolean;
  relocate: boolean;
  relocate_stream: stream_t;
  relocate_position: position_t;
  relocate_stride: stride_t;
  relocate_source: source_t;
  match: array [stream_t] of boolean;
  issue_tag: tag_t;
  issue_line: line_t;
  tag: tag_t;
  busy: boolean;
  entry: read_entry_t;
begin
  undefine edge;
  for s: stream_t do
    edge.bumped[s] := false;
  end;
  for l: line_t do
    edge.cleared[l] := false;
  end;
  edge.flush := false;
  edge.allocated := false;
  edge.snooped := s0.valid;
  if s0.valid then
    edge.snooped_line := s0.line;
  end;

  hold := fill_forced();
  assert !(hold & held) "get held at G1 in two consecutive cycles";

  -- g1: line-valid sampled, tag and data read, stream found by source
  undefine next_g2;
  next_g2.valid := false;
  if g1.valid & !hold then
    next_g2.valid := true;
    next_g2.source := g1.source;
    next_g2.line := g1.line;
    next_g2.has_stream := false;
    next_g2.stream_changed := false;
    for s: stream_t do
      if streams[s].valid then
        if streams[s].source = g1.source then
          next_g2.has_stream := true;
          next_g2.stream := s;
        end;
      end;
    end;
    next_g2.alive := slots[g1.line].valid;
    if next_g2.alive then
      next_g2.tag_stream := slots[g1.line].stream;
      next_g2.tag_generation := slots[g1.line].generation;
      next_g2.stale := slots[g1.line].stale;
    end;
  end;
  next_g3 := g2;

  -- g3: hit check, head advance or jump, detector
  advance := false;
  jump := false;
  relocate := false;
  if g3.valid then
    if g3.alive then
      hit := in_window(g3.tag_stream, g3.line) & streams[g3.tag_stream].generation = g3.tag_generation;
      if hit then
        assert !g3.stale "hit returns data fetched before the latest bump of its stream or before a snoop of its line";
      end;
    end;

    if g3.has_stream & !g3.stream_changed then
      assert streams[g3.stream].valid & streams[g3.stream].source = g3.source
        "get steers a stream that its source no longer owns";
      advance_stream := g3.stream;
      if streams[g3.stream].head <= g3.line & g3.line < streams[g3.stream].next then
        advance := true;
        new_head := streams[g3.stream].head
                  + streams[g3.stream].stride * ((g3.line - streams[g3.stream].head) / streams[g3.stream].stride + 1);
      elsif g3.line = streams[g3.stream].next then
        advance := true;
        new_head := streams[g3.stream].next;
      elsif g3.line > streams[g3.stream].next & (g3.line - streams[g3.stream].head) % streams[g3.stream].stride = 0 then
        advance := true;
        jump := true;
        new_head := g3.line + streams[g3.stream].stride;
      end;
    end;

    -- a new stream starts at line 0, so a stride-2 window covers the unissued line 1
    if choice.allocate then
      advance := false;
      jump := false;
      relocate := true;
      relocate_stream := choice.target;
      relocate_position := 0;
      relocate_stride := choice.stride;
      relocate_source := g3.source;
    end;
  end;

  -- s0: window compare from head up to and including next-issue
  for s: stream_t do
    match[s] := false;
    if s0.valid then
      match[s] := in_compare(s, s0.line);
    end;
  end;

  for s: stream_t do
    edge.bumped[s] := match[s];
  end;
  if relocate then
    if streams[relocate_stream].valid then
      edge.bumped[relocate_stream] := true;
    end;
  end;

  if choice.issue then
    issue_tag := choice.issue_tag;
    issue_line := streams[choice.issue_stream].next;
  end;

  -- fill write, lookup has priority unless the fill has waited
  for b: bank_t do
    if fills[b].count > 0 then
      busy := g1.valid & bank_of(g1.line) = b;
      if !busy | fills[b].waited = FILL_PATIENCE then
        tag := fills[b].tag[0];
        entry := reads[tag];
        if entry.live then
          slots[entry.line].valid := true;
          slots[entry.line].stream := entry.stream;
          slots[entry.line].generation := entry.generation;
          slots[entry.line].stale := entry.stale;
        end;
        free_read(tag);
        if fills[b].count = 2 then
          fills[b].tag[0] := fills[b].tag[1];
        end;
        fills[b].count := fills[b].count - 1;
        undefine fills[b].tag[fills[b].count];
        fills[b].waited := 0;
      else
        assert fills[b].waited < FILL_PATIENCE "fill waits past its patience";
        fills[b].waited := fills[b].waited + 1;
      end;
    end;
  end;

  -- the issue clear comes after the fill write so that it wins for the same slot
  if choice.issue then
    assert !host_pending[issue_tag] "tag owned by two reads";
    reads[issue_tag].phase := READ_HOST;
    reads[issue_tag].line := issue_line;
    reads[issue_tag].stream := choice.issue_stream;
    reads[issue_tag].generation := streams[choice.issue_stream].generation;
    reads[issue_tag].live := true;
    reads[issue_tag].stale := false;
    host_pending[issue_tag] := true;
    clear_slot(issue_line);
    edge.cleared[issue_line] := true;
    streams[choice.issue_stream].next := issue_line + streams[choice.issue_stream].stride;
  end;

  -- a jump keeps the generation, and its next-issue wins over an issue of the same edge
  if advance then
    if !edge.bumped[advance_stream] then
      streams[advance_stream].head := new_head;
      if jump then
        streams[advance_stream].next := new_head;
      end;
    end;
  end;

  -- bump: generation, empty window, retire reads and queued fills
  for s: stream_t do
    if edge.bumped[s] then
      if streams[s].generation = 1 then
        edge.flush := true;
      end;
      streams[s].generation := 1 - streams[s].generation;
      streams[s].next := streams[s].head;
      for t: tag_t do
        if reads[t].phase != READ_FREE then
          if reads[t].live then
            if reads[t].stream = s then
              retire_read(t);
            end;
          end;
        end;
      end;
      for l: line_t do
        if slots[l].valid then
          if slots[l].stream = s then
            slots[l].stale := true;
          end;
        end;
      end;
    end;
  end;

  if relocate then
    streams[relocate_stream].valid := true;
    streams[relocate_stream].source := relocate_source;
    streams[relocate_stream].head := relocate_position;
    streams[relocate_stream].next := relocate_position;
    streams[relocate_stream].stride := relocate_stride;
    edge.allocated := true;
    edge.allocated_stream := relocate_stream;
    edge.allocated_source := relocate_source;
  end;

  -- generation wrap clears every line-valid flop, after any fill of this edge
  if edge.flush then
    for l: line_t do
      clear_slot(l);
    end;
  end;

  if s0.valid then
    for t: tag_t do
      if reads[t].phase != READ_FREE then
        if reads[t].live then
          if reads[t].line = s0.line then
            reads[t].stale := true;
          end;
        end;
      end;
    end;
    if slots[s0.line].valid then
      slots[s0.line].stale := true;
    end;
  end;

  -- s1 holds the issue mask
  undefine s1;
  s1.valid := exists s: stream_t do match[s] end;
  if s1.valid then
    for s: stream_t do
      s1.mask[s] := match[s];
    end;
  end;
  undefine s0;
  s0.valid := false;

  -- a stream past the last line can no longer issue, match or advance
  for s: stream_t do
    if streams[s].valid then
      if streams[s].head >= LINE_COUNT then
        streams[s].head := LINE_COUNT;
        streams[s].next := LINE_COUNT;
        streams[s].stride := 1;
      end;
    end;
  end;

  settle(next_g3, edge);
  settle(next_g2, edge);
  g3 := next_g3;
  g2 := next_g2;
  if !hold then
    g1 := g0;
    undefine g0;
    g0.valid := false;
  end;
  held := hold;
end;

procedure begin_choice(var choice: choice_t);
begin
  undefine choice;
  choice.issue := false;
  choice.allocate := false;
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
    host_pending[t] := false;
  end;
  for l: line_t do
    clear_slot(l);
  end;
  for b: bank_t do
    undefine fills[b];
    fills[b].count := 0;
    fills[b].waited := 0;
  end;
  undefine g0;
  g0.valid := false;
  undefine g1;
  g1.valid := false;
  undefine g2;
  g2.valid := false;
  undefine g3;
  g3.valid := false;
  undefine s0;
  s0.valid := false;
  undefine s1;
  s1.valid := false;
  held := false;
end;

ruleset source: source_t; line: line_t do
  rule "get arrives"
    get_room(source)
  ==>
  begin
    g0.valid := true;
    g0.source := source;
    g0.line := line;
  end;
end;

-- a snoop of a line with no window, copy, read or lookup changes nothing, so none is generated
ruleset line: line_t do
  rule "snoop arrives"
    !PAIRS & arrival_free() & !s1.valid & snoop_relevant(line)
  ==>
  begin
    s0.valid := true;
    s0.line := line;
  end;
end;

ruleset tag: tag_t do
  rule "completion arrives"
    host_pending[tag]
  ==>
  begin
    host_pending[tag] := false;
    assert reads[tag].phase = READ_HOST "completion for a tag that is not outstanding";
    if reads[tag].live then
      reads[tag].phase := READ_QUEUED;
      fills[bank_of(reads[tag].line)].tag[fills[bank_of(reads[tag].line)].count] := tag;
      fills[bank_of(reads[tag].line)].count := fills[bank_of(reads[tag].line)].count + 1;
    else
      free_read(tag);
    end;
  end;
end;

rule "clock"
  true
==>
var choice: choice_t;
begin
  begin_choice(choice);
  clock(choice);
end;

ruleset stream: stream_t; tag: tag_t do
  rule "clock with issue"
    can_issue(stream) & reads[tag].phase = READ_FREE
  ==>
  var choice: choice_t;
  begin
    begin_choice(choice);
    choice.issue := true;
    choice.issue_stream := stream;
    choice.issue_tag := tag;
    clock(choice);
  end;
end;

ruleset stride: stride_t; target: stream_t do
  rule "clock with allocation"
    allocate_ok(stride, target)
  ==>
  var choice: choice_t;
  begin
    begin_choice(choice);
    choice.allocate := true;
    choice.stride := stride;
    choice.target := target;
    clock(choice);
  end;

  ruleset stream: stream_t; tag: tag_t do
    rule "clock with allocation and issue"
      allocate_ok(stride, target) & can_issue(stream) & reads[tag].phase = READ_FREE
    ==>
    var choice: choice_t;
    begin
      begin_choice(choice);
      choice.allocate := true;
      choice.stride := stride;
      choice.target := target;
      choice.issue := true;
      choice.issue_stream := stream;
      choice.issue_tag := tag;
      clock(choice);
    end;
  end;
end;

invariant "head never passes next-issue"
  forall s: stream_t do
    streams[s].valid -> (streams[s].head <= streams[s].next
                         & (streams[s].next - streams[s].head) % streams[s].stride = 0
                         & streams[s].next - streams[s].head <= DEPTH * streams[s].stride)
  end;

invariant "at most one stream per source"
  forall a: stream_t do
    forall b: stream_t do
      (a != b & streams[a].valid & streams[b].valid) -> streams[a].source != streams[b].source
    end
  end;

invariant "every queued fill holds its tag once"
  forall t: tag_t do
    (reads[t].phase = READ_QUEUED)
      = (exists b: bank_t do exists i: queue_index_t do i < fills[b].count & fills[b].tag[i] = t end end)
  end
  & forall b: bank_t do
      forall i: queue_index_t do
        (i < fills[b].count & reads[fills[b].tag[i]].live) -> bank_of(reads[fills[b].tag[i]].line) = b
      end
    end;

invariant "no copy or read of a stream's current generation at or beyond its next-issue"
  forall l: line_t do
    (slots[l].valid & streams[slots[l].stream].valid & slots[l].generation = streams[slots[l].stream].generation)
      -> l < streams[slots[l].stream].next
  end
  & forall t: tag_t do
      (reads[t].phase != READ_FREE & reads[t].live & streams[reads[t].stream].valid
       & reads[t].generation = streams[reads[t].stream].generation)
        -> reads[t].line < streams[reads[t].stream].next
    end;

invariant "no stale copy or read of a stream's current generation in its window"
  forall l: line_t do
    (slots[l].valid & in_window(slots[l].stream, l) & slots[l].generation = streams[slots[l].stream].generation)
      -> !slots[l].stale
  end
  & forall t: tag_t do
      (reads[t].phase != READ_FREE & reads[t].live & in_window(reads[t].stream, reads[t].line)
       & reads[t].generation = streams[reads[t].stream].generation)
        -> !reads[t].stale
    end;
