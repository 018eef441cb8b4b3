# Late trigger at 300 kHz

On dca1905 `make -C tb/evt rate` passed 39 of its 40 runs at 300 kHz. In seed
112 the 120th trigger was released 892 cycles behind, under the 896-cycle
reach as the dispatcher saw it, but its matchers started it 902 cycles behind
the tdc time. The RTL built that event with 14 hits and 3 injection status
words, where the model retires it, so the run failed on one event and on one
trigger beyond the reach. At 600 kHz 7 of 1,134 triggers came out late.

## What the trace showed

`RATE_SEEDS=112 RATE_TRACE=1 tb/evt/rate_runs.sh OUT` binds
`tb/evt/rate_trace.sv` into the system bench. For every release it prints
how long the held trigger could have gone but waited, split by cause and by
group, and for every matcher and trigger the busy time by state and read
mode and the cycles in which its entry waited for the lookup.

```
TRACE release 116 cycle 34882 behind 661 waited 41: queue 0 recent 0 groups 41, by group 41 28 26 13 26 39 26 0
TRACE release 117 cycle 34954 behind 737 waited 70: queue 0 recent 2 groups 68, by group 54 18 64 55 67 68 67 38
TRACE release 118 cycle 35033 behind 821 waited 77: queue 0 recent 2 groups 75, by group 22 46 39 37 52 36 31 75
TRACE release 119 cycle 35115 behind 892 waited 80: queue 0 recent 2 groups 78, by group 32 18 34 75 78 46 60 69
```

The late trigger (release 119, counting from 0) ended four triggers in about
1.6 us, and each waited for the group ready flags, never for the builder's
queue. The slowest matcher of each trigger before took 60, 67, 74 and 77
evt cycles, and 42 to 48 of them its entry waited for the shared lookup:

```
ch 2 busy 60: scan 9 status 1 copy 48 | age 32 scan 9 copy 14 | entry waits 44 hits 2 restarts 10
ch 16 busy 77: scan 11 status 1 copy 63 | age 37 scan 11 copy 21 | entry waits 42 hits 2 restarts 13
```

Every channel sent a window entry for every trigger, and the lookup spends
nine port cycles on one, so a group spent 36 port cycles a trigger on
windows although 49% of all channel windows in the run held no hit. The
hits of the busy channels queued behind those reads. The copy pass then read
on to the stop word after its last hit, and while an entry waited it read
aging rounds instead (the age column above).

## Fix

- The matcher asks for the window entry at the first hit that the scan
  finds, or at the end of a scan that found a flag and no hit. A channel
  with neither gives its end entry alone. The window entry still goes out
  before any hit or status entry, so the lookup takes W and the bank before
  the next release.
- The scan counts its hits up to seven, and the copy pass ends at the last
  of them. With seven or more it ends at the stop word as before.
- The dispatcher makes every reach test, and the horizon's clamp, against
  884 cycles (`START_CYCLES` of 12 below the reach), because the matchers
  start a trigger 10 or 11 tdc cycles after the synchronized time that the
  release saw. A trigger that starts 896 or more behind is thus always
  retired, which the back-end bench now asserts in a reach phase.

The matcher's lockstep reference (`tb/evt/matcher_reference.sv`) follows
the first two rules, and the model needed no change, because neither rule
changes a word. The bench's event comparison now takes either outcome for
a start within 4 cycles of the reach, where the interface allows both, and
still fails such a start on its own check.

## Results

`make -C tb/evt rate` (40 runs of 400 us at 300 kHz, 10 of 200 us at 600
kHz), and the same with `RATE_OFFSET=768`. dca1905 ran as an exported tree
with the bench files of this change. Largest delays are at the release, then
at the start of channel 0.

| Tree | L | 300 kHz late | Largest delay | Runs passed | 600 kHz late | Largest delay | Runs passed |
|---|---|---|---|---|---|---|---|
| dca1905 | 600 | 1 of 4,674 | 892 / 902 | 39 of 40 | 7 of 1,134 | 949 / 960 | 4 of 10 |
| 4884795 | 600 | 0 of 4,674 | 799 / 809 | 40 of 40 | 1 of 1,134 | 941 / 952 | 9 of 10 |
| dca1905 | 768 | 97 of 4,656 | 969 / 979 | 4 of 40 | 89 of 1,122 | 988 / 998 | 0 of 10 |
| 4884795 | 768 | 42 of 4,656 | 965 / 975 | 13 of 40 | 52 of 1,122 | 953 / 964 | 0 of 10 |

```
rate_runs rated: 40 of 40 runs pass, 4674 triggers, 0 retired late, start delay over 800 cycles behind the window start 0 times, largest 795 797 799 cycles at the release, 806 807 809 cycles at the start of channel 0, builder busy 113 cycles an event
rate_runs double: 9 of 10 runs pass, 1134 triggers, 1 retired late, start delay over 800 cycles behind the window start 13 times, largest 849 857 941 cycles at the release, 860 868 952 cycles at the start of channel 0, builder busy 106 cycles an event
```

At L = 600 raw and event words equal the model's in all 50 runs. The one
failing run at 600 kHz (seed 209) fails only on its late trigger. In seed
112 the mean matcher time fell from 26.2 to 22.7 evt cycles a trigger and
the entry waits from 17.1 to 8.0, and the four triggers above waited 33,
60, 47 and 55 cycles, the last released 795 behind.

Each matcher rule alone, with the dispatcher's reach test of this change,
also retires none at 300 kHz, but with less margin. The window entry on
demand does most of the work. These rows ran on copies of e99e405 with one
rule taken out of the matcher.

| Matcher | 300 kHz late | Largest delay | 600 kHz late | Largest delay |
|---|---|---|---|---|
| both rules | 0 of 4,674 | 799 / 809 | 1 of 1,134 | 941 / 952 |
| window entry on demand alone | 0 of 4,674 | 828 / 838 | 2 of 1,134 | 957 / 968 |
| copy pass ending at its last hit alone | 0 of 4,674 | 861 / 872 | 3 of 1,134 | 927 / 937 |

L = 768, which the 6 us trigger latency needs, is still not met (DR98).
Two close triggers are enough there. In seed 101 the 59th trigger waited 33
cycles and the 60th 74, which left it 895 cycles behind at the release. The
slowest matchers of the two triggers before took 71 cycles each, with two
hits, and their entries waited 40 and 52 cycles for the lookup, which takes
one entry of a channel at a time. Before the bench took either outcome near
the reach, 25 events of 21 runs differed from the model at L = 768, and the
rerun with that bench shows none, so all of them had a start within 4 cycles
of the reach.

## The table upsets of the bergamot_top bench

With the window entry on demand `make -C tb/top top-bench` failed two
checks. The bench flips one bit of channel 21's period scale and two of
channel 10's walk A, and then sends two triggers whose windows hold no hit,
so that only the lookup's constant reads meet the upsets. No window entry
went out any more, and EVT_STATUS showed neither error:

```
  FAIL EVT_STATUS[37] flags the single error of channel 21, met in two windows: 00000000
  FAIL EVT_STATUS[26] flags the double error of channel 10: 00000000
```

The bench now puts one hit of both channels in each of the two windows.
Both flags were then set, but the two events differed from the model in
bit 53 of channel 10's hit (uncalibrated in the RTL). doc/interface.rst
sets uncalibrated for an uncorrectable constant or hit entry, and the model
took only the calibrated flag, which no earlier bench had shown because no
window with a hit ever met an uncorrectable word. The model now follows the
interface, and the bench passes with 0 of 35 events differing (DR101).

## Resources and timing

Units alone (`synth_ecp5 -nowidelut`, then `stat`), and the channel back end
of `make -C tb/evt synth`:

| Unit | dca1905 LUT4 / CCU2C / FF | This change LUT4 / CCU2C / FF |
|---|---|---|
| matcher | 214 / 34 / 168 | 243 / 34 / 171 |
| trigger_dispatch | 390 / 140 / 549 | 391 / 146 / 549 |
| channel_backend | 390 / 47 / 298 | 412 / 47 / 301 |

In the whole design `make budget` counts 81,925 logic cells before packing
and 794 cells and 521 flops a channel back end with its share, against
81,254, 778 and 520 on dca1905 (both over the budget, a known failure).

The matcher's new logic sits beside its state register and the entry
register's load, so we timed it out of context (`tb/evt/ooc_channel.sh OUT
SEED` for one channel back end, and `CHANNELS=8 tb/evt/ooc_channel.sh OUT
SEED ooc_backend`, evt at 120 MHz):

| Design | Seed | dca1905 | This change |
|---|---|---|---|
| channel_backend | 1 | 139.14 MHz | 147.65 MHz |
| channel_backend | 2 | 144.47 MHz | 152.16 MHz |
| ooc_backend, 8 channels | 1 | 114.47 MHz | 108.50 MHz |
| ooc_backend, 8 channels | 2 | 118.69 MHz | 113.99 MHz |
| ooc_backend, 8 channels | 3 | 117.48 MHz | 118.48 MHz |
| ooc_backend, 8 channels | 4 | 106.54 MHz | 116.80 MHz |

On dca1905 the worst path of the lone back end runs from the matcher's state
through the read base into the buffer's read enable. With this change it ends
in the latency buffer's decoder. Of eight channels, seed 1 of this change
ends in a lookup multiplier placed 2.8 ns of routing away from its operand,
seeds 2 and 4 in the lookup's write of a finished word into the output
buffer, as do seeds 1, 3 and 4 of dca1905, and seed 3 in the matcher's path
from its state through the read base into the read enable, as seed 2 of
dca1905. That path has the same depth as before (three LUTs, the carry
chain and four LUTs, 2.67 ns of logic against 2.73), so the new logic is
off it. The spread between seeds is placement, and neither tree meets the
aim of 120 MHz with eight channels.

```
Info: Max frequency for clock 'clk_evt': 152.16 MHz (PASS at 120.00 MHz)   channel_backend, seed 2
ERROR: Max frequency for clock 'clk_evt': 108.50 MHz (FAIL at 120.00 MHz)  ooc_backend, seed 1
```

## Tests

On the final tree: `make -C tb/evt test` (lint, secded, compare,
latency_buffer, lookup, backend, settle, model, synth, planted) before the
model change and `make -C tb/evt` after it, `make -f tb/evt/matcher.mk`
(seeds 1 to 3, lockstep included), `make lint`, `make -f
tb/evt/settings.mk`, `make -f tb/evt/upsets.mk`, `make -f model/backend.mk
backend-selftest backend-faults`, `make -f tests/model/tests.mk
model-tests` (12 passed), `make -C tb/top test` (44 passed), `make -C
tb/top top-bench` (34 checks passed), `make -C tb/top top-cases`
(`top_pulser_traffic` passed, `top_clock_loss` a listed known failure),
`make -C tb/top faults-short faults-planted` (150 injections, 0 missed,
both planted upsets caught), `make -f tests/model/tests.mk
model-tests-planted`, `make synth` (57,409 LUT4 and 53,431 flops before
packing), `make protection` and `make pack` pass, `make budget` fails as
listed, and `make -C tb/evt rate` gave the
figures above again. Planted and
seen to fail: the back-end bench's reach phase with `START_CYCLES` at 0
(starts up to 906 cycles behind), the matcher bench with the matcher of
dca1905 and with a copy pass ending one hit early, and the rate script's log
check on a log with one start line removed.

Not run: place and route of the whole design, the full fault
campaign and the `bergamot_top` bench at the full hit rate.
