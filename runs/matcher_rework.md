# Matcher and trigger dispatch rework

At 4e8a720 the routed design missed clk_evt (74 to 87 MHz on four seeds), and
among the worst paths were the group settings copies and the matchers' window
compares into their entry words. Out of context the same path showed at 32
channels: the settings copy of group 7 took 4.92 ns of routing to channel 11's
matcher and then ran through its `widened` adder. `tb/evt/ooc_channel.sh`
synthesizes without the keep step of `flow/synth.ys`, so there the copies of
all groups had merged into one set. The rate bench also retired 4 of 4,722
triggers late at 300 kHz, because the dispatcher released a trigger only once
the builder had taken the one before (DR54).

The rework, on the tree of 4e8a720:

- The dispatcher releases triggers into a queue of four records (stamp, epoch,
  flags), which the builder reads through its unchanged trigger port. The
  depth is derived in doc/specification.rst, Trigger queue.
- The dispatcher registers `ws`, `ws - E_early`, `ws + W + E_late` and W at a
  release, and each group loads three voted copies of them and the retire
  flag in the next cycle, with keep attributes so that no flow merges them.
  Each group also registers the evt reset of its matchers, the horizon and the
  AND of its matchers' ready flags. The dispatcher registers its own reset and
  releases no trigger in the three cycles after one.
- The matcher registers its word decode and window tests with the word, so it
  compares against its group's registers only. The read address shares the
  pointer update's base multiplexer, and the full test compares the pointers.
- The dispatcher's window settings are three copies reloaded every cycle and
  voted, in place of single copies.
- The trigger FIFO reads its EBR through the output register (`block_ram`),
  because its 4.26 ns clock-to-out and the syndrome became the worst evt path
  of eight back ends once the matcher was off it.

## Resources and timing out of context

`CHANNELS=8|32 tb/evt/ooc_channel.sh OUT SEED ooc_backend` (synth_ecp5
-nowidelut, nextpnr-ecp5 --out-of-context --placer static, evt at 120 MHz),
figures per channel (the netlist divided by the channel count, so the trigger
path and the groups are shared out). The row with the group copies kept adds
`(* keep *)` to them in a scratch copy of 4e8a720, as `flow/synth.ys` keeps
them in the whole design.

| Design | Channels | LUT4 | CCU2C | FF | evt Fmax seeds 1/2 (MHz) |
|---|---|---|---|---|---|
| 4e8a720 | 8 | 813.9 | 111.8 | 718.1 | 121.26 / 114.29 |
| rework | 8 | 847.0 | 106.6 | 790.4 | 129.17 / 128.73 |
| 4e8a720 | 32 | 758.2 | 92.4 | 643.8 | 93.76 / 98.68 |
| 4e8a720, group copies kept | 32 | 764.4 | 92.4 | 660.3 | 114.47 / 102.95 |
| rework | 32 | 774.4 | 87.3 | 695.4 | 112.11 / 116.25 |

Units alone (`synth_ecp5 -nowidelut`, then `stat`, not placed):

| Unit | 4e8a720 LUT4 / CCU2C / FF | rework LUT4 / CCU2C / FF |
|---|---|---|
| matcher | 207 / 39 / 170 | 222 / 34 / 179 |
| trigger_dispatch | 156 / 118 / 199 | 321 / 124 / 491 |
| trigger_fifo | 222 / 27 / 200 | 230 / 27 / 152 |

The trigger path alone (`tb/evt/ooc_trigger.sv` through `ooc_channel.sh ...
ooc_trigger`, seed 1) went from 489 LUT4, 153 CCU2C and 686 flops at 131.13
MHz to 660, 159 and 906 at 138.89 MHz.

The matcher with the registered verdicts alone was 236 / 34 / 179. Sharing
the read address's base with the pointer update took it to 222 LUT4. Taking
parts out of a copy measured what they cost: the aging rounds 15 LUT4 and 3
flops, the injection span test 11 LUT4, 6 CCU2C and 12 flops, the
calibration path with the span test 20 LUT4, 6 CCU2C and 53 flops. The
occupancy subtraction in place of the pointer compare gave 212 LUT4 and 40
CCU2C, the same LUT positions. None of these could go without losing a
function. The dispatch grows by the queue (172 flops against the 44 of the
output register), the voted settings (180 flops against 62) and the match
registers of the widened window (31 flops). Each group's copies grow from 69
to 129 flops, and its reset, horizon, valid and ready flags add 14.

The matcher alone between input and output registers reaches 148.6 / 144.7
MHz (seeds 1/2) against 150.4 / 151.2 at 4e8a720. Its worst path there runs
from the read mode through the read address to `read_enable`, not through the
window tests.

At 32 channels no worst evt path runs through the matcher, the group copies
or the dispatch any more. Seed 1 ends in an output buffer (`room` through
the reader's choice into the EBR address, 112.11 MHz), seed 2 in the trigger
FIFO, from the EBR's output register through the decoder into the error
counter's increment (116.25 MHz). Registering `corrected` and `detected`
before the counters would take the second off; it was not tried. At 8
channels seed 1 ends in a latency buffer's decoder and seed 2 in an output
buffer. Before, seed 1 of the kept 32-channel row ended in a matcher (mode
and state through the read address into the EBR clock enable, 114.47 MHz)
and seed 2 in an output buffer's error flag.

```
Info: Max frequency for clock 'clk_evt': 112.11 MHz (FAIL at 120.00 MHz)   rework, 32, seed 1
Info: Max frequency for clock 'clk_evt': 116.25 MHz (FAIL at 120.00 MHz)   rework, 32, seed 2
Info: Max frequency for clock 'clk_evt': 93.76 MHz (FAIL at 120.00 MHz)    4e8a720, 32, seed 1
```

## Trigger rate

`make -C tb/evt rate` (40 runs of 400 us at 300 kHz, 10 of 200 us at 600 kHz,
window offset 600 unless noted, `RATE_OFFSET` for 768). Delays are in tdc
cycles behind the window start when the matchers took the trigger, against the
896-cycle reach.

| Design | L | 300 kHz late | Largest delay | 600 kHz late | Largest delay |
|---|---|---|---|---|---|
| 4e8a720 | 600 | 4 of 4,722 | 918 | 35 of 1,128 | 1,028 |
| rework, queue of 4 | 600 | 0 of 4,722 | 829 | 4 of 1,128 | 951 |
| rework, queue of 8 | 600 | 0 of 4,722 | 829 | 1 of 1,128 | 896 |
| 4e8a720 | 768 | 145 of 4,701 | 1,066 | 169 of 1,120 | 1,166 |
| rework, queue of 4 | 768 | 42 of 4,701 | 963 | 50 of 1,120 | 990 |

```
rate_runs rated: 40 of 40 runs pass, 4722 triggers, 0 retired late, start delay over 800 cycles behind the window start 1 times, largest 793 795 829 cycles, builder busy 136 cycles an event
rate_runs double: 8 of 10 runs pass, 1128 triggers, 4 retired late, start delay over 800 cycles behind the window start 17 times, largest 907 913 951 cycles, builder busy 117 cycles an event
```

The queue of eight was a run with `QUEUE_DEPTH` set to 8 in a copy and was not
taken. L = 768 still fails at the rated rate (DR51): a trigger there has about
90 evt cycles, and the matchers of the trigger before take up to about 100.

## Tests

Run on a copy of 4e8a720 with the files of this rework: `make -C tb/evt all`
(lint, secded, compare, latency_buffer, lookup, backend, model), `make -C
tb/evt synth planted`, `make -f tb/evt/matcher.mk` (seeds 1 to 3, lockstep
1,833,895 to 1,881,352 evt cycles with no difference), `make -f
tb/evt/settings.mk`, `make -f tb/evt/upsets.mk` and `make -C tb/top test`
(37 cases passed, 0 failed) all pass. `tb/evt/model_bench.sv` connects
`channel_backend` itself, and for these runs its instance took the widened
window as the matcher bench forms it (`window_low` and `window_high` from
the held E_early and W + E_late) and `rst_evt_n` as `matcher_rst_n`. The
DR54 round of `settings_tb` fails on the tree of 4e8a720 (1 of 3 triggers
released while the builder held the first, then two retired events).

Not run: `make synth`, `make pack` and place and route of the whole design,
`make test`, the `bergamot_top` bench, the four-state Icarus run and the
protection check of the new copies. A planted stop test without its guard
for words below `ws` was not caught by the lockstep bench, whose scans never
reach a word some 500 cycles below the window start. No testbench resets the
evt domain with a trigger released in the first cycle after the release of
the local resets; `system_reset_evt` resets it in mid-traffic.
