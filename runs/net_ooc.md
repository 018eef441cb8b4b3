# Network block, out-of-context timing and size

Timing comes from `make -f ooc.mk` in `tb/net` and size from
`make -f ooc.mk area` in the same folder, with Yosys (read_slang) and
nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8 --out-of-context
--placer static`, default seed). Products are in `build/net/ooc` and
`build/net/area`. The MAC run covers `mac_rx`, `net_receive`, `net_transmit`
and `mac_tx` through `tb/net/ooc_mac_top.sv`, without the DDR cells, because
nextpnr cannot place an IDDRX1F or ODDRX1F without its pad out of context.
The sender run covers `readout_sender` with its table, rate limiter and
pointers. Each unit is timed against a clock a third above its own. The size
runs use `synth_ecp5 -nowidelut` like the whole-design flow. They did not
before this round, so the earlier figures of this record are given both ways.

## Timing

| Unit | Clock | Target | First RTL | Earlier | Now | Result |
|---|---|---|---|---|---|---|
| Readout sender | evt 90 MHz | 120 MHz | 71.1 MHz | 145.7 MHz | 141.5 MHz | met |
| MAC, rx side | rx 125 MHz | 166 MHz | 169.9 MHz | 183.9 MHz | 189.9 MHz | met |
| MAC, tx side | tx 125 MHz | 166 MHz | 145.1 MHz | 183.7 MHz | 197.6 MHz | met |

```
Info: Max frequency for clock 'clk': 141.48 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'rx_clk': 189.93 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'tx_clk': 197.59 MHz (PASS at 166.00 MHz)
```

The sender first failed on the replayed-packet path: the registered `replaying`
flag, the asynchronous read of the packet table, its SECDED decoder and the
FIFO-space compare, into the enables of the header registers. We read the
table through two registers (before and after the decoder) and register every
check that uses the entry, and the decisions are registered in three stages.
A new packet is taken from the last stage only, where length, first-header
offset, room and readiness come from the same candidate. IDLE acts on these
registers only after three settle cycles that follow every command to the
offsets. That is a multicycle assumption inside one clock, so
`readout_sender` carries assertions (Verilator only) that compare every
decision with its value from the current offsets and table whenever IDLE may
act. They hold in `tb_net_top` and `tb_link_cases`, and the planted fault
`settle` in `make -C tb/net fault` (one settle cycle) trips them. The tx side
first missed its aim on the IPv4 checksum, which is now summed and folded in
registered steps.

The critical paths now are the token update of the rate limiter in the
sender (7.07 ns, 3.72 ns of it routing), the byte index into `mac_fault` in
`net_receive` (5.26 ns) and the payload source select into the MAC's CRC
(5.06 ns, 3.75 ns routing). The sender places as 1901 COMB, 906 FF and 24
RAMW (1932, 921 and 24 earlier), the MAC wrapper as 1610 COMB and 1067 FF
(1882 and 1064 earlier).

The earlier RTL was also placed with seeds 2, 3 and 4 (same JSON, same
options plus `--seed`). Every clock met its target on every seed, tx with the
least margin. These seeds were not run on the new RTL.

| Seed | Sender | MAC rx | MAC tx |
|---|---|---|---|
| default | 145.7 MHz | 183.9 MHz | 183.7 MHz |
| 2 | 148.7 MHz | 196.2 MHz | 166.4 MHz |
| 3 | 143.3 MHz | 191.0 MHz | 181.0 MHz |
| 4 | 147.4 MHz | 201.1 MHz | 179.8 MHz |

## Size

The whole `net_top`, synthesized flat as it is built into the design. LUT
positions count a LUT4 as one, a CCU2C as two and a DPR16X4 as six.

| RTL | Synthesis | LUT4 | CCU2C | DPR16X4 | LUT positions | FF | DP16KD |
|---|---|---|---|---|---|---|---|
| First | `synth_ecp5` | 5903 | 813 | 132 | 8321 | 5671 | 1 |
| Earlier (commit 3b04028) | `synth_ecp5` | 4971 | 610 | 78 | 6659 | 4609 | 4 |
| Earlier (commit 3b04028) | `synth_ecp5 -nowidelut` | 4362 | 614 | 78 | 6058 | 4609 | 4 |
| Now | `synth_ecp5 -nowidelut` | 4001 | 586 | 60 | 5533 | 4405 | 6 |

The per-instance figures below are from the run with the hierarchy kept,
which stops optimization across module boundaries, so they add up to more
than the flat total (6080 earlier, 5589 now). The flat figure moves by about
150 between runs of nearly the same RTL, as ABC maps it differently.

| Instance | Earlier | Now | Change |
|---|---|---|---|
| readout sender, table, rate limiter, pointers | 1770 | 1748 | low three bits of S, H, A and the next header tied to zero |
| register engine, its coders, sequencer and bus master | 1125 | 983 | reply buffer in two EBR with a registered read |
| request FIFO and its encoder | 141 | 135 | free space from one subtraction |
| reply FIFO and its decoder | 531 | 525 | free space from one subtraction |
| frame builder | 879 | 702 | header byte as an AND-OR of field bytes with registered enables |
| receive checks | 344 | 344 | |
| link receive | 337 | 330 | control entry written straight into the crossing slot |
| MAC tx framing | 248 | 190 | one CRC step for data and padding |
| MAC rx framing | 167 | 166 | |
| readout and register transmit | 265 | 208 | end of payload taken from the frame builder |
| packet FIFO | 106 | 91 | free space from one subtraction |
| MDIO master | 88 | 88 | |
| crossings, rest | 78 | 78 | |

The frame builder picked each header byte from four-byte groups of both frame
kinds, a ten-way multiplexer over 64 bits. It now ORs the 30 field bytes
(the copied peer fields, the board addresses, lengths, checksum and ports)
with one registered enable each and a registered constant byte. The enables
come from a one-hot position that shifts with every byte loaded, and a field
byte that appears twice in an ARP reply has one enable. The frame builder and
both payload sources counted the same payload bytes down, so the sources now
take the frame builder's last-byte flag instead of their own 11-bit counters.

The register engine's 16-word reply buffer is now block RAM, so its read is
registered. The engine waits one more cycle before it executes the first
operation of a request, and the reply index runs one step ahead of the words
that go out. The buffer is written and read in different cycles wherever the
read is used, so it carries `no_rw_check`. Without that attribute Yosys adds
a bypass of about 150 flops and 100 LUT4 for a collision that never matters.

Two more EBR changes were made and taken back. With the packet table in block
RAM (about 150 LUT positions less) the sender reached only 108.9 MHz, because
the RAM's 4.1 ns clock-to-out and the SECDED decoder lie on one cycle into
the entry registers. With the reply FIFO in block RAM (about 290 less) the
same clock-to-out and the decoder would lie in front of the tx byte path,
which no out-of-context run covers, so both stay in distributed RAM.

The block now uses six DP16KD: the packet FIFO (512 x 72), the request FIFO
and the reply buffer, two each. The architecture gave four to the MAC, UDP and
registers, and the device has 208.

## Not met, not checked

The size target of about 5,000 LUT positions is not met. The block is at
5,533 with `-nowidelut`. The largest items left are the sender (about 1,750
with the hierarchy kept, about 260 LUT4 of it the four header entries and
their multiplexer into the packet FIFO), the four 64-bit SECDED coders of the
register path (about 510) and the frame builder (about 700).

The readout offsets, epoch and destination are not triplicated, although the
protocol document says they are. Voting them will add to the sender.

Not checked in these runs: hold, the DDR cells, the dual-clock FIFOs, the
register engine and the MDIO master (none of them is in either wrapper), and
timing of the flat `net_top` in context. The seeds 2 to 4 were not rerun.

## Whole net_top out of context (00b8baa)

The routed 30-channel chip failed rgmii_rxc at 85.5 MHz, clk_tx at 78.7 and
nearly clk_reg at 50.9, on the UDP length check into the control FIFO enable,
the reply FIFO through the byte multiplexer into the CRC, and the request EBR
through the register decoder (runs/third_pnr.md). `make -C tb/net -f ooc.mk
net-top` now places the whole `net_top` out of context (nextpnr-ecp5 0.11,
`--out-of-context --placer static`), with flops standing in for the DDR
cells, which nextpnr cannot place without their pads.

The receive checks and payload bytes are registered and acted on two rx
cycles later, FIFO free space is a register, the packet FIFO has an output
register that loads only when empty, and each transmit source holds a word
that shifts out a byte per cycle, so no RAM clock-to-out or decoder reaches
the MAC's CRC. Requests are decoded into a holding register. LUT positions
went from 5,538 to 5,756 and flops from 4,435 to 4,880.

| Clock | Target (a third above) | Before | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rgmii_rxc | 166 | 118.1 | 200.8 | 199.6 | 197.0 | 182.2 |
| clk_tx | 166 | 82.0 | 190.0 | 190.0 | 180.5 | 186.6 |
| clk_reg | 66.7 | 52.6 | 91.6 | 90.5 | 90.7 | 92.4 |
| clk_evt (sender) | 120 | 79.9 | 135.3 | 138.3 | 146.8 | 136.1 |

The worst paths left are the packet FIFO EBR into its output register on tx
(5.26 ns), the reply buffer EBR through its decoder into the register bus on
reg (11.3 ns), the parsed header bytes into the stream-control flag on rx and
`candidate_ready` in the sender on evt (7.1 ns). Hold and the DDR cells were
not checked, and the chip was not placed again with these changes.
