# config: stream_restart
# expect: acknowledgement beyond the data sent in this epoch
# Checking acknowledgements against S rejects those of packets sent before a replay.
s/^    elsif m.offset > board.high then$/    elsif m.offset > board.sent then/
