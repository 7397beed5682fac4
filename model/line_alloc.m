const
  PORTS: 2;
  QUERIES: 3;
  LINES: 2;
  LANES: 2;
  FEW_LINES: 4;
  B0_RULE: false;
  SEARCH_CYCLES: 2;
  STARVE_CYCLES: 1;
  PACK_CYCLES: 2;
  SPILL_ENTRIES: 2;
  PART_ENTRIES: 2;
  HOLD_PATTERNS: 4;

type
  port_t: 0..PORTS-1;
  query_t: 0..QUERIES-1;
  line_t: scalarset(LINES);
  lane_t: 0..LANES-1;
  count_t: 0..LANES;
  free_count_t: 0..LINES;
  rank_t: 0..LINES-1;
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
    age: rank_t;
    data: lane_set_t;
    writing: boolean;
  end;

  search_state_t: enum { SEARCH_IDLE, SEARCH_BUSY };
  search_t: record
    state: search_state_t;
    timer: 0..SEARCH_CYCLES;
    line: line_t;
    query: query_t;
    counted: boolean;
  end;

  eviction_t: record
    valid: boolean;
    line: line_t;
    query: query_t;
  end;

  reader_state_t: enum { READER_IDLE, READER_WAIT, READER_HOLD, READER_BEATS, READER_PACK };
  read_kind_t: enum { READ_WRITEBACK, READ_EVICTION };
  reader_t: record
    state: reader_state_t;
    kind: read_kind_t;
    line: line_t;
    query: query_t;
    lanes: lane_set_t;
  end;

  part_t: record
    query: query_t;
    lanes: lane_set_t;
    ready: boolean;
  end;

  item_kind_t: enum { ITEM_LINE, ITEM_DRAIN };
  writeback_t: record
    busy: boolean;
    kind: item_kind_t;
    beat: 0..1;
    query: query_t;
    lanes: lane_set_t;
  end;

  credit_t: record
    valid: boolean;
    query: query_t;
  end;

var
  source: array[query_t] of source_t;
  port: array[port_t] of return_t;
  waiting: array[port_t] of 0..STARVE_CYCLES;
  turn: port_t;

  query: array[query_t] of query_entry_t;
  line: array[line_t] of line_entry_t;
  free_list: array[0..LINES-1] of line_t;
  free_count: free_count_t;

  search: search_t;
  eviction: eviction_t;
  reader: reader_t;
  packing: 0..PACK_CYCLES;
  parts: array[part_index_t] of part_t;
  part_count: part_count_t;
  entries: array[slice_t] of entry_count_t;
  writeback: writeback_t;
  credit: credit_t;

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

function held(hold: 0..HOLD_PATTERNS-1; p: port_t): boolean;
var h: 0..HOLD_PATTERNS-1;
begin
  h := hold;
  for i: 1..PORTS do
    if i <= p then
      h := h / 2;
    endif;
  endfor;
  return h % 2 = 1;
end;

function in_free_list(l: line_t): boolean;
begin
  return exists i: 0..LINES-1 do i < free_count & free_list[i] = l endexists;
end;


function spill_space(): boolean;
begin
  return part_count < PART_ENTRIES & forall x: slice_t do entries[x] < SPILL_ENTRIES endforall;
end;

function eviction_in_flight(): boolean;
begin
  return eviction.valid | (reader.state != READER_IDLE & reader.kind = READ_EVICTION) | packing > 0;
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
  undefine line[l].age;
  undefine line[l].data;
  undefine line[l].writing;
end;

-- ages are kept as ranks 0 .. used-1 over the lines in use, newest highest
procedure touch(l: line_t; fresh: boolean);
var top: rank_t;
begin
  if search.state = SEARCH_BUSY then
    if search.line = l then
      search.counted := true;
    endif;
  endif;
  top := 0;
  for k: line_t do
    if k != l & line[k].state != FREE then
      if !fresh & line[k].age > line[l].age then
        line[k].age := line[k].age - 1;
      endif;
      top := top + 1;
    endif;
  endfor;
  line[l].age := top;
end;

procedure free_line(l: line_t);
begin
  if line[l].state != READING & line[l].state != EVICTING then
    error "staged a line that is not being read";
  endif;
  if in_free_list(l) then
    error "free list would hold a line twice";
  endif;
  for k: line_t do
    if k != l & line[k].state != FREE & line[k].age > line[l].age then
      line[k].age := line[k].age - 1;
    endif;
  endfor;
  clear_line(l);
  free_list[free_count] := l;
  free_count := free_count + 1;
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
    waiting[p] := 0;
  endfor;
  turn := 0;

  free_count := 0;
  for l: line_t do
    clear_line(l);
    free_list[free_count] := l;
    free_count := free_count + 1;
  endfor;

  search.state := SEARCH_IDLE;
  undefine search.timer;
  undefine search.line;
  undefine search.query;
  undefine search.counted;
  eviction.valid := false;
  undefine eviction.line;
  undefine eviction.query;
  reader.state := READER_IDLE;
  undefine reader.kind;
  undefine reader.line;
  undefine reader.query;
  undefine reader.lanes;
  packing := 0;
  undefine parts;
  part_count := 0;
  for x: slice_t do
    entries[x] := 0;
  endfor;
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

-- one clock cycle

procedure write_beat(ready: boolean);
var q: query_t;
begin
  if !writeback.busy | !ready then
    return;
  endif;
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
    return;
  endif;

  if writeback.kind = ITEM_LINE then
    credit.valid := true;
    credit.query := q;
    reader.state := READER_IDLE;
    undefine reader.kind;
    undefine reader.query;
    undefine reader.lanes;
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
    query[q].undrained := query[q].undrained - 1;
  endif;
  writeback.busy := false;
  undefine writeback.kind;
  undefine writeback.beat;
  undefine writeback.query;
  undefine writeback.lanes;
end;

procedure load_writeback();
begin
  if writeback.busy then
    return;
  endif;
  if part_count > 0 & parts[0].ready then
    writeback.busy := true;
    writeback.kind := ITEM_DRAIN;
    writeback.beat := 0;
    writeback.query := parts[0].query;
    writeback.lanes := parts[0].lanes;
  elsif reader.state = READER_HOLD & reader.kind = READ_WRITEBACK then
    writeback.busy := true;
    writeback.kind := ITEM_LINE;
    writeback.beat := 0;
    writeback.query := reader.query;
    writeback.lanes := reader.lanes;
    undefine reader.lanes;
    reader.state := READER_BEATS;
  endif;
end;

procedure deliver_credit();
var q: query_t;
begin
  if !credit.valid then
    return;
  endif;
  q := credit.query;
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

ruleset hold: 0..HOLD_PATTERNS-1; ready: boolean do
  rule "clock"
    true
  ==>
  var
    before: array[query_t] of query_entry_t;
    stage: array[port_t] of return_t;
    state_before: array[line_t] of line_state_t;
    free_before: free_count_t;
    first_free: array[0..LINES-1] of line_t;
    granted: array[port_t] of boolean;
    waited: array[port_t] of boolean;
    taken: array[port_t] of boolean;
    target: array[port_t] of line_t;
    grants: free_count_t;
    chosen: port_t;
    starving: boolean;
    granted_chosen: boolean;
    request: boolean;
    second: boolean;
    few: boolean;
    allowed: boolean;
    merged: boolean;
    blocked: boolean;
    q: query_t;
    l: line_t;
    x: lane_t;
    oldest: line_t;
    found: boolean;
    ready_for_commit: boolean;
  begin
    before := query;
    stage := port;
    for k: line_t do
      state_before[k] := line[k].state;
    endfor;
    free_before := free_count;
    first_free := free_list;
    request := false;
    granted_chosen := false;

    -- credit register and writeback bus
    deliver_credit();
    write_beat(ready);

    -- packer writes the records of the victim one a cycle
    if packing > 0 then
      packing := packing - 1;
      if packing = 0 then
        for i: part_index_t do
          if i < part_count & !parts[i].ready then
            parts[i].ready := true;
          endif;
        endfor;
      endif;
    endif;

    -- read staging: a slice stages only a line with no write in flight
    if reader.state = READER_WAIT then
      l := reader.line;
      if !line[l].writing then
        reader.lanes := line[l].data;
        free_line(l);
        undefine reader.line;
        if reader.kind = READ_WRITEBACK then
          reader.state := READER_HOLD;
        else
          reader.state := READER_PACK;
        endif;
      endif;
    elsif reader.state = READER_PACK then
      -- the second beat command frees the staging while the packer goes on
      packing := PACK_CYCLES;
      reader.state := READER_IDLE;
      undefine reader.kind;
      undefine reader.query;
      undefine reader.lanes;
    endif;
    if reader.state = READER_IDLE then
      if eviction.valid then
        if line[eviction.line].state != EVICTING then
          error "eviction read of a line that is not evicting";
        endif;
        reader.state := READER_WAIT;
        reader.kind := READ_EVICTION;
        reader.line := eviction.line;
        reader.query := eviction.query;
        eviction.valid := false;
        undefine eviction.line;
        undefine eviction.query;
      else
        found := false;
        for k: line_t do
          if line[k].state = COMPLETE & before[line[k].query].undrained = 0 then
            if !found | line[k].age < line[oldest].age then
              oldest := k;
              found := true;
            endif;
          endif;
        endfor;
        if found then
          line[oldest].state := READING;
          reader.state := READER_WAIT;
          reader.kind := READ_WRITEBACK;
          reader.line := oldest;
          reader.query := line[oldest].query;
        endif;
      endif;
    endif;
    load_writeback();

    -- slice writes land unless a bank conflict holds a port
    if hold = 0 then
      for k: line_t do
        if line[k].state != FREE then
          line[k].writing := false;
        endif;
      endfor;
    endif;

    -- starvation guard: one starving port, in rotation, may open lines
    starving := false;
    for i: 0..PORTS-1 do
      if !starving & waiting[(turn + i) % PORTS] = STARVE_CYCLES then
        chosen := (turn + i) % PORTS;
        starving := true;
      endif;
    endfor;

    -- allocation stage
    grants := 0;
    for p: port_t do
      granted[p] := false;
      waited[p] := false;
      taken[p] := false;
      undefine target[p];
      if port[p].valid & !held(hold, p) then
        q := port[p].query;
        x := port[p].lane;
        merged := false;
        blocked := false;
        for r: port_t do
          if r < p & stage[r].valid & !held(hold, r) & stage[r].query = q & !before[q].open then
            if granted[r] then
              merged := true;
              l := target[r];
            elsif waited[r] then
              blocked := true;
            endif;
          endif;
        endfor;

        if before[q].open then
          l := before[q].line;
          taken[p] := true;
        elsif merged then
          taken[p] := true;
        elsif blocked then
          waited[p] := true;
        else
          second := has_other(q) & before[other(q)].open;
          for r: port_t do
            if r < p & granted[r] & has_other(q) & stage[r].query = other(q) then
              second := true;
            endif;
          endfor;
          few := free_before - grants < FEW_LINES;
          allowed := free_before - grants > 0;
          if starving & stage[chosen].query != q then
            allowed := false;
          endif;
          if B0_RULE & second & few then
            allowed := false;
          endif;
          if allowed then
            l := first_free[grants];
            grants := grants + 1;
            if line[l].state != FREE then
              error "allocated a line that is not free";
            endif;
            line[l].state := OPEN;
            line[l].query := q;
            line[l].count := port[p].count;
            for k: lane_t do
              line[l].data[k] := false;
            endfor;
            line[l].writing := false;
            touch(l, true);
            query[q].open := true;
            query[q].line := l;
            granted[p] := true;
            target[p] := l;
            taken[p] := true;
            if starving & p = chosen then
              granted_chosen := true;
            endif;
          else
            waited[p] := true;
          endif;
        endif;

        if taken[p] then
          if line[l].state != OPEN | line[l].query != q then
            error "return counted into a line that its query does not own";
          endif;
          if line[l].count != port[p].count then
            error "lane count differs within a query";
          endif;
          if line[l].data[x] then
            error "lane written twice into one line";
          endif;
          line[l].data[x] := true;
          line[l].writing := true;
          touch(l, false);
          query[q].received := query[q].received + 1;
          if query[q].received = line[l].count then
            line[l].state := COMPLETE;
            query[q].open := false;
            undefine query[q].line;
            query[q].received := 0;
          endif;
          clear_port(p);
        endif;
      endif;
    endfor;

    if starving then
      if waited[chosen] & !held(hold, chosen) then
        for p: port_t do
          if granted[p] & stage[p].query != stage[chosen].query then
            error "a line opened for another query while a starving port waits";
          endif;
        endfor;
      endif;
    endif;

    -- the free list pops this cycle's grants from its head
    if grants > 0 then
      for i: 0..LINES-1 do
        if i + grants < free_count then
          free_list[i] := free_list[i + grants];
        else
          undefine free_list[i];
        endif;
      endfor;
      free_count := free_count - grants;
    endif;

    -- eviction request is taken from the grants
    for p: port_t do
      if waited[p] then
        request := true;
      endif;
    endfor;
    if exists k: line_t do
         state_before[k] = COMPLETE | state_before[k] = READING | state_before[k] = EVICTING
       endexists then
      request := false;
    endif;

    -- victim search and commit
    if search.state = SEARCH_BUSY & search.timer > 0 then
      search.timer := search.timer - 1;
    elsif search.state = SEARCH_BUSY then
      l := search.line;
      q := search.query;
      ready_for_commit := state_before[l] = OPEN & line[l].query = q
                          & before[q].open & before[q].line = l & !search.counted;
      if !ready_for_commit then
        search.state := SEARCH_IDLE;
      elsif !(exists p: port_t do waited[p] endexists) then
        search.state := SEARCH_IDLE;
      elsif !(exists p: port_t do stage[p].valid & stage[p].query = q endexists)
            & spill_space() & !eviction_in_flight() then
        line[l].state := EVICTING;
        query[q].open := false;
        undefine query[q].line;
        query[q].received := before[q].received;
        query[q].undrained := before[q].undrained + 1;
        eviction.valid := true;
        eviction.line := l;
        eviction.query := q;
        if part_count = PART_ENTRIES then
          error "part list overflow";
        endif;
        parts[part_count].query := q;
        parts[part_count].lanes := line[l].data;
        parts[part_count].ready := false;
        part_count := part_count + 1;
        for k: slice_t do
          if line[l].data[k] then
            if entries[k] = SPILL_ENTRIES then
              error "spill memory overflow";
            endif;
            entries[k] := entries[k] + 1;
          endif;
        endfor;
        search.state := SEARCH_IDLE;
      endif;
      if search.state = SEARCH_IDLE then
        undefine search.timer;
        undefine search.line;
        undefine search.query;
        undefine search.counted;
      endif;
    elsif request & !eviction_in_flight() then
      found := false;
      for k: line_t do
        if state_before[k] = OPEN then
          if !found | line[k].age < line[oldest].age then
            oldest := k;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        search.state := SEARCH_BUSY;
        search.timer := SEARCH_CYCLES - 1;
        search.line := oldest;
        search.query := line[oldest].query;
        search.counted := false;
      endif;
    endif;

    -- waiting time of each port
    for p: port_t do
      if waited[p] then
        if waiting[p] < STARVE_CYCLES then
          waiting[p] := waiting[p] + 1;
        endif;
      elsif taken[p] then
        waiting[p] := 0;
      endif;
    endfor;
    if granted_chosen then
      turn := (chosen + 1) % PORTS;
    endif;
  end;
end;

-- ownership

invariant "an open query owns an open line"
  forall q: query_t do
    query[q].open -> (line[query[q].line].state = OPEN & line[query[q].line].query = q)
  endforall;

invariant "an open line belongs to an open query"
  forall l: line_t do
    line[l].state = OPEN -> (query[line[l].query].open & query[line[l].query].line = l)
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

cover "an eviction is committed" eviction.valid;
cover "a searched victim takes a return before the commit"
  search.state = SEARCH_BUSY ? search.counted : false;
cover "a spilled part waits while its query completes"
  exists l: line_t do line[l].state = COMPLETE & query[line[l].query].undrained > 0 endexists;
cover "two slots of one warp ask for lines in one cycle"
  forall p: port_t do port[p].valid & !query[port[p].query].open endforall
  & has_other(port[0].query) & port[1].query = other(port[0].query);
cover "three free lines and every port waits for a second line"
  LINES < FEW_LINES | free_count = FEW_LINES - 1 & forall p: port_t do
    port[p].valid & !query[port[p].query].open & has_other(port[p].query)
    & query[other(port[p].query)].open
  endforall;
cover "a port starves" exists p: port_t do waiting[p] = STARVE_CYCLES endexists;
