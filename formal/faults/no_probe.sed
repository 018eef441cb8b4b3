# config: stream_restart
# expect: invariant "stream never stalls" failed
# Without the probe a lost credit grant leaves both sides waiting.
s/^  return (board.sent < board.high | board.sent < board.written) & !board_can_send();$/  return false;/
