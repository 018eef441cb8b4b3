# Trigger path, builder and SDRAM against their budget

The budget (doc/specification.rst, Budget) gives the trigger input and FIFO,
the dispatch, the event builder and the SDRAM controller 4,000 logic cells.
`scripts/unit_split.py` charges to this part everything under `builder`,
`ring`, `sdram`, `backend.dispatch`, `backend.fifo`, `backend.sampler`,
`backend.time_crossing` and `backend` itself, which also holds the groups'
window copies, the error counters and the output reader. We split the part by
block with the new `--detail` option on the whole-design netlist of `make
synth`:

    python3 scripts/unit_split.py build/flow/bergamot.json --detail "trigger, dispatch, builder, SDRAM"

Logic cells count a LUT4 as one and a CCU2C as two, as nextpnr packs them.
Before is the tree of 6ca4359, after is 1abae9e.

| Block | Logic cells, 6ca4359 | Flops, 6ca4359 | Logic cells, 1abae9e | Flops, 1abae9e |
|---|---|---|---|---|
| `builder` with its buffer | 1,428 | 785 | 1,254 | 560 |
| `backend.reader` (output reader) | 1,360 | 340 | 1,134 | 340 |
| `backend` (error counters, horizon and ready copies) | 516 | 357 | 523 | 345 |
| `backend.dispatch` | 495 | 566 | 493 | 565 |
| `ring.controller` (SDRAM controller) | 442 | 452 | 485 | 452 |
| `ring.pointers` | 414 | 384 | 378 | 384 |
| `ring` (free space, read range check, counters) | 400 | 58 | 403 | 58 |
| `backend.fifo` (trigger FIFO) | 312 | 136 | 285 | 129 |
| `backend.g_settings` (window copies of 8 groups) | 72 | 1,032 | 72 | 1,032 |
| `backend.time_crossing` | 69 | 58 | 69 | 58 |
| `backend.sampler` | 45 | 98 | 45 | 98 |
| Part | 5,553 | 4,266 | 5,141 | 4,021 |

The whole design packs (`make pack`) into 81,418 logic cells and 53,347
flops at 6ca4359 and into 81,060 and 53,110 at 1abae9e.

```
Info: 	        TRELLIS_COMB:   81060/  83640    96%
  trigger, dispatch, builder, SDRAM        5,141 of 4,000 cells OVER
```

Cells are charged by the net that they drive, so a block's figure moves when
synthesis names a cell after a net of its neighbour. The FIFO and the SDRAM
controller were not changed, yet they moved by 27 and 43 cells, and the
decoder of the reader shows partly under `backend` after the change. The
part's total and the whole design are the figures to compare. Outside the
part, the engines gained 302 cells and the control part lost 327 from the
same naming, and the whole design before packing went from 81,277 to
80,925 cells.

## Where the cells go

The output reader is the largest block after the builder. It serves all
eight output buffers for the builder, so it sits in this part since the
builder's holding registers were replaced (runs/output_reader_ooc.md). The
one-hot multiplexer of the eight groups' 72-bit RAM words takes about 360
LUT4, the multiplexer of 32 channels' read and write pointers and flags
about 470, and the (72,64) decoder about 160. The builder's 32-bit CRC
takes 287 LUT4, its buffer's (72,64) encoder 78 and decoder 178. The ring
pointers vote 128 bits and check every acknowledge with two 32-bit
subtractions and a compare, and the read range check of the ring costs
187 cells with its counter. All of these are function that the
specification asks for, so the changes below remove only logic that does no
work.

## Changes

The builder's event buffer was an inferred memory, and Yosys had added
collision logic (72 LUT4 and 151 flops) to give a read of the word written
in the same cycle its old value, plus a second register behind the EBR. The
commit side never reads a word in the cycle it is written, because it
refetches whenever an event finishes. The buffer is now a `block_ram`,
read through the EBR output register, which is the same two cycles from
address to `read_stage`. Synthesized alone (`make -C tb/event area`), the
builder went from 1,177 LUT4, 108 CCU2C and 753 flops to 1,079, 108 and
528. The fault campaign still finds the buffer as a RAM site, now
`builder.buffer.memory`.

The error counters summed 32 flags for every kind of RAM. A lookup decodes
one channel's word a cycle, so the table counters now add one flag for each
of the eight groups, and the reader decodes one word a cycle, so it gives
one flag for any channel (`any_single_error`, `any_double_error`) and the
output counters count it. The counts and their two-register latency are
unchanged. An assertion in `backend_array` checks both rules in every
simulation. It was seen to fail twice: with the reader's single flag taken
from the uncorrectable decode (`make -f tb/evt/upsets.mk` in a copy of the
tree, `the reader's word flags differ from its channel flags`), and with
`backend_tb` forcing the table flags of both channels of a group (`lookup 0
flags two channels in one cycle`). `backend_tb` used to force that
impossible pattern, so it now forces one channel a group and expects one
count a group.

The ring's write pointer adds the write advance into bit 3 of its sum, in
place of a sum and a multiplexer. `ring.pointers` went from 414 to 378
cells in the whole design.

## Timing out of context

A third above the 90 MHz evt clock, the builder and the pointers on the
default seed and the back end on seed 1:

| Unit | Run | 6ca4359 | 1abae9e |
|---|---|---|---|
| `event_builder`, 32 channels | `make -C tb/event ooc_builder` | 138.16 MHz | 138.81 MHz |
| `ring_pointers` | `make -C tb/event ooc_pointers` | 148.02 MHz | 153.94 MHz |
| back end of 8 channels, with the counters and the reader | `CHANNELS=8 sh tb/evt/ooc_channel.sh OUT 1 ooc_backend` | 114.47 MHz | 117.21 MHz |

```
Info: Max frequency for clock 'clk': 138.81 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 153.94 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clk_evt': 117.21 MHz (FAIL at 120.00 MHz)
```

The back end misses 120 MHz before and after the change. Its worst path
runs from the lookup's kind register through the output buffer's write
channel into its RAM data, which this change does not touch.
`ooc_pointers` synthesizes the pointers without the keep step of
`flow/synth.ys`, so there the three copies merge.

## Result

The part is at 5,141 logic cells against 4,000, so the budget is not met.
The next savings that we measured but did not make are:

- An OR of the group words in place of the one-hot multiplexer, 129 cells
  in the reader alone. It needs the EBR output register of every group that
  was not read to hold zero, through RSTB in the synchronous reset mode. We
  have no model of DP16KD that says whether RSTB clears only the output
  register or the latch as well, or which of RSTB and CEB wins, so we left
  it.
- The dispatch (493 cells, 565 flops) keeps its queue of four trigger
  records in flops and its retire path takes about 160 cells. It is not
  changed here.

The first would leave the part at about 5,010 cells. The rest is the
function that this architecture asks of the part: one reader that picks
any of 32 channels and 8 RAMs a cycle, a second (72,64) code and a 32-bit
CRC in the builder, and triplicated 32-bit ring offsets. Reaching 4,000
needs a change of architecture, for example each output buffer serving its
own four channels to the builder, and that needs the review of
doc/design_review.rst first.

## Tests

| Command | Result |
|---|---|
| `make -C tb/event test` | 8 tests and both planted faults pass, bandwidth and rate figures equal to 6ca4359's (36.0 MB/s written, 133.7 and 76.0 MB/s read, no drop) |
| `make -C tb/evt lint secded compare latency_buffer lookup model synth planted` | pass, `model_compare` five runs |
| `make -C tb/evt backend settle` | pass |
| `make -f tb/evt/output_buffer.mk`, `settings.mk`, `upsets.mk` | pass on every seed |
| `make -C tb/top test` | 44 passed, 0 failed |
| `make -C tb/top top-cases` | `top_pulser_traffic` passes, `top_clock_loss` fails as listed (16 events differ) |
| `make -C tb/top top-bench` | 34 checks, 0 failed |
| `make -C tb/top faults-short faults-planted FAULT_JOBS=2 FAULT_BUILD_JOBS=1` | short form 150 injections, 150 pass; both planted upsets caught |
| `make -C tb/evt rate` | 39 of 40 runs pass at 300 kHz, 1 of 4,674 triggers retired late (starts 833, 841 and 892 cycles behind the window start), 7 of 1,134 at 600 kHz, the figures of known issue 3 |
| `make -f tb/evt/scrub.mk`, `shared_lookup.mk`, `matcher.mk` | pass on every seed |
| `make lint`, `make protection`, `make control-sets`, `python3 scripts/selftest.py` | pass (37 self-tests) |
| `make crossings-list` | passes after `doc/crossings.rst` was regenerated (README, known issue 13) |
| `make budget` | fails as listed, 7 parts over |

The rate bench did not build at 6ca4359, because its source list lacked the
trigger settlement that the system bench now instantiates. Its list now
names the same files as `tb/top/system.mk`.

Not run: place and route of the whole design, `make -C tb/top
gate-smoke` and `xcheck`, the full fault campaign, the coverage target and
`make planted`.
