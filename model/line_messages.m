const
  PORTS: 2;
  QUERIES: 3;
  LINES: 2;
  LANES: 2;
  DISPATCH_DEPTH: 2;
  SPILL_ENTRIES: 1;
  PART_ENTRIES: 2;
  FEW_LINES: 4;
  B0_RULE: false;

type
  port_t: 0..PORTS-1;
  query_t: 0..QUERIES-1;
  line_t: scalarset(LINES);
  lane_t: 0..LANES-1;
  count_t: 0..LANES;
  free_count_t: 0..LINES;
  dispatch_count_t: 0..DISPATCH_DEPTH;
  part_index_t: 0..PART_ENTRIES-1;
  part_count_t: 0..PART_ENTRIES;
  entry_count_t: 0..SPILL_ENTRIES;
  lane_set_t: array[lane_t] of boolean;

  -- one lane a slice, so the slice number is the lane number
  slice_t: lane_t;

  source_phase_t: enum { SOURCE_IDLE, SOURCE_ACTIVE, SOURCE_SENT };
  source_t: record
    phase: source_phase_t;
    count: count_t;
    sent: lane_set_t;
    written: lane_set_t;
  end;

  return_t: record
    valid: boolean;
    query: query_t;
    lane: lane_t;
    count: count_t;
  end;

  query_entry_t: record
    open: boolean;
    line: line_t;
    received: count_t;
    undrained: part_count_t;
  end;

  line_state_t: enum { FREE, OPEN, COMPLETE, READING, EVICTING };
  line_entry_t: record
    state: line_state_t;
    query: query_t;
    count: count_t;
  end;

  write_t: record
    line: line_t;
    query: query_t;
  end;
  dispatch_t: record
    count: dispatch_count_t;
    item: array[0..DISPATCH_DEPTH-1] of write_t;
  end;

  record_t: record
    valid: boolean;
    query: query_t;
  end;

  line_message_t: record
    valid: boolean;
    line: line_t;
  end;

  query_message_t: record
    valid: boolean;
    query: query_t;
  end;

  victim_message_t: record
    valid: boolean;
    line: line_t;
    query: query_t;
  end;

  reader_state_t: enum { READER_IDLE, READER_STAGING, READER_STAGED };
  read_kind_t: enum { READ_WRITEBACK, READ_EVICTION };
  reader_t: record
    state: reader_state_t;
    kind: read_kind_t;
    line: line_t;
    query: query_t;
  end;

  compactor_state_t: enum { COMPACTOR_IDLE, COMPACTOR_SEARCH, COMPACTOR_PROPOSED, COMPACTOR_COMMITTED };

  part_t: record
    query: query_t;
    lanes: lane_set_t;
  end;

  item_kind_t: enum { ITEM_LINE, ITEM_DRAIN };
  writeback_t: record
    busy: boolean;
    kind: item_kind_t;
    beat: 0..1;
    query: query_t;
    lanes: lane_set_t;
  end;

var
  source: array[query_t] of source_t;
  port: array[port_t] of return_t;

  query: array[query_t] of query_entry_t;
  line: array[line_t] of line_entry_t;
  free_list: array[0..LINES-1] of line_t;
  free_count: free_count_t;

  dispatch: array[slice_t] of dispatch_t;
  memory: array[slice_t] of array[line_t] of record_t;
  read_command: array[slice_t] of line_message_t;
  staging: array[slice_t] of record_t;
  staged: array[slice_t] of boolean;

  complete: array[line_t] of boolean;
  reader: reader_t;
  free_message: line_message_t;

  compactor: compactor_state_t;
  victim: victim_message_t;
  eviction: victim_message_t;

  packer: part_t;
  packing: boolean;
  parts: array[part_index_t] of part_t;
  part_count: part_count_t;
  entries: array[slice_t] of entry_count_t;
  drained_message: query_message_t;

  writeback: writeback_t;
  credit: query_message_t;

-- functions

-- query q is slot q % 2 of warp q / 2
function has_other(q: query_t): boolean;
begin
  return (q / 2) * 2 + 1 < QUERIES;
end;

function other(q: query_t): query_t;
begin
  if q % 2 = 0 then
    return q + 1;
  endif;
  return q - 1;
end;

function needs_line(p: port_t): boolean;
begin
  return port[p].valid & !query[port[p].query].open;
end;

function grantable(p: port_t): boolean;
var q: query_t;
begin
  q := port[p].query;
  if free_count = 0 then
    return false;
  endif;
  if B0_RULE & has_other(q) & query[other(q)].open & free_count < FEW_LINES then
    return false;
  endif;
  return true;
end;

function refused(p: port_t): boolean;
begin
  return needs_line(p) & !grantable(p);
end;

function any_refused(): boolean;
begin
  return exists p: port_t do refused(p) endexists;
end;

function carried(q: query_t): boolean;
begin
  return exists p: port_t do port[p].valid & port[p].query = q endexists;
end;

function reading_or_complete(): boolean;
begin
  return exists l: line_t do
    line[l].state = COMPLETE | line[l].state = READING | line[l].state = EVICTING
  endexists;
end;

function spill_space(): boolean;
begin
  return part_count < PART_ENTRIES & forall x: slice_t do entries[x] < SPILL_ENTRIES endforall;
end;

function dispatch_holds(x: slice_t; l: line_t): boolean;
begin
  return exists i: 0..DISPATCH_DEPTH-1 do i < dispatch[x].count & dispatch[x].item[i].line = l endexists;
end;

function in_free_list(l: line_t): boolean;
begin
  return exists i: 0..LINES-1 do i < free_count & free_list[i] = l endexists;
end;

procedure clear_port(p: port_t);
begin
  port[p].valid := false;
  undefine port[p].query;
  undefine port[p].lane;
  undefine port[p].count;
end;

procedure clear_line(l: line_t);
begin
  line[l].state := FREE;
  undefine line[l].query;
  undefine line[l].count;
end;

procedure clear_record(var r: record_t);
begin
  r.valid := false;
  undefine r.query;
end;

procedure send_free(l: line_t);
begin
  if free_message.valid then
    error "free message channel full";
  endif;
  free_message.valid := true;
  free_message.line := l;
end;

startstate
begin
  for q: query_t do
    source[q].phase := SOURCE_IDLE;
    undefine source[q].count;
    undefine source[q].sent;
    undefine source[q].written;
    query[q].open := false;
    undefine query[q].line;
    query[q].received := 0;
    query[q].undrained := 0;
  endfor;
  for p: port_t do
    clear_port(p);
  endfor;

  free_count := 0;
  for l: line_t do
    clear_line(l);
    complete[l] := false;
    free_list[free_count] := l;
    free_count := free_count + 1;
  endfor;

  for x: slice_t do
    dispatch[x].count := 0;
    undefine dispatch[x].item;
    for l: line_t do
      clear_record(memory[x][l]);
    endfor;
    read_command[x].valid := false;
    undefine read_command[x].line;
    clear_record(staging[x]);
    staged[x] := false;
    entries[x] := 0;
  endfor;

  reader.state := READER_IDLE;
  undefine reader.kind;
  undefine reader.line;
  undefine reader.query;
  free_message.valid := false;
  undefine free_message.line;

  compactor := COMPACTOR_IDLE;
  victim.valid := false;
  undefine victim.line;
  undefine victim.query;
  eviction.valid := false;
  undefine eviction.line;
  undefine eviction.query;

  packing := false;
  undefine packer;
  undefine parts;
  part_count := 0;
  drained_message.valid := false;
  undefine drained_message.query;

  writeback.busy := false;
  undefine writeback.kind;
  undefine writeback.beat;
  undefine writeback.query;
  undefine writeback.lanes;
  credit.valid := false;
  undefine credit.query;
end;

-- traversal unit

ruleset q: query_t; c: 1..LANES do
  rule "source starts a query"
    source[q].phase = SOURCE_IDLE
  ==>
  begin
    source[q].phase := SOURCE_ACTIVE;
    source[q].count := c;
    for x: lane_t do
      source[q].sent[x] := false;
      source[q].written[x] := false;
    endfor;
  end;
end;

ruleset q: query_t; x: lane_t; p: port_t do
  rule "source presents a return"
    source[q].phase = SOURCE_ACTIVE & x < source[q].count & !source[q].sent[x] & !port[p].valid
  ==>
  begin
    port[p].valid := true;
    port[p].query := q;
    port[p].lane := x;
    port[p].count := source[q].count;
    source[q].sent[x] := true;
    if forall y: lane_t do y >= source[q].count | source[q].sent[y] endforall then
      source[q].phase := SOURCE_SENT;
    endif;
  end;
end;

ruleset q: query_t do
  rule "source takes a credit"
    credit.valid & credit.query = q
  ==>
  begin
    if source[q].phase != SOURCE_SENT then
      error "credit for a query that has lanes outstanding";
    endif;
    for x: lane_t do
      if (x < source[q].count) != source[q].written[x] then
        error "credit before every lane was written exactly once";
      endif;
    endfor;
    if query[q].undrained != 0 then
      error "credit while a spilled part is undrained";
    endif;
    source[q].phase := SOURCE_IDLE;
    undefine source[q].count;
    undefine source[q].sent;
    undefine source[q].written;
    credit.valid := false;
    undefine credit.query;
  end;
end;

-- allocator

ruleset p: port_t do
  rule "allocator counts a return"
    port[p].valid & (!needs_line(p) | grantable(p)) & dispatch[port[p].lane].count < DISPATCH_DEPTH
  ==>
  var q: query_t; x: lane_t; l: line_t;
  begin
    q := port[p].query;
    x := port[p].lane;

    if query[q].open then
      l := query[q].line;
      if line[l].state != OPEN | line[l].query != q then
        error "return for a line that is not open for its query";
      endif;
    else
      l := free_list[0];
      for i: 0..LINES-2 do
        if i + 1 < free_count then
          free_list[i] := free_list[i + 1];
        endif;
      endfor;
      free_count := free_count - 1;
      undefine free_list[free_count];
      if line[l].state != FREE then
        error "allocated a line that is not free";
      endif;
      line[l].state := OPEN;
      line[l].query := q;
      line[l].count := port[p].count;
      query[q].open := true;
      query[q].line := l;
    endif;

    if line[l].count != port[p].count then
      error "lane count differs within a query";
    endif;
    query[q].received := query[q].received + 1;

    dispatch[x].item[dispatch[x].count].line := l;
    dispatch[x].item[dispatch[x].count].query := q;
    dispatch[x].count := dispatch[x].count + 1;

    if query[q].received = line[l].count then
      line[l].state := COMPLETE;
      if complete[l] then
        error "line reported complete twice";
      endif;
      complete[l] := true;
      query[q].open := false;
      undefine query[q].line;
      query[q].received := 0;
    endif;

    clear_port(p);
  end;
end;

rule "allocator takes a freed line"
  free_message.valid
==>
var l: line_t;
begin
  l := free_message.line;
  if line[l].state != READING & line[l].state != EVICTING then
    error "free message for a line that is not being read";
  endif;
  if in_free_list(l) then
    error "free list would hold a line twice";
  endif;
  clear_line(l);
  free_list[free_count] := l;
  free_count := free_count + 1;
  free_message.valid := false;
  undefine free_message.line;
end;

rule "allocator takes a drained part"
  drained_message.valid
==>
var q: query_t;
begin
  q := drained_message.query;
  if query[q].undrained = 0 then
    error "drain message for a query with no spilled part";
  endif;
  query[q].undrained := query[q].undrained - 1;
  drained_message.valid := false;
  undefine drained_message.query;
end;

rule "allocator requests an eviction"
  compactor = COMPACTOR_IDLE & any_refused() & !reading_or_complete()
==>
begin
  compactor := COMPACTOR_SEARCH;
end;

-- victim search, in which any partial line may be the oldest

ruleset l: line_t do
  rule "compactor proposes a victim"
    compactor = COMPACTOR_SEARCH & line[l].state = OPEN
  ==>
  begin
    victim.valid := true;
    victim.line := l;
    victim.query := line[l].query;
    compactor := COMPACTOR_PROPOSED;
  end;
end;

rule "compactor finds no partial line"
  compactor = COMPACTOR_SEARCH & forall l: line_t do line[l].state != OPEN endforall
==>
begin
  compactor := COMPACTOR_IDLE;
end;

function victim_valid(): boolean;
var l: line_t; q: query_t;
begin
  l := victim.line;
  q := victim.query;
  return line[l].state = OPEN & line[l].query = q
       & query[q].open & query[q].line = l;
end;

procedure clear_victim();
begin
  victim.valid := false;
  undefine victim.line;
  undefine victim.query;
end;

rule "allocator commits the eviction"
  compactor = COMPACTOR_PROPOSED & victim_valid() & !carried(victim.query)
  & spill_space() & any_refused()
==>
var l: line_t; q: query_t;
begin
  l := victim.line;
  q := victim.query;
  line[l].state := EVICTING;
  query[q].open := false;
  undefine query[q].line;
  query[q].undrained := query[q].undrained + 1;
  if eviction.valid then
    error "eviction channel full";
  endif;
  eviction.valid := true;
  eviction.line := l;
  eviction.query := q;
  clear_victim();
  compactor := COMPACTOR_COMMITTED;
end;

rule "allocator rejects a stale victim"
  compactor = COMPACTOR_PROPOSED & !victim_valid()
==>
begin
  clear_victim();
  compactor := COMPACTOR_IDLE;
end;

rule "allocator drops an unneeded victim"
  compactor = COMPACTOR_PROPOSED & victim_valid() & !any_refused()
==>
begin
  clear_victim();
  compactor := COMPACTOR_IDLE;
end;

-- slices

ruleset x: slice_t do
  rule "slice writes a return"
    dispatch[x].count > 0
  ==>
  var l: line_t; q: query_t;
  begin
    l := dispatch[x].item[0].line;
    q := dispatch[x].item[0].query;
    for i: 0..DISPATCH_DEPTH-2 do
      if i + 1 < dispatch[x].count then
        dispatch[x].item[i] := dispatch[x].item[i + 1];
      endif;
    endfor;
    dispatch[x].count := dispatch[x].count - 1;
    undefine dispatch[x].item[dispatch[x].count];

    if line[l].state = FREE | line[l].query != q then
      error "write to a line that its query no longer owns";
    endif;
    if memory[x][l].valid then
      error "lane written twice into one line";
    endif;
    memory[x][l].valid := true;
    memory[x][l].query := q;
  end;

  rule "slice stages a line"
    read_command[x].valid & !dispatch_holds(x, read_command[x].line)
  ==>
  var l: line_t;
  begin
    l := read_command[x].line;
    if staging[x].valid | staged[x] then
      error "read command while staging is busy";
    endif;
    staging[x] := memory[x][l];
    clear_record(memory[x][l]);
    staged[x] := true;
    read_command[x].valid := false;
    undefine read_command[x].line;
  end;
end;

-- scheduler

procedure send_read(l: line_t);
begin
  for x: slice_t do
    if read_command[x].valid then
      error "read command channel full";
    endif;
    read_command[x].valid := true;
    read_command[x].line := l;
  endfor;
end;

rule "scheduler reads a victim"
  reader.state = READER_IDLE & eviction.valid
==>
begin
  if line[eviction.line].state != EVICTING then
    error "eviction of a line that is not evicting";
  endif;
  send_read(eviction.line);
  reader.state := READER_STAGING;
  reader.kind := READ_EVICTION;
  reader.line := eviction.line;
  reader.query := eviction.query;
  eviction.valid := false;
  undefine eviction.line;
  undefine eviction.query;
end;

ruleset l: line_t do
  rule "scheduler reads a complete line"
    reader.state = READER_IDLE & !eviction.valid & complete[l]
    & (line[l].state != COMPLETE | query[line[l].query].undrained = 0)
  ==>
  begin
    if line[l].state != COMPLETE then
      error "complete message for a line that is not complete";
    endif;
    complete[l] := false;
    line[l].state := READING;
    send_read(l);
    reader.state := READER_STAGING;
    reader.kind := READ_WRITEBACK;
    reader.line := l;
    reader.query := line[l].query;
  end;
end;

rule "scheduler sees the line staged"
  reader.state = READER_STAGING & !free_message.valid
  & forall x: slice_t do staged[x] endforall
==>
begin
  for x: slice_t do
    staged[x] := false;
  endfor;
  send_free(reader.line);
  reader.state := READER_STAGED;
  undefine reader.line;
end;

rule "scheduler hands the victim to the packer"
  reader.state = READER_STAGED & reader.kind = READ_EVICTION & !packing
==>
begin
  packing := true;
  packer.query := reader.query;
  for x: slice_t do
    packer.lanes[x] := staging[x].valid;
    if staging[x].valid & staging[x].query != reader.query then
      error "staged record of another query";
    endif;
    clear_record(staging[x]);
  endfor;
  reader.state := READER_IDLE;
  undefine reader.kind;
  undefine reader.query;
end;

rule "packer writes the victim into the spill"
  packing
==>
begin
  if part_count = PART_ENTRIES then
    error "part list overflow";
  endif;
  parts[part_count] := packer;
  for x: slice_t do
    if packer.lanes[x] then
      if entries[x] = SPILL_ENTRIES then
        error "spill memory overflow";
      endif;
      entries[x] := entries[x] + 1;
    endif;
  endfor;
  part_count := part_count + 1;
  packing := false;
  undefine packer;
  compactor := COMPACTOR_IDLE;
end;

-- writeback: spilled parts go ahead of lines

rule "writeback takes a spilled part"
  !writeback.busy & part_count > 0
==>
begin
  writeback.busy := true;
  writeback.kind := ITEM_DRAIN;
  writeback.beat := 0;
  writeback.query := parts[0].query;
  writeback.lanes := parts[0].lanes;
end;

rule "writeback takes a staged line"
  !writeback.busy & part_count = 0 & reader.state = READER_STAGED & reader.kind = READ_WRITEBACK
==>
begin
  writeback.busy := true;
  writeback.kind := ITEM_LINE;
  writeback.beat := 0;
  writeback.query := reader.query;
  for x: slice_t do
    writeback.lanes[x] := staging[x].valid;
    if staging[x].valid & (staging[x].query != reader.query) then
      error "staged record of another query";
    endif;
    clear_record(staging[x]);
  endfor;
  reader.state := READER_IDLE;
  undefine reader.kind;
  undefine reader.query;
end;

rule "register file accepts a beat"
  writeback.busy & !credit.valid & !drained_message.valid
==>
var q: query_t;
begin
  q := writeback.query;
  if writeback.kind = ITEM_LINE & query[q].undrained != 0 then
    error "final line written before a spilled part of its query";
  endif;
  for x: lane_t do
    if x % 2 = writeback.beat & writeback.lanes[x] then
      if source[q].phase = SOURCE_IDLE then
        error "lane written for a query that is not live";
      endif;
      if source[q].written[x] then
        error "lane written twice to the register file";
      endif;
      source[q].written[x] := true;
    endif;
  endfor;

  if writeback.beat = 0 then
    writeback.beat := 1;
  else
    if writeback.kind = ITEM_LINE then
      credit.valid := true;
      credit.query := q;
    else
      for x: slice_t do
        if parts[0].lanes[x] then
          entries[x] := entries[x] - 1;
        endif;
      endfor;
      for i: 0..PART_ENTRIES-2 do
        if i + 1 < part_count then
          parts[i] := parts[i + 1];
        endif;
      endfor;
      part_count := part_count - 1;
      undefine parts[part_count];
      drained_message.valid := true;
      drained_message.query := q;
    endif;
    writeback.busy := false;
    undefine writeback.kind;
    undefine writeback.beat;
    undefine writeback.query;
    undefine writeback.lanes;
  endif;
end;

-- ownership

invariant "an open query owns an open line"
  forall q: query_t do
    query[q].open -> (line[query[q].line].state = OPEN & line[query[q].line].query = q)
  endforall;

invariant "an open line belongs to an open query"
  forall l: line_t do
    line[l].state = OPEN ->
      (query[line[l].query].open & query[line[l].query].line = l)
  endforall;

invariant "free list holds each line at most once"
  forall i: 0..LINES-1 do forall j: 0..LINES-1 do
    (i < j & j < free_count) -> free_list[i] != free_list[j]
  endforall endforall;

invariant "free list holds exactly the free lines"
  forall l: line_t do
    (line[l].state = FREE) = in_free_list(l)
  endforall;

invariant "B0 opens no second line while fewer than four lines are left"
  (B0_RULE & LINES <= FEW_LINES) ->
    forall q: query_t do
      (has_other(q) & query[q].open) -> !query[other(q)].open
    endforall;

-- progress

liveness "every query can finish"
  forall q: query_t do source[q].phase = SOURCE_IDLE endforall;

-- reached cases

cover "an eviction is committed" compactor = COMPACTOR_COMMITTED;
cover "a spilled part waits while its query completes"
  exists l: line_t do
    complete[l] & line[l].state = COMPLETE & query[line[l].query].undrained > 0
  endexists;
cover "an eviction waits for spill space"
  compactor = COMPACTOR_PROPOSED & victim_valid() & !spill_space();
cover "a second line refused with lines free (B0)"
  !B0_RULE | exists p: port_t do refused(p) & free_count > 0 endexists;
