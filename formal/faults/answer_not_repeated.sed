# config: stream_restart
# expect: liveness property "stream is delivered" violated
# A repeated resync request gets no answer, so a lost answer is never replaced.
/^  case REQUEST:$/,/^    else$/s/^      send_answer(m.token);$/      -- no answer/
