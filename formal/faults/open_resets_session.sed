# config: registers
# expect: register request executed twice
# A repeated session-open restarts the sequence numbers of the current session.
s/^    if registers.session = 0 | m.session > registers.session then$/    if registers.session = 0 | m.session >= registers.session then/
