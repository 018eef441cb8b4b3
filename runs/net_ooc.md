# Network block, out-of-context timing and size

Timing comes from `make -f ooc.mk` in `tb/net` and size from
`make -f ooc.mk area` in the same folder, with Yosys (read_slang) and
nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8 --out-of-context
--placer static`, default seed). Products are in `build/net/ooc` and
`build/net/area`. The MAC run covers `mac_rx`, `net_receive`, `net_transmit`
and `mac_tx` through `tb/net/ooc_mac_top.sv`, without the DDR cells, because
nextpnr cannot place an IDDRX1F or ODDRX1F without its pad out of context.
The sender run covers `readout_sender` with its table, rate limiter and
pointers. Each unit is timed against a clock a third above its own.

## Timing

| Unit | Clock | Target | Fmax before | Fmax now | Result |
|---|---|---|---|---|---|
| Readout sender | evt 90 MHz | 120 MHz | 71.1 MHz | 145.7 MHz | met |
| MAC, rx side | rx 125 MHz | 166 MHz | 169.9 MHz | 183.9 MHz | met |
| MAC, tx side | tx 125 MHz | 166 MHz | 145.1 MHz | 183.7 MHz | met |

The sender failed on the replayed-packet path: the registered `replaying`
flag, the asynchronous read of the packet table, its SECDED decoder and the
FIFO-space compare, into the enables of the header registers. We now read the
table through two registers (before and after the decoder) and register every
check that uses the entry. The next path was the candidate for a new packet,
three 32-bit differences, their clamps and the first-header compare in one
cycle, so the decisions are now registered in three stages. A new packet is
taken from the last stage only, where length, first-header offset, room and
readiness come from the same candidate. The first try took the length from
the second stage and the first-header offset from the third, and the link
case `replay_keeps_boundaries` caught it as a wrong first-header offset when
W moved between the two.

IDLE acts on these registers only after three settle cycles that follow every
command to the offsets. That is a multicycle assumption inside one clock, so
`readout_sender` carries assertions (Verilator only) that compare every
decision with its value from the current offsets and table whenever IDLE may
act. They hold in `tb_net_top` and `tb_link_cases`, and the planted fault
`settle` in `make -C tb/net fault` (one settle cycle) trips them.

The tx side missed its aim on the checksum, three chained adders from the
partial sums into the header load. The sums and folds are now one register
each, and the 42 header bytes are taken from four-byte groups fetched a byte
ahead.

```
Info: Max frequency for clock 'clk': 145.73 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'rx_clk': 183.89 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'tx_clk': 183.69 MHz (PASS at 166.00 MHz)
```

The rx side was the weak one during this work, between 153 and 177 MHz as
the placement moved, on two paths: the header checks into the verdict flags
and the position decode into the wide enables of the address fields. The
checks are now taken in one cycle and applied in the next, the byte position
is a one-hot copy of the index that shifts with each byte, the address
fields are loaded from a byte window with one enable each, and the UDP
length limit is computed ahead.

The critical paths now are the new-packet readiness in the sender (6.86 ns,
4.04 ns of it routing), the UDP length check into `ip_fault` in
`net_receive` (5.44 ns) and the group multiplexer in `net_transmit`
(5.44 ns, 4.14 ns routing). The sender places as 1932 COMB, 921 FF and
24 RAMW (3019, 1162 and 42 before), the MAC wrapper as 1882 COMB and 1064 FF
(1866 and 1132 before).

Both wrappers were also placed with seeds 2, 3 and 4 (same JSON, same
options plus `--seed`, logs in `build/net/seeds`). Every clock met its
target on every seed, tx with the least margin.

| Seed | Sender | MAC rx | MAC tx |
|---|---|---|---|
| default | 145.7 MHz | 183.9 MHz | 183.7 MHz |
| 2 | 148.7 MHz | 196.2 MHz | 166.4 MHz |
| 3 | 143.3 MHz | 191.0 MHz | 181.0 MHz |
| 4 | 147.4 MHz | 201.1 MHz | 179.8 MHz |

## Size

The whole `net_top`, synthesized flat as it is built into the design:

| | LUT4 | CCU2C | DPR16X4 | LUT positions | FF | DP16KD |
|---|---|---|---|---|---|---|
| Before | 5903 | 813 | 132 | 8321 | 5671 | 1 |
| Now | 4971 | 610 | 78 | 6659 | 4609 | 4 |

LUT positions count a LUT4 as one, a CCU2C as two and a DPR16X4 as six. The
per-instance figures below are from the run with the hierarchy kept, which
stops optimization across module boundaries, so they add up to more than the
flat total (9203 before, 6707 now). The flat figure moves by about 150
between runs of nearly the same RTL, as ABC maps it differently.

| Instance | Before | Now | Change |
|---|---|---|---|
| readout sender, table, rate limiter, pointers | 2921 | 1833 | skid buffer removed, 72-bit packet FIFO written straight from the ring, header entries built from state, offsets written by command, narrower compares |
| register engine | 1223 | 1289 | one SECDED decoder for the request FIFO and the reply buffer, one encoder for the buffer and the reply words |
| request FIFO and its coders | 704 | 164 | two EBR, decoding left to the engine |
| reply FIFO and its coders | 704 | 617 | carries the buffer's code words, no encoder of its own |
| frame builder | 826 | 1065 | checksum pipelined, header in four-byte groups for timing |
| control crossing | 571 | 11 | one slot with toggles, fields packed without a multiplexer |
| ARP crossing | 375 | 11 | one slot with toggles |
| receive checks | 494 | 370 | header ranges as constant masks, checks applied a cycle later, fields from a byte window, payload counted down |
| link receive | 425 | 351 | |
| MAC tx and rx framing | 429 | 436 | verdict counted a cycle later |
| readout and register transmit | 251 | 285 | 64-bit packet entries |
| packet FIFO | 134 | 134 | two EBR instead of one |
| MDIO master | 94 | 90 | preamble counted |
| configuration and status crossings, rest | 52 | 51 | |

The block now uses four DP16KD, the architecture's four for the MAC, UDP and
registers: the packet FIFO (512 x 72) and the request FIFO.

## Not met, not checked

The size target of about 5,000 LUT positions is not met. The block is at
6,659, and a state of this work before the last MAC timing fixes reached
6,504. The largest items left are the sender (about 1,800), the four 64-bit
SECDED coders of the register path (about 660) and the frame builder (about
1,050 with the hierarchy kept). Getting below 5,000 needs a change of
structure, for example sending register replies from the engine's buffer
through a handshake instead of the reply FIFO (about 350), which changes a
crossing of the specification.

The readout offsets, epoch and destination are not triplicated, although the
protocol document says they are. Voting them will add to the sender.

Not checked in these runs: hold, the DDR cells, the dual-clock FIFOs, the
register engine and the MDIO master (none of them is in either wrapper), and
timing of the flat `net_top` in context.
