# config: registers
# expect: liveness property "register requests complete" violated
# A repeated session-open gets no reply, so a lost reply is never replaced.
s/^    if m.session = registers.session then$/    if false then/
