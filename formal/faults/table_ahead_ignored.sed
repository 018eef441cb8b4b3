# config: sender_pipeline
# expect: packet sent beyond the credit limit
# The cycle after a walk that read the table ahead does not count as a command, so IDLE acts on the fit of the entry read past the walk.
s/^  commanding := old.command != NO_COMMAND | old.rate_spend | old.table_ahead;$/  commanding := old.command != NO_COMMAND | old.rate_spend;/
s/ & !s.table_ahead;$/;/
s/ | s.table_ahead then return SETTLE + 1;/ then return SETTLE + 1;/
