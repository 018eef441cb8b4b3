# Encoder prototype, out of context

We built one channel's front end alone to size the encoder and to see whether it
closes a third above the 120 MHz tdc clock. The prototype (`flow/ooc/front_prototype.sv`)
holds one delay line of 192 CCU2C with both flop ranks, the encoder and the edge
pairing, fed by a local sample counter. `flow/ooc/prototype.sh` synthesizes it with
`synth_ecp5 -nowidelut` and runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 160 --placer static --seed 1`. With `TOP=tdc_channel` the same
script builds the whole channel, including the marker logic and the output queue.
Every run below used seed 1 only.

## Resources

Synthesis counts are from `stat` after `synth_ecp5`. LUT positions are nextpnr's
"Total LUT4s", which counts two per CCU2C and six per distributed-RAM cell.

| Block (final RTL) | CCU2C | LUT4 | DPR16X4 | LUT positions | FF |
|---|---|---|---|---|---|
| Encoder alone | 16 | 1,011 | 0 | | 565 |
| Edge pairing alone | 4 | 98 | 0 | | 83 |
| Prototype: line, encoder, pairing | 218 | 1,115 | 0 | 1,551 | 1,039 |
| Whole channel (`tdc_channel`) | 227 | 1,253 | 25 | 1,857 | 1,219 |
| Coarse counter, 8 copies | 22 | 11 | 0 | | 138 |

The line itself is 192 CCU2C (384 LUT positions) and 384 flops. The packer adds a
feed-out CCU2C after the last tap, so a placed line takes 193 slices.

Against the architecture's budget this is far over. Lines, sampling and pairing were
given 14,200 LUTs and the encoders 15,000, which is 912 per channel. The channel
measures 1,857, or 59,400 for 32 channels, about 30,000 more than budgeted. With
the other units as budgeted the design would need about 92,900 of the 83,640 LUTs.
The encoder is most of the gap. Marking the transitions costs 382 LUT4s (one per
code and polarity) and the two 191-input priority encoders about 550. We tried group
sizes from 4 to 32 codes (encoder alone, before the reset gating was added):

| Group size | 4 | 8 | 16 | 32 |
|---|---|---|---|---|
| Encoder LUT4 | 1,151 | 1,005 | 1,006 | 979 |

The count hardly moves, so the cost is in the function and not in the grouping. The
specification has to settle the budget before the full design is placed.

## Timing

| Run | Fmax (MHz) | Critical path |
|---|---|---|
| 1. First RTL, free placement | 197.55 | transition mark to in-group priority encoder, six LUT levels |
| 2. Reset gating and line fixes added, free placement | 174.34 | encoder code to pairing time order, emission, `next_open`, `age` reset (LSR) |
| 3. As 2, line placed at channel 0 | 167.08 | same path, 5.99 ns |
| 4. Line-low flag added, `age` no longer cleared on close, free placement | 221.58 | encoder code to pairing time order and word register, 4.51 ns |
| 5. As 4, line placed at channel 0 | 220.02 | same path, 4.55 ns |
| 6. Whole channel, first queue drain | 139.88 (FAIL) | queue memory read, slot select, word mux, 7.15 ns |
| 7. Whole channel, head register added | 176.52 | injection age, span check, marker count, lost-count saturation |

Runs 2 and 3 passed at 160 MHz, but run 3, with the line placed, had only 0.26 ns to
spare:

```
Info:      logic  0.18  4.08 Source pairing.next_open_LUT4_Z.F
Info:      logic  0.18  4.76 Source rst_n_LUT4_C.F
Info:      logic  0.18  5.26 Source rst_n_LUT4_C_Z_LUT4_D.F
Info:      setup  0.29  5.99 Source pairing.age_TRELLIS_FF_Q_2.LSR
Info: Max frequency for clock 'clk': 167.08 MHz (PASS at 160.00 MHz)
```

The hit age was cleared whenever the hit closed, so synthesis built a synchronous reset
from `next_open`, the end of the pairing logic. The age only matters while a hit is
open and every opening sets it to one, so we dropped the clear. The path now ends at
the word register:

```
Info:      logic  0.18  4.51 Source pairing.emit_LUT4_Z_46.F
Info:      setup  0.00  4.55 Source pairing.word_TRELLIS_FF_Q_25.DI
Info: Max frequency for clock 'clk': 220.02 MHz (PASS at 160.00 MHz)
```

The whole channel first missed 160 MHz because the drain picked the next slot
(`remaining & -remaining`, a carry chain) straight from the asynchronous read of the
queue memory and then muxed the word:

```
Info:      logic  0.18  1.32 Source queue.0.20$DPRAM_COMB1.F
Info:      logic  0.18  7.03 Source word_LUT4_Z_5.F
Info:      setup  0.00  7.15 Source raw_word_TRELLIS_FF_Q_11.DI
ERROR: Max frequency for clock 'clk': 139.88 MHz (FAIL at 160.00 MHz)
```

We now copy the head bundle into a register before its slots are picked, with a plain
priority select over six bits, which gives 176.52 MHz. The extra register holds one
more bundle, which the unit testbench's overflow case accounts for.

## Placement

`scripts/place_lines.py` writes `constraints/lines_place.py`, a nextpnr `--pre-place`
script. It binds all four cells of each tap (both CCU2C halves, the first-rank flop
in FF1 beside sum S1 and the second rank in FF0) and the packer's feed-out cell. For
runs 3 and 5 it was generated with `--prototype 0`, and `scripts/check_line_placement.py`
read every line cell back from the routed JSON:

```
line  0: R11 C2-C50, 768 cells placed
PASS: 1 lines, every cell at its planned BEL
```

The right side was checked the same way with channel 16 (R11, C76 to C124). At full
size, `flow/ooc/all_lines.sh` places all 32 lines (a parity load on each, timed at
120 MHz) with the committed script and reads them back:

```
place_lines: bound 32 lines
line 31: R80 C76-C124, 768 cells placed
PASS: 32 lines, every cell at its planned BEL
```

The same check on run 1, whose line the placer put freely, reports 768 cells off plan
and fails. The full-design script stops nextpnr when it cannot find all 32 lines, as
on the prototype netlist (`delay lines incomplete: missing [0, 1, ...]`). The flow
script fails when nextpnr misses its target, shown with `FREQ=240`
(`ERROR: Max frequency for clock 'clk': 221.58 MHz (FAIL at 240.00 MHz)`).

Two things had to change in the line before it placed where planned. A CIN tied to
zero made the packer add a feed-in cell ahead of tap 0, so tap 0's CIN is left open
(its first half ignores CIN). Placing only the chain root left the other chain cells
without a BEL and nextpnr stopped in routing, so every chain cell is bound.

## Not checked

- Sampling-clock arrival spread. `scripts/line_clock_spread.py` asks the router for
  the delay from the clock driver to each first-rank flop. In context, with the clock
  on a global buffer (`flow/ooc/prototype_clock.sh`), nextpnr 0.11 returns 0 ns for
  every tap, so the script stops with an error instead of reporting zero spread. Out of
  context the clock has no driver and the script refuses it too.
- The in-context run allows unconstrained I/O because the prototype's outputs have no
  pins. It passed 180.38 MHz with the line placed at channel 0.
- Only seed 1, one channel, no fill. The encoders at 120 MHz in the full design remain
  one of the three hard places.
- The carry chain itself is not timed. Its input is asynchronous, and nextpnr reports
  the delays through it only as paths from an unconstrained input.

# Grouped encoder and smaller channel, out of context

The encoder now follows the grouped form of the interface. Each mark is one LUT4 over four
taps (two majority filters and their XOR) and is registered, the next stage ORs the offsets of
each group of 16 marks, and the third stage picks the lowest and highest marked group and sets
the polarities from tap 0 and tap 191. The old-edge stage is unchanged, so the latency is still
four cycles and `SAMPLE_OFFSET` did not move. A group's flag is rebuilt from its OR and its base
mark in the third stage, which saves the 16-input OR. The first try counted the marked groups
with an adder to decide whether a second code exists, and synthesis built a carry chain for it:

```
ERROR: Max frequency for clock 'clk': 126.14 MHz (FAIL at 160.00 MHz)
```

A running OR from the top group down gives the same flag in two LUT levels.

The channel keeps its bundle queue, but a bundle shrank from 98 to 73 bits (19 instead of 25
DPR16X4). A polarity is either new or old in one sample, so the second hit's code, the period
and the unpaired-edge code of that polarity share one field. The first hit keeps only its
distance to the bundle's sample (0 to 4), from which the drain rebuilds its leading sample and
ToT coarse, and the injection marker's sample is always the bundle's sample minus 4. Simulation
assertions in `tdc_channel` check on every hit that these fields are enough. The first channel
run missed 160 MHz on the lost count (span flag, word count, adder, saturation compare):

```
ERROR: Max frequency for clock 'clk': 157.43 MHz (FAIL at 160.00 MHz)
```

The word count is now two full adders in LUTs, saturation uses the adder's carry out, and the
span and marker flags are registered from the next age. The path still ends at the lost count:

```
Info:      logic  0.18  5.59 Source fall_old_LUT4_C_Z_LUT4_D_Z_CCU2C_A0_S1_LUT4_C_Z_LUT4_Z_5.F
Info:      setup  0.00  5.71 Source lost_TRELLIS_FF_Q_9.DI
Info: Max frequency for clock 'clk': 175.13 MHz (PASS at 160.00 MHz)
```

In the prototype the critical path is the third encoder stage, seven LUT levels from the group
offsets to `fall_lowest`:

```
Info:      setup  0.00  5.76 Source encoder.fall_lowest_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 173.70 MHz (PASS at 160.00 MHz)
```

## Queue depth

One sample reports at most two transitions (the lowest and the highest marked group), so it
yields at most a timeout hit, two words from its reports and the injection marker, four words.
Two hits need both edges new, which leaves no period marker. The drain takes one word per cycle,
so the queue only has to ride out the samples around an injection, where period and
unpaired-edge markers add to the hits. `tb/front/queue_depth.py` walks every pattern of physics
pulses 3 or more samples apart (ToT coarse 0 to 3) together with a pulser pulse at `k_t + 5`
to `k_t + 7`, with every edge seen twice and with seeded random choices of which edges are seen
twice (3,971,681 patterns). It replays the drain cycle by cycle and reports at most 4 bundles
waiting besides the head:

```
largest queue occupancy in bundles, head apart: 4
[(-4, -4), (-1, 2), (2, 4), (5, 6), (7, 8), (8, 9)]
```

A bundle may now be written into the place that the head fetch frees in the same cycle, so
`BUNDLE_DEPTH` = 4 covers that case. In distributed RAM a depth of 4 costs the same as 16, so the
saving is in width only.

## Before and after

All runs used `flow/ooc/prototype.sh` settings (`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11,
`--freq 160 --placer static --seed 1`), with the line placed at channel 0 by
`scripts/place_lines.py --prototype 0` as a `--pre-place` script. The encoder alone has its 192
taps as free ports. The "before" rows are the committed RTL rebuilt with the same commands.

| Block | LUT positions before | after | FF before | after | Fmax before (MHz) | after (MHz) |
|---|---|---|---|---|---|---|
| Encoder alone | 1,043 | 474 | 565 | 315 | 232.50 | 175.01 |
| Prototype: line, encoder, pairing | 1,551 | 989 | 1,039 | 792 | 220.02 | 173.70 |
| Whole channel (`tdc_channel`) | 1,857 | 1,272 | 1,219 | 913 | 180.70 | 175.13 |
| 32 channels | 59,424 | 40,704 | 39,008 | 29,216 | | |

Thirty-two channels now take 40,704 of the 83,640 LUTs (49%). With the other units at the
specification's estimates (35,500 LUTs) the design would need about 76,200 LUTs (91%), so it
fits the device, but the front end is still about 11,500 LUTs above the 29,200 that the
architecture gave lines, sampling, pairing and encoders, and the requirements' 53,000 stays out
of reach. The part of the channel beyond the prototype fell only from 306 to 283 LUT positions,
because the 0xF3 marker, the shared fields and the sample rebuild in the drain took back most
of the six DPR16X4 saved. The word multiplexer of the drain (about 50 LUT4) is the largest part
left.

## Checks

`tb/front/run.sh` passes: the directed testbench (now with a group holding three marks, the
0xF3 marker in and out of the span, the injection marker at `k_t + 4` after the words of that
sample, both ends of the span and the lost count saturating at 1023) and a cross-check of
`tdc_encoder` and `edge_pairing` against the model's `Encoder` and `EdgePairing`, word for word,
on 200,018 samples (random bits, random transitions with bubbles and narrow bands, and the model
line at the three corners):

```
cross_check seed 1: 200018 samples, 83070 hit words, 51248 samples with two marks in a group, 12754 unpaired edges, 29182 period samples, 28537 samples with both edges new
PASS cross_check
```

`tb/front/planted.sh` plants four faults in copies of the RTL (highest offset instead of the OR,
marker delay 3, unpaired-edge markers outside the span instead of inside, an 11-bit lost count)
and requires `run.sh` to fail on each with a failing check, not a lint or build error. All four
were caught (3, 3, 6 and 2 failing checks).

## Not checked

- The marker logic of `tdc_channel` is compared with the model only through the directed cases.
  The cross-check covers the encoder and pairing, not `FrontEndChannel`.
- The queue depth rests on the pattern walk, which models the encoder's two reports and the
  pairing but not the line. No directed case drives the worst pattern through the RTL.
- One seed, one channel, no fill. The 175 MHz out of context leaves less margin than the 220 MHz
  prototype of the first encoder, and 120 MHz at full fill is not shown.
