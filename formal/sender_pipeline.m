-- Readout sender decision pipeline, cycle by cycle, as in rtl/net/readout_sender.sv

const
  -- sizes, in 8-byte words
  WORDS: 3;
  PACKET_MAX: 2;
  DEPTH: 2;
  EPOCH_MAX: 2;

  -- stalls of the controller
  SETTLE: 3;
  WALK_WAIT: 2;
  HEADER_WORDS: 4;

  NO_HEADER: PACKET_MAX;
  FAR: WORDS + 1;

type
  word_t: 0..WORDS;
  index_t: 0..WORDS;
  length_t: 0..PACKET_MAX;
  first_t: 0..PACKET_MAX;
  distance_t: 0..FAR;
  span_t: -WORDS..WORDS;
  epoch_t: 0..EPOCH_MAX;
  token_t: 0..1;

  state_t: enum { IDLE, ACK_WAIT, ACK_CHECK, WALK, HEADER, STREAM, FINISH };
  kind_t: enum { DATA, PROBE, ANSWER };
  command_t: enum { NO_COMMAND, RESYNC, REPLAY, ACKNOWLEDGE, SENT };
  action_t: enum { WAIT, TAKE_MESSAGE, START_ANSWER_OR_PROBE, MARK_ANSWER, MARK_PROBE,
                   START_REPLAY, SEND_REPLAYED, SEND_NEW };

  entry_t: record
    length: length_t;
    first: first_t;
  end;

  message_t: record
    resync: boolean;
    epoch: epoch_t;
    offset: word_t;
    limit: word_t;
    token: token_t;
  end;

  sender_t: record
    -- offsets, epoch and token (readout_pointers)
    send: word_t;
    high: word_t;
    acked: word_t;
    limit: word_t;
    head: index_t;
    send_index: index_t;
    tail: index_t;
    next_header: word_t;
    token: token_t;
    announce: boolean;
    epoch: epoch_t;

    -- packet table and its three read registers: the block RAM's latch and
    -- output register, then the decoder's
    entries: array [0..DEPTH - 1] of entry_t;
    fetched: entry_t;
    word: entry_t;
    entry: entry_t;
    table_ahead: boolean;

    -- decision stage 1
    available_words: distance_t;
    credit_words: word_t;
    distance_words: distance_t;
    replaying: boolean;
    pending: boolean;
    table_full: boolean;
    replay_due: boolean;

    -- decision stage 2
    next_length: length_t;
    next_distance: distance_t;
    candidate_ready: boolean;
    credit_open: boolean;

    -- decision stage 3
    send_length: length_t;
    send_first: first_t;
    send_distance: distance_t;
    next_ready: boolean;
    replay_fits: boolean;

    -- acknowledgement checks
    ack_position: word_t;
    ack_limit: word_t;
    ack_epoch_ok: boolean;
    ack_distance: span_t;
    high_distance: span_t;
    ack_moves_send: boolean;
    ack_raises_limit: boolean;
    walk_index: index_t;
    walk_wait: 0..WALK_WAIT;
    remaining: word_t;

    -- controller
    state: state_t;
    settle: 0..SETTLE;
    command: command_t;
    rate_spend: boolean;
    epoch_step: boolean;
    table_write: boolean;
    timer_restart: boolean;
    resync_token: token_t;
    answer_pending: boolean;
    probe_pending: boolean;
    timer_pending: boolean;
    packet_kind: kind_t;
    packet_new: boolean;
    packet_length: length_t;
    packet_first: first_t;
    header_countdown: distance_t;
    header_index: 0..HEADER_WORDS - 1;
    consumed: length_t;
  end;

var
  sender: sender_t;

  -- W from the event builder, and the one-slot crossing from rx
  written: word_t;
  control_valid: boolean;
  control: message_t;

  -- ghost state for the checks
  sent: array [0..WORDS - 1] of entry_t;
  written_before: array [1..3] of word_t;
  taken: message_t;

-- Event layout

function is_header(word: word_t): boolean;
begin
  return word = 0 | word = 2;
end;

function next_event_end(word: word_t): word_t;
begin
  for w: 1..WORDS do
    if w > word & (w = WORDS | is_header(w)) then
      return w;
    endif;
  endfor;
  return WORDS;
end;

function first_header(offset: word_t; length: length_t): first_t;
begin
  for i: 0..PACKET_MAX - 1 do
    if i < length & offset + i < WORDS then
      if is_header(offset + i) then
        return i;
      endif;
    endif;
  endfor;
  return NO_HEADER;
end;

function min(a: distance_t; b: distance_t): distance_t;
begin
  if a < b then return a; else return b; endif;
end;

function max(a: distance_t; b: distance_t): distance_t;
begin
  if a > b then return a; else return b; endif;
end;

-- The single-event controller on the current state

-- start of the packet with this index, from the packets committed so far
function start_of(index: index_t): 0..WORDS * PACKET_MAX;
var start: 0..WORDS * PACKET_MAX;
begin
  start := 0;
  for i: 0..WORDS - 1 do
    if i < index then
      start := start + sent[i].length;
    endif;
  endfor;
  return start;
end;

function packet_at(offset: word_t): index_t;
begin
  for i: index_t do
    if i >= sender.head & i <= sender.tail & start_of(i) = offset then
      return i;
    endif;
  endfor;
  return sender.tail;
end;

function on_boundary(offset: word_t): boolean;
begin
  return start_of(packet_at(offset)) = offset;
end;

function replay_fits(): boolean;
var index: index_t;
begin
  index := packet_at(sender.send);
  return index < sender.tail & start_of(index) = sender.send
       & sender.send + sent[index].length <= sender.limit;
end;

-- a new packet from W as the decision stages see it
function new_length(w: word_t): length_t;
begin
  if sender.send != sender.high | sender.send >= w | sender.send >= sender.limit
     | sender.tail - sender.head = DEPTH then
    return 0;
  endif;
  return min(PACKET_MAX, min(w - sender.send, sender.limit - sender.send));
end;

function blocked(w: word_t): boolean;
begin
  return (sender.send < sender.high & !replay_fits())
       | (sender.send = sender.high & sender.send < w & sender.limit <= sender.send);
end;

function accepts(m: message_t): boolean;
begin
  return m.epoch = sender.epoch & sender.acked <= m.offset & m.offset <= sender.high
       & on_boundary(m.offset);
end;

-- W reaches the pending flag one cycle late and the new packet three cycles late
function expected_action(room: boolean): action_t;
begin
  if control_valid then
    return TAKE_MESSAGE;
  elsif sender.answer_pending | sender.probe_pending then
    if room then return START_ANSWER_OR_PROBE; else return WAIT; endif;
  elsif sender.timer_pending then
    if sender.announce then
      return MARK_ANSWER;
    elsif sender.acked != sender.send then
      return START_REPLAY;
    elsif blocked(written_before[1]) then
      return MARK_PROBE;
    else
      return WAIT;
    endif;
  elsif !room | sender.announce then
    return WAIT;
  elsif sender.send < sender.high then
    if replay_fits() then return SEND_REPLAYED; else return WAIT; endif;
  elsif new_length(written_before[3]) > 0 then
    return SEND_NEW;
  else
    return WAIT;
  endif;
end;

-- Settling

function settled_idle(s: sender_t): boolean;
begin
  return s.state = IDLE & s.settle = 0 & s.command = NO_COMMAND & !s.rate_spend & !s.table_ahead;
end;

-- Cycles left until IDLE may act on the next event, an upper bound that must
-- fall in every cycle in which IDLE may not act
function cycles_to_settle(s: sender_t): 0..5 + 4 * WORDS + HEADER_WORDS + PACKET_MAX;
begin
  switch s.state
  case IDLE:
    if s.command != NO_COMMAND | s.rate_spend | s.table_ahead then return SETTLE + 1; else return s.settle; endif;
  case FINISH:
    return SETTLE + 2;
  case STREAM:
    return SETTLE + 2 + s.packet_length - s.consumed;
  case HEADER:
    return SETTLE + 2 + s.packet_length + HEADER_WORDS - s.header_index;
  case WALK:
    return s.walk_wait + SETTLE + 2 + (WALK_WAIT + 1) * (s.tail - s.walk_index);
  case ACK_CHECK:
    return WALK_WAIT + SETTLE + 3 + (WALK_WAIT + 1) * (s.tail - s.head);
  case ACK_WAIT:
    return WALK_WAIT + SETTLE + 4 + (WALK_WAIT + 1) * (s.tail - s.head);
  endswitch;
end;

-- One clock cycle of the sender

procedure cycle(expire: boolean; room: boolean; abort: boolean);
var
  old: sender_t;
  commanding: boolean;
  settled: boolean;
  probe_due: boolean;
  action: action_t;
  new_words: length_t;
  position: word_t;
  read_slot: 0..DEPTH - 1;
  expected: action_t;
  expected_length: length_t;
  replay_index: index_t;
  accepted: boolean;
begin
  old := sender;
  commanding := old.command != NO_COMMAND | old.rate_spend | old.table_ahead;
  settled := old.settle = 0 & !commanding;

  -- what the single-event controller does in the state before this edge
  expected := expected_action(room);
  expected_length := new_length(written_before[3]);
  replay_index := packet_at(old.send);
  accepted := !isundefined(taken.offset) & accepts(taken);
  if old.command = ACKNOWLEDGE then
    assert taken.epoch = old.epoch "acknowledgement of another epoch applied";
    assert old.acked <= taken.offset & taken.offset <= old.high "acknowledgement frees unsent data";
    assert on_boundary(taken.offset) & old.walk_index = packet_at(taken.offset)
      "acknowledgement off a packet boundary";
  endif;

  -- readout_pointers
  if old.command = RESYNC | old.command = REPLAY then
    sender.send := old.acked;
    sender.send_index := old.head;
  elsif old.command = ACKNOWLEDGE & old.ack_moves_send then
    sender.send := old.ack_position;
    sender.send_index := old.walk_index;
  elsif old.command = SENT then
    sender.send := old.send + old.packet_length;
    if old.packet_new then
      sender.send_index := old.tail + 1;
    else
      sender.send_index := old.send_index + 1;
    endif;
  endif;

  if old.command = SENT & old.packet_new then
    sender.high := old.send + old.packet_length;
    sender.tail := old.tail + 1;
    sender.next_header := old.send + old.packet_length + old.header_countdown;
  endif;

  if old.command = ACKNOWLEDGE then
    sender.acked := old.ack_position;
    sender.head := old.walk_index;
    sender.announce := false;
  endif;

  if old.command = RESYNC then
    sender.limit := old.acked;
    sender.token := old.resync_token;
    sender.announce := false;
  elsif old.command = ACKNOWLEDGE & old.ack_raises_limit then
    sender.limit := old.ack_limit;
  endif;

  if old.epoch_step then
    sender.epoch := old.epoch + 1;
  endif;

  if old.command = ACKNOWLEDGE then
    assert sender.send = max(old.send, taken.offset) & sender.limit = max(old.limit, taken.limit)
      "acknowledgement applied wrongly";
  endif;

  -- packet table
  if old.table_write then
    assert old.tail - old.head < DEPTH "table entry overwritten while live";
    sender.entries[old.tail % DEPTH].length := old.packet_length;
    sender.entries[old.tail % DEPTH].first := old.packet_first;
    sent[old.tail].length := old.packet_length;
    sent[old.tail].first := old.packet_first;
  endif;

  -- The index goes to the table a cycle ahead: the send index that the
  -- pointers load in this cycle, the head in ACK_CHECK, and in WALK the next
  -- walk index, which a step that ends the walk reads in vain.
  if old.state = ACK_CHECK then
    read_slot := old.head % DEPTH;
  elsif old.state = WALK & old.walk_wait = 0 then
    read_slot := (old.walk_index + 1) % DEPTH;
  elsif old.state = WALK then
    read_slot := old.walk_index % DEPTH;
  else
    read_slot := sender.send_index % DEPTH;
  endif;
  if old.table_write then
    assert read_slot != old.tail % DEPTH "table read meets its write";
  endif;
  sender.fetched := old.entries[read_slot];
  sender.word := old.fetched;
  sender.entry := old.word;

  -- a walk or check that ends has read ahead for nothing, so the next cycle
  -- counts as a command and the settle cycles start again
  sender.table_ahead := old.state = ACK_CHECK | (old.state = WALK & old.walk_wait = 0);

  -- stage 1
  if written >= old.send then
    sender.available_words := written - old.send;
  else
    sender.available_words := FAR;
  endif;
  if old.limit >= old.send then
    sender.credit_words := old.limit - old.send;
  else
    sender.credit_words := 0;
  endif;
  if old.next_header >= old.send then
    sender.distance_words := old.next_header - old.send;
  else
    sender.distance_words := FAR;
  endif;
  sender.replaying := old.send != old.high;
  sender.pending := old.send != written;
  sender.table_full := old.tail - old.head = DEPTH;
  sender.replay_due := old.acked != old.send;

  -- stage 2, with the flush time taken as expired
  new_words := min(PACKET_MAX, min(old.available_words, old.credit_words));
  sender.next_length := new_words;
  sender.next_distance := old.distance_words;
  sender.candidate_ready := new_words != 0;
  sender.credit_open := old.credit_words != 0;

  -- stage 3
  sender.send_length := old.next_length;
  sender.send_distance := old.next_distance;
  if old.next_distance < old.next_length then
    sender.send_first := old.next_distance;
  else
    sender.send_first := NO_HEADER;
  endif;
  sender.next_ready := old.candidate_ready;
  sender.replay_fits := old.credit_words >= old.entry.length;

  -- acknowledgement differences
  if old.state = ACK_WAIT | old.state = ACK_CHECK | old.state = WALK then
    sender.ack_distance := old.ack_position - old.acked;
    sender.high_distance := old.high - old.acked;
    sender.ack_moves_send := old.ack_position > old.send;
    sender.ack_raises_limit := old.limit < old.ack_limit;
  else
    undefine sender.ack_distance;
    undefine sender.high_distance;
    undefine sender.ack_moves_send;
    undefine sender.ack_raises_limit;
  endif;

  -- settle after every command and every event
  if commanding | old.state != IDLE then
    sender.settle := SETTLE;
  elsif old.settle > 0 then
    sender.settle := old.settle - 1;
  endif;

  if old.timer_restart then
    sender.timer_pending := false;
  elsif expire then
    sender.timer_pending := true;
  elsif old.state = IDLE & settled & !control_valid & !old.answer_pending & !old.probe_pending then
    sender.timer_pending := false;
  endif;

  -- controller
  sender.command := NO_COMMAND;
  sender.rate_spend := false;
  sender.epoch_step := false;
  sender.table_write := false;
  sender.timer_restart := false;

  switch old.state
  case IDLE:
    if old.replaying then
      probe_due := !old.replay_fits;
    else
      probe_due := old.pending & (!old.credit_open | old.table_full);
    endif;

    cover settled & !control_valid & !old.answer_pending & !old.probe_pending & !old.timer_pending
      & !old.announce & !old.replaying & old.pending & old.table_full "new packet held by a full table";

    action := WAIT;
    if !settled then
      -- the offsets or the decisions taken from them are still moving
      cover control_valid & !control.resync "acknowledgement waits for the settle cycles";
    elsif control_valid & control.resync then
      action := TAKE_MESSAGE;
      sender.answer_pending := true;
      if control.token != old.token then
        cover old.head != old.tail "resync with packets in the table";
        sender.command := RESYNC;
        sender.epoch_step := true;
        sender.resync_token := control.token;
        sender.probe_pending := false;
      endif;
      control_valid := false;
      undefine control;
    elsif control_valid then
      action := TAKE_MESSAGE;
      sender.ack_position := control.offset;
      sender.ack_limit := control.limit;
      sender.ack_epoch_ok := control.epoch = old.epoch;
      sender.state := ACK_WAIT;
      taken := control;
      control_valid := false;
      undefine control;
    elsif old.answer_pending | old.probe_pending then
      if room then
        action := START_ANSWER_OR_PROBE;
        sender.answer_pending := false;
        if !old.answer_pending then
          sender.probe_pending := false;
        endif;
        if old.answer_pending then
          sender.packet_kind := ANSWER;
        else
          sender.packet_kind := PROBE;
        endif;
        sender.packet_length := 0;
        sender.header_index := 0;
        sender.state := HEADER;
      endif;
    elsif old.timer_pending then
      if old.announce then
        action := MARK_ANSWER;
        sender.answer_pending := true;
      elsif old.replay_due then
        action := START_REPLAY;
        sender.command := REPLAY;
      elsif probe_due then
        action := MARK_PROBE;
        cover old.replaying "probe for a replayed packet that does not fit";
        sender.probe_pending := true;
      endif;
    elsif room & !old.announce & old.replaying then
      if old.replay_fits then
        action := SEND_REPLAYED;
        cover old.head != old.send_index "replayed packet after the first";
        sender.packet_kind := DATA;
        sender.packet_new := false;
        sender.packet_length := old.entry.length;
        sender.packet_first := old.entry.first;
        assert old.send < old.high & replay_index < old.tail & start_of(replay_index) = old.send
             & sent[replay_index].length = sender.packet_length
             & sent[replay_index].first = sender.packet_first
          "replay from a stale offset or entry";
        assert old.send + sender.packet_length <= old.limit "packet sent beyond the credit limit";
        sender.rate_spend := true;
        sender.header_index := 0;
        sender.state := HEADER;
      endif;
    elsif room & !old.announce & old.pending & old.credit_open & !old.table_full & old.next_ready then
      action := SEND_NEW;
      cover old.send + old.send_length = old.limit & old.send_length < PACKET_MAX
        "new packet cut at the credit limit";
      cover old.send + old.send_length < written & old.send + old.send_length < old.limit
        & old.send_length < PACKET_MAX "new packet shorter than W allows";
      sender.packet_kind := DATA;
      sender.packet_new := true;
      sender.packet_length := old.send_length;
      sender.packet_first := old.send_first;
      sender.header_countdown := old.send_distance;
      assert old.send + sender.packet_length <= old.limit "packet sent beyond the credit limit";
      assert old.send + sender.packet_length <= written "packet sent beyond the data written";
      assert old.tail - old.head < DEPTH "table entry overwritten while live";
      assert sender.packet_first = first_header(old.send, sender.packet_length) "wrong first-header offset";
      sender.rate_spend := true;
      sender.header_index := 0;
      sender.state := HEADER;
    endif;

    if settled then
      assert action = expected "decision differs from the current state";
      if action = SEND_NEW then
        assert sender.packet_length = expected_length "decision differs from the current state";
      endif;
    endif;

  -- the differences to the latched acknowledgement settle here
  case ACK_WAIT:
    sender.state := ACK_CHECK;

  case ACK_CHECK:
    sender.walk_index := old.head;
    sender.walk_wait := WALK_WAIT;
    cover !old.ack_epoch_ok & old.ack_distance >= 0 & old.ack_distance <= old.high_distance
      "acknowledgement of the epoch before dropped";
    if !old.ack_epoch_ok | old.ack_distance < 0 | old.ack_distance > old.high_distance then
      assert !accepted "acknowledgement dropped wrongly";
      sender.state := IDLE;
    else
      sender.remaining := old.ack_distance;
      sender.state := WALK;
    endif;

  -- the table is walked from the head to the acknowledged start
  case WALK:
    if old.walk_wait != 0 then
      sender.walk_wait := old.walk_wait - 1;
    elsif old.remaining = 0 then
      cover old.ack_position > old.send "acknowledgement beyond S";
      cover old.walk_index = old.tail & old.tail - old.head = DEPTH "acknowledgement empties a full table";
      sender.command := ACKNOWLEDGE;
      sender.timer_restart := old.ack_distance != 0;
      sender.state := IDLE;
    elsif old.walk_index = old.tail | old.remaining < old.entry.length then
      cover old.walk_index != old.tail "acknowledgement inside a packet dropped";
      assert !accepted "acknowledgement dropped wrongly";
      sender.state := IDLE;
    else
      sender.remaining := old.remaining - old.entry.length;
      sender.walk_index := old.walk_index + 1;
      sender.walk_wait := WALK_WAIT;
    endif;

  case HEADER:
    if old.header_index = HEADER_WORDS - 1 then
      if old.packet_length = 0 then
        sender.state := FINISH;
      else
        sender.consumed := 0;
        sender.state := STREAM;
      endif;
    else
      sender.header_index := old.header_index + 1;
    endif;

  -- one ring word a cycle, following the event headers through new data
  case STREAM:
    if old.packet_new then
      position := old.send + old.consumed;
      if old.header_countdown = 0 then
        sender.header_countdown := next_event_end(position) - position - 1;
      else
        sender.header_countdown := old.header_countdown - 1;
      endif;
    endif;
    sender.consumed := old.consumed + 1;
    if old.consumed + 1 = old.packet_length then
      sender.state := FINISH;
    endif;

  -- an abort stands for a packet lost in the FIFO
  case FINISH:
    sender.timer_restart := true;
    if !abort & old.packet_kind = DATA then
      sender.command := SENT;
      sender.table_write := old.packet_new;
    endif;
    sender.state := IDLE;
  endswitch;

  -- idle fields
  if sender.state != HEADER & sender.state != STREAM & sender.state != FINISH
     & sender.command != SENT & !sender.table_write then
    undefine sender.packet_kind;
    undefine sender.packet_new;
    undefine sender.packet_length;
    undefine sender.packet_first;
    undefine sender.header_countdown;
  endif;
  if sender.state != HEADER then
    undefine sender.header_index;
  endif;
  if sender.state != STREAM then
    undefine sender.consumed;
  endif;
  if sender.state = IDLE & sender.command != ACKNOWLEDGE then
    undefine sender.ack_position;
    undefine sender.ack_limit;
    undefine sender.ack_epoch_ok;
    undefine sender.walk_index;
    undefine taken;
  endif;
  if sender.state != WALK then
    undefine sender.walk_wait;
    undefine sender.remaining;
  endif;
  if sender.command != RESYNC then
    undefine sender.resync_token;
  endif;

  -- starting an event from IDLE is checked against the single-event controller above
  if !settled_idle(old) & !settled_idle(sender)
     & !(old.state = IDLE & (sender.state != IDLE | sender.command != NO_COMMAND)) then
    assert cycles_to_settle(sender) < cycles_to_settle(old) "controller does not settle";
  endif;

  written_before[3] := written_before[2];
  written_before[2] := written_before[1];
  written_before[1] := written;
end;

-- Initial state

-- The model starts after a readout reset of an open stream. START has
-- stepped the epoch and marked the announcement, and the decision stages
-- hold the values of the reset offsets.
startstate "after readout reset"
begin
  undefine sender;
  sender.send := 0;
  sender.high := 0;
  sender.acked := 0;
  sender.limit := 0;
  sender.head := 0;
  sender.send_index := 0;
  sender.tail := 0;
  sender.next_header := 0;
  sender.token := 0;
  sender.announce := true;
  sender.epoch := 1;

  for i: 0..DEPTH - 1 do
    sender.entries[i].length := 0;
    sender.entries[i].first := 0;
  endfor;
  sender.fetched := sender.entries[0];
  sender.word := sender.entries[0];
  sender.entry := sender.entries[0];
  sender.table_ahead := false;

  sender.available_words := 0;
  sender.credit_words := 0;
  sender.distance_words := 0;
  sender.replaying := false;
  sender.pending := false;
  sender.table_full := false;
  sender.replay_due := false;
  sender.next_length := 0;
  sender.next_distance := 0;
  sender.candidate_ready := false;
  sender.credit_open := false;
  sender.send_length := 0;
  sender.send_first := NO_HEADER;
  sender.send_distance := 0;
  sender.next_ready := false;
  sender.replay_fits := true;

  sender.state := IDLE;
  sender.settle := SETTLE;
  sender.command := NO_COMMAND;
  sender.rate_spend := false;
  sender.epoch_step := false;
  sender.table_write := false;
  sender.timer_restart := false;
  sender.answer_pending := true;
  sender.probe_pending := false;
  sender.timer_pending := false;

  written := 0;
  control_valid := false;
  undefine control;
  undefine sent;
  for i: 1..3 do written_before[i] := 0; endfor;
  undefine taken;
end;

-- Rules

ruleset expire: boolean; room: boolean; abort: boolean do
  rule "clock"
    (!abort | sender.state = FINISH) & (room | sender.state = IDLE)
  ==>
  begin
    cycle(expire, room, abort);
  end;
endruleset;

rule "builder writes an event"
  written < WORDS
==>
begin
  written := next_event_end(written);
end;

-- acknowledgements of the current epoch or the one before, with any offset
ruleset stale: boolean; offset: word_t; limit: word_t do
  rule "acknowledgement arrives"
    !control_valid & offset <= limit & (!stale | (sender.epoch > 0 & limit = WORDS))
  ==>
  begin
    control_valid := true;
    undefine control;
    control.resync := false;
    if stale then
      control.epoch := sender.epoch - 1;
    else
      control.epoch := sender.epoch;
    endif;
    control.offset := offset;
    control.limit := limit;
  end;
endruleset;

-- one DAQ token, so a resync request starts at most one epoch
rule "resync request arrives"
  !control_valid & (sender.token = 1 | (sender.command = RESYNC & sender.resync_token = 1)
                    | sender.epoch < EPOCH_MAX)
==>
begin
  control_valid := true;
  undefine control;
  control.resync := true;
  control.token := 1;
end;

-- Properties

invariant "offsets agree with the table"
  sender.acked <= sender.send & sender.send <= sender.high & sender.high <= written
  & sender.head <= sender.send_index & sender.send_index <= sender.tail
  & start_of(sender.head) = sender.acked & start_of(sender.tail) = sender.high
  & start_of(sender.send_index) = sender.send;

invariant "table holds the packets in flight"
  forall i: index_t do
    (i >= sender.head & i < sender.tail)
    -> (sender.entries[i % DEPTH].length = sent[i].length
        & sender.entries[i % DEPTH].first = sent[i].first)
  endforall;

