# config: sender_pipeline
# expect: table entry overwritten while live
# The table counts as full only beyond its depth, so a new packet overwrites the oldest entry.
s/^  sender.table_full := old.tail - old.head = DEPTH;$/  sender.table_full := old.tail - old.head > DEPTH;/
