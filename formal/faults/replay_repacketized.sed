# config: stream_reset
# expect: acknowledgement beyond the data sent in this epoch
# The replay forms packets afresh instead of taking them from the table, so the boundaries move.
s/^    m.length := board.table\[index\].length;$/    m.length := fresh_length();/
