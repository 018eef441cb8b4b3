# config: stream_restart
# expect: invariant "acknowledgement frees only delivered data" failed
# The board takes acknowledgements of any epoch, so those of a restarted DAQ free data.
s/^    if m.epoch != board.epoch then$/    if false then/
