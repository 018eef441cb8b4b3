# One output reader for all channels, out of context

The group readers and the builder's 32 holding registers are replaced by
one reader for all output buffers (doc/specification.rst, Event builder,
SDRAM and readout). Output-buffer words widen to (72,64) with an 8-bit
trigger tag (DR53), and the buffers, the reader, the builder and the error
counters register the evt unit reset once. Before is the tree of 4e8a720,
after is the same tree with this change. Both were synthesized with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5
--out-of-context --placer static`, evt at 120 MHz and tdc at 160 MHz.

## Back end at 8 channels

`CHANNELS=8 sh tb/evt/ooc_channel.sh OUT SEED ooc_backend`, seeds 1 and 2.

| Back end, 8 channels | LUT4 | CCU2C | FF | Logic cells | evt Fmax seeds 1/2 (MHz) | tdc Fmax seeds 1/2 (MHz) |
|---|---|---|---|---|---|---|
| 4e8a720, a reader a group | 6,511 | 894 | 5,745 | 8,937 | 121.26 / 114.29 | 175.28 / 171.12 |
| one reader, (72,64) words | 6,774 | 922 | 5,860 | 9,280 | 120.58 / 110.67 | 189.90 / 189.11 |

The back end alone grows by 33 LUT4, 3.5 CCU2C and 14 flops a channel at 8
channels, because the reader's fixed part (decoder, group multiplexer,
voted trigger counts) moved into it, while the holding registers that it
replaces sat in the builder. The saving shows only with the builder:

| Synthesized alone, not placed | LUT4 | CCU2C | FF |
|---|---|---|---|
| event_builder, 32 channels, before | 2,473 | 103 | 2,606 |
| event_builder, 32 channels, after | 1,138 | 103 | 751 |
| output_buffer, one group, before | 330 | 62 | 138 |
| output_buffer, one group, after | 200 | 68 | 101 |
| output_reader, 32 channels | 1,403 | 33 | 261 |
| output_reader, 8 channels | 563 | 27 | 215 |

At 32 channels that is 5,113 LUT4, 599 CCU2C and 3,710 flops before and
4,141 LUT4, 680 CCU2C and 1,820 flops after, about 30 LUT4 and 59 flops a
channel less and 2.5 CCU2C more. The whole design was not synthesized, so
the packed cell count of the change is not known.

## Timing

The first version formed a word's tag with an adder behind the lookup's
write channel and timed at 108.87 and 106.93 MHz, with the worst path from
the lookup's stage valid through the write-channel multiplexer, the tag
adder and the (72,64) encoder into the EBR data input:

    Info: Max frequency for clock 'clk_evt': 108.87 MHz (FAIL at 120.00 MHz)
    Sink backend.g_group[1].buffer.ram.g_block[1].ram.DIB14   setup 9.19 ns

The buffer now keeps the three possible tags in registers, encodes each
alone, and adds the chosen tag's check bits to those of the word, since the
code is linear. A version with two tags timed at 116.78 and 116.33 MHz,
its worst path in the matcher. The final version, three tags because a
channel can have three triggers open (found by `make -C tb/evt model`), met
120 MHz on seed 1 and missed it on seed 2:

    Info: Max frequency for clock 'clk_evt': 120.58 MHz (PASS at 120.00 MHz)
    ERROR: Max frequency for clock 'clk_evt': 110.67 MHz (FAIL at 120.00 MHz)

On seed 2 the worst path (9.04 ns) runs from the lookup's kind register
through the marker multiplexer of the lookup's write word and the word's
encoder into the EBR data input. Before the change seed 2 reached 114.29 MHz
with its worst path in the matcher's settings compare, so seed 2 lost
3.6 MHz. The next step is a register between the lookup's write port and
the buffer's encoder, which costs one cycle of write latency and a look at
the room rule.

The builder alone at 32 channels (`make -C tb/event ooc_builder`, default
seed, 120 MHz) went from 134.70 to 144.74 MHz without its holding registers
and the 32-way multiplexer behind them:

    Info: Max frequency for clock 'clk': 144.74 MHz (PASS at 120.00 MHz)

## Not run

The rate bench (`make -C tb/evt rate`) was not rerun, so the effect on late
triggers is not measured. Whole-design `make synth` and `make pack` were not
run. Timing with the reworked dispatcher, which another change is bringing
in at the same time, was not run.
