# config: stream_reset
# expect: data from another readout instance
# The readout reset keeps the epoch, so packets of the old readout instance are accepted after it.
/^rule "readout reset"/,/^end;/s/^  next_epoch();$/  board.epoch := board.epoch;/
