-- One bank, cycle by cycle: grant, read, SRAM output register, result register and
-- write-back, with forwarding and configuration turns, against an atomic reference.
--
-- Sizes: two indexes, two ports, epochs modulo 4 (d = 2 is a retry and d = 3 is behind),
-- a completion queue of two entries. Left out: the lanes and their round-robin (every
-- grant sequence that the crossbar rules allow is tried instead), the release engines
-- (the queue drains at random), the status path after the result stage, the sticky
-- flags of the state word (they take the same path as the epoch), flits answered
-- non-member without a table lookup, and state writes other than enable at any epoch
-- or disable at epoch 0.

const
  INDEXES: 2;
  PORTS: 2;
  EPOCHS: 4;
  BEHIND: 3;
  QUEUE_DEPTH: 2;

type
  index_t: scalarset(INDEXES);
  port_t: scalarset(PORTS);
  epoch_t: 0..EPOCHS-1;
  ports_t: array[port_t] of boolean;
  result_t: enum {ACK, DUPLICATE, RETRY, NON_MEMBER};
  kind_t: enum {ARRIVAL, MASK_COMMIT, STATE_WRITE, STATE_READ};

  word_t: record
    epoch: epoch_t;
    enabled: boolean;
  end;

  bitmap_t: record
    current: ports_t;
    parked: ports_t;
  end;

  -- one group's tables
  group_t: record
    mask: ports_t;
    bitmap: bitmap_t;
    word: word_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    port: port_t;
    epoch: epoch_t;
    mask: ports_t;
    word: word_t;
    forward: boolean;
  end;

  turn_t: record
    request: request_t;
    data: group_t;
  end;

  result_register_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    value: group_t;
    pending: boolean;
    age: 2..4;
  end;

  outcome_t: record
    result: result_t;
    completed: boolean;
    parked: boolean;
    double: boolean;
    event_epoch: epoch_t;
    event_mask: ports_t;
  end;

var
  -- SRAM macros
  table: array[index_t] of group_t;
  sram_out: group_t;

  -- pipeline registers
  grant: request_t;
  read: request_t;
  sram_stage: turn_t;
  result: result_register_t;
  last_index: index_t;
  since_read: 1..4;

  -- completion queue
  reserved: 0..QUEUE_DEPTH;
  entries: 0..QUEUE_DEPTH;

  -- atomic reference, one turn at a time in grant order
  reference: array[index_t] of group_t;

-- Barrier rules, shared by the bank and the reference

procedure clear_bitmap(var bitmap: bitmap_t);
begin
  for p: port_t do
    bitmap.current[p] := false;
    bitmap.parked[p] := false;
  endfor;
end;

procedure apply(var group: group_t; request: request_t; var outcome: outcome_t);
var
  d: epoch_t;
begin
  outcome.result := NON_MEMBER;
  outcome.completed := false;
  outcome.parked := false;
  outcome.double := false;
  undefine outcome.event_epoch;
  undefine outcome.event_mask;

  switch request.kind
  case MASK_COMMIT:
    group.mask := request.mask;
    clear_bitmap(group.bitmap);
    group.word.epoch := 0;
    group.word.enabled := true;

  case STATE_WRITE:
    group.word := request.word;
    clear_bitmap(group.bitmap);

  case STATE_READ:

  case ARRIVAL:
    d := (request.epoch + EPOCHS - group.word.epoch) % EPOCHS;
    if !group.word.enabled then
      outcome.result := NON_MEMBER;
    elsif !group.mask[request.port] then
      outcome.result := NON_MEMBER;
    elsif d = 0 then
      if group.bitmap.current[request.port] then
        outcome.result := DUPLICATE;
      else
        outcome.result := ACK;
        group.bitmap.current[request.port] := true;
        outcome.completed := group.bitmap.current = group.mask;
      endif;
    elsif d = 1 then
      if group.bitmap.parked[request.port] then
        outcome.result := DUPLICATE;
      else
        outcome.result := ACK;
        outcome.parked := true;
        group.bitmap.parked[request.port] := true;
      endif;
    elsif d < BEHIND then
      outcome.result := RETRY;
    else
      outcome.result := DUPLICATE;
    endif;

    if outcome.completed then
      outcome.event_epoch := group.word.epoch;
      outcome.event_mask := group.mask;
      group.word.epoch := (group.word.epoch + 1) % EPOCHS;
      group.bitmap.current := group.bitmap.parked;
      for p: port_t do
        group.bitmap.parked[p] := false;
      endfor;
      if group.bitmap.current = group.mask then
        outcome.double := true;
        group.word.epoch := (group.word.epoch + 1) % EPOCHS;
        clear_bitmap(group.bitmap);
      endif;
    endif;

  else
    error "unknown request";
  endswitch;
end;

function is_lane(request: request_t): boolean;
begin
  return request.kind = ARRIVAL;
end;

function is_config(kind: kind_t): boolean;
begin
  return kind = MASK_COMMIT | kind = STATE_WRITE | kind = STATE_READ;
end;

-- Crossbar rules for one bank: two cycles between grants, nothing while a
-- configuration turn has not written back, and a lane request only with a free
-- queue entry.

function config_in_flight(): boolean;
begin
  return (read.valid & is_config(read.kind)) |
         (sram_stage.request.valid & is_config(sram_stage.request.kind)) |
         (result.valid & is_config(result.kind) & result.pending);
end;

function may_grant(request: request_t): boolean;
begin
  if grant.valid | config_in_flight() then
    return false;
  endif;
  if is_lane(request) then
    return reserved + entries < QUEUE_DEPTH;
  endif;
  return true;
end;

-- One core_clk edge

procedure edge(next_grant: request_t);
var
  reading: boolean;
  writing: boolean;
  source: group_t;
  outcome: outcome_t;
  expected: outcome_t;
  value: group_t;
  check: group_t;
begin
  reading := grant.valid;
  writing := false;

  -- write-back at read edge + 3, or + 4 when + 3 reads
  if result.valid & result.pending then
    result.age := result.age + 1;
    if !reading then
      switch result.kind
      case MASK_COMMIT:
        table[result.index] := result.value;
      else
        table[result.index].bitmap := result.value.bitmap;
        table[result.index].word := result.value.word;
      endswitch;
      cover "write-back at read edge + 4" result.age = 4;
      result.pending := false;
      writing := true;
    else
      assert result.age < 4 "write-back found no free edge";
    endif;
  endif;

  -- result stage
  if sram_stage.request.valid then
    assert !(result.valid & result.pending) "result register reused before its write-back";

    source := sram_stage.data;
    if sram_stage.request.forward then
      source.bitmap := result.value.bitmap;
      source.word := result.value.word;
    endif;
    value := source;
    apply(value, sram_stage.request, outcome);

    check := reference[sram_stage.request.index];
    apply(reference[sram_stage.request.index], sram_stage.request, expected);

    if sram_stage.request.kind = STATE_READ then
      cover "state read forwarded" sram_stage.request.forward;
      assert source.word = check.word "state read returned stale data";
    endif;
    assert outcome.result = expected.result "status result differs from the reference";
    assert outcome.completed = expected.completed & outcome.parked = expected.parked "status flags differ from the reference";

    if is_lane(sram_stage.request) then
      assert reserved > 0 "lane turn without a queue reservation";
      reserved := reserved - 1;
    endif;
    if outcome.completed then
      assert outcome.double = expected.double &
             outcome.event_epoch = expected.event_epoch &
             outcome.event_mask = expected.event_mask "completion event differs from the reference";
      assert entries < QUEUE_DEPTH "completion queue overflow";
      entries := entries + 1;
      cover "double completion" outcome.double;
    endif;

    result.valid := true;
    result.kind := sram_stage.request.kind;
    result.index := sram_stage.request.index;
    result.value := value;
    result.pending := sram_stage.request.kind != STATE_READ;
    result.age := 2;
    if sram_stage.request.kind != MASK_COMMIT then
      undefine result.value.mask;
    endif;
  endif;

  -- SRAM output register, valid only on the edge after a read
  if read.valid then
    sram_stage.request := read;
    sram_stage.data := sram_out;
    if read.kind != ARRIVAL then
      undefine sram_stage.data.mask;
    endif;
    if read.kind = MASK_COMMIT | read.kind = STATE_WRITE | read.forward then
      undefine sram_stage.data.bitmap;
      undefine sram_stage.data.word;
    elsif read.kind = STATE_READ then
      undefine sram_stage.data.bitmap;
    endif;
  else
    undefine sram_stage;
    sram_stage.request.valid := false;
  endif;

  -- read edge, forwarding decided here
  if reading then
    assert !writing "read and write-back on one edge of a single-port macro";
    read := grant;
    read.forward := (since_read = 2 | since_read = 3) & last_index = grant.index;
    cover "forward at gap 2" read.forward & since_read = 2;
    cover "forward at gap 3" read.forward & since_read = 3;
    sram_out := table[grant.index];
    last_index := grant.index;
    since_read := 1;
  else
    undefine read;
    read.valid := false;
    undefine sram_out;
    if since_read < 4 then
      since_read := since_read + 1;
    endif;
  endif;

  -- grant
  if next_grant.valid then
    assert may_grant(next_grant) "grant against the crossbar rules";
    if is_lane(next_grant) then
      reserved := reserved + 1;
    endif;
  endif;
  grant := next_grant;

  -- After its write-back the result register matters only to a turn that forwards from it.
  if result.valid & !result.pending &
     !(read.valid & read.forward) &
     !(sram_stage.request.valid & sram_stage.request.forward) &
     !(grant.valid & since_read = 3 & last_index = grant.index) then
    undefine result;
    result.valid := false;
  endif;
end;

function idle_request(): request_t;
var
  request: request_t;
begin
  undefine request;
  request.valid := false;
  return request;
end;

function new_request(kind: kind_t; index: index_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.valid := true;
  request.kind := kind;
  request.index := index;
  request.forward := false;
  return request;
end;

-- After a core reset and its clear sweep every group is disabled with zero bitmaps.
-- The sweep leaves the masks alone, so they start as committed before the reset. A
-- mask that was never committed is unknown, and a state write that enables such a
-- group is answered from garbage.

startstate "after the clear sweep"
begin
  for i: index_t do
    for p: port_t do
      table[i].mask[p] := true;
    endfor;
    clear_bitmap(table[i].bitmap);
    table[i].word.epoch := 0;
    table[i].word.enabled := false;
  endfor;
  reference := table;
  undefine sram_out;
  grant := idle_request();
  read := idle_request();
  undefine sram_stage;
  sram_stage.request.valid := false;
  undefine result;
  result.valid := false;
  undefine last_index;
  since_read := 4;
  reserved := 0;
  entries := 0;
end;

-- Every edge grants at most one request

rule "edge without grant"
  true
==>
begin
  edge(idle_request());
end;

ruleset i: index_t; p: port_t; x: epoch_t do
  rule "edge granting an arrival"
    may_grant(new_request(ARRIVAL, i))
  ==>
  var
    request: request_t;
  begin
    request := new_request(ARRIVAL, i);
    request.port := p;
    request.epoch := x;
    edge(request);
  end;
end;

-- Mask choices: every port, or one port.

ruleset i: index_t; p: port_t; choice: 1..2 do
  rule "edge granting a mask commit"
    may_grant(new_request(MASK_COMMIT, i))
  ==>
  var
    request: request_t;
  begin
    request := new_request(MASK_COMMIT, i);
    for q: port_t do
      request.mask[q] := choice = 2 | (choice = 1 & q = p);
    endfor;
    edge(request);
  end;
end;

-- State writes enable the group at any epoch, or disable it at epoch 0.

ruleset i: index_t; x: epoch_t; enabled: boolean do
  rule "edge granting a state write"
    may_grant(new_request(STATE_WRITE, i)) & (enabled | x = 0)
  ==>
  var
    request: request_t;
  begin
    request := new_request(STATE_WRITE, i);
    request.word.epoch := x;
    request.word.enabled := enabled;
    edge(request);
  end;
end;

ruleset i: index_t do
  rule "edge granting a state read"
    may_grant(new_request(STATE_READ, i))
  ==>
  begin
    edge(new_request(STATE_READ, i));
  end;
end;

-- The release engines take the oldest queue entry whenever they hold credits.

rule "engines take an entry"
  entries > 0
==>
begin
  entries := entries - 1;
end;

-- No write-back lost: once the pipeline has drained, the macros hold the reference.

invariant "tables match the reference when idle"
  grant.valid | read.valid | sram_stage.request.valid | (result.valid & result.pending) |
  forall i: index_t do
    table[i] = reference[i]
  endforall;

invariant "one reservation per lane turn before its result stage"
  reserved = (grant.valid & is_lane(grant) ? 1 : 0) +
             (read.valid & is_lane(read) ? 1 : 0) +
             (sram_stage.request.valid & is_lane(sram_stage.request) ? 1 : 0) &
  reserved + entries <= QUEUE_DEPTH;

-- Deadlock: a lane request can always be granted again.

liveness "a lane grant becomes possible"
  !config_in_flight() & reserved + entries < QUEUE_DEPTH;
