-- Barrier messages of one group: three ports, two lanes, one bank, two release engines.
--
-- Epochs run modulo 8 here instead of 2^16, and d >= 4 counts as behind, which is the
-- bank's half-range rule at this size. At modulus 4 a retry (d = 2) would leave only
-- d = 3 for behind, so a late copy of a port's last released epoch would already read
-- as a retry once the group had moved two epochs on.
-- Sizes: lanes one flit deep, a completion queue of two entries, one downstream credit
-- per engine. Left out: configuration turns, reserved bits and out-of-range groups, the
-- pipeline timing (each arrival is one atomic bank turn) and other groups sharing the
-- engines.

const
  PORTS: 3;
  PORTS_PER_ENGINE: 2;
  ENGINES: 2;
  LANES: 2;
  LANE_DEPTH: 1;
  EPOCHS: 8;
  BEHIND: 4;
  AHEAD: 3;
  QUEUE_DEPTH: 2;
  CREDITS: 1;

type
  port_t: 0..PORTS-1;
  lane_t: 0..LANES-1;
  engine_t: 0..ENGINES-1;
  epoch_t: 0..EPOCHS-1;
  offset_t: -BEHIND..BEHIND-1;
  window_t: 1..AHEAD;
  result_t: enum {ACK, DUPLICATE, RETRY, NON_MEMBER};
  ports_t: array[port_t] of boolean;

  arrival_t: record
    port: port_t;
    epoch: epoch_t;
  end;

  lane_fifo_t: record
    count: 0..LANE_DEPTH;
    entry: array[0..LANE_DEPTH-1] of arrival_t;
  end;

  completion_t: record
    epoch: epoch_t;
    double: boolean;
    mask: ports_t;
  end;

  release_t: record
    epoch: epoch_t;
    slice: ports_t;
  end;

var
  -- bank tables of the group
  mask: ports_t;
  epoch: epoch_t;
  current: ports_t;
  parked: ports_t;
  retry_flag: boolean;
  non_member_flag: boolean;

  lanes: array[lane_t] of lane_fifo_t;

  -- completion queue and engines
  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of completion_t;
  engine_step: array[engine_t] of 0..2;
  downstream_count: array[engine_t] of 0..CREDITS;
  downstream: array[engine_t] of array[0..CREDITS-1] of release_t;

  -- what each port knows
  released: array[port_t] of epoch_t;
  accepted: array[port_t] of array[window_t] of boolean;
  cooperative: boolean;

-- Epoch arithmetic

function modulo(x: -EPOCHS..2*EPOCHS): epoch_t;
begin
  return (x + EPOCHS) % EPOCHS;
end;

function offset(x: epoch_t; base: epoch_t): offset_t;
var
  d: epoch_t;
begin
  d := modulo(x - base);
  if d >= BEHIND then
    return d - EPOCHS;
  endif;
  return d;
end;

function engine_of(p: port_t): engine_t;
begin
  return p / PORTS_PER_ENGINE;
end;

-- how far the group has moved past the port's last release
function lead(p: port_t): 0..EPOCHS-1;
begin
  return modulo(epoch - released[p]);
end;

-- Port side

function lowest_in_flight(p: port_t): offset_t;
var
  lowest: offset_t;
begin
  lowest := AHEAD;
  for l: lane_t do
    for i: 0..LANE_DEPTH-1 do
      if i < lanes[l].count then
        if lanes[l].entry[i].port = p then
          if offset(lanes[l].entry[i].epoch, released[p]) < lowest then
            lowest := offset(lanes[l].entry[i].epoch, released[p]);
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return lowest;
end;

function in_flight(p: port_t; x: epoch_t): boolean;
begin
  for l: lane_t do
    for i: 0..LANE_DEPTH-1 do
      if i < lanes[l].count then
        if lanes[l].entry[i].port = p & lanes[l].entry[i].epoch = x then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- A status is checked against what the port itself has seen, never against the bank.
procedure take_status(p: port_t; x: epoch_t; result: result_t; completed: boolean; parked_flag: boolean);
var
  r: offset_t;
begin
  r := offset(x, released[p]);
  if result != ACK then
    assert !completed & !parked_flag "completed or parked flag on a status other than ACK";
  endif;

  switch result
  case ACK:
    assert mask[p] "ACK to a non-member";
    assert r >= 1 & r <= AHEAD "ACK for an epoch already released to the port";
    assert !accepted[p][r] "second ACK for one epoch";
    if parked_flag then
      assert !completed & lead(p) = r - 1 "parked ACK outside the next epoch";
    elsif completed then
      assert lead(p) > r "completed flag without a completion";
    else
      assert lead(p) = r "ACK outside the current epoch";
    endif;
    accepted[p][r] := true;
  case DUPLICATE:
    assert mask[p] "DUPLICATE to a non-member";
    if r >= 1 then
      assert accepted[p][r] "DUPLICATE for an epoch the port never had acknowledged";
    endif;
  case RETRY:
    assert mask[p] "RETRY to a non-member";
    assert r >= 2 "RETRY for an epoch that is current or older";
    assert !accepted[p][r] "RETRY for an acknowledged epoch";
  case NON_MEMBER:
    assert !mask[p] "NON_MEMBER to a member";
  else
    error "unexpected status";
  endswitch;
end;

procedure take_release(p: port_t; x: epoch_t);
begin
  assert mask[p] "release to a non-member";
  assert x = modulo(released[p] + 1) "release out of epoch order";
  assert accepted[p][1] "release before the port arrived";
  assert lead(p) >= 2 "release before the epoch completed";

  released[p] := x;
  for k: window_t do
    if k < AHEAD then
      accepted[p][k] := accepted[p][k + 1];
    else
      accepted[p][k] := false;
    endif;
  endfor;
end;

-- Lanes

procedure push_lane(l: lane_t; p: port_t; x: epoch_t);
begin
  lanes[l].entry[lanes[l].count].port := p;
  lanes[l].entry[lanes[l].count].epoch := x;
  lanes[l].count := lanes[l].count + 1;
end;

procedure pop_lane(l: lane_t);
begin
  for i: 0..LANE_DEPTH-1 do
    if i + 1 < LANE_DEPTH then
      lanes[l].entry[i] := lanes[l].entry[i + 1];
    endif;
  endfor;
  lanes[l].count := lanes[l].count - 1;
  undefine lanes[l].entry[LANE_DEPTH - 1];
end;

-- Every rule depends on epochs only through differences modulo EPOCHS, so after each
-- completion all epochs are rotated to put the current one at 0. This folds the eight
-- rotations of a state into one, and every epoch value still passes the lanes.

procedure rotate_epochs();
var
  shift: epoch_t;
begin
  shift := epoch;
  epoch := 0;
  for p: port_t do
    if mask[p] then
      released[p] := modulo(released[p] - shift);
    endif;
  endfor;
  for l: lane_t do
    for i: 0..LANE_DEPTH-1 do
      if i < lanes[l].count then
        lanes[l].entry[i].epoch := modulo(lanes[l].entry[i].epoch - shift);
      endif;
    endfor;
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].epoch := modulo(queue[i].epoch - shift);
    endif;
  endfor;
  for e: engine_t do
    for i: 0..CREDITS-1 do
      if i < downstream_count[e] then
        downstream[e][i].epoch := modulo(downstream[e][i].epoch - shift);
      endif;
    endfor;
  endfor;
end;

-- Two masks: all three ports, or ports 0 and 1 only, which makes port 2 a non-member
-- and leaves engine 1 an empty slice.

ruleset choice: 0..1 do
  startstate "reset"
  begin
    for p: port_t do
      mask[p] := choice = 0 | engine_of(p) = 0;
      current[p] := false;
      parked[p] := false;
      released[p] := EPOCHS - 1;
      for k: window_t do
        accepted[p][k] := false;
      endfor;
    endfor;
    epoch := 0;
    retry_flag := false;
    non_member_flag := false;

    for l: lane_t do
      lanes[l].count := 0;
      undefine lanes[l].entry;
    endfor;

    queue_count := 0;
    undefine queue;
    for e: engine_t do
      engine_step[e] := 0;
      downstream_count[e] := 0;
      undefine downstream[e];
    endfor;
    cooperative := false;
  end;
end;

-- Ports send
--
-- A port sends from its last released epoch up to AHEAD beyond it, and never more than
-- BEHIND - 1 epochs beyond its oldest arrival still in a lane. The second limit is the
-- window that the bank's half-range rule needs. Once cooperative, a member port only
-- sends the epoch it waits for, and only when no copy of it is in flight.

ruleset p: port_t; l: lane_t; k: 0..AHEAD do
  rule "port sends"
    lanes[l].count < LANE_DEPTH &
    (mask[p]
      ? k <= lowest_in_flight(p) + BEHIND - 1 &
        (!cooperative | (k = 1 & !accepted[p][1] & !in_flight(p, modulo(released[p] + 1))))
      : k = 1 & !cooperative)
  ==>
  begin
    push_lane(l, p, modulo(released[p] + k));
  end;
end;

rule "ports turn cooperative"
  !cooperative
==>
begin
  cooperative := true;
end;

-- Bank turn
--
-- Lanes are served in any order, which reorders arrivals between lanes. A turn is
-- taken only while the completion queue has a free entry, as the crossbar reserves one.

ruleset l: lane_t do
  rule "bank takes lane head"
    lanes[l].count > 0 & queue_count < QUEUE_DEPTH
  ==>
  var
    arrival: arrival_t;
    d: epoch_t;
    result: result_t;
    completed: boolean;
    parked_flag: boolean;
  begin
    arrival := lanes[l].entry[0];
    pop_lane(l);
    d := modulo(arrival.epoch - epoch);
    result := ACK;
    completed := false;
    parked_flag := false;

    -- classify
    if !mask[arrival.port] then
      result := NON_MEMBER;
      non_member_flag := true;
    elsif d = 0 then
      if current[arrival.port] then
        result := DUPLICATE;
      else
        current[arrival.port] := true;
        completed := current = mask;
      endif;
    elsif d = 1 then
      if parked[arrival.port] then
        result := DUPLICATE;
      else
        parked[arrival.port] := true;
        parked_flag := true;
      endif;
    elsif d < BEHIND then
      result := RETRY;
      retry_flag := true;
    else
      result := DUPLICATE;
    endif;

    cover "retry" result = RETRY;
    cover "non-member" result = NON_MEMBER;
    cover "duplicate of an older epoch" result = DUPLICATE & d >= BEHIND;
    cover "duplicate in the parked slot" result = DUPLICATE & d = 1;
    cover "parked" parked_flag;

    -- complete, and promote the parked slot
    if completed then
      queue[queue_count].epoch := epoch;
      queue[queue_count].mask := mask;
      queue[queue_count].double := false;
      epoch := modulo(epoch + 1);
      current := parked;
      for p: port_t do
        parked[p] := false;
      endfor;

      if current = mask then
        queue[queue_count].double := true;
        epoch := modulo(epoch + 1);
        for p: port_t do
          current[p] := false;
        endfor;
      endif;

      cover "double completion" queue[queue_count].double;
      queue_count := queue_count + 1;
    endif;

    take_status(arrival.port, arrival.epoch, result, completed, parked_flag);
    if completed then
      rotate_epochs();
    endif;
  end;
end;

-- Release engines
--
-- Every engine works on the queue head. A double entry gives two messages, epoch
-- and epoch + 1. The entry leaves once every engine has sent or skipped it.

ruleset e: engine_t do
  rule "engine serves queue head"
    queue_count > 0 & engine_step[e] < 2
  ==>
  var
    slice: ports_t;
    empty: boolean;
  begin
    empty := true;
    for p: port_t do
      slice[p] := queue[0].mask[p] & engine_of(p) = e;
      if slice[p] then
        empty := false;
      endif;
    endfor;

    if empty then
      cover "engine skips an empty slice" true;
      engine_step[e] := 2;
    elsif downstream_count[e] < CREDITS then
      downstream[e][downstream_count[e]].epoch := modulo(queue[0].epoch + engine_step[e]);
      downstream[e][downstream_count[e]].slice := slice;
      downstream_count[e] := downstream_count[e] + 1;
      if queue[0].double & engine_step[e] = 0 then
        engine_step[e] := 1;
      else
        engine_step[e] := 2;
      endif;
    endif;

    -- pop when every engine is done
    if forall f: engine_t do engine_step[f] = 2 endforall then
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
      for f: engine_t do
        engine_step[f] := 0;
      endfor;
    endif;
  end;
end;

-- Multicast replication takes a message, hands it to its ports and returns the credit.

ruleset e: engine_t do
  rule "downstream delivers"
    downstream_count[e] > 0
  ==>
  var
    message: release_t;
  begin
    message := downstream[e][0];
    for i: 0..CREDITS-1 do
      if i + 1 < CREDITS then
        downstream[e][i] := downstream[e][i + 1];
      endif;
    endfor;
    undefine downstream[e][CREDITS - 1];
    downstream_count[e] := downstream_count[e] - 1;

    for p: port_t do
      if engine_of(p) = e then
        assert message.slice[p] = mask[p] "release slice differs from the mask";
        if message.slice[p] then
          take_release(p, message.epoch);
        endif;
      else
        assert !message.slice[p] "release names a port of another engine";
      endif;
    endfor;
  end;
end;

-- Ownership
--
-- The bitmap must hold exactly the ACKs each port has seen for the two open epochs, and
-- every epoch before the current one must have been acknowledged to every member.

invariant "epoch window"
  forall p: port_t do
    !mask[p] | (lead(p) >= 1 & lead(p) <= BEHIND)
  endforall;

invariant "arrivals stay inside the window"
  forall l: lane_t do
    forall i: 0..LANE_DEPTH-1 do
      i >= lanes[l].count |
      !mask[lanes[l].entry[i].port] |
      (offset(lanes[l].entry[i].epoch, released[lanes[l].entry[i].port]) > -BEHIND &
       offset(lanes[l].entry[i].epoch, released[lanes[l].entry[i].port]) - lead(lanes[l].entry[i].port) >= -BEHIND)
    endforall
  endforall;

invariant "bitmap bits belong to their own port and epoch"
  forall p: port_t do
    mask[p]
      ? (current[p] = (lead(p) <= AHEAD & accepted[p][lead(p)]) &
         parked[p] = (lead(p) + 1 <= AHEAD & accepted[p][lead(p) + 1]) &
         forall k: window_t do k >= lead(p) | accepted[p][k] endforall)
      : !current[p] & !parked[p]
  endforall;

-- A turn never leaves a full current slot behind.

invariant "no completion missed"
  current != mask;

-- Deadlock freedom
--
-- From every state the ports can turn cooperative, and from there every member port
-- that has an acknowledged arrival must be able to get its release.

ruleset p: port_t do
  liveness "every waiting port is released"
    !mask[p] | (cooperative & !accepted[p][1]);
end;
