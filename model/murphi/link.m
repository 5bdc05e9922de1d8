-- Retry link messages

const
  -- Select the rules: 1 as the specification writes them, 0 as the earlier text
  IGNORE_BETWEEN_E_AND_R: 1;
  NACK_BELOW_FLOOR_STALE: 1;
  RELEASE_BEFORE_FLOOR: 1;

  -- Disable and enable the direction once in mid-traffic
  ENABLES: 1;

  SEQ_SPACE: 16;
  HALF: 8;
  SLOTS: 2;
  FRAMES: 4;
  SENDER_WINDOW: 3;
  FAULTS: 2;
  STALE_REPEATS: 1;
  WIRE_DEPTH: 2;
  QUEUE_DEPTH: 3;

type
  seq_t: 0..SEQ_SPACE-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..FRAMES;
  origin_t: -(FRAMES + 4*SEQ_SPACE)..FRAMES;
  control_t: enum { ENABLED, DISABLED };
  kind_t: enum { ACK, NACK };
  message_t: record
    kind: kind_t;
    frame: count_t;
  end;
  wire_entry_t: record
    frame: count_t;
    damaged: boolean;
  end;
  message_queue_t: record
    entry: array[0..QUEUE_DEPTH-1] of message_t;
    count: 0..QUEUE_DEPTH;
  end;

var
  -- Far side of the link
  base: seq_t;
  next_frame: count_t;
  unacked: count_t;
  wire: array[0..WIRE_DEPTH-1] of wire_entry_t;
  wire_count: 0..WIRE_DEPTH;
  rx_expected: count_t;
  rx_nack: boolean;
  rx_acked: count_t;
  tap_queue: message_queue_t;
  sender_queue: message_queue_t;
  remembered: message_t;
  faults_left: 0..FAULTS;
  stale_left: 0..STALE_REPEATS;

  -- Direction enable
  control: control_t;
  enables_left: 0..ENABLES;

  -- Block lane state
  E: seq_t;
  A: seq_t;
  O: seq_t;
  lost: boolean;
  rv: boolean;
  R: seq_t;
  valid: array[slot_t] of boolean;
  held: array[slot_t] of count_t;

  -- Output record
  emitted: count_t;
  emit_floor: count_t;
  skipped: 0..4*SEQ_SPACE;
  origin: origin_t;
  excused: boolean;

-- Sequence arithmetic

function seq_of(frame: count_t): seq_t;
begin
  return (base + frame) % SEQ_SPACE;
end;

function distance(x: seq_t; y: seq_t): seq_t;
begin
  return (x + SEQ_SPACE - y) % SEQ_SPACE;
end;

function at_or_after(x: seq_t; y: seq_t): boolean;
begin
  return distance(x, y) < HALF;
end;

function before(x: seq_t; y: seq_t): boolean;
begin
  return !at_or_after(x, y);
end;

function after(x: seq_t; y: seq_t): boolean;
begin
  return x != y & at_or_after(x, y);
end;

function inc(x: seq_t): seq_t;
begin
  return (x + 1) % SEQ_SPACE;
end;

-- Queues

procedure push(var queue: message_queue_t; kind: kind_t; frame: count_t);
begin
  assert queue.count < QUEUE_DEPTH "message queue overflow";
  queue.entry[queue.count].kind := kind;
  queue.entry[queue.count].frame := frame;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: message_queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  undefine queue.entry[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

-- Lane state changes

procedure count_skipped(amount: seq_t);
begin
  skipped := skipped + amount;
end;

procedure lose(floor: seq_t);
begin
  lost := true;
  rv := true;
  R := floor;
end;

procedure regain();
begin
  lost := false;
  rv := false;
  undefine R;
end;

procedure discard_from(s: seq_t);
var k: seq_t;
begin
  -- Clear the slots of [s, E)
  k := s;
  while k != E do
    valid[k % SLOTS] := false;
    undefine held[k % SLOTS];
    k := inc(k);
  end;
end;

procedure expect_empty(first: seq_t; last: seq_t);
var k: seq_t;
begin
  k := first;
  while k != last do
    assert !valid[k % SLOTS] "skipped slot still holds an unread frame";
    k := inc(k);
  end;
end;

-- Restart the output record at a frame, behind the frames still held
procedure start_record(frame: count_t);
var held: 0..SLOTS;
begin
  held := 0;
  for i: slot_t do
    if valid[i] then
      held := held + 1;
    end;
  end;
  origin := frame - held - emitted - skipped;
  if held = 0 then
    emit_floor := frame;
  end;
end;

procedure commit(frame: count_t);
var slot: slot_t;
begin
  slot := E % SLOTS;
  assert !valid[slot] "frame written over an unread frame";
  valid[slot] := true;
  held[slot] := frame;
  E := inc(E);
end;

-- Move the floor of a lost lane
procedure move_floor(s: seq_t; floor_frame: count_t);
begin
  if rv then
    count_skipped(distance(inc(s), R));
  else
    start_record(floor_frame);
  end;
  R := inc(s);
  rv := true;
  A := E;
end;

procedure apply_ack(s: seq_t; frame: count_t);
begin
  if before(s, A) then
    -- stale
  elsif !lost then
    if before(s, E) then
      A := inc(s);
    else
      count_skipped(distance(inc(s), E));
      A := E;
      lose(inc(s));
    end;
  elsif before(s, E) & RELEASE_BEFORE_FLOOR = 1 then
    A := inc(s);
  elsif rv & before(s, R) & IGNORE_BETWEEN_E_AND_R = 1 then
    -- A repeat of an ACK that already moved the floor
  elsif before(s, E) then
    A := inc(s);
  elsif !rv | at_or_after(s, R) then
    move_floor(s, frame + 1);
  else
    error "unspecified: ACK in [E, R) while lost";
  end;
end;

procedure apply_nack(s: seq_t; frame: count_t);
begin
  if before(s, A) then
    -- stale
  elsif lost & rv & before(s, R)
        & (at_or_after(E, s) ? NACK_BELOW_FLOOR_STALE = 1 : IGNORE_BETWEEN_E_AND_R = 1) then
    -- The far receiver has accepted R - 1, so the NACK is a repeat
  elsif at_or_after(E, s) then
    if lost & rv & NACK_BELOW_FLOOR_STALE = 1 then
      count_skipped(distance(s, R));
    end;
    discard_from(s);
    A := s;
    E := s;
    if lost & !rv then
      start_record(frame);
    end;
    if lost then
      regain();
    end;
  elsif !lost then
    count_skipped(distance(s, E));
    if distance(s, O) <= SLOTS then
      expect_empty(E, s);
      A := s;
      E := s;
    else
      A := E;
      lose(s);
    end;
  elsif !rv | at_or_after(s, R) then
    -- As an ACK of s - 1
    move_floor((s + SEQ_SPACE - 1) % SEQ_SPACE, frame);
  else
    error "unspecified: NACK in (E, R) while lost";
  end;
end;

procedure apply_retry(message: message_t);
begin
  if message.kind = ACK then
    apply_ack(seq_of(message.frame), message.frame);
  else
    apply_nack(seq_of(message.frame), message.frame);
  end;
end;

procedure apply_data(frame: count_t);
var s: seq_t;
begin
  s := seq_of(frame);
  if control = DISABLED then
    -- Dropped without a count
    excused := true;
  elsif !lost then
    if s = E then
      if distance(E, O) < SLOTS then
        commit(frame);
      else
        -- Overflow
        lose(E);
        excused := true;
      end;
    end;
  else
    if (!rv | at_or_after(s, R)) & O = E then
      if rv then
        count_skipped(distance(s, R));
      else
        start_record(frame);
      end;
      O := s;
      A := s;
      E := s;
      commit(frame);
      regain();
    end;
  end;
end;

-- Start

ruleset start: seq_t do
  startstate "reset"
  begin
    base := start;
    next_frame := 0;
    unacked := 0;
    undefine wire;
    wire_count := 0;
    rx_expected := 0;
    rx_nack := false;
    rx_acked := 0;
    undefine tap_queue;
    tap_queue.count := 0;
    undefine sender_queue;
    sender_queue.count := 0;
    undefine remembered;
    faults_left := FAULTS;
    stale_left := STALE_REPEATS;
    control := ENABLED;
    enables_left := ENABLES;

    E := 0;
    A := 0;
    O := 0;
    lost := true;
    rv := false;
    undefine R;
    for i: slot_t do
      valid[i] := false;
    end;
    undefine held;

    emitted := 0;
    emit_floor := 0;
    skipped := 0;
    origin := 0;
    excused := false;
  end;
end;

-- Sender, tap and wire

ruleset tap_good: boolean; link_good: boolean do
  rule "send frame"
    next_frame < FRAMES
    & next_frame < unacked + SENDER_WINDOW
    & wire_count < WIRE_DEPTH
    & (tap_good ? 0 : 1) + (link_good ? 0 : 1) <= faults_left
  ==>
  begin
    faults_left := faults_left - (tap_good ? 0 : 1) - (link_good ? 0 : 1);

    -- Judge the frame at the tap
    if tap_good then
      apply_data(next_frame);
    else
      excused := true;
    end;

    -- Put it on the wire
    wire[wire_count].frame := next_frame;
    wire[wire_count].damaged := !link_good;
    wire_count := wire_count + 1;
    next_frame := next_frame + 1;
  end;
end;

rule "sender timeout replay"
  wire_count = 0 & tap_queue.count = 0 & sender_queue.count = 0
  & next_frame > unacked & rx_acked = rx_expected
==>
begin
  next_frame := unacked;
end;

-- Far receiver

rule "far receiver takes frame"
  wire_count > 0 & tap_queue.count < QUEUE_DEPTH
==>
var frame: count_t;
begin
  frame := wire[0].frame;

  -- Judge the frame
  if !wire[0].damaged & frame = rx_expected then
    rx_expected := rx_expected + 1;
    rx_nack := false;
  elsif (wire[0].damaged | frame > rx_expected) & !rx_nack then
    push(tap_queue, NACK, rx_expected);
    rx_nack := true;
  end;

  -- Shift the wire
  for i: 0..WIRE_DEPTH-2 do
    wire[i] := wire[i + 1];
  end;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;
end;

rule "far receiver acknowledges"
  rx_expected > rx_acked & tap_queue.count < QUEUE_DEPTH
==>
begin
  push(tap_queue, ACK, rx_expected - 1);
  rx_acked := rx_expected;
end;

-- Repeat the last ACK while the link is idle
rule "far receiver repeats ACK"
  rx_expected > 0 & rx_acked = rx_expected
  & tap_queue.count = 0 & sender_queue.count = 0 & wire_count = 0
==>
begin
  push(tap_queue, ACK, rx_expected - 1);
end;

-- Retry fields at the tap, then at the sender

ruleset outcome: 0..2 do
  rule "tap sees retry field"
    tap_queue.count > 0 & sender_queue.count < QUEUE_DEPTH
    & (outcome != 1 | faults_left > 0)
    & (outcome != 2 | (stale_left > 0 & isundefined(remembered.kind)))
  ==>
  begin
    -- 0 used, 1 damaged on the tap, 2 used and repeated later
    if outcome = 1 then
      faults_left := faults_left - 1;
      excused := true;
    else
      apply_retry(tap_queue.entry[0]);
    end;
    if outcome = 2 then
      remembered := tap_queue.entry[0];
    end;

    push(sender_queue, tap_queue.entry[0].kind, tap_queue.entry[0].frame);
    pop(tap_queue);
  end;
end;

rule "tap sees repeated retry field"
  !isundefined(remembered.kind) & stale_left > 0
==>
begin
  apply_retry(remembered);
  excused := true;
  undefine remembered;
  stale_left := stale_left - 1;
end;

rule "sender takes retry field"
  sender_queue.count > 0
==>
var frame: count_t;
begin
  frame := sender_queue.entry[0].frame;
  if sender_queue.entry[0].kind = ACK then
    if frame + 1 > unacked then
      unacked := frame + 1;
    end;
    if next_frame < unacked then
      next_frame := unacked;
    end;
  else
    if frame >= unacked then
      unacked := frame;
      next_frame := frame;
    end;
  end;
  pop(sender_queue);
end;

-- Direction enable

rule "disable direction"
  control = ENABLED & enables_left > 0
==>
begin
  control := DISABLED;
  enables_left := enables_left - 1;
end;

-- The lane keeps E, A, O and its frames and waits to resynchronize
rule "enable direction"
  control = DISABLED
==>
begin
  control := ENABLED;
  excused := true;
  lost := true;
  rv := false;
  undefine R;
end;

-- Release unit read-out

rule "read out"
  after(A, O)
==>
var slot: slot_t;
var frame: count_t;
begin
  slot := O % SLOTS;
  if valid[slot] then
    frame := held[slot];
    assert seq_of(frame) = O "emitted frame has the wrong sequence";
    assert frame < rx_expected "emitted frame was not accepted by the far receiver";
    assert frame >= emit_floor "frame emitted twice or out of order";
    assert frame <= origin + emitted + skipped "frame lost without a count";
    emitted := emitted + 1;
    emit_floor := frame + 1;
    valid[slot] := false;
    undefine held[slot];
  end;
  O := inc(O);
end;

-- Properties

invariant "window order while in place"
  lost | (distance(A, O) + distance(E, A) = distance(E, O) & distance(E, O) <= SLOTS);

invariant "valid slots lie in the window"
  forall i: slot_t do
    valid[i] ->
      (seq_of(held[i]) % SLOTS = i
       & distance(seq_of(held[i]), O) < distance(E, O))
  end;

invariant "frames skipped only after a tap fault or an overflow"
  skipped > 0 -> excused;

invariant "skipped never counts twice"
  origin + emitted + skipped <= FRAMES;

-- After an enable, a lane that holds nothing may wait for the next data frame
liveness "lane catches up with the far receiver"
  control = ENABLED
  & next_frame = FRAMES & rx_expected = FRAMES & unacked = FRAMES
  & wire_count = 0 & tap_queue.count = 0 & sender_queue.count = 0
  & O = A
  & (origin + emitted + skipped = FRAMES
     | (enables_left = 0 & lost & O = E));
