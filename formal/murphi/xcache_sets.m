const
  SETS: 2;
  WAYS: 2;
  PAGES: 4;
  PKTS: 3;
  CMD_DEPTH: 8;
  RSP_DEPTH: 6;
  RESWEEP_DEPTH: 3;
  SCAN_LIMIT: 4;
  FAULT_PAGE: 2;

  -- cuts: double errors, packets that pass their wait limit, a packet that
  -- never comes (PKTS for none), and a node engine that may leave a command
  -- waiting
  ERRORS: 1;
  LATES: 1;
  SKIP: 0;
  ENGINE_WAITS: false;

  -- packet 0 may come again as a new packet on page 2 once it has left,
  -- because a freed packet number is reused
  REUSE: false;

  -- stalls and bypasses of the set pipeline, as built
  STALL: true;
  TWO_BEHIND: true;
  FORWARD: true;
  WINDOW_FIRST: true;
  FILL_WAITS_FOR_SWEEP: true;
  FILL_WAITS_FOR_SCAN: true;
  RESCAN: true;
  HOLD_LOST_SETS: true;
  ORPHAN_PASS: true;

type
  set_t: 0..SETS-1;
  way_index_t: 0..WAYS-1;
  page_t: 0..PAGES-1;
  pkt_t: 0..PKTS-1;
  half_t: 0..1;
  node_t: 0..2*PKTS;
  count_t: 0..SCAN_LIMIT;
  fill_count_t: 0..SETS*WAYS;

  way_state_t: enum { INVALID, PENDING, VALID, UNUSED };
  op_t: enum { LOOKUP, PREFETCH, FILL, BYPASS, SWEEP, UNLINK, ORPHANS };
  page_kind_t: enum { HIT, WAIT, MISS_BYPASS };
  cmd_kind_t: enum { PLACE, PARK, WALK, BYPASS_RESULT, SCAN, EXPIRED, DROP_ORPHANS };
  link_kind_t: enum { NEXT, RESULT };
  outcome_t: enum { NONE, PLACED, FAULTED, WAIT_LOSS };

  -- a pending way holds its list, a valid or unused one its translation,
  -- which is the number of the page it was requested for
  way_t: record
    state: way_state_t;
    tag: page_t;
    epoch: boolean;
    prefetch: boolean;
    head: node_t;
    tail: node_t;
    value: page_t;
  end;

  word_t: array [way_index_t] of way_t;

  stage_t: record
    on: boolean;
    op: op_t;
    set: set_t;
    pkt: pkt_t;
    second: boolean;
    page: page_t;
    last: boolean;
    forward: boolean;
    word: word_t;
    way: way_index_t;
    value: page_t;
  end;

  compare_t: record
    ways: word_t;
    double: boolean;
    held: boolean;
    hit: boolean;
    hit_index: way_index_t;
    victim: boolean;
    victim_index: way_index_t;
    expiring: boolean;
    expiring_index: way_index_t;
  end;

  page_result_t: record
    kind: page_kind_t;
    value: page_t;
    append: boolean;
    tail: node_t;
  end;

  cmd_t: record
    kind: cmd_kind_t;
    pkt: pkt_t;
    need: array [half_t] of boolean;
    bypass: array [half_t] of boolean;
    append: array [half_t] of boolean;
    value: array [half_t] of page_t;
    fault: boolean;
    epoch: boolean;
    all: boolean;
    set: set_t;
    way: way_index_t;
    node_a: node_t;
    node_b: node_t;
    count: count_t;
  end;

  unlink_t: record
    set: set_t;
    way: way_index_t;
    first: node_t;
    last: node_t;
    count: count_t;
    all: boolean;
    next: node_t;
  end;

  response_t: record
    fill: boolean;
    set: set_t;
    way: way_index_t;
    pkt: pkt_t;
    second: boolean;
    value: page_t;
  end;

  record_t: record
    need: array [half_t] of boolean;
    bypass: array [half_t] of boolean;
    epoch: boolean;
    expired: boolean;
    fault: boolean;
  end;

  link_t: record
    kind: link_kind_t;
    next: node_t;
    value: page_t;
  end;

var
  -- outside
  arrived: array [pkt_t] of boolean;
  late: array [pkt_t] of boolean;
  outcome: array [pkt_t] of outcome_t;
  prefetch_arrived: boolean;
  reused: boolean;
  errors_left: 0..ERRORS;
  fill_request: array [set_t] of array [way_index_t] of 0..PAGES;
  bypass_request: array [pkt_t] of array [half_t] of 0..PAGES;

  -- job and prefetch registers
  job_valid: boolean;
  job: pkt_t;
  job_second: boolean;
  pf_valid: boolean;

  -- set memory and pipeline
  memory: array [set_t] of word_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  sc: stage_t;
  compare: compare_t;
  w_on: boolean;
  w_valid: boolean;
  w_set: set_t;
  w_word: word_t;
  first_page: page_result_t;
  victim_start: way_index_t;

  -- sweep
  sweep_set: set_t;
  resweep: array [0..RESWEEP_DEPTH-1] of set_t;
  resweep_count: 0..RESWEEP_DEPTH;
  busy: boolean;
  busy_set: set_t;
  busy_way: way_index_t;
  held_unlink: unlink_t;

  -- error epochs
  epoch: boolean;
  round_open: boolean;
  round_all: boolean;
  round_set: set_t;
  fills_open: fill_count_t;
  old_fills: fill_count_t;
  orphans_in_flight: boolean;

  -- responses in arrival order
  responses: array [0..RSP_DEPTH-1] of response_t;
  response_count: 0..RSP_DEPTH;

  -- node engine
  commands: array [0..CMD_DEPTH-1] of cmd_t;
  command_count: 0..CMD_DEPTH;
  records: array [pkt_t] of record_t;
  links: array [half_t] of array [pkt_t] of link_t;
  unlink_valid: boolean;
  unlink: unlink_t;

-- packet 0 touches page 0, packet 1 crosses from page 0 into page 1, packet
-- 2 touches page 2 and the prefetch asks for page 3, and pages 0, 2 and 3
-- share set 0, so its two ways cannot hold them all

function page_of(p: pkt_t; second: boolean): page_t;
begin
  if p = 1 & second then return 1; end;
  if p = 2 | (p = 0 & reused) then return 2; end;
  return 0;
end;

function crossing(p: pkt_t): boolean;
begin
  return p = 1;
end;

function set_of(g: page_t): set_t;
begin
  if g = 1 then return 1; end;
  return 0;
end;

function faults(g: page_t): boolean;
begin
  return g = FAULT_PAGE;
end;

function node(p: pkt_t; second: boolean): node_t;
begin
  if second then return 2 * p + 1; end;
  return 2 * p;
end;

function node_pkt(n: node_t): pkt_t;
begin
  return n / 2;
end;

function node_half(n: node_t): half_t;
begin
  return n % 2;
end;

-- pipeline conditions

function reads_set(s: stage_t): boolean;
begin
  return s.op != BYPASS & s.op != ORPHANS;
end;

function in_flight(s: stage_t; set: set_t): boolean;
begin
  if !s.on then return false; end;
  return reads_set(s) & s.set = set;
end;

function writing(set: set_t): boolean;
begin
  if !w_valid then return false; end;
  return w_set = set;
end;

-- a forwarded word can carry an injected error as well
function reads_word(s: stage_t): boolean;
begin
  if !s.on then return false; end;
  return reads_set(s);
end;

function reads_memory(s: stage_t): boolean;
begin
  if !s.on then return false; end;
  return reads_set(s) & !s.forward;
end;

function idle_or_sweep(s: stage_t): boolean;
begin
  if !s.on then return true; end;
  return s.op = SWEEP;
end;

function set_open(set: set_t): boolean;
begin
  if !STALL then return true; end;
  if TWO_BEHIND then
    return !in_flight(s1, set)
         & (in_flight(s2, set) | !(in_flight(s3, set) | in_flight(sc, set) | writing(set)));
  end;
  return !(in_flight(s1, set) | in_flight(s2, set) | in_flight(s3, set)
           | in_flight(sc, set) | writing(set));
end;

-- the second page of a job issues in the next cycle, when every op in
-- flight is one stage further on
function next_open(set: set_t): boolean;
begin
  if !STALL then return true; end;
  if TWO_BEHIND then
    return in_flight(s1, set) | !(in_flight(s2, set) | in_flight(s3, set) | in_flight(sc, set));
  end;
  return !(in_flight(s1, set) | in_flight(s2, set) | in_flight(s3, set) | in_flight(sc, set));
end;

function sweep_in_flight(s: stage_t; set: set_t): boolean;
begin
  if !s.on then return false; end;
  return s.op = SWEEP & s.set = set;
end;

function orphans_due(): boolean;
begin
  if !ORPHAN_PASS | !round_open then return false; end;
  if round_all then return fills_open = 0; end;
  return old_fills = 0;
end;

-- a sweep issues only while a list of the memory, or of the word being
-- written, starts with a packet past its limit, because any other sweep
-- would find nothing; the model then stops when nothing is left to do, so a
-- packet parked for good shows as a deadlock
function late_head(w: way_t): boolean;
begin
  if w.state != PENDING then return false; end;
  if w.head = 2 * PKTS then return false; end;
  return late[node_pkt(w.head)];
end;

function sweeping(): boolean;
begin
  return exists s: set_t do exists w: way_index_t do
    (writing(s) & late_head(w_word[w])) | (!writing(s) & late_head(memory[s][w]))
  endexists endexists;
end;

function sweep_next(): set_t;
begin
  if resweep_count > 0 & !busy then return resweep[0]; end;
  return sweep_set;
end;

function job_sets_free(): boolean;
begin
  if !set_open(set_of(page_of(job, false))) then return false; end;
  if crossing(job) then return next_open(set_of(page_of(job, true))); end;
  return true;
end;

function fill_set_free(r: response_t): boolean;
begin
  if !set_open(r.set) then return false; end;
  if FILL_WAITS_FOR_SWEEP
     & (sweep_in_flight(s1, r.set) | sweep_in_flight(s2, r.set)
        | sweep_in_flight(s3, r.set) | sweep_in_flight(sc, r.set)) then
    return false;
  end;
  if FILL_WAITS_FOR_SCAN & busy then
    if busy_set = r.set & busy_way = r.way then return false; end;
  end;
  return true;
end;

-- packet ends

procedure finish(p: pkt_t; result: outcome_t; v0: page_t; v1: page_t);
var faulting: boolean;
begin
  if outcome[p] != NONE then
    error "packet ends twice";
  end;
  faulting := faults(page_of(p, false)) | (crossing(p) & faults(page_of(p, true)));
  switch result
  case PLACED:
    if faulting then
      error "packet placed although a page of it faults";
    end;
    if v0 != page_of(p, false) | (crossing(p) & v1 != page_of(p, true)) then
      error "packet placed with the translation of another page";
    end;
  case FAULTED:
    if !faulting then
      error "packet faulted although its pages translate";
    end;
  case WAIT_LOSS:
    if !late[p] & errors_left = ERRORS then
      error "wait loss of a packet that is neither late nor on a lost way";
    end;
  endswitch;
  outcome[p] := result;

  -- the record and links of a packet that has left are never read again
  for h: half_t do
    records[p].need[h] := false;
    records[p].bypass[h] := false;
    undefine links[h][p];
  end;
  records[p].epoch := false;
  records[p].expired := false;
  records[p].fault := false;
end;

-- node engine, one command at a time

procedure push_command(c: cmd_t);
begin
  if command_count = CMD_DEPTH then
    error "model command queue too small";
  end;
  commands[command_count] := c;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..CMD_DEPTH-2 do
    if isundefined(commands[i + 1].kind) then
      undefine commands[i];
    else
      commands[i] := commands[i + 1];
    end;
  end;
  undefine commands[CMD_DEPTH - 1];
  command_count := command_count - 1;
end;

function link_next(n: node_t): node_t;
begin
  if isundefined(links[node_half(n)][node_pkt(n)].kind) then
    error "list followed through a link never written";
  end;
  if links[node_half(n)][node_pkt(n)].kind != NEXT then
    error "list followed through a result";
  end;
  return links[node_half(n)][node_pkt(n)].next;
end;

procedure set_link_next(n: node_t; next: node_t);
begin
  undefine links[node_half(n)][node_pkt(n)];
  links[node_half(n)][node_pkt(n)].kind := NEXT;
  links[node_half(n)][node_pkt(n)].next := next;
end;

procedure set_link_result(p: pkt_t; h: half_t; v: page_t);
begin
  undefine links[h][p];
  links[h][p].kind := RESULT;
  links[h][p].value := v;
end;

-- a page's result or its expiry is applied to its packet, which leaves once
-- no page is outstanding
procedure visit(n: node_t; expiry: boolean; v: page_t);
var p: pkt_t;
    h: half_t;
    other: page_t;
    is_late: boolean;
begin
  p := node_pkt(n);
  h := node_half(n);
  if !records[p].need[h] then
    error "page result applied to a packet that does not wait for it";
  end;
  is_late := expiry | late[p];
  records[p].need[h] := false;
  records[p].expired := records[p].expired | is_late;
  records[p].fault := records[p].fault | (!is_late & faults(v));
  if records[p].need[0] | records[p].need[1] then
    if !expiry then
      set_link_result(p, h, v);
    end;
  elsif records[p].expired then
    finish(p, WAIT_LOSS, 0, 0);
  elsif records[p].fault then
    finish(p, FAULTED, 0, 0);
  elsif crossing(p) then
    if isundefined(links[1 - h][p].kind) then
      error "packet placed without the result of its other page";
    end;
    if links[1 - h][p].kind != RESULT then
      error "packet placed without the result of its other page";
    end;
    other := links[1 - h][p].value;
    if h = 0 then
      finish(p, PLACED, v, other);
    else
      finish(p, PLACED, other, v);
    end;
  else
    finish(p, PLACED, v, v);
  end;
end;

procedure engine_step();
var c: cmd_t;
    n: node_t;
    next: node_t;
    steps: 0..2*PKTS+1;
    stop: boolean;
    lost: array [half_t] of boolean;
    count: count_t;
begin
  c := commands[0];
  pop_command();
  switch c.kind
  case PLACE:
    if c.fault then
      finish(c.pkt, FAULTED, 0, 0);
    elsif crossing(c.pkt) then
      finish(c.pkt, PLACED, c.value[0], c.value[1]);
    else
      finish(c.pkt, PLACED, c.value[0], c.value[0]);
    end;

  case PARK:
    records[c.pkt].need := c.need;
    records[c.pkt].bypass := c.bypass;
    records[c.pkt].epoch := c.epoch;
    records[c.pkt].expired := false;
    records[c.pkt].fault := c.fault;
    for h: half_t do
      if h = 0 | crossing(c.pkt) then
        if !c.need[h] then
          set_link_result(c.pkt, h, c.value[h]);
        elsif c.append[h] then
          if h = 0 then
            set_link_next(c.node_a, node(c.pkt, false));
          else
            set_link_next(c.node_b, node(c.pkt, true));
          end;
        end;
      end;
    end;

  case WALK:
    n := c.node_a;
    stop := false;
    steps := 0;
    while !stop do
      if steps = 2 * PKTS then
        error "walk runs past its tail";
      end;
      steps := steps + 1;
      if n != c.node_b then
        next := link_next(n);
      end;
      visit(n, false, c.value[0]);
      if n = c.node_b then
        stop := true;
      else
        n := next;
      end;
    end;

  case BYPASS_RESULT:
    visit(c.node_a, false, c.value[0]);

  case EXPIRED:
    n := c.node_a;
    for i: 1..SCAN_LIMIT do
      if i <= c.count then
        if i < c.count then
          next := link_next(n);
        end;
        visit(n, true, 0);
        if i < c.count then
          n := next;
        end;
      end;
    end;

  case SCAN:
    if unlink_valid then
      error "scan finished while its last unlink waits";
    end;
    n := c.node_a;
    count := 0;
    stop := false;
    while !stop do
      if late[node_pkt(n)] & count < SCAN_LIMIT then
        if n = c.node_b then
          unlink.all := true;
          unlink.next := 2 * PKTS;
          count := count + 1;
          stop := true;
        else
          count := count + 1;
          n := link_next(n);
        end;
      else
        unlink.all := false;
        unlink.next := n;
        stop := true;
      end;
    end;
    unlink_valid := true;
    unlink.set := c.set;
    unlink.way := c.way;
    unlink.first := c.node_a;
    unlink.last := c.node_b;
    unlink.count := count;

  -- a page of the old epoch that waits on a way is dropped, and a packet
  -- whose other page waits on a bypass is left expired for it to end
  case DROP_ORPHANS:
    for p: pkt_t do
      for h: half_t do
        lost[h] := (c.all | records[p].epoch = c.epoch)
                 & records[p].need[h] & !records[p].bypass[h];
      end;
      if lost[0] | lost[1] then
        records[p].need[0] := records[p].need[0] & !lost[0];
        records[p].need[1] := records[p].need[1] & !lost[1];
        records[p].expired := true;
        if !records[p].need[0] & !records[p].need[1] then
          finish(p, WAIT_LOSS, 0, 0);
        end;
      end;
    end;
  endswitch;
end;

-- requests and responses

procedure request(fill: boolean; set: set_t; w: way_index_t; p: pkt_t;
                  second: boolean; g: page_t);
begin
  if fill then
    if fill_request[set][w] != PAGES then
      error "two fills in flight under one tag";
    end;
    fill_request[set][w] := g;
  else
    if bypass_request[p][second ? 1 : 0] != PAGES then
      error "two bypass requests in flight under one tag";
    end;
    bypass_request[p][second ? 1 : 0] := g;
  end;
end;

procedure pop_response();
begin
  for i: 0..RSP_DEPTH-2 do
    if isundefined(responses[i + 1].fill) then
      undefine responses[i];
    else
      responses[i] := responses[i + 1];
    end;
  end;
  undefine responses[RSP_DEPTH - 1];
  response_count := response_count - 1;
end;

procedure push_resweep(set: set_t);
begin
  -- a full queue refuses the push, as built
  if resweep_count < RESWEEP_DEPTH then
    resweep[resweep_count] := set;
    resweep_count := resweep_count + 1;
  end;
end;

procedure pop_resweep();
begin
  for i: 0..RESWEEP_DEPTH-2 do
    if isundefined(resweep[i + 1]) then
      undefine resweep[i];
    else
      resweep[i] := resweep[i + 1];
    end;
  end;
  undefine resweep[RESWEEP_DEPTH - 1];
  resweep_count := resweep_count - 1;
end;

-- tidy

procedure tidy_way(var w: way_t);
begin
  switch w.state
  case INVALID:
    undefine w.tag;
    undefine w.epoch;
    undefine w.prefetch;
    undefine w.head;
    undefine w.tail;
    undefine w.value;
  case PENDING:
    undefine w.value;
  else
    undefine w.prefetch;
    undefine w.head;
    undefine w.tail;
  endswitch;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.on := false;
end;

procedure tidy();
begin
  if !sc.on then
    undefine compare;
  end;
  if !w_on then
    undefine w_word;
    undefine w_set;
    w_valid := false;
  end;
  if !job_valid then
    undefine job;
    job_second := false;
  end;
  if !busy then
    undefine busy_set;
    undefine busy_way;
  end;
  if !unlink_valid then
    undefine unlink;
  end;
  if !round_open then
    undefine round_set;
    round_all := false;
    old_fills := 0;
  end;
end;

function none_in_flight(): boolean;
begin
  return idle_or_sweep(s1) & idle_or_sweep(s2) & idle_or_sweep(s3) & idle_or_sweep(sc);
end;

function may_expire(p: pkt_t): boolean;
var count: 0..PKTS;
begin
  if !arrived[p] | late[p] | outcome[p] != NONE then return false; end;
  count := 0;
  for q: pkt_t do
    if late[q] then count := count + 1; end;
  end;
  return count < LATES;
end;

function request_open(r: 0..SETS*WAYS+2*PKTS): boolean;
var b: 0..2*PKTS;
begin
  if r < SETS*WAYS then
    return fill_request[r / WAYS][r % WAYS] != PAGES;
  end;
  b := r - SETS*WAYS;
  return bypass_request[b / 2][b % 2] != PAGES;
end;

function done(): boolean;
begin
  return (forall p: pkt_t do outcome[p] != NONE | p = SKIP endforall)
       & prefetch_arrived & !pf_valid & !job_valid
       & (forall s: set_t do forall w: way_index_t do fill_request[s][w] = PAGES endforall endforall)
       & (forall p: pkt_t do forall h: half_t do bypass_request[p][h] = PAGES endforall endforall)
       & response_count = 0 & command_count = 0 & !unlink_valid & !busy & !w_valid
       & none_in_flight();
end;

procedure init();
begin
  for p: pkt_t do
    arrived[p] := false;
    reused := false;
    late[p] := false;
    outcome[p] := NONE;
    for h: half_t do
      bypass_request[p][h] := PAGES;
      records[p].need[h] := false;
      records[p].bypass[h] := false;
    end;
    records[p].epoch := false;
    records[p].expired := false;
    records[p].fault := false;
  end;
  undefine links;
  prefetch_arrived := false;
  errors_left := ERRORS;
  for s: set_t do
    for w: way_index_t do
      fill_request[s][w] := PAGES;
      undefine memory[s][w];
      memory[s][w].state := INVALID;
    end;
  end;

  job_valid := false;
  pf_valid := false;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(sc);
  w_on := false;
  undefine first_page;
  victim_start := 0;

  sweep_set := 0;
  undefine resweep;
  resweep_count := 0;
  busy := false;
  undefine held_unlink;

  epoch := false;
  round_open := false;
  fills_open := 0;
  orphans_in_flight := false;

  undefine responses;
  response_count := 0;
  undefine commands;
  command_count := 0;
  unlink_valid := false;
  tidy();
end;

startstate
begin
  init();
end;

-- compare stage: the set word from the memory or, two behind an op on the
-- set, from the write stage, with hit, victim and expired head worked out

procedure compare_word(var c: compare_t; word: word_t; double: boolean);
var found: boolean;
    i: way_index_t;
begin
  c.ways := word;
  if double then
    for w: way_index_t do
      undefine c.ways[w];
      c.ways[w].state := INVALID;
    end;
  end;
  c.double := double;
  c.held := false;
  if HOLD_LOST_SETS & round_open then
    c.held := round_all | s3.set = round_set;
  end;

  c.hit := false;
  undefine c.hit_index;
  if s3.op = LOOKUP | s3.op = PREFETCH then
    for w: way_index_t do
      if !c.hit & c.ways[w].state != INVALID then
        if c.ways[w].tag = s3.page then
          c.hit := true;
          c.hit_index := w;
        end;
      end;
    end;
  end;

  found := false;
  undefine c.victim_index;
  for step: way_index_t do
    i := (victim_start + step) % WAYS;
    if !found & c.ways[i].state = INVALID then
      found := true;
      c.victim_index := i;
    end;
  end;
  for step: way_index_t do
    i := (victim_start + step) % WAYS;
    if !found & c.ways[i].state = VALID then
      found := true;
      c.victim_index := i;
    end;
  end;
  c.victim := found;

  c.expiring := false;
  undefine c.expiring_index;
  for w: way_index_t do
    if !c.expiring & c.ways[w].state = PENDING then
      if c.ways[w].head != 2 * PKTS then
        if late[node_pkt(c.ways[w].head)] then
          c.expiring := true;
          c.expiring_index := w;
        end;
      end;
    end;
  end;
end;

-- update stage: at most one way changes, then the word goes to the write
-- stage, and a miss sends its request whether or not it gets a way

procedure new_page(var r: page_result_t; kind: page_kind_t);
begin
  undefine r;
  r.kind := kind;
  r.append := false;
end;

procedure update(var next_word: word_t; var modified: boolean; var allocated: boolean;
                 var fill_old: boolean);
var index: way_index_t;
    base: way_t;
    allocate: boolean;
    page: page_result_t;
    page0: page_result_t;
    c: cmd_t;
    n: node_t;
    busy_clear: boolean;
begin
  next_word := compare.ways;
  modified := false;
  allocated := false;
  fill_old := false;
  undefine c;
  undefine index;

  switch sc.op
  case FILL:
    index := sc.way;
  case SWEEP:
    if compare.expiring then
      index := compare.expiring_index;
    end;
  case UNLINK:
    index := held_unlink.way;
  case LOOKUP, PREFETCH:
    if compare.hit then
      index := compare.hit_index;
    elsif compare.victim then
      index := compare.victim_index;
    end;
  endswitch;
  if !isundefined(index) then
    base := compare.ways[index];
  end;
  allocate := (sc.op = LOOKUP | sc.op = PREFETCH) & !compare.hit & compare.victim
            & !compare.double & !compare.held;

  if allocate then
    undefine next_word[index];
    next_word[index].state := PENDING;
    next_word[index].tag := sc.page;
    next_word[index].epoch := epoch;
    next_word[index].prefetch := sc.op = PREFETCH;
    if sc.op = PREFETCH then
      next_word[index].head := 2 * PKTS;
      next_word[index].tail := 2 * PKTS;
    else
      next_word[index].head := node(sc.pkt, sc.second);
      next_word[index].tail := node(sc.pkt, sc.second);
    end;
    modified := true;
    allocated := true;
  end;

  switch sc.op
  case LOOKUP:
    n := node(sc.pkt, sc.second);
    if compare.hit & base.state = PENDING then
      new_page(page, WAIT);
      if base.head = 2 * PKTS then
        next_word[index].head := n;
      else
        page.append := true;
        page.tail := base.tail;
      end;
      next_word[index].tail := n;
      modified := true;
    elsif compare.hit then
      new_page(page, HIT);
      page.value := base.value;
      if base.state = UNUSED then
        next_word[index].state := VALID;
        modified := true;
      end;
    else
      if allocate then
        new_page(page, WAIT);
      else
        new_page(page, MISS_BYPASS);
      end;
      request(allocate, sc.set, index, sc.pkt, sc.second, sc.page);
    end;

    if !sc.last then
      first_page := page;
    else
      if sc.second then
        page0 := first_page;
        undefine first_page;
      else
        page0 := page;
      end;
      c.pkt := sc.pkt;
      if page0.kind = HIT & (!crossing(sc.pkt) | page.kind = HIT) then
        c.kind := PLACE;
        c.value[0] := page0.value;
        if crossing(sc.pkt) then
          c.value[1] := page.value;
        end;
        c.fault := faults(page0.value) | (crossing(sc.pkt) & faults(page.value));
      else
        c.kind := PARK;
        c.need[0] := page0.kind != HIT;
        c.need[1] := crossing(sc.pkt) & page.kind != HIT;
        c.bypass[0] := page0.kind = MISS_BYPASS;
        c.bypass[1] := crossing(sc.pkt) & page.kind = MISS_BYPASS;
        c.append[0] := page0.append;
        c.append[1] := crossing(sc.pkt) & page.append;
        c.fault := (page0.kind = HIT & faults(page0.value))
                 | (crossing(sc.pkt) & page.kind = HIT & faults(page.value));
        c.epoch := epoch;
        if page0.kind = HIT then
          c.value[0] := page0.value;
        end;
        if crossing(sc.pkt) & page.kind = HIT then
          c.value[1] := page.value;
        end;
        if page0.append then
          c.node_a := page0.tail;
        end;
        if crossing(sc.pkt) & page.append then
          c.node_b := page.tail;
        end;
      end;
      push_command(c);
    end;

  -- a prefetch that finds no way is dropped
  case PREFETCH:
    if allocate then
      request(true, sc.set, index, 0, false, sc.page);
    end;

  -- a fill that finds no pending way belongs to a way that was lost
  case FILL:
    fill_old := base.state != PENDING | base.epoch != epoch;
    if base.state = PENDING then
      if base.tag != sc.value then
        error "fill applied to a way pending for another page";
      end;
      undefine next_word[index];
      next_word[index].tag := base.tag;
      next_word[index].epoch := base.epoch;
      next_word[index].value := sc.value;
      if base.prefetch & base.head = 2 * PKTS then
        next_word[index].state := UNUSED;
      else
        next_word[index].state := VALID;
      end;
      modified := true;
      if base.head != 2 * PKTS then
        c.kind := WALK;
        c.node_a := base.head;
        c.node_b := base.tail;
        c.value[0] := sc.value;
        push_command(c);
      end;
    end;
    if fills_open = 0 then
      error "fill without an allocation";
    end;
    fills_open := fills_open - 1;

  case BYPASS:
    c.kind := BYPASS_RESULT;
    c.node_a := node(sc.pkt, sc.second);
    c.value[0] := sc.value;
    push_command(c);

  -- the set is swept again once the expiry in progress is done
  case SWEEP:
    if compare.expiring then
      push_resweep(sc.set);
      if !busy then
        busy := true;
        busy_set := sc.set;
        busy_way := index;
        c.kind := SCAN;
        c.set := sc.set;
        c.way := index;
        c.node_a := base.head;
        c.node_b := base.tail;
        push_command(c);
      end;
    end;

  -- nodes appended after the scan read the tail are scanned again
  case UNLINK:
    busy_clear := true;
    if base.state = PENDING & base.head = held_unlink.first & held_unlink.count != 0 then
      if held_unlink.all & base.tail != held_unlink.last & RESCAN then
        busy_clear := false;
        c.kind := SCAN;
        c.set := sc.set;
        c.way := index;
        c.node_a := held_unlink.first;
        c.node_b := base.tail;
        push_command(c);
      else
        if held_unlink.all then
          next_word[index].head := 2 * PKTS;
          next_word[index].tail := 2 * PKTS;
        else
          next_word[index].head := held_unlink.next;
          push_resweep(sc.set);
        end;
        modified := true;
        c.kind := EXPIRED;
        c.node_a := held_unlink.first;
        c.count := held_unlink.count;
        push_command(c);
      end;
    end;
    if busy_clear then
      busy := false;
    end;
    undefine held_unlink;

  -- checked again, since an error may have come in behind the issue
  case ORPHANS:
    orphans_in_flight := false;
    if orphans_due() then
      c.kind := DROP_ORPHANS;
      c.epoch := !epoch;
      c.all := round_all;
      push_command(c);
      round_open := false;
    end;
  endswitch;

  if allocated then
    fills_open := fills_open + 1;
    victim_start := (victim_start + 1) % WAYS;
  end;
end;

-- what the outside does between two cycles

ruleset p: pkt_t do
rule "job"
  !job_valid & p != SKIP
  & (!arrived[p] | (REUSE & p = 0 & !reused & outcome[p] != NONE))
==>
begin
  if arrived[p] then
    reused := true;
    outcome[p] := NONE;
    late[p] := false;
  end;
  arrived[p] := true;
  job_valid := true;
  job := p;
end;

rule "wait limit passed"
  may_expire(p)
==>
begin
  late[p] := true;
end;
end;

rule "prefetch"
  !prefetch_arrived & !pf_valid
==>
begin
  prefetch_arrived := true;
  pf_valid := true;
end;

ruleset r: 0..SETS*WAYS+2*PKTS-1 do
rule "response"
  response_count < RSP_DEPTH & request_open(r)
==>
var b: 0..2*PKTS;
begin
  undefine responses[response_count];
  if r < SETS*WAYS then
    responses[response_count].fill := true;
    responses[response_count].set := r / WAYS;
    responses[response_count].way := r % WAYS;
    responses[response_count].value := fill_request[r / WAYS][r % WAYS];
    fill_request[r / WAYS][r % WAYS] := PAGES;
  else
    b := r - SETS*WAYS;
    responses[response_count].fill := false;
    responses[response_count].pkt := b / 2;
    responses[response_count].second := b % 2 = 1;
    responses[response_count].value := bypass_request[b / 2][b % 2];
    responses[response_count].set := set_of(bypass_request[b / 2][b % 2]);
    bypass_request[b / 2][b % 2] := PAGES;
  end;
  response_count := response_count + 1;
end;
end;

-- one rule is one cycle of clk_core, with the choices made inside the core
-- block as its parameters

ruleset engine: boolean; double: boolean; sweep_turn: boolean do
rule "cycle"
  !done()
  & (engine -> command_count > 0)
  & (!engine -> (ENGINE_WAITS | command_count = 0))
  & (!double | (errors_left > 0 & reads_word(s3)))
  & (!sweep_turn | sweeping())
==>
var issue: stage_t;
    next_compare: compare_t;
    word: word_t;
    next_word: word_t;
    modified: boolean;
    allocated: boolean;
    fill_old: boolean;
    opened: boolean;
    next_w_on: boolean;
    next_w_set: set_t;
    next_w_valid: boolean;
    job_ok: boolean;
    pf_ok: boolean;
    sweep_ok: boolean;
    job_window: boolean;
    pf_window: boolean;
    take: 0..3;
    double_seen: boolean;
    start_fills: fill_count_t;
begin
  clear_stage(issue);

  -- issue
  if job_second then
    issue.on := true;
    issue.op := LOOKUP;
    issue.pkt := job;
    issue.second := true;
    issue.page := page_of(job, true);
    issue.set := set_of(issue.page);
    issue.last := true;
    job_valid := false;
  elsif unlink_valid & set_open(unlink.set) then
    issue.on := true;
    issue.op := UNLINK;
    issue.set := unlink.set;
    held_unlink := unlink;
    unlink_valid := false;
  elsif response_count > 0 & (!responses[0].fill | fill_set_free(responses[0])) then
    issue.on := true;
    issue.value := responses[0].value;
    issue.set := responses[0].set;
    if responses[0].fill then
      issue.op := FILL;
      issue.way := responses[0].way;
    else
      issue.op := BYPASS;
      issue.pkt := responses[0].pkt;
      issue.second := responses[0].second;
    end;
    pop_response();
  elsif orphans_due() & !orphans_in_flight then
    issue.on := true;
    issue.op := ORPHANS;
    orphans_in_flight := true;
  else
    job_ok := job_valid & job_sets_free();
    pf_ok := pf_valid & set_open(set_of(3));
    sweep_ok := sweeping() & set_open(sweep_next());
    job_window := false;
    pf_window := false;
    if job_valid & WINDOW_FIRST then
      job_window := in_flight(s2, set_of(page_of(job, false)));
    end;
    if WINDOW_FIRST then
      pf_window := in_flight(s2, set_of(3));
    end;
    -- 1 job, 2 prefetch, 3 sweep
    take := 0;
    if job_ok & job_window then
      take := 1;
    elsif pf_ok & pf_window then
      take := 2;
    elsif sweep_turn & sweep_ok then
      take := 3;
    elsif job_ok then
      take := 1;
    elsif pf_ok then
      take := 2;
    elsif sweep_ok then
      take := 3;
    end;
    switch take
    case 1:
      issue.on := true;
      issue.op := LOOKUP;
      issue.pkt := job;
      issue.second := false;
      issue.page := page_of(job, false);
      issue.set := set_of(issue.page);
      issue.last := !crossing(job);
      if crossing(job) then
        job_second := true;
      else
        job_valid := false;
      end;
    case 2:
      issue.on := true;
      issue.op := PREFETCH;
      issue.page := 3;
      issue.set := set_of(3);
      issue.last := true;
      pf_valid := false;
    case 3:
      issue.on := true;
      issue.op := SWEEP;
      issue.set := sweep_next();
      if resweep_count > 0 & !busy then
        pop_resweep();
      else
        sweep_set := (sweep_set + 1) % SETS;
      end;
    endswitch;
  end;
  -- the memory is read at issue, and its word comes out at the compare stage
  if issue.on then
    issue.forward := FORWARD & reads_set(issue) & in_flight(s2, issue.set);
    if reads_memory(issue) then
      issue.word := memory[issue.set];
    end;
  end;

  -- compare stage
  undefine next_compare;
  if s3.on & reads_set(s3) then
    if s3.forward then
      if !w_on then
        error "word forwarded from an empty write stage";
      end;
      word := w_word;
    else
      word := s3.word;
    end;
    if double then
      errors_left := errors_left - 1;
    end;
    compare_word(next_compare, word, double);
  end;

  -- node engine
  if engine then
    engine_step();
  end;

  -- update stage, with the error epoch as it was when the cycle began
  start_fills := fills_open;
  double_seen := false;
  fill_old := false;
  opened := false;
  next_w_on := false;
  next_w_valid := false;
  undefine next_word;
  if sc.on then
    update(next_word, modified, allocated, fill_old);
    if reads_set(sc) then
      next_w_on := true;
      next_w_set := sc.set;
      next_w_valid := modified | compare.double;
      double_seen := compare.double;
    end;
  end;
  if double_seen then
    if !round_open then
      opened := true;
      epoch := !epoch;
      round_open := true;
      round_set := sc.set;
      if sc.op = FILL then
        old_fills := start_fills - 1;
      else
        old_fills := start_fills;
      end;
    elsif sc.set != round_set then
      round_all := true;
    end;
  end;

  -- the count of old fills matters only while one set is lost
  if fill_old & !opened & round_open & !round_all then
    if old_fills = 0 then
      error "more fills of old ways than were outstanding";
    end;
    old_fills := old_fills - 1;
  end;

  -- write stage, committed at the end of the cycle
  if w_valid then
    if reads_memory(issue) then
      if issue.set = w_set then
        error "set read in the cycle it is written";
      end;
    end;
    memory[w_set] := w_word;
  end;

  sc := s3;
  s3 := s2;
  s2 := s1;
  s1 := issue;
  compare := next_compare;
  w_on := next_w_on;
  w_valid := next_w_valid;
  if next_w_on then
    w_set := next_w_set;
    w_word := next_word;
  end;

  for s: set_t do
    for w: way_index_t do
      tidy_way(memory[s][w]);
    end;
  end;
  tidy();
end;
end;

-- a finished run starts again, so that a state with no way on is a deadlock
rule "run again"
  done()
==>
begin
  for s: set_t do
    for w: way_index_t do
      if memory[s][w].state = PENDING then
        error "way left pending with no fill in flight";
      end;
    end;
  end;
  init();
end;

invariant "no page holds two ways of its set"
  forall s: set_t do forall a: way_index_t do forall b: way_index_t do
    (a < b & memory[s][a].state != INVALID & memory[s][b].state != INVALID)
      -> memory[s][a].tag != memory[s][b].tag
  endforall endforall endforall;
