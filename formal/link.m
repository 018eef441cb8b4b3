-- Board, DAQ and register host over lossy UDP, as in doc/link_protocol.rst

const
  STREAM_PART: true;
  REGISTER_PART: true;

  -- stream sizes, in 8-byte words
  WORDS: 3;
  PACKET_MAX: 2;
  TABLE_DEPTH: 2;
  RING_WORDS: 2;
  GRANT: 2;

  -- channels
  CAPACITY: 2;
  DUPLICATES: 1;

  -- faults
  BOARD_RESETS: 1;
  DAQ_RESTARTS: 1;
  REG_RESETS: 1;
  HOST_RESTARTS: 1;
  SPARE_REOPENS: 1;

  -- counters
  EPOCH_MAX: 15;
  REQUESTS: 2;
  SESSION_MAX: 4;
  SEQUENCE_MAX: 4;

type
  word_t: 0..WORDS;
  wide_t: 0..2 * WORDS + PACKET_MAX + GRANT;
  length_t: 0..PACKET_MAX;
  first_t: 0..PACKET_MAX;
  epoch_t: 0..EPOCH_MAX;
  token_t: 0..DAQ_RESTARTS + 1;
  instance_t: 0..BOARD_RESETS;
  session_t: 0..SESSION_MAX;
  sequence_t: 0..SEQUENCE_MAX;
  request_t: 0..REQUESTS;

  kind_t: enum { DATA, PROBE, ANSWER, REQUEST, ACK,
                 REG_REQUEST, REG_REPLY, OPEN, OPEN_REPLY };

  message_t: record
    kind: kind_t;
    epoch: epoch_t;
    offset: word_t;
    length: length_t;
    first: first_t;
    limit: word_t;
    token: token_t;
    instance: instance_t;
    session: session_t;
    sequence: sequence_t;
    request: request_t;
  end;

  channel_t: record
    count: 0..CAPACITY;
    slot: array [0..CAPACITY - 1] of message_t;
    duplicates: 0..DUPLICATES;
  end;

  entry_t: record
    length: length_t;
    first: first_t;
  end;

var
  -- stream side of the board
  board: record
    running: boolean;
    known: boolean;
    epoch: epoch_t;
    token: token_t;
    written: word_t;
    sent: word_t;
    high: word_t;
    acked: word_t;
    limit: word_t;
    entries: 0..TABLE_DEPTH;
    table: array [0..TABLE_DEPTH - 1] of entry_t;
    instance: instance_t;
    resets: 0..BOARD_RESETS;
  end;

  daq: record
    running: boolean;
    token: token_t;
    epoch: epoch_t;
    expect: word_t;
    granted: word_t;
    paused: boolean;
    instance: instance_t;
    restarts: 0..DAQ_RESTARTS;
  end;

  -- register side of the board
  registers: record
    session: session_t;
    next: sequence_t;
    cached: boolean;
    cached_sequence: sequence_t;
    cached_request: request_t;
    resets: 0..REG_RESETS;
  end;

  host: record
    ready: boolean;
    session: session_t;
    sequence: sequence_t;
    outstanding: boolean;
    request: request_t;
    restarts: 0..HOST_RESTARTS;
    spare_reopens: 0..SPARE_REOPENS;
  end;

  to_daq: channel_t;
  to_board: channel_t;
  to_host: channel_t;
  to_registers: channel_t;

  -- ghost state for the properties
  delivered: array [instance_t] of word_t;
  issued: request_t;
  executed: array [request_t] of boolean;
  next_session: 0..SESSION_MAX + 1;
  next_token: 0..DAQ_RESTARTS + 2;

-- Event layout

-- Each readout instance writes a different event layout, so a packet that
-- survives a readout reset shows up as a wrong first-header offset.
function is_header(instance: instance_t; word: word_t): boolean;
begin
  if instance = 0 then
    return word = 0 | word = 2;
  else
    return word = 0 | word = 1;
  endif;
end;

function first_header(instance: instance_t; offset: word_t; length: length_t): first_t;
begin
  for i: 0..PACKET_MAX - 1 do
    if i < length & offset + i < WORDS then
      if is_header(instance, offset + i) then
        return i;
      endif;
    endif;
  endfor;
  return PACKET_MAX;
end;

function next_event_end(instance: instance_t; word: word_t): word_t;
begin
  for w: 1..WORDS do
    if w > word & (w = WORDS | is_header(instance, w)) then
      return w;
    endif;
  endfor;
  return WORDS;
end;

function min(a: wide_t; b: wide_t): wide_t;
begin
  if a < b then return a; else return b; endif;
end;

function max(a: wide_t; b: wide_t): wide_t;
begin
  if a > b then return a; else return b; endif;
end;

-- Channels

procedure post(var channel: channel_t; message: message_t);
begin
  -- a full channel loses the message
  if channel.count < CAPACITY then
    channel.slot[channel.count] := message;
    channel.count := channel.count + 1;
  endif;
end;

procedure take(var channel: channel_t; index: 0..CAPACITY - 1);
begin
  for i: 0..CAPACITY - 2 do
    if i >= index & i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure flush(var channel: channel_t);
begin
  channel.count := 0;
  undefine channel.slot;
end;

-- Board stream side

-- The builder waits for room here, where the RTL drops the event and counts
-- it. Both leave the stream contiguous, which is all the protocol sees.
function builder_can_write(): boolean;
begin
  return board.written < WORDS
       & next_event_end(board.instance, board.written) - board.acked <= RING_WORDS;
end;

function entry_start(index: 0..TABLE_DEPTH): word_t;
var start: 0..WORDS * 2;
begin
  start := board.acked;
  for i: 0..TABLE_DEPTH - 1 do
    if i < index then
      start := start + board.table[i].length;
    endif;
  endfor;
  return start;
end;

function entry_at(offset: word_t): 0..TABLE_DEPTH;
begin
  for i: 0..TABLE_DEPTH - 1 do
    if i < board.entries & entry_start(i) = offset then
      return i;
    endif;
  endfor;
  return TABLE_DEPTH;
end;

function fresh_length(): length_t;
var length: length_t;
begin
  length := PACKET_MAX;
  if board.written - board.sent < length then length := board.written - board.sent; endif;
  if board.limit - board.sent < length then length := board.limit - board.sent; endif;
  return length;
end;

function board_can_send(): boolean;
var index: 0..TABLE_DEPTH;
begin
  if !board.running then
    return false;
  elsif board.sent < board.high then
    index := entry_at(board.sent);
    return index < TABLE_DEPTH & board.sent + board.table[index].length <= board.limit;
  else
    return board.sent < board.written & board.sent < board.limit
         & board.entries < TABLE_DEPTH;
  endif;
end;

function board_blocked(): boolean;
begin
  return (board.sent < board.high | board.sent < board.written) & !board_can_send();
end;

function board_timer_enabled(): boolean;
begin
  if board.running then
    return board.acked < board.sent | board_blocked();
  else
    return board.known;
  endif;
end;

procedure next_epoch();
begin
  if board.epoch = EPOCH_MAX then
    error "epoch counter exceeds the model bound";
  endif;
  board.epoch := board.epoch + 1;
end;

procedure send_answer(token: token_t);
var m: message_t;
begin
  undefine m;
  m.kind := ANSWER;
  m.epoch := board.epoch;
  m.offset := board.acked;
  m.token := token;
  m.instance := board.instance;
  post(to_daq, m);
end;

procedure board_receive(m: message_t);
var index: 0..TABLE_DEPTH;
begin
  switch m.kind
  case ACK:
    if m.epoch != board.epoch then
      -- stale epoch, dropped
    elsif m.offset < board.acked then
      -- stale acknowledgement, dropped
    elsif m.offset > board.high then
      error "acknowledgement beyond the data sent in this epoch";
    else
      index := board.entries;
      if m.offset < board.high then
        index := entry_at(m.offset);
        if index = TABLE_DEPTH then
          error "acknowledgement off a packet boundary";
        endif;
      endif;

      -- pop the acknowledged packets
      for i: 0..TABLE_DEPTH - 1 do
        if i + index < board.entries then
          board.table[i] := board.table[i + index];
        endif;
      endfor;
      for i: 0..TABLE_DEPTH - 1 do
        if i >= board.entries - index then
          undefine board.table[i];
        endif;
      endfor;
      board.entries := board.entries - index;

      board.acked := m.offset;
      board.sent := max(board.sent, m.offset);
      board.limit := max(board.limit, m.limit);
      board.running := true;
    endif;

  case REQUEST:
    if board.token != 0 & m.token = board.token then
      send_answer(m.token);
    else
      next_epoch();
      board.token := m.token;
      board.sent := board.acked;
      board.limit := board.acked;
      board.running := true;
      board.known := true;
      send_answer(m.token);
    endif;

  else
    error "board stream port received a message it does not expect";
  endswitch;
end;

-- DAQ

procedure daq_acknowledge();
var m: message_t;
begin
  undefine m;
  m.kind := ACK;
  m.epoch := daq.epoch;
  m.offset := daq.expect;
  m.limit := daq.granted;
  post(to_board, m);
end;

procedure daq_request();
var m: message_t;
begin
  undefine m;
  m.kind := REQUEST;
  m.token := daq.token;
  post(to_board, m);
end;

procedure daq_adopt(m: message_t);
begin
  daq.running := true;
  daq.epoch := m.epoch;
  daq.expect := m.offset;
  daq.instance := m.instance;
  if daq.paused then
    daq.granted := m.offset;
  else
    daq.granted := min(m.offset + GRANT, WORDS);
  endif;
  daq_acknowledge();
end;

procedure daq_receive(m: message_t);
begin
  switch m.kind
  case DATA, PROBE:
    if !daq.running | m.epoch < daq.epoch then
      -- no epoch yet, or stale, dropped
    elsif m.epoch > daq.epoch then
      daq_request();
    else
      if m.kind = DATA & m.offset = daq.expect then
        assert m.instance = daq.instance "data from another readout instance";
        assert m.first = first_header(m.instance, m.offset, m.length) "wrong first-header offset";
        daq.expect := daq.expect + m.length;
        if !daq.paused then
          daq.granted := max(daq.granted, min(daq.expect + GRANT, WORDS));
        endif;
        delivered[m.instance] := max(delivered[m.instance], daq.expect);
      endif;
      daq_acknowledge();
    endif;

  case ANSWER:
    if !daq.running then
      if m.token = daq.token then
        daq_adopt(m);
      endif;
    elsif m.epoch > daq.epoch then
      daq_adopt(m);
    elsif m.epoch = daq.epoch then
      daq_acknowledge();
    endif;

  else
    error "DAQ received a message it does not expect";
  endswitch;
end;

-- Board register side

procedure registers_reply(session: session_t; sequence: sequence_t; request: request_t);
var m: message_t;
begin
  undefine m;
  m.kind := REG_REPLY;
  m.session := session;
  m.sequence := sequence;
  m.request := request;
  post(to_host, m);
end;

procedure registers_receive(m: message_t);
var r: message_t;
begin
  switch m.kind
  case OPEN:
    if registers.session = 0 | m.session > registers.session then
      registers.session := m.session;
      registers.next := m.sequence;
      registers.cached := false;
      undefine registers.cached_sequence;
      undefine registers.cached_request;
    endif;
    if m.session = registers.session then
      r := m;
      r.kind := OPEN_REPLY;
      post(to_host, r);
    endif;

  case REG_REQUEST:
    if registers.session = 0 | m.session != registers.session then
      -- no session or another session, dropped
    elsif m.sequence = registers.next then
      assert !executed[m.request] "register request executed twice";
      executed[m.request] := true;
      if registers.next = SEQUENCE_MAX then
        error "sequence number exceeds the model bound";
      endif;
      registers.next := registers.next + 1;
      registers.cached := true;
      registers.cached_sequence := m.sequence;
      registers.cached_request := m.request;
      registers_reply(m.session, m.sequence, m.request);
    elsif registers.cached & m.sequence = registers.cached_sequence then
      registers_reply(m.session, m.sequence, registers.cached_request);
    elsif m.sequence > registers.next then
      error "register request ahead of the next sequence number";
    endif;

  else
    error "board register port received a message it does not expect";
  endswitch;
end;

-- Host

procedure host_open();
var m: message_t;
begin
  undefine m;
  m.kind := OPEN;
  m.session := host.session;
  m.sequence := host.sequence;
  post(to_registers, m);
end;

procedure host_send();
var m: message_t;
begin
  undefine m;
  m.kind := REG_REQUEST;
  m.session := host.session;
  m.sequence := host.sequence;
  m.request := host.request;
  post(to_registers, m);
end;

procedure host_new_session();
begin
  if next_session > SESSION_MAX then
    error "session identifier exceeds the model bound";
  endif;
  host.session := next_session;
  next_session := next_session + 1;
  host.ready := false;
end;

procedure host_receive(m: message_t);
begin
  switch m.kind
  case OPEN_REPLY:
    if !host.ready & m.session = host.session then
      host.ready := true;
    endif;

  case REG_REPLY:
    if m.session != host.session | !host.ready then
      -- stale session, dropped
    elsif host.outstanding & m.sequence = host.sequence then
      assert m.request = host.request "reply belongs to another request";
      host.outstanding := false;
      undefine host.request;
      host.sequence := host.sequence + 1;
    elsif m.sequence >= host.sequence then
      error "reply to a request that was never sent";
    endif;

  else
    error "host received a message it does not expect";
  endswitch;
end;

-- Initial state

startstate "configured"
begin
  undefine board;
  board.running := false;
  board.known := false;
  board.epoch := 0;
  board.token := 0;
  board.written := 0;
  board.sent := 0;
  board.high := 0;
  board.acked := 0;
  board.limit := 0;
  board.entries := 0;
  board.instance := 0;
  board.resets := 0;

  undefine daq;
  daq.running := false;
  daq.token := 1;
  daq.paused := false;
  daq.restarts := 0;
  next_token := 2;

  undefine registers;
  registers.session := 0;
  registers.next := 0;
  registers.cached := false;
  registers.resets := 0;

  undefine host;
  host.ready := false;
  host.session := 1;
  host.sequence := 0;
  host.outstanding := false;
  host.restarts := 0;
  host.spare_reopens := 0;
  next_session := 2;

  flush(to_daq);
  flush(to_board);
  flush(to_host);
  flush(to_registers);
  to_daq.duplicates := 0;
  to_board.duplicates := 0;
  to_host.duplicates := 0;
  to_registers.duplicates := 0;

  for i: instance_t do delivered[i] := 0; endfor;
  issued := 0;
  for i: request_t do executed[i] := false; endfor;
end;

-- Stream rules

rule "builder writes an event"
  STREAM_PART & builder_can_write()
==>
begin
  board.written := next_event_end(board.instance, board.written);
end;

rule "board sends a packet"
  STREAM_PART & board_can_send()
==>
var m: message_t; index: 0..TABLE_DEPTH;
begin
  undefine m;
  m.kind := DATA;
  m.epoch := board.epoch;
  m.offset := board.sent;
  m.instance := board.instance;
  if board.sent < board.high then
    index := entry_at(board.sent);
    m.length := board.table[index].length;
    m.first := board.table[index].first;
  else
    m.length := fresh_length();
    m.first := first_header(board.instance, board.sent, m.length);
    board.table[board.entries].length := m.length;
    board.table[board.entries].first := m.first;
    board.entries := board.entries + 1;
    board.high := board.high + m.length;
  endif;
  board.sent := board.sent + m.length;
  post(to_daq, m);
end;

rule "board timer expires"
  STREAM_PART & board_timer_enabled()
==>
var m: message_t;
begin
  if !board.running then
    send_answer(0);
  elsif board.acked < board.sent then
    board.sent := board.acked;
  else
    undefine m;
    m.kind := PROBE;
    m.epoch := board.epoch;
    m.offset := board.sent;
    m.length := 0;
    m.first := PACKET_MAX;
    m.instance := board.instance;
    post(to_daq, m);
  endif;
end;

rule "readout reset"
  STREAM_PART & board.resets < BOARD_RESETS
==>
begin
  board.resets := board.resets + 1;
  board.instance := board.instance + 1;
  board.written := 0;
  board.sent := 0;
  board.high := 0;
  board.acked := 0;
  board.limit := 0;
  board.entries := 0;
  undefine board.table;
  next_epoch();
  board.token := 0;
  board.running := false;
end;

rule "DAQ resends its resync request"
  STREAM_PART & !daq.running
==>
begin
  daq_request();
end;

rule "DAQ restarts"
  STREAM_PART & daq.restarts < DAQ_RESTARTS
==>
begin
  daq.restarts := daq.restarts + 1;
  undefine daq.epoch;
  undefine daq.expect;
  undefine daq.granted;
  undefine daq.instance;
  daq.running := false;
  daq.paused := false;
  daq.token := next_token;
  next_token := next_token + 1;
end;

rule "DAQ pauses"
  STREAM_PART & daq.running & !daq.paused
==>
begin
  daq.paused := true;
end;

rule "DAQ resumes and grants credit"
  STREAM_PART & daq.running & daq.paused
==>
begin
  daq.paused := false;
  daq.granted := max(daq.granted, min(daq.expect + GRANT, WORDS));
  daq_acknowledge();
end;

ruleset i: 0..CAPACITY - 1 do
  rule "DAQ receives"
    i < to_daq.count
  ==>
  var m: message_t;
  begin
    m := to_daq.slot[i];
    take(to_daq, i);
    daq_receive(m);
  end;

  rule "board stream port receives"
    i < to_board.count
  ==>
  var m: message_t;
  begin
    m := to_board.slot[i];
    take(to_board, i);
    board_receive(m);
  end;
endruleset;

-- Register rules

rule "host resends"
  REGISTER_PART & (!host.ready | host.outstanding)
==>
begin
  if host.ready then
    host_send();
  else
    host_open();
  endif;
end;

rule "host issues a request"
  REGISTER_PART & host.ready & !host.outstanding & issued < REQUESTS
==>
begin
  host.outstanding := true;
  host.request := issued;
  issued := issued + 1;
  host_send();
end;

-- The real host opens a new session after three resends. The model lets it
-- do so when the board has lost the session, and once more at any time.
rule "host opens a new session"
  REGISTER_PART & host.ready
  & (registers.session != host.session | host.spare_reopens < SPARE_REOPENS)
==>
begin
  if registers.session = host.session then
    host.spare_reopens := host.spare_reopens + 1;
  endif;
  if host.outstanding then
    host.outstanding := false;
    undefine host.request;
    host.sequence := host.sequence + 1;
  endif;
  host_new_session();
end;

rule "host restarts"
  REGISTER_PART & host.restarts < HOST_RESTARTS
==>
begin
  host.restarts := host.restarts + 1;
  host.outstanding := false;
  undefine host.request;
  host.sequence := 0;
  host_new_session();
end;

-- The quiet time after a reg reset outlasts every packet in flight, so the
-- reset also empties the channel into the register port.
rule "reg reset"
  REGISTER_PART & registers.resets < REG_RESETS
==>
begin
  registers.resets := registers.resets + 1;
  registers.session := 0;
  registers.next := 0;
  registers.cached := false;
  undefine registers.cached_sequence;
  undefine registers.cached_request;
  flush(to_registers);
end;

ruleset i: 0..CAPACITY - 1 do
  rule "board register port receives"
    i < to_registers.count
  ==>
  var m: message_t;
  begin
    m := to_registers.slot[i];
    take(to_registers, i);
    registers_receive(m);
  end;

  rule "host receives"
    i < to_host.count
  ==>
  var m: message_t;
  begin
    m := to_host.slot[i];
    take(to_host, i);
    host_receive(m);
  end;
endruleset;

-- Network faults

ruleset i: 0..CAPACITY - 1 do
  rule "lose to DAQ" i < to_daq.count ==> begin take(to_daq, i); end;
  rule "lose to board" i < to_board.count ==> begin take(to_board, i); end;
  rule "lose to host" i < to_host.count ==> begin take(to_host, i); end;
  rule "lose to registers" i < to_registers.count ==> begin take(to_registers, i); end;

  rule "duplicate to DAQ"
    i < to_daq.count & to_daq.count < CAPACITY & to_daq.duplicates < DUPLICATES
  ==>
  begin
    to_daq.duplicates := to_daq.duplicates + 1;
    post(to_daq, to_daq.slot[i]);
  end;

  rule "duplicate to board"
    i < to_board.count & to_board.count < CAPACITY & to_board.duplicates < DUPLICATES
  ==>
  begin
    to_board.duplicates := to_board.duplicates + 1;
    post(to_board, to_board.slot[i]);
  end;

  rule "duplicate to host"
    i < to_host.count & to_host.count < CAPACITY & to_host.duplicates < DUPLICATES
  ==>
  begin
    to_host.duplicates := to_host.duplicates + 1;
    post(to_host, to_host.slot[i]);
  end;

  rule "duplicate to registers"
    i < to_registers.count & to_registers.count < CAPACITY
    & to_registers.duplicates < DUPLICATES
  ==>
  begin
    to_registers.duplicates := to_registers.duplicates + 1;
    post(to_registers, to_registers.slot[i]);
  end;
endruleset;

-- Properties

function stream_done(): boolean;
begin
  return board.acked = WORDS & delivered[board.instance] = WORDS;
end;

function registers_done(): boolean;
begin
  return host.ready & !host.outstanding & issued = REQUESTS;
end;

-- Lets the checker tell a finished run from a deadlock
rule "finished"
  (!STREAM_PART | stream_done()) & (!REGISTER_PART | registers_done())
==>
begin
end;

invariant "acknowledgement frees only delivered data"
  board.acked <= delivered[board.instance] & board.acked <= board.high
  & (!daq.running | daq.epoch != board.epoch | board.acked <= daq.expect);

invariant "stream never stalls"
  !STREAM_PART
  | to_daq.count > 0 | to_board.count > 0
  | builder_can_write() | board_can_send() | board_timer_enabled()
  | !daq.running | daq.paused
  | stream_done();

liveness "stream is delivered"
  !STREAM_PART | stream_done();

liveness "register requests complete"
  !REGISTER_PART | registers_done();
