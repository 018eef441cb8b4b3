# config: sender_pipeline
# expect: wrong first-header offset
# A new packet takes its length from stage 2 and its first-header offset from stage 3, which differ when W moves.
s/^      sender.packet_length := old.send_length;$/      sender.packet_length := old.next_length;/
