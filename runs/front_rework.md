# Front end within its flop budget, and a registered ready from the latency buffer

## Cause

In the routed whole design at 1fe2c33 clk_tdc reached only 109.9 to 114.7 MHz
(runs/fifth_pnr.md). The worst paths started at the latency buffer's write
pointer and ran through its full flag, or through the write-side reset, into
the front end's take decision, bundle register and lost count. The buffer
sits in the EBR column and the channel beside its line, so the route alone
took several nanoseconds of a path that already had the full compare in it.

The front end placed alone was also over its budget of 1,000 logic cells and
650 flops: 1,128 cells and 730 flops at 4e8a720, with the two-stage group
search of the encoder back in.

## Fix

`raw_ready` of the latency buffer is now a flop, set from the pointers of
the cycle before. It falls while one entry is still free, so the one word
that the stale ready lets through takes that entry and the buffer still
fills to 512. The channel registers the write-side reset before it uses it.
The buffer refuses words from the first cycle of its reset until one cycle
after the release, so seeing the reset a cycle late is safe. Both signals
now leave a flop on the buffer's side and end at a flop or at the take logic
on the channel's side.

For the flops we removed the stages that only copied values. The pairing
gives its words in the cycle of the encoder outputs and keeps only the open
hit in flops, so the channel's copies of the encoder outputs, the sample
index and the injection toggle are gone. Each polarity's code and period
share one register, since a polarity is never new and old in one sample.
The join of the two half searches moved into the old-edge stage, the live
token became a 3-bit count, `several` is rebuilt from the half codes and the
span and marker flags are decoded from the injection age. The encoder is one
stage shorter (three tdc cycles), and a sample's bundle now reaches the
bundle register five edges after its sample instead of seven. The words of a
lost bundle are added to the lost count a cycle later, which keeps the adder
off the path from the pairing through take, and the encoder registers the
time order of two new edges (`rise_earlier`), so the pairing needs no
compare of the codes. The half search is a tree of pairs written as AND and
OR terms. Written as multiplexers it saved 21 LUT4 but gave four
logic-driven set/reset nets, so it is not used.
The restart of the injection age is written as logic for the same reason:
once the span flags were decoded from the age, the toggle became a
set/reset net of two age flops.

## Before and after

`flow/ooc/prototype.sh` with `TOP=tdc_channel` and
`PNR_EXTRA="--pre-place lines_place.py"`, where `lines_place.py` comes from
`scripts/place_lines.py --prototype 0` (synth_ecp5 -nowidelut, nextpnr-ecp5
--out-of-context --placer static --freq 160). Seeds 2 and 3 rerun nextpnr on
the same netlist with the same options. Logic cells are nextpnr's
TRELLIS_COMB after packing. "Before" is 4e8a720 exported and run the same
way, "after" the working tree on top of it.

| Channel | LUT4 | CCU2C | FF | Logic cells | Fmax seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|
| 4e8a720 | 666 | 219 | 730 | 1,128 | 165.45 / 190.77 / 166.14 |
| this change | 668 | 219 | 648 | 1,130 | 177.18 / 179.57 / 176.83 |
| budget | | | 650 | 1,000 | 160 |

```
Info:     Total LUT4s:      1106/83640     1%
Info: 	          TRELLIS_FF:     648/  83640     0%
Info: 	        TRELLIS_COMB:    1130/  83640     1%
Info:      setup  0.00  5.64 Source encoder.rise_code_TRELLIS_FF_Q_6.DI
Info: Max frequency for clock 'clk': 177.18 MHz (PASS at 160.00 MHz)
```

On all three seeds the worst path is now the old-edge stage, from a half
register through the join and the subtraction to `rise_code` or `rise_new`
(5.57 to 5.66 ns). `scripts/control_sets.py` finds 648 flops in 2 control
sets and no small set.

The flop budget is met with two flops to spare. The cell budget is not met.
The line takes 384 cells and the marks with the group stage 318 (that stage
alone, synthesized the same way), so 298 are left against about 430 used:
about 210 for the search, the join and the old-edge rule, and about 220 for
the pairing, the markers, the lost count and the bundle register. Removing the
kept mark nets made the encoder 110 LUT4 larger. We found no further saving
of that size that keeps the words of doc/interface.rst.

## Channel and buffer together

To see the boundary paths without the whole design, `flow/ooc/channel_pair.sh`
places one channel and its latency buffer out of context (tdc at 6.25 ns
and evt at 8.333 ns by SDC), with the line at channel 0 and the EBR bound
to the first DP16KD at column 60 or beyond and row 30 or beyond, about as
far from the line as in the whole design. `SEEDS="1 2 3"`, the 4e8a720 row
with the same script in an export of that commit.

| Channel and buffer | tdc Fmax seeds 1/2/3 (MHz) | Worst tdc path |
|---|---|---|
| 4e8a720 | 169.98 / 159.16 / 166.92 | seed 1: `buffer.write_gray` to `front.lost` (5.88 ns) |
| this change | 152.67 / 148.37 / 156.03 | `half_first` or `half_last` to `rise_code`, `fall_code` or `fall_period_valid` (6.41 to 6.74 ns) |

No worst path starts in the buffer any more, but the channel logic is
pulled towards the far EBR, and the old-edge stage, which now also joins
the halves, stretches to 6.7 ns. Before the join moved, that stage had a
cycle of its own. At 120 MHz this leaves about 1.6 ns, and whether it holds
in the full design is not known until it is placed and routed.

## Checks

| Check | Result |
|---|---|
| `tb/front/run.sh` | directed cases pass, cross-check seeds 1 to 4 pass (800,072 samples), line cells pass |
| `tb/front/planted.sh` | all six plants caught: two_halves 4, marker_delay 3, unpaired_span 6, lost_bits 2, take_busy 2, lost_forgotten 4 failing checks |
| `make -C tb/evt latency_buffer` | PASS, 30,001 written, 12 resets, at most 511 words held before a write, 0 writes into a full buffer |
| same, ready set from the full flag alone | the RTL assertion stops the run at the first write into a full buffer (write 606, free 94); with the assertion removed the bench's own check fails 163 times |
| tb/top `front_*` cases, `kBundleLatency` 5 | 9 passed, 0 failed |
| tb/top `front_*` cases, `kBundleLatency` 7 | `front_buffer_full` fails, 32 of 32 channels differ |
| tb/top `system_*` cases | 8 passed, `system_reset_evt` failed (all 9 pass on 4e8a720) |
| `flow/ooc/prototype.sh` (line, encoder and pairing, free placement, seed 1) | 173.34 MHz, 979 cells, 537 flops |

The planted ready was built with `make -C tb/evt latency_buffer RTL=...` on
a copy of `rtl/evt/latency_buffer.sv` in which `raw_ready` is set from
`!write_full` alone. The highest_offset plant of `planted.sh` no longer
applied to the encoder at 4e8a720, so it was replaced by two_halves
(`several` without the case of one mark in each half), and lost_forgotten
was added for the new lost-count flag.

`system_reset_evt` fails with the front-end changes, with or without the
buffer change, and passes on 4e8a720 and with the buffer change alone. Two hits at samples 8097 and 8098
(channels 3 and 13), which used to wait in the bundle register when the evt
reset came at count 8105 and were dropped, now reach the buffer two cycles
earlier and are written before the reset, which erases them. The overflow
marker after the release then carries the bundles lost during the reset
(payload 1 and 5 instead of 1023). The matcher flags the window at 7884
because no word of the channel precedes the marker in the buffer, while the
bench's model still lists the erased hit at 8097 as the word before the
marker and so starts the lost span after that window ends. The words that
the RTL writes are right, and the difference is in how the bench feeds words
that an evt reset erased to the model (DR48). With the front-end changes
alone, the front-end reference of the same case also counted one overflow
marker that followed no refused cycle within three samples. With the
registered ready as well it counts none.

## Not run

The whole design was not synthesized, placed or routed, so the cut paths of
DR60 are not shown in context. The tb/top cases ran on an export of 4e8a720
with `rtl/front` and `rtl/evt/latency_buffer.sv` taken from the working tree
and `kBundleLatency` set to 5 in `tb/top/tb_front.h`, which is still 7 in
the tree. The `link_*` cases and the Icarus four-state
run were not run.
