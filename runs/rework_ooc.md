# Reworked channel logic, units out of context

The rework of the channel logic (doc/specification.rst, Budget) replaces the
front end's bundle queue by one bundle register, reads the latency buffer
through the EBR's own output register, lets the matchers take the trigger's
settings from held inputs, and moves the lookup's finished words into group
output buffers. Each unit was synthesized alone (`synth_ecp5 -nowidelut`)
and placed and routed with `nextpnr-ecp5 --out-of-context --placer static`
at a third above its clock, before and after, on the same scripts.

## Front-end channel

`flow/ooc/prototype.sh` with `TOP=tdc_channel`, line placed by
`scripts/place_lines.py --prototype 0`, tdc at 160 MHz. Seeds 2 and 3 rerun
nextpnr on the same netlist.

| Channel | LUT4 | CCU2C | DPR16X4 | FF | Logic cells | Fmax seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|---|
| 3894820, four-bundle queue | 643 | 219 | 16 | 700 | 1,201 | 171.91 / 160.15 / 156.69 |
| bundle register | 637 | 219 | 0 | 692 | 1,099 | 180.25 / 174.43 / 175.04 |

The critical path after the change is the encoder's group stage on all
three seeds. A first version without the flag for the register's last word
reached 161.29 MHz on seed 1, limited by the register's path into the lost
count. The two-stage group search of 6a0cc67 was put back afterwards (37
flops a channel); it timed at 186.9 MHz in its own record and was not run
again here.

## Latency buffer

The latency buffer alone (synth_ecp5 -nowidelut, clk_tdc at 6.25 ns, clk_evt
at 8.333 ns, now `tb/evt/ooc_channel.sh OUT SEED latency_buffer`), the same
commands on 3894820 for the first row.

| Latency buffer | LUT4 | CCU2C | FF | EBR | evt Fmax seeds 1/2/3 (MHz) | tdc Fmax seeds 1/2/3 (MHz) |
|---|---|---|---|---|---|---|
| 3894820, split decoder | 203 | 29 | 215 | 1 | 148.4 / 148.2 / 161.2 | 233.5 / 235.1 / 242.4 |
| EBR output register, one decoder | 190 | 13 | 139 | 1 | 154.9 / 159.6 / 155.8 | 237.8 / 236.9 / 212.2 |

Before, the worst evt path started at the EBR's data output with its 4.26 ns
clock-to-out and ended at the registered partial parity (6.74 ns). Now it
starts with 0.74 ns clock-to-out and runs through the whole decoder to the
read error flag (6.46 ns). The flop count includes the removal of the two
16-bit error counters, which moved to one pair for all channels. The DP16KD
cells are instantiated by `rtl/common/block_ram.sv` with REGMODE OUTREG on
both ports, because in 36-bit mode the low half of the word leaves on the A
side and nextpnr times it with the A side's register mode.

## Matcher

The matcher alone between input and output registers, and `ooc_backend`
through `tb/evt/ooc_channel.sh` at 8 and 32 channels, evt at 120 MHz,
seed 1 in context.

| Matcher | FF | LUT4 | CCU2C | Alone, seeds 1/2/3 (MHz) | 8 channels (MHz) | 32 channels (MHz) |
|---|---|---|---|---|---|---|
| 3894820 | 208 | 206 | 44 | 154.8 / 150.0 / 148.3 | 121.7 | 112.7 |
| held inputs | 170 | 207 | 39 | 153.3 / 146.7 / 143.5 | 123.4 | 119.0 |
| held inputs and the registered verdicts of 895419b | 190 | 240 | 45 | 152.1 / 152.6 / 154.9 | 125.8 | 112.5 |

No version reaches 120 MHz at 32 channels. With held inputs the worst path
still runs from the matcher's distance through the window compares into its
entry word. With the registered verdicts the worst path starts at the
dispatcher's window start and spends 3.83 ns crossing the chip to channel
16, so a per-group copy of the window start has to come with them. The
registered verdicts are not in the design.

## Output buffers

`ooc_backend` at 8 channels through `tb/evt/ooc_channel.sh`, evt at
120 MHz, seed 1, figures per channel (the netlist divided by 8). Before,
each channel kept a result register behind the lookup and the builder read
it directly. Now each group of four channels writes the lookup's words into
one 512 x 63 EBR with a (63,56) code and per-channel pointers, and a reader
moves them into the builder's holding registers.

| Back end per channel | LUT4 | CCU2C | FF |
|---|---|---|---|
| result registers (3894820) | 704 | 90 | 837 |
| group output buffers | 809 | 112 | 710 |

The output buffers save 127 flops a channel but cost about 150 LUT
positions, mostly the (63,56) coders, one encoder and one decoder a group,
the per-channel pointers and room compare, and the reader's choice. The
whole-design netlist gives the final figures (runs/fifth_pnr.md).
