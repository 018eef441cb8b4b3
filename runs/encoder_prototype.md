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

# Channel logic trimmed, out of context

The whole design packed to about 92,200 logic cells against 83,640, and the channel logic
beyond the line is repeated 32 times, so we went through it once more for LUTs that do not
change any word. The line is untouched. Five changes gave the saving:

- The old-edge test and the period came from two carry chains per polarity (a compare with
  `p + 96` and the subtraction `c - p`). One 9-bit subtraction now gives both, because
  `c >= p + 96` exactly when `c - p` does not borrow and is at least 96. The encoder went
  from 16 to 10 CCU2C.
- A group's flag was rebuilt from five bits (the base mark and the four offset bits). Every
  mark above the second sets one of offset bits 3 to 1, so the second stage now keeps the
  OR of the first two marks instead of the base mark and the flag is a 4-input OR.
- The pairing compared the two new codes of a sample with an 8-bit carry chain. Two new
  edges of one sample always come from different encoder groups, so the group numbers
  decide the order (an assertion checks that they differ). The first word is no longer
  cleared when it is not valid, and the pairing hands the channel the first hit's distance
  to the sample and a no-trailing-edge flag, which removes the channel's 3-bit subtraction
  and leaves the pairing's leading-sample register unused.
- A bundle shrank from 73 to 64 bits, 16 DPR16X4 instead of 19. The first hit's trailing
  code is either none or the sample's falling code, so it became a flag. A first hit with
  no trailing edge is never from the bundle's own sample, so a timeout (four samples back)
  is kept as distance 0 with the flag set, and the distance needs two bits. The overflow
  slot is rebuilt at the head fetch from a non-zero lost count.
- The drain cleared the word when no slot was picked, which gated every bit. Exactly one
  slot is picked whenever the word is loaded, so the clearing is gone, and the four marker
  codes are ORed onto the injection code from the slot bits.

## Before and after

Synthesis is `synth_ecp5 -nowidelut` of `tdc_channel` (with `read_slang --keep-hierarchy`
and `-noflatten` for the split), then `stat`. LUT positions count a CCU2C as two and a
DPR16X4 as six. Placement used the settings of the runs above (`--85k --package CABGA554
--speed 8 --out-of-context --freq 160 --placer static`, line placed at channel 0 by
`scripts/place_lines.py --prototype 0`). "Before" is commit 3b04028 rebuilt with the same
commands.

| Block | LUT4 | CCU2C | DPR16X4 | FF | LUT positions |
|---|---|---|---|---|---|
| `tdc_encoder`, before | 442 | 16 | 0 | 315 | 474 |
| `tdc_encoder`, after | 446 | 10 | 0 | 316 | 466 |
| `edge_pairing`, before | 99 | 4 | 0 | 84 | 107 |
| `edge_pairing`, after | 48 | 0 | 0 | 86 | 48 |
| `tdc_channel` alone, before | 170 | 17 | 19 | 175 | 318 |
| `tdc_channel` alone, after | 152 | 17 | 16 | 167 | 282 |
| Sum beyond the line, before | 711 | 37 | 19 | 574 | 899 |
| Sum beyond the line, after | 646 | 27 | 16 | 569 | 796 |

| Whole channel, flat | Before | After |
|---|---|---|
| LUT4, CCU2C, DPR16X4 (synthesis) | 700, 229, 19 | 621, 219, 16 |
| LUT positions beyond the line (synthesis) | 888 | 771 |
| nextpnr "Total LUT4s" | 1,272 | 1,155 |
| TRELLIS_COMB after packing | 1,308 | 1,179 |
| TRELLIS_FF | 913 | 895 |
| Fmax, seeds 1, 2, 3 (MHz) | 175.13, 170.50, 166.17 | 171.12, 177.87, 182.18 |

The flat netlist is what the whole-design flow builds. It saves 117 LUT positions and 129
packed logic cells a channel, 3,744 positions and 4,128 cells for 32 channels. With the
hierarchy kept the saving is 103 positions. The flag change alone costs 5 LUT4 in the
hierarchical run and saves 14 in the flat one, because ABC maps the third stage differently
in the two, and we kept it for the flat count.

```
Info:     Total LUT4s:      1155/83640     1%
Info: 	        TRELLIS_COMB:    1179/  83640     1%
Info: Max frequency for clock 'clk': 171.12 MHz (PASS at 160.00 MHz)
```

On seed 1 the critical path runs from the head's slot mask through the slot pick, the head
fetch and the push to the synchronous reset of the lost count (5.84 ns). On other seeds it
is the encoder's third stage, from a group offset to `rise_lowest` (5.62 and 5.49 ns). The
three seeds of each version spread over 9 to 11 MHz, so the change in Fmax is within the
placement noise.

What is left beyond the line is mostly fixed by the encoding: 191 LUT4 for the marks, 96
for the group offsets and about 150 for picking the lowest and highest marked group and
swapping them by polarity. Two hand-built forms of that stage (a tree of group pairs and a
chain with kept nets) came out at 155 and 174 LUT4 against 150 when synthesized alone, so we
left it to ABC. In the channel, 58 LUT4 feed only the output word (76 before), and the queue
memory takes 96 positions.

## SECDED on the bundle queue

The queue memory has no SECDED. An extended Hamming (72,64) code on the 64-bit bundle would
take 8 more bits (18 DPR16X4 instead of 16, 12 LUT positions), and `rtl/common/secded.sv`
synthesizes to 78 LUT4 for the encoder and 180 LUT4 and 1 CCU2C for the decoder at 64 data
bits (`synth_ecp5 -nowidelut`, each alone). That is about 272 LUT positions a channel, or
8,700 for 32 channels, more than twice this saving. The decoder would also add several LUT
levels between the memory read and the head register, which we have not timed. We did not
add it.

## Checks

`tb/front/run.sh` passes: the directed testbench, the line-cell check and the cross-check.
The cross-check now also compares the pairing's first-hit distance and no-trailing-edge
flag with the model's first word, and it runs four seeds (`CROSS_SEEDS`, default 1 to 4),
800,072 samples in all. Seeds 3 and 4 failed on the committed RTL before any change
(`word count is 0, model 1` at sample 80022): the bench compared samples whose outputs were
still in the pipeline when it reset the RTL between the random and the line-model vectors.
It now lets the pipeline empty before the reset, and the committed RTL passes seeds 1 to 12
with that fix, as does the new RTL. A distance planted 3 instead of 4 on a timeout is caught
by the cross-check (85 mismatches) and by the channel's assertion. A new directed case
replaces an open hit three samples after its leading edge, the one hit without a trailing
edge that has the timeout's ToT coarse but not its distance. A drain that read it as a
timeout fails that case alone.

`tb/front/planted.sh` catches all four plants (3, 3, 6 and 2 failing checks). The
lost-count plant first gave a lint error instead of a failing check, because the overflow
payload took the whole lost field. The drain now takes bits 9 to 0, as before.

The front-end stage of the system testbench passes all seven `front_*` cases, built into
`build/front_area/tb_top` (`front_physics`: 3,989 model words, 0 of 32 channels differ).

Not run: the `system_*` and `link_*` cases, the whole-design synthesis and packing, and any
in-context placement. The drain and the queue are still compared with the model only
through the directed cases and the front-end stage, which keeps the raw port ready, so a
dropped bundle is checked by the directed overflow cases alone.
