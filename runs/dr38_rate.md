# Trigger rate after the result slots, and the smaller matcher

DR38 left the matchers waiting for the event builder: the shared lookup kept
one finished word per channel until the builder reached that channel, so a
channel's next word started only then. We measured it first with monitors
bound into the system bench (three rated runs of 400 us, 372 triggers at
8d73b8d). The builder spent about 176 evt cycles an event, 117 of them
waiting for channel words, and each further word of a channel cost 13 to 15
cycles. A trigger waited 58 cycles on average for all matchers to be ready.

The fix gives each channel back end a result slot that empties the lookup's
result register, and the builder a holding register per channel that takes
the next word whenever it is empty (f1bc29f). A matcher now takes its next
trigger as soon as its last hit is in its entry register. The builder then
spends 106 cycles an event and the dispatcher waits 7.8 cycles a trigger.

`make -C tb/evt rate` runs the four-channel bench 40 times at 300 kHz
(seeds 101 to 140) and 10 times at 600 kHz (seeds 201 to 210):

| | 300 kHz retired late | Worst start delay (reach 896) | 600 kHz retired late |
|---|---|---|---|
| 8d73b8d | 583 of 4,722 | 1,250 cycles | 421 of 1,128 |
| f1bc29f | 0 of 4,722 | 828 cycles | 2 of 1,128 |

The five system cases that failed for DR38 pass, with no late trigger. The
slots cost about 24 LUT4 and 51 flops a channel in the whole design. Two
slots per back end instead of the builder registers also gave 0 late
triggers, but the worst start came within 4 cycles of the reach and cost
about 112 flops a channel, so it was not taken.

The matcher was then made smaller without changing any output (27e4530).
Yosys `equiv` proves all 294 register and output equivalences against the
matcher of f1bc29f, resting on four invariants proved by k-induction with
sby, and a lockstep bench ran both matchers for about 1.8 million evt cycles
on each of three seeds with no differing cycle.

| `synth_ecp5 -nowidelut` | LUT4 | CCU2C | Flops | LUT positions |
|---|---|---|---|---|
| Matcher, before | 293 | 54 | 206 | 401 |
| Matcher, after | 208 | 44 | 206 | 296 |
| Channel back end, before | 492 | 83 | 411 | 658 |
| Channel back end, after | 406 | 73 | 411 | 552 |

Out of context at 120 MHz (seed 1) the channel back end reaches 141.1 MHz on
evt, against 137.3 before. Not run: the bergamot_top bench at the full 4 MHz
hit rate, and a window offset of 768, which would leave only 128 cycles of
slack at the worst rated start.
