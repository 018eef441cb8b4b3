# Event builder and ring pointers, out of context

We timed the event builder and the voted ring pointers alone, each a third above
the 90 MHz evt clock. `make -C tb/event ooc` synthesizes each with `read_slang` and
`synth_ecp5` and runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 120 --placer static` with the default seed. The target
passes only if the routed Fmax line reads PASS. The builder is built with its 32
channels and the pointers with three copies and the majority voter in front of the
update logic, as they will run. `make -C tb/event area` gives the size of the builder
and of the ring with its controller, each synthesized flat with `synth_ecp5
-nowidelut` as in the whole-design flow.

## Results

| Block | Fmax, first version | Fmax, earlier | Fmax now | FF now | EBR |
|---|---|---|---|---|---|
| `event_builder`, 32 channels | 135.08 MHz | 127.08 MHz | 127.81 MHz | 2,801 | 2 |
| `ring_pointers`, 3 copies | | 124.33 MHz | 124.33 MHz | 384 | 0 |

```
Info: Max frequency for clock 'clk': 127.81 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 124.33 MHz (PASS at 120.00 MHz)
```

Size, flat with `-nowidelut` (LUT positions count a CCU2C as two):

| Block | LUT4 | CCU2C | FF | EBR | LUT positions |
|---|---|---|---|---|---|
| `event_builder`, before | 3,011 | 103 | 689 | 2 | 3,217 |
| `event_builder`, now | 1,858 | 103 | 2,801 | 2 | 2,064 |
| `event_ring` with controller and pointers, before | 803 | 178 | 880 | 0 | 1,159 |
| `event_ring` with controller and pointers, now | 764 | 178 | 880 | 0 | 1,120 |

Together the two blocks went from 4,376 to 3,184 LUT positions (1,192 fewer), and
the builder gained 2,112 flops. The "before" rows are the same make target run on
the RTL of commit 3b04028. The builder placed out of context now reports 2,152
"Total LUT4s" and 2,222 TRELLIS_COMB after packing, against 3,286 LUT4s before.

The 384 pointer flops are the four 32-bit pointers three times over, so all three
copies survive synthesis. They did not at first: with `keep` only on the
copy variables, Yosys merged the identical copies into one set of 123 flops. `keep`
on the `always_ff` of each copy fixed it.

The pointer path runs from a copy through the voter into the acknowledge range check
(two 32-bit subtractions and a compare) and back into every copy, 2.52 ns of logic and
5.52 ns of routing. The builder path now runs from the word count through the
beat-ready decision (room, the selected channel's end flag and the held-word flag)
into the fill address, 2.17 ns of logic and 5.66 ns of routing (7.82 ns).

## Builder area

Most of the builder was the multiplexer that picks the 64-bit word of the channel
being drained, about 1,500 LUT4 as a binary mux over 32 inputs. A one-hot select
with an AND-OR brought it to about 1,380, which is close to the floor for LUT4s,
because every input bit still needs half a LUT for its AND. We now register every
channel's word behind a synchronous clear that keeps all but the selected channel
at zero. The clear uses the flop's own reset input, so the AND costs no LUT and the
multiplexer is a plain OR of 32 words, about 750 LUT4. The price is 2,048 flops and a
rule at the port: a word is taken only after it has been offered for a whole cycle
on the selected channel without being taken, so the register holds the word still
offered. The back end keeps a word unchanged until it is taken, and a channel's
lookup needs at least 13 cycles for its next hit, so in practice this adds one cycle
per channel that has words. End beats carry no data and are still taken at once.

The trailer CRC used a 64-bit XOR tree for the written words (442 LUT4) and a byte
tree for trailer bits 63:32 (70 LUT4). The CRC now takes 32 bits a cycle (283
LUT4): the high half of a word as the ring takes it, the low half from a copy in
the next cycle, and the trailer bits in a cycle of their own. The ring takes a word
at most every two cycles, so no write waits for the CRC.

A first try took 16 bits a cycle (139 LUT4) with one word waiting in a pending copy.
It passed every functional test, but the bandwidth test with unlimited reads fell
to 27.6 MB/s of writes and triggers waited up to 830 cycles for the builder. The
trailer came five or more cycles after the last word, too late to stay in the
controller's write run, so each event was written in three runs instead of two and
every break let a 64-word read run in. With 32 bits the trailer is ready three
cycles after the last word and the figures are back to those before the change
(table below).

In the ring, the free space `2^25 - (W - A)` was a 32-bit and a 33-bit subtraction.
It is now one 26-bit subtraction `A - W`, with the ring size added to its top bits,
which for 2^25 is an inversion of bit 25.

## Controller and ring

The SDRAM controller and the ring around the pointers are synthesized but not
placed: 764 LUT4, 178 CCU2C, 880 FF, no EBR and one ODDRX1F for `event_ring`
including the pointers. With the builder that is 3,184 LUT positions and 2 EBR
against the architecture's 4,000 LUTs and 12 EBR for the event builder and SDRAM.
The largest parts of the builder are now the OR over the held words, the 32-bit CRC
and the (72,64) SECDED decoder (176 LUT4 alone).

## Bandwidth in simulation

`make -C tb/event bandwidth rate` runs the builder, ring, controller and the SDRAM model
at 300,000 triggers/s with 13 hits each, measured over 4 ms after 1 ms of warm-up. The
readout replays already-read data to load the read side.

| Run | Writes | Reads | Sum | Events dropped | Longest trigger wait |
|---|---|---|---|---|---|
| `bandwidth`, reads unlimited, before | 36.0 MB/s | 133.8 MB/s | 169.8 MB/s | 0 | 0 cycles |
| `bandwidth`, reads unlimited, now | 36.1 MB/s | 133.7 MB/s | 169.8 MB/s | 0 | 0 cycles |
| `rate`, reads limited to 76 MB/s, before | 36.0 MB/s | 75.9 MB/s | 111.9 MB/s | 0 | 0 cycles |
| `rate`, reads limited to 76 MB/s, now | 36.0 MB/s | 75.9 MB/s | 111.9 MB/s | 0 | 0 cycles |

The specified load of 112 MB/s is therefore carried with room to spare, and the
saturated figure of 169.8 MB/s of the 180 MB/s peak is the usable rate for this traffic
mix. In the other scenarios the longest trigger wait moved from 2,145 to 2,146 cycles
(`events`) and from 96 to 152 cycles (`wrap`), and the ring-full test dropped 404
instead of 401 of its 920 events. Every event is still compared word by word.

## Checks and gaps

`make -C tb/event` (lint, the CRC, events, upsets, reset, full, wrap, bandwidth and
rate tests and both planted faults) passes on the new RTL. Planted fault 8 of the
project table (the channel count never advancing) was run by hand in a copy of the
tree and is caught by `make -C tb/event events`, which times out waiting for the
stream to drain.

The pass check was seen to fail: `make -C tb/event ooc_pointers OOC_FREQ=200` stops with
`ERROR: Max frequency for clock 'clk': 124.33 MHz (FAIL at 200.00 MHz)`.

Only the default seed was run. Both blocks pass 120 MHz by 4 to 7%, which is thin, so
the figures may move in the full design. Out of context, nextpnr does not time the
ports, so the paths from the channel back end into the builder's held words are only
timed inside the block. The SDRAM pad timing and the read capture margin rest on the
assumed board delays in the controller and were checked in simulation only, not by a
routed timing report. The 2,112 added flops were not placed in the whole design.
