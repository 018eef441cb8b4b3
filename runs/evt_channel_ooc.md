# One channel back end, out of context

The channel back end (`channel_backend`: latency buffer read and write sides,
matcher, lookup with walk correction, output queue) was placed and routed alone
to see whether the matcher and the lookup leave the evt clock a third of margin
(120 MHz against the 90 MHz domain). Both clocks were constrained to 120 MHz.

```
tb/evt/ooc_channel.sh build/evt/ooc 1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 \
  --placer static --seed 1 --threads 1
```

## First run

The evt clock reached 93.0 MHz. The critical path started at the EBR of the
latency buffer (4.26 ns clock-to-out, `buffer.memory.0.0.DOB6`) and ran through
the SECDED decoder into the read register. The table EBR had the same shape on
port A. We added one plain register behind every EBR read port (latency
buffer, table ports A and B, trigger FIFO), which costs one cycle of read
latency each, and moved the lookup pipeline along by one stage.

## Final run

```
Info: Max frequency for clock 'clk_tdc': 140.96 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clk_evt': 111.68 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source buffer.read_data_TRELLIS_FF_Q_15.Q
Info:    routing  0.95  1.35 Net read_data[18] (70,38) -> (66,39)
```

The path now runs from the decoded latency-buffer word through the matcher's
sample arithmetic (sample minus window start or horizon, then the signed
compares) into its state registers. The lookup and walk pipeline is not on the
worst path.

| Run | evt Fmax | tdc Fmax | TRELLIS_COMB | TRELLIS_FF | RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| first, EBR read straight into the decoder | 93.0 MHz | 141.9 MHz | 2,203 | 1,547 | 16 | 2 | 3 |
| final, registered EBR outputs | 111.7 MHz | 141.0 MHz | 2,260 | 1,558 | 16 | 2 | 3 |

The synthesis stat of the final version (`tb/evt/synth_check.sh`) gives 1,222
LUT4, 2 DP16KD and 3 MULT18X18D for one channel.

## Open

- The evt clock misses the 120 MHz unit target by 7%. It meets the 90 MHz
  domain clock. The fix is to register the decoded sample and the window
  offsets one cycle before the compares in the matcher, which the scan and
  free loops can absorb.
- The channel is far above its share of the LUT budget (about 2,260 LUT
  positions against about 530 per channel for latency buffer, matcher and
  lookup together). The largest parts are the output queue with its (63,56)
  SECDED coder, the matcher's parallel window compares and the lookup's
  pipeline registers.
- Only seed 1 was run. Hold was not examined in this out-of-context run.

## Sequential rewrite

The back end of one channel was rewritten for area, with the function and the
word formats unchanged. The matcher now reads one latency-buffer word at a
time and measures its sample from the window start with one subtractor, and
every window test is a sign or a short compare on that distance. It frees the
head of the buffer between triggers and during the flag pass of a trigger,
also for retired triggers. The lookup reads each hit's leading entry twice so
the leading fine time needs no register, runs one 22-bit accumulator over
about a dozen cycles and schedules the five products through the three
MULT18X18D (`E * S` for both entries, then ToT squared and `B * ToT` on the
second, `Cq * square` on the third). Port A and port B of the table share one
SECDED decoder, and a port A read never starts in a cycle with a port B
request. The 16-deep output queue with its (63,56) coder is gone. A finished
word waits in the lookup's working registers, and the matcher waits when the
builder is slow, so `dropped_windows` and the queue error counts read zero.
The SECDED coders take the overall parity from the even-weight data bits and
decode the flip position in two halves.

The lookup takes `S[b]` for the hit's bank, which changes one port:
`period_scale` is `[CHANNELS-1:0][1:0][15:0]` in `backend_array` and
`[1:0][15:0]` in `channel_backend`, indexed by bank. The injection flag uses
the span `k_t + 2` to `k_t + 10`, the calibration stream carries every marker
(0xF3 included) and every freed hit led inside the latest span, and pulser
hits stay in windows, as in the C++ model.

### Missing hits in backend_tb

The two lost hits of trigger 84,368 were freed before the matcher started the
trigger. The scan began at the free pointer on a word 57 cycles past the
window start. The dispatch horizon fell back to the time-based value in the
three cycles in which the trigger FIFO fetched its next word after a pop, and
an idle matcher freed against it. The horizon now holds its value until the
FIFO is empty (`read_empty` of `trigger_fifo`). The rewritten testbench still
fails in the same phase, see below, so this was not the only way to lose them.

### tdc write side

The first 160 MHz run failed on the tdc clock at 151.1 MHz. The path ran from
the free-pointer synchronizer through the Gray-to-binary chain and the
occupancy subtractor into the write enable. The converted pointer is now
registered and the full test is an equality compare, which leaves the buffer
looking full one cycle longer.

```
tb/evt/ooc_channel.sh build/evt/ooc_last 1      (clk_tdc 160 MHz, clk_evt 120 MHz)
Info:     Total LUT4s:      1144/83640     1%
Info:      Total DFFs:       739/83640     0%
Info: Max frequency for clock 'clk_tdc': 242.48 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk_evt': 131.37 MHz (PASS at 120.00 MHz)
```

| Run | LUT positions | TRELLIS_COMB | TRELLIS_FF | EBR | MULT18X18D | evt Fmax (target) | tdc Fmax (target) |
|---|---|---|---|---|---|---|---|
| final of the earlier runs | not recorded | 2,260 | 1,558 | 2 | 3 | 111.7 MHz (120) | 141.0 MHz (120) |
| sequential rewrite, first | 1,140 | 1,248 | 729 | 2 | 3 | 129.4 MHz (120) | 151.1 MHz (160) |
| sequential rewrite, final | 1,144 | 1,250 | 739 | 2 | 3 | 131.4 MHz (120) | 242.5 MHz (160) |

LUT positions are nextpnr's "Total LUT4s", which count two per CCU2C and six
per DPR16X4. Synthesized alone, the latency buffer takes about 310 of them
(its (36,29) decoder and encoder about 160), the matcher about 385 and the
lookup about 425. For 32 channels the back ends come to about 36,600 LUT
positions against 72,300 before. With 32 lines and encoders of about 1,200
each (38,400) that is 75,000 of the 83,640, which leaves about 8,600 for the
engines, the builder and SDRAM controller, the MAC and registers and the
voted control, whose estimates add up to about 16,500. The device still does
not fit.

The free side measured 0.199 words per evt cycle (five cycles a word) in the
drain block of `model_compare`. At 4 MHz of hits a channel writes about 0.045
words per evt cycle, and a default window at 300 kHz adds about 0.02 re-reads
per cycle for its two passes, so the matcher is busy about a third of the
time.

### Checks

`make -C tb/evt model` compares one channel with `match_channel` and
`correct_hit` of the C++ model word for word, with random tables, walk
coefficients, both period scales, bank swaps, window settings, markers,
retired triggers, a stalling builder and port B reads during traffic. Four
runs (L = 600, 40, 300, and a run with bursts at the 25 ns limit) compared
2,000 to 4,000 triggers each without a difference. The planted change of
the free edge is caught by it.

### Open

- The LUT target of about 600 positions a channel is missed by a factor of
  1.9. The three SECDED coders alone take about 230 LUT4.
- `backend_tb` fails in its first phase (two windows near trigger 83,200).
  In the bursts of that phase the matchers fall about 1,400 cycles behind the
  tdc time, words more than 1,024 cycles older than the free reference stay
  at the head of the buffer, and the 11-bit distance wraps, so they are
  neither freed nor passed, and a later window stops its scan on them. The
  model comparison, whose horizon never lags, does not see this. A fix needs a
  bound on the matcher backlog or a wider sample index.
- Only seed 1 was run, and hold was not examined.

## Shared lookup for four channels

The channel lookups were merged four at a time into `shared_lookup`. One
lookup sits idle most of the time (300 evt cycles per trigger at 300 kHz
against about 12 for a window's constants and 13 for each of its roughly
0.6 hits), while its multipliers, decoder and pipeline registers cost about
400 LUT positions a channel. Each channel keeps its table EBR, its window
constants and its result register. The period scale now comes from codes 199
and 200 of the table, read with the other window constants, so
`backend_array` lost its `period_scale` port.

### Throughput

The first version ran one entry at a time through the old twelve-step
sequence. It was the smallest (1,095 LUT positions a group), but with four
channels fed the same hits, the stress run of `model_compare` (seed 3)
retired 411 of 2,000 triggers late, where a lookup per channel retired 45,
because a burst on all four channels queued every hit behind the others. A
split into a front and a back half with the one accumulator took a hit every
7 cycles and brought it to 192.

The final version gives the ToT, the time and the walk each an adder, so a
hit can start every second cycle, and lets only one entry of a channel in at
a time. A channel then gets a hit through every 13 cycles, as before, and
status and end markers give their words a cycle or two after they are taken
instead of after the twelve stages. The one decoder still reads the windows
of the four channels one after another (36 cycles when they start together),
which is what is left of the difference below.

`model_compare` now runs four channel back ends on one lookup with the same
words and triggers and different tables, which is the worst case for the
sharing. The same bench with `-GLOOKUP_CHANNELS=1` gives every channel its
own lookup for comparison. Six seeds each, 12,000 triggers, committed
matcher and dispatch:

```
build/evt/model_compare/model_compare --seed=N --offset=600 --stress   (N = 11 to 16)
build/evt/model_compare/model_compare --seed=N --offset=600 --rated
the same built with verilator -GLOOKUP_CHANNELS=1
```

| Run | Lookup | Retired late | Largest occupancy | Longest entry wait |
|---|---|---|---|---|
| `--stress` | own per channel | 346 | 106 | 21 cycles |
| `--stress` | shared by four | 535 | 118 | 46 cycles |
| `--rated` (W 12, 300 kHz, 25 ns bursts) | own per channel | 22 | 93 | 18 cycles |
| `--rated` | shared by four | 44 | 95 | 45 cycles |

`backend_tb` still fails as before (the matchers fall behind after trigger
bursts), no earlier and no worse:

| Run | First error | Errors | Retired | Largest matcher lag | Hits checked |
|---|---|---|---|---|---|
| 2 channels, before | 693.8 us, trigger 83,200 | 2 | 99 | 436 cycles | 306 |
| 2 channels, shared | 696.9 us, trigger 83,512 | 2 | 99 | 435 cycles | 326 |
| 4 channels, before | 747.2 us, trigger 89,609 | 3 | 99 | 433 cycles | 689 |
| 4 channels, shared (`-GCHANNELS=4`) | 773.6 us, trigger 92,744 | 3 | 99 | 435 cycles | 702 |

The model runs above were made before the reset change under Checks, which
alters nothing outside a reset. The two-channel run was repeated after it
with the same result.

### Timing

```
tb/evt/ooc_channel.sh build/evt_lookup/ooc_final_s1 1 shared_lookup   (clk 120 MHz)
Info:     Total LUT4s:      1238/83640     1%
Info:      Total DFFs:      1261/83640     1%
Info: Max frequency for clock 'clk': 131.01 MHz (PASS at 120.00 MHz)
```

Seeds 2 and 3 give 132.1 and 132.5 MHz. The first pipelined version reached
110.7 MHz. Its path ran from the table port arbitration through the entry
choice and the entry mux into the result registers. The codes now go to the
result register from stage 0 and an entry waits on registered access flags
(121.5 MHz). Four channel back ends with their lookup then gave 98.7 MHz
through the entry choice, so the grant is chosen a cycle ahead. The next
path, 116.7 MHz, ran from the table request through the write data coder
into the EBR, so the access is chosen a cycle ahead into registers as well
(124.5 MHz). After the markers were made faster, seed 2 gave 111.8 MHz
through the grant choice, which still depended on the entry taken in the
same cycle, and that dependence was removed.

On the two netlists before the last one, the static placer often did not
converge: two of the four table EBRs stayed on top of each other (RAM
overlap 50% after 1,800 to 3,400 iterations) on 10 of 12 runs, which were
stopped. The last netlist placed on all three seeds.

Four channel back ends with their lookup (`backend_array -G CHANNELS=4`,
committed matcher and dispatch, seed 1) give 100.0 MHz evt and 128.1 MHz
tdc, against 118.4 and 123.6 MHz before (114.8 and 139.0 MHz on seed 2).
The worst evt path is the same in both, from the trigger dispatch's held
stamp through the reach compare and the FIFO pop back into the held stamp,
with 6.5 ns of its 10.0 ns in routing.

### Size

`synth_ecp5 -nowidelut`, `stat`, LUT positions counting two per CCU2C:

| Unit | LUT4 | CCU2C | LUT positions | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|
| `channel_lookup`, before | 312 | 43 | 398 | 340 | 1 | 3 |
| four of them, before | 1,248 | 172 | 1,592 | 1,360 | 4 | 12 |
| `shared_lookup`, four channels | 952 | 143 | 1,238 | 1,261 | 4 | 3 |
| `channel_backend` with its lookup, before | 774 | 150 | 1,074 | 739 | 2 | 3 |
| `channel_backend` without it | 466 | 108 | 682 | 399 | 1 | 0 |
| a channel with a quarter of the group | | | 992 | 714 | 2 | 0.75 |
| `backend_array`, 4 channels, before | 3,440 | 698 | 4,836 | 3,414 | 10 | 12 |

For 32 channels the back ends come to about 31,700 LUT positions against
34,400. In the top level every channel gets the same table address and data,
and synthesis then drops their four-way selects, 76 LUT4 a group. The window
constants and bank of the open window take 73 flops a channel and 278 LUT4 a
group for their loads and four-way selects (952 against 674 LUT4 with one
set for the group).

### Checks

`make -C tb/evt lint secded latency_buffer lookup model synth planted`
passes with the committed matcher and dispatch. `lookup_tb` drives channel
2 of a four-channel lookup with the hand-computed and random hits, sets S
through the table with junk in bits 11:4 of code 200, reads back the
power-up contents, and keeps the other three channels busy with windows, end
markers and table reads. `model_compare` reads every power-up word of the
four tables, writes S through the table in both the lookup and the model's
`TableRam`, and now accepts an overflow flag from a marker written after the
trigger's release, which the matcher may or may not have seen. The new
planted change `constant_channel` (A of the neighbouring stage's channel) is
caught by the model comparison.

The unit testbench (`make -f tb/evt/shared_lookup.mk run`) starts every
flop at a random value or at all ones. It found that the access registers,
not yet cleared in the first cycle of the reset, could write a random table
word, which showed as power-up words read back wrong and as double errors
counted on the trailing reads of code 0xFF. The RAM enables are now held off
during the reset, and the nine runs pass.

### Open

- The shared lookup retires about twice as many triggers late as a lookup
  per channel when four channels burst together (44 against 22 of 12,000 at
  the rated load, 535 against 346 under stress), because the one decoder
  reads the four windows' constants in turn.
- The four-channel back end misses 120 MHz in the trigger dispatch, as it
  did before (100.0 MHz against 118.4 MHz on seed 1).
- With the matcher and dispatch as they stand in the working tree, which are
  being changed separately, `make -C tb/evt model` fails on seed 1 (1,197
  errors from trigger 412,944 on, the free pointer stuck at 913), while the
  same matcher with a lookup per channel passes it.
- Only the seeds listed were run, and hold was not examined.
