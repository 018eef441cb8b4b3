# First whole-design synthesis and place and route

This is the first run of the complete design: 32 tdc channels with the coarse
counter, the back ends and trigger path, the event builder with the SDRAM ring, the
link and the register block, all in `bergamot_top`. The units were taken as they
stood in the working tree, in the middle of their area reductions, so the figures
describe that snapshot and will move.

We ran `make synth` and `make pack`. The unit files changed in between, so `make
pack` synthesized again, and every figure below is from that second netlist. The
`nextpnr-ecp5` command of the `pnr` target was then run by hand on the same netlist,
once, with the committed seed (1), the static placer and the line pre-place script
`constraints/lines_place.py`, so that further changes to the units would not start
a new synthesis. The per-unit split comes from the commands of `make synth-units`,
which repeat the synthesis with `read_slang --keep-hierarchy` and `synth_ecp5
-noflatten`. It was started at the same time as the second synthesis, from the same
files.

## Synthesis

| Cell | Count | Device |
|---|---|---|
| LUT4 | 56,559 | |
| CCU2C | 13,115 | |
| TRELLIS_DPR16X4 | 686 | |
| TRELLIS_FF | 62,985 | 83,640 |
| DP16KD (EBR) | 72 | 208 |
| MULT18X18D | 96 | 156 |
| EHXPLLL | 3 | 4 |

nextpnr counts LUT positions before packing as follows:

```
Info: Logic utilisation before packing:
Info:     Total LUT4s:     86905/83640   103%
Info:         logic LUTs:  56559/83640    67%
Info:         carry LUTs:  26230/83640    31%
Info:           RAM LUTs:   2744/10455    26%
Info:          RAMW LUTs:   1372/20910     6%
Info:      Total DFFs:     62985/83640    75%
```

The synthesis and the packing together took 19 min 6 s of wall time on this
machine (synthesis alone 17 to 18 min, most of it in ABC), so the `synth` and
`pack` steps of `make test` alone exceed the CI time aim.

## Split per unit

The hierarchical run optimizes nothing across unit boundaries, so its total is
96,459 LUT positions against 86,905 for the flat netlist. Tied-off inputs (the
pulser gate, the injection toggle) and open outputs (the calibration streams, the
link's management port) are only removed in the flat run. The split shows where
the area is, but each row is somewhat high. LUT positions count a CCU2C as two and
a DPR16X4 as six.

| Unit | LUT4 | CCU2C | DPR16X4 | LUT positions | FF | EBR | MULT18 | Budget (LUTs) |
|---|---|---|---|---|---|---|---|---|
| Delay lines, 32 | 0 | 6,144 | 0 | 12,288 | 12,288 | 0 | 0 | 14,200 with pairing |
| Encoders, pairing, markers, queues, 32 | 22,690 | 1,184 | 608 | 28,706 | 18,432 | 0 | 0 | 15,000 encoders |
| Coarse counter | 11 | 22 | 0 | 55 | 138 | 0 | 0 | |
| Back ends, 32 (buffer, matcher, lookup) | 25,630 | 4,832 | 0 | 35,294 | 23,328 | 64 | 96 | 17,000 |
| Trigger path | 397 | 113 | 0 | 623 | 488 | 2 | 0 | |
| Event builder | 3,039 | 103 | 0 | 3,245 | 689 | 2 | 0 | 4,000 with the ring |
| SDRAM ring and controller | 810 | 194 | 0 | 1,198 | 880 | 0 | 0 | |
| Link (MAC, UDP, readout, register engine) | 4,490 | 623 | 78 | 6,204 | 4,764 | 4 | 0 | 4,500 with registers |
| Register block with working copies | 7,031 | 36 | 0 | 7,103 | 6,072 | 0 | 0 | 5,000 voted control |
| Clocks and reset control | 103 | 87 | 0 | 277 | 152 | 0 | 0 | |
| Top level (status words, table port) | 1,466 | 0 | 0 | 1,466 | 11 | 0 | 0 | |
| Total | 65,667 | 13,338 | 686 | 96,459 | 67,242 | 72 | 96 | 62,700 |

The front-end channel logic (28,706 against 15,000 for the encoders) and the back
ends (35,294 against 17,000) are each about twice their budget, and together they
hold 64,000 of the 96,000 positions. The register block is large
because the period scales are now kept per bank, so 64 scales of 16 bits are
triplicated with their staging registers. Most of the 1,466 LUTs at the top level
are the per-channel "error seen" flags of EVT_STATUS, which OR 48 counter bits
each, and the table read-back multiplexer.

## Packing

Packing finishes, but the design is 8,298 logic cells over the device:

```
Info: 	          TRELLIS_FF:   62985/  83640    75%
Info: 	        TRELLIS_COMB:   91938/  83640   109%
Info: 	        TRELLIS_RAMW:     686/  10455     6%
```

The packer adds a feed-in and feed-out cell to every carry chain and the write
ports of the distributed RAMs, so 86,905 LUT positions become 91,938 cells.
nextpnr reports this and still ends normally, so `make pack` now checks the table
itself (`scripts/check_timing.py --utilization`) and fails:

```
check_timing: FAIL: TRELLIS_COMB 91938 of 83640, 8298 over (109.9%)
```

A second synthesis about 30 minutes later, made by `make test` from the units'
newer files, packed to 92,180 cells (110.2%), so the units' changes in between did
not yet reduce the total.

To fit with the usual margin for routing (about 85% of the cells) the design
has to lose about 21,000 cells, a quarter of what it has now.

## Place and route

The pre-place script found and bound all 32 lines before the placer started:

```
place_lines: bound 32 lines
```

The static placer then spread the rest of the design over the device. Its overlap
fell from 99.9% to 16.6% of the logic cells in 655 iterations and stayed there,
above the 9.9% by which the cells outnumber the sites. The strict legaliser started
12 min after nextpnr (packing included) and
had not finished after 57 min, when we stopped the run (69 min in all). No placement,
routing, timing report or bitstream was produced.

```
Info: overlap: COMB=16.6%, FF=4.6%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 81502 cells...
```

The picture (`first_pnr_lines.png`) shows the only placement that exists, the 32
delay lines bound by the pre-place script: channels 0 to 15 (red) from column 2
and channels 16 to 31 (blue) from column 76, each 49 tiles long on its own row.

![Delay lines bound before placement](first_pnr_lines.png)

| Step | Result | Wall time |
|---|---|---|
| `make synth` | 133,545 cells | 17 to 18 min |
| `make pack` | 91,938 of 83,640 logic cells, fails | about 1.5 min |
| Pre-place | 32 lines bound | |
| Packing and global placement | overlap 16.6% of the logic cells | 12 min |
| Legalisation | not finished, stopped | more than 57 min |

## Not checked

- Timing. No clock was routed, so no Fmax, hold figure, critical path or
  crossing delay exists for the whole design yet.
- Sampling-clock arrival spread. `scripts/line_clock_spread.py` needs a routed
  design, so it was not run. It would still refuse on a routed design, because
  nextpnr 0.11 gives the global clock network 0 ns. Its name pattern also expects
  the line directly under `channel[N]`, while the top level places it at
  `g_channel[N].front.line`, so it would take every line for channel 0.
- Only the committed seed was tried, and only once.
- The table-port demultiplexer, the unit resets (coarse alignment and working
  copies) and the status words of the top level are not exercised by
  `tb/top/clocks_tb.sv` or `tb/top/registers_tb.sv`, which cover the frame only.
- After the run the table request was also gated with the evt unit reset, one
  LUT, so the committed top level differs from the run's netlist in that gate.
