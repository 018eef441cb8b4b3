# config: sender_pipeline
# expect: decision differs from the current state
# IDLE waits two settle cycles, so it acts while the last decision stage still holds the offsets before the command.
s/^  SETTLE: 3;$/  SETTLE: 2;/
