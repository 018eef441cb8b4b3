# config: sender_pipeline
# expect: acknowledgement dropped wrongly
# The walk waits one cycle per entry, so it compares the acknowledgement with the previous entry's length.
s/^  WALK_WAIT: 2;$/  WALK_WAIT: 1;/
