# Event builder and ring pointers, out of context

We timed the event builder and the voted ring pointers alone, each a third above
the 90 MHz evt clock. `make -C tb/event ooc` synthesizes each with `read_slang` and
`synth_ecp5` and runs `nextpnr-ecp5 --85k --package CABGA554 --speed 8
--out-of-context --freq 120 --placer static` with the default seed. The target
passes only if the routed Fmax line reads PASS. The builder is built with its 32
channels and the pointers with three copies and the majority voter in front of the
update logic, as they will run.

## Results

Figures are from the final RTL. LUT positions are nextpnr's "Total LUT4s", which
counts two per CCU2C.

| Block | Fmax (routed) | LUT4 | CCU2C | LUT positions | FF | EBR |
|---|---|---|---|---|---|---|
| `event_builder`, 32 channels | 127.08 MHz | 3,076 | 105 | 3,286 | 690 | 2 |
| `ring_pointers`, 3 copies | 124.33 MHz | 324 | 63 | 450 | 384 | 0 |

```
Info: Max frequency for clock 'clk': 127.08 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 124.33 MHz (PASS at 120.00 MHz)
```

The 384 pointer flops are the four 32-bit pointers three times over, so all three
copies survive synthesis. They did not at first: with `keep` only on the
copy variables, Yosys merged the identical copies into one set of 123 flops. `keep`
on the `always_ff` of each copy fixed it.

The pointer path runs from a copy through the voter into the acknowledge range check
(two 32-bit subtractions and a compare) and back into every copy, 2.52 ns of logic and
5.52 ns of routing. The builder path ran from the event's word count through the ring
room compare into the buffer occupancy update.

| Builder RTL | Fmax | Critical path |
|---|---|---|
| First version, 32-bit trailer CRC | 135.08 MHz | word count, room compare, occupancy (7.40 ns) |
| Trailer CRC a byte per cycle | 123.03 MHz | word count, room compare, occupancy (8.13 ns) |
| Room compare in its own cycle | 127.08 MHz | fetch counter to ready-event count (7.87 ns) |

The drop from 135 to 123 MHz came with no change to the path itself, so we read it as
placement variation of the static placer on one seed. Taking the compare out of the
occupancy update gave the path its own cycle, and it costs one cycle per event.

For the later release the builder with 35 channels synthesizes to 3,162 LUT4 and 105
CCU2C (Yosys only, not placed).

## Controller and ring

The SDRAM controller and the ring around the pointers were synthesized but not placed:
959 LUT4, 178 CCU2C, 880 FF, no EBR and one ODDRX1F for `event_ring` including the
pointers. With the builder that is about 4,600 LUT positions and 2 EBR against the
architecture's 4,000 LUTs and 12 EBR for the event builder and SDRAM, so the LUT budget
is exceeded by about 15%. The largest parts of the builder are the 64-bit channel
multiplexer, the 64-bit CRC (483 LUT4 alone) and the (72,64) SECDED decoder (466 LUT4
alone).

## Bandwidth in simulation

`make -C tb/event bandwidth rate` runs the builder, ring, controller and the SDRAM model
at 300,000 triggers/s with 13 hits each, measured over 4 ms after 1 ms of warm-up. The
readout replays already-read data to load the read side.

| Run | Writes | Reads | Sum | Events dropped |
|---|---|---|---|---|
| `bandwidth`, reads unlimited | 36.0 MB/s | 133.7 MB/s | 169.7 MB/s | 0 |
| `rate`, reads limited to 76 MB/s | 36.0 MB/s | 76.0 MB/s | 112.0 MB/s | 0 |

The specified load of 112 MB/s is therefore carried with room to spare, and the
saturated figure of 169.7 MB/s of the 180 MB/s peak is the usable rate for this traffic
mix. No trigger waited for the builder in either run.

## Checks and gaps

The pass check was seen to fail: `make -C tb/event ooc_pointers OOC_FREQ=200` stops with
`ERROR: Max frequency for clock 'clk': 124.33 MHz (FAIL at 200.00 MHz)`.

Only the default seed was run. Both blocks pass 120 MHz by 4 to 6%, which is thin, so
the figures may move in the full design. Out of context, nextpnr does not time the
ports, so the paths from the channel back end into the builder's multiplexer are only
timed inside the block. The SDRAM pad timing and the read capture margin rest on the
assumed board delays in the controller and were checked in simulation only, not by a
routed timing report.
