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
