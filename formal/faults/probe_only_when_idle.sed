# config: stream_restart
# expect: invariant "stream never stalls" failed
# Probing only when nothing is unacknowledged misses the stall after a resync, when the table still holds packets.
s/^  return (board.sent < board.high | board.sent < board.written) & !board_can_send();$/  return board.acked = board.high \& board.sent < board.written \& !board_can_send();/
