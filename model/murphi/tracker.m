-- Retry tracker pipeline

const
  -- Select the rules: 1 as the specification writes them, 0 as the earlier text
  IGNORE_BETWEEN_E_AND_R: 1;
  NACK_BELOW_FLOOR_STALE: 1;
  RELEASE_BEFORE_FLOOR: 1;
  FOLLOW_COMMIT: 1;
  RESYNC_ROOM_FROM_SEQ: 1;
  NOROOM_KEEPS_FLOOR: 1;
  CANCEL_ON_RELOAD: 1;

  -- Check that a frame is reclassified only after E was moved under it
  CHECK_RECLASSIFY: 1;

  SEQ_SPACE: 16;
  HALF: 8;
  SLOTS: 2;
  FRAMES: 4;
  QUEUE_ENTRIES: 4;
  SENDER_WINDOW: 2;
  FAULTS: 2;
  STALE_REPEATS: 1;
  WIRE_DEPTH: 2;
  QUEUE_DEPTH: 2;

type
  seq_t: 0..SEQ_SPACE-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..FRAMES;
  kind_t: enum { ACK, NACK };
  class_t: enum { WRITE, NOROOM, REPLAY, GAP };
  message_t: record
    kind: kind_t;
    frame: count_t;
    wait: 0..QUEUE_ENTRIES;
  end;
  wire_entry_t: record
    frame: count_t;
    damaged: boolean;
  end;
  message_queue_t: record
    entry: array[0..QUEUE_DEPTH-1] of message_t;
    count: 0..QUEUE_DEPTH;
  end;
  pending_t: record
    frame: count_t;
    good: boolean;
    class: class_t;
    ready: boolean;
    moved: boolean;
    live: boolean;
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

  -- Header stage
  Eh: seq_t;
  lost_h: boolean;
  Oh: seq_t;
  header_last: boolean;
  write_pending: boolean;
  write_frame: count_t;

  -- Queue between header and result
  queue: array[0..QUEUE_ENTRIES-1] of pending_t;
  queue_count: 0..QUEUE_ENTRIES;

  -- Committed lane state
  E: seq_t;
  A: seq_t;
  O: seq_t;
  lost: boolean;
  rv: boolean;
  R: seq_t;
  valid: array[slot_t] of boolean;

  -- Frame buffer contents
  buffer: array[slot_t] of count_t;

  -- Output record
  emitted: count_t;
  emit_floor: count_t;
  skipped: 0..4*SEQ_SPACE;
  origin: count_t;
  excused: boolean;
  damaged_at_tap: boolean;

  -- Reload requests of this cycle
  reload: boolean;
  follow: boolean;
  resynced: boolean;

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
  queue.entry[queue.count].wait := 0;
  queue.count := queue.count + 1;
end;

-- Hold a new retry field until the block has judged the frames that caused it
function results_ahead(): 0..QUEUE_ENTRIES;
begin
  if queue_count > wire_count then
    return queue_count - wire_count;
  end;
  return 0;
end;

procedure push_retry(kind: kind_t; frame: count_t);
begin
  push(tap_queue, kind, frame);
  tap_queue.entry[tap_queue.count - 1].wait := results_ahead();
end;

procedure pop(var queue: message_queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue.entry[i] := queue.entry[i + 1];
  end;
  undefine queue.entry[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

-- Committed state changes

procedure count_skipped(amount: seq_t);
begin
  skipped := skipped + amount;
end;

procedure set_e(value: seq_t);
begin
  -- Reload the header stage when E moves other than by a commit
  if value != E then
    reload := true;
  end;
  E := value;
end;

procedure lose(floor: seq_t);
begin
  if !lost then
    reload := true;
  end;
  lost := true;
  rv := true;
  R := floor;
end;

procedure regain();
begin
  lost := false;
  rv := false;
  undefine R;
  reload := true;
end;

procedure start_record(frame: count_t);
begin
  origin := frame;
  emit_floor := frame;
end;

procedure discard_from(s: seq_t);
var k: seq_t;
begin
  k := s;
  while k != E do
    valid[k % SLOTS] := false;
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
    set_e(s);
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
      set_e(s);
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

-- Commit stage

procedure commit(entry: pending_t; start_o: seq_t);
var s: seq_t;
var slot: slot_t;
var accept: boolean;
var resync: boolean;
begin
  s := seq_of(entry.frame);
  slot := s % SLOTS;
  accept := false;
  resync := false;

  -- Judge by the retry rules
  if !entry.good then
    -- FCS error
  elsif !lost then
    if s = E then
      if distance(E, start_o) < SLOTS then
        accept := true;
      else
        lose(E);
        excused := true;
      end;
    end;
  else
    if (!rv | at_or_after(s, R)) & start_o = E then
      accept := true;
      resync := true;
    end;
  end;

  -- Commit a written frame
  if accept & entry.class = WRITE & entry.live then
    assert !valid[slot] "commit over an unread frame";
    assert !isundefined(buffer[slot]) & buffer[slot] = entry.frame
      "committed slot holds another frame's words";
    if resync then
      if rv then
        count_skipped(distance(s, R));
      else
        start_record(entry.frame);
      end;
      O := s;
      A := s;
      E := s;
      resynced := true;
      if RESYNC_ROOM_FROM_SEQ = 1 then
        Oh := s;
      end;
      lost := false;
      rv := false;
      undefine R;
      if FOLLOW_COMMIT = 0 then
        reload := true;
      end;
    end;
    valid[slot] := true;
    E := inc(E);

    -- Bring a header stage that fell behind up to E
    if FOLLOW_COMMIT = 1 & (lost_h | before(Eh, E)) then
      follow := true;
    end;
  elsif accept then
    -- Count as the class says
    if CHECK_RECLASSIFY = 1 then
      assert entry.moved | reload "frame reclassified without a move of E";
    end;
    if entry.class = NOROOM then
      excused := true;
      if !lost | NOROOM_KEEPS_FLOOR = 0 then
        lose(E);
      end;
    end;
  elsif entry.class = WRITE & entry.live then
    reload := true;
  end;
end;

-- Header stage

procedure classify(frame: count_t; good: boolean; start_o: seq_t; start_e: seq_t;
                   start_rv: boolean; start_r: seq_t; room_base: seq_t);
var s: seq_t;
var class: class_t;
begin
  s := seq_of(frame);

  if !lost_h then
    if s = Eh then
      if distance(s, room_base) < SLOTS then
        class := WRITE;
      else
        class := NOROOM;
      end;
    elsif before(s, Eh) then
      class := REPLAY;
    else
      class := GAP;
    end;
  else
    if start_o = start_e & (!start_rv | at_or_after(s, start_r)) then
      class := WRITE;
      if RESYNC_ROOM_FROM_SEQ = 1 then
        Oh := s;
      end;
    else
      class := REPLAY;
    end;
  end;

  if class = WRITE then
    Eh := inc(s);
    lost_h := false;
    write_pending := true;
    write_frame := frame;
  end;

  queue[queue_count].frame := frame;
  queue[queue_count].good := good;
  queue[queue_count].class := class;
  queue[queue_count].ready := false;
  queue[queue_count].live := class = WRITE;
  queue[queue_count].moved := exists i: 0..QUEUE_ENTRIES-1 do
    i < queue_count & queue[i].class = WRITE & queue[i].moved
  end;
  queue_count := queue_count + 1;
end;

-- Start

-- Start the link at E, just before E and half the space away
ruleset start: 0..2 do
  startstate "reset"
  begin
    if start = 0 then
      base := 0;
    elsif start = 1 then
      base := SEQ_SPACE - 2;
    else
      base := HALF + 1;
    end;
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

    Eh := 0;
    lost_h := true;
    undefine Oh;
    header_last := false;
    write_pending := false;
    undefine write_frame;
    undefine queue;
    queue_count := 0;

    E := 0;
    A := 0;
    O := 0;
    lost := true;
    rv := false;
    undefine R;
    for i: slot_t do
      valid[i] := false;
    end;
    undefine buffer;

    emitted := 0;
    emit_floor := 0;
    skipped := 0;
    origin := 0;
    excused := false;
    damaged_at_tap := false;
    reload := false;
    follow := false;
    resynced := false;
  end;
end;

-- Core cycle

ruleset header_in: 0..2; link_good: boolean; result: boolean; peer: 0..3;
        slot_return: boolean do
  rule "core cycle"
    -- header_in: 0 none, 1 frame good at the tap, 2 frame bad at the tap
    (header_in = 0 | (!header_last & next_frame < FRAMES
                      & next_frame < unacked + SENDER_WINDOW
                      & wire_count < WIRE_DEPTH))
    & (header_in != 0 | link_good)
    & (header_in = 2 ? 1 : 0) + (link_good ? 0 : 1) <= faults_left
    & (!result | (queue_count > 0 & queue[0].ready))
    & (header_in = 0 | queue_count < QUEUE_ENTRIES | result)
    -- peer: 0 none, 1 next retry field, 2 next and repeat it later, 3 repeat
    & (peer = 0 | peer = 3 | (tap_queue.count > 0 & sender_queue.count < QUEUE_DEPTH
                              & tap_queue.entry[0].wait = 0))
    & (peer != 2 | (stale_left > 0 & isundefined(remembered.kind)))
    & (peer != 3 | (stale_left > 0 & !isundefined(remembered.kind)))
    & (!slot_return | after(A, O))
  ==>
  var start_o: seq_t;
  var start_e: seq_t;
  var start_rv: boolean;
  var start_r: seq_t;
  var room_base: seq_t;
  var slot: slot_t;
  var frame: count_t;
  var head: pending_t;
  begin
    start_o := O;
    start_e := E;
    start_rv := rv;
    if rv then
      start_r := R;
    else
      start_r := 0;
    end;
    reload := false;

    -- Drop the speculative floor once O has reached it
    if !isundefined(Oh) then
      if Oh = O then
        undefine Oh;
      end;
    end;
    follow := false;

    -- Write the line of last cycle's header
    if write_pending then
      slot := seq_of(write_frame) % SLOTS;
      assert !valid[slot] "speculative write over an unread frame";
      buffer[slot] := write_frame;
      write_pending := false;
      undefine write_frame;
    end;

    -- Apply the peer ACK or NACK
    if peer = 1 | peer = 2 then
      apply_retry(tap_queue.entry[0]);
      if peer = 2 then
        remembered := tap_queue.entry[0];
        remembered.wait := 0;
      end;
      push(sender_queue, tap_queue.entry[0].kind, tap_queue.entry[0].frame);
      pop(tap_queue);
    elsif peer = 3 then
      excused := true;
      apply_retry(remembered);
      undefine remembered;
      stale_left := stale_left - 1;
    end;

    -- Judge the frame of this result
    if result then
      head := queue[0];
      for i: 0..QUEUE_ENTRIES-2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[QUEUE_ENTRIES-1];
      queue_count := queue_count - 1;
      for i: 0..QUEUE_DEPTH-1 do
        if i < tap_queue.count then
          if tap_queue.entry[i].wait > 0 then
            tap_queue.entry[i].wait := tap_queue.entry[i].wait - 1;
          end;
        end;
      end;
      commit(head, start_o);
    end;

    -- Mark queued frames under a reload
    if reload then
      for i: 0..QUEUE_ENTRIES-1 do
        if i < queue_count then
          queue[i].moved := true;
          if CANCEL_ON_RELOAD = 1 then
            queue[i].live := false;
          end;
        end;
      end;
    end;

    -- Reload the header stage
    if reload | follow then
      Eh := E;
      lost_h := lost;
      if !resynced then
        undefine Oh;
      end;
    end;
    room_base := start_o;
    if !isundefined(Oh) then
      room_base := Oh;
    end;

    -- Classify a new header
    if header_in != 0 then
      faults_left := faults_left - (header_in = 2 ? 1 : 0) - (link_good ? 0 : 1);
      if header_in = 2 then
        excused := true;
        damaged_at_tap := true;
      end;
      classify(next_frame, header_in = 1, start_o, start_e, start_rv, start_r, room_base);
      wire[wire_count].frame := next_frame;
      wire[wire_count].damaged := !link_good;
      wire_count := wire_count + 1;
      next_frame := next_frame + 1;
    end;
    header_last := header_in != 0;

    -- Return the oldest slot
    if slot_return then
      assert O = start_o "slot return and resynchronization in one cycle";
      slot := O % SLOTS;
      if valid[slot] then
        frame := buffer[slot];
        assert seq_of(frame) = O "emitted frame has the wrong sequence";
        assert frame < rx_expected "emitted frame was not accepted by the far receiver";
        assert frame >= emit_floor "frame emitted twice or out of order";
        assert frame <= origin + emitted + skipped "frame lost without a count";
        emitted := emitted + 1;
        emit_floor := frame + 1;
        valid[slot] := false;
      end;
      O := inc(O);

      -- Mark queued frames judged against an older O
      for i: 0..QUEUE_ENTRIES-1 do
        if i < queue_count then
          queue[i].moved := true;
        end;
      end;
    end;

    -- Age the queue
    for i: 0..QUEUE_ENTRIES-1 do
      if i < queue_count & !(header_in != 0 & i = queue_count - 1) then
        queue[i].ready := true;
      end;
    end;

    -- Drop the buffer record of a free slot
    for i: slot_t do
      if !valid[i] & !(write_pending & seq_of(write_frame) % SLOTS = i) then
        if forall j: 0..QUEUE_ENTRIES-1 do
             j >= queue_count
             | queue[j].class != WRITE
             | seq_of(queue[j].frame) % SLOTS != i
           end then
          undefine buffer[i];
        end;
      end;
    end;
    reload := false;
    follow := false;
    resynced := false;
  end;
end;

-- Far side of the link

rule "sender timeout replay"
  wire_count = 0 & tap_queue.count = 0 & sender_queue.count = 0
  & next_frame > unacked & rx_acked = rx_expected
==>
begin
  next_frame := unacked;
end;

rule "far receiver takes frame"
  wire_count > 0 & tap_queue.count < QUEUE_DEPTH
==>
var frame: count_t;
var damaged: boolean;
begin
  frame := wire[0].frame;
  damaged := wire[0].damaged;
  for i: 0..WIRE_DEPTH-2 do
    wire[i] := wire[i + 1];
  end;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;

  -- Judge the frame
  if !damaged & frame = rx_expected then
    rx_expected := rx_expected + 1;
    rx_nack := false;
  elsif (damaged | frame > rx_expected) & !rx_nack then
    push_retry(NACK, rx_expected);
    rx_nack := true;
  end;
end;

rule "far receiver acknowledges"
  rx_expected > rx_acked & tap_queue.count < QUEUE_DEPTH
==>
begin
  push_retry(ACK, rx_expected - 1);
  rx_acked := rx_expected;
end;

rule "far receiver repeats ACK"
  rx_expected > 0 & rx_acked = rx_expected
  & tap_queue.count = 0 & sender_queue.count = 0 & wire_count = 0
==>
begin
  push_retry(ACK, rx_expected - 1);
end;

rule "tap loses retry field"
  tap_queue.count > 0 & sender_queue.count < QUEUE_DEPTH & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  excused := true;
  push(sender_queue, tap_queue.entry[0].kind, tap_queue.entry[0].frame);
  pop(tap_queue);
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

-- Properties

invariant "window order while in place"
  lost | (distance(A, O) + distance(E, A) = distance(E, O) & distance(E, O) <= SLOTS);

invariant "valid slots lie in the window"
  forall i: slot_t do
    valid[i] ->
      (!isundefined(buffer[i])
       & seq_of(buffer[i]) % SLOTS = i
       & distance(seq_of(buffer[i]), O) < distance(E, O))
  end;

invariant "frames skipped only after a tap fault or an overflow"
  skipped > 0 -> excused;

invariant "skipped never counts twice"
  origin + emitted + skipped <= FRAMES;

-- A lane that has not synchronized since reset tracks nothing, so a lost lane
-- with rv clear and an empty window has caught up even though its frames,
-- damaged on the tap or cancelled behind a damaged one, were not counted.
-- Without a frame damaged on the tap the lane must synchronize.
liveness "lane catches up with the far receiver"
  next_frame = FRAMES & rx_expected = FRAMES & unacked = FRAMES
  & wire_count = 0 & tap_queue.count = 0 & sender_queue.count = 0
  & queue_count = 0 & O = A
  & (origin + emitted + skipped = FRAMES | (lost & !rv & O = E & damaged_at_tap));
