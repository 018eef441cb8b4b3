# Network block, out-of-context timing

Both runs use nextpnr-ecp5 0.11 with `--85k --package CABGA554 --speed 8
--out-of-context --placer static` on the default seed, from
`make -f ooc.mk` in `tb/net` (products in `build/net/ooc`). The MAC run
covers `mac_rx`, `net_receive`, `net_transmit` and `mac_tx` through the
wrapper `tb/net/ooc_mac_top.sv`. The DDR cells are left out because
nextpnr cannot place an IDDRX1F or ODDRX1F without its pad out of context.
The sender run covers `readout_sender` with its table, skid buffer, rate
limiter and pointers.

| Unit | Clock | Target | Fmax | Result | LUT (COMB) | FF | LUTRAM (RAMW) | EBR |
|---|---|---|---|---|---|---|---|---|
| MAC, rx side | rx 125 MHz | 166 MHz | 169.9 MHz | met | 1866 for both sides | 1132 for both sides | 0 | 0 |
| MAC, tx side | tx 125 MHz | 166 MHz | 145.1 MHz | aim missed, 125 MHz met | | | | |
| Readout sender, first run | evt 90 MHz | 120 MHz | 63.4 MHz | failed | | | | |
| Readout sender, now | evt 90 MHz | 120 MHz | 71.1 MHz | failed, below 90 MHz | 3019 | 1162 | 42 | 0 |

The first sender run failed on one long path in the idle state. The new
packet length was formed from three 32-bit differences and clamps, then
compared with the FIFO space, and the result fanned out to every header
register. We registered the candidate length, the first-header offset and
every offset compare, and added two settle cycles after each state change so
that the idle state never acts on a decision taken from old offsets. That
moved the sender from 63.4 to 71.1 MHz.

```
Info: Max frequency for clock 'clk': 71.14 MHz (FAIL at 120.00 MHz)
Info: 3.82 ns logic, 10.24 ns routing
```

The remaining critical path starts at the registered `replaying` flag, goes
through the asynchronous read of the packet table, its SECDED decoder and the
FIFO-space compare for a replayed packet, and ends on the clock enable of the
header registers. Routing is 10.2 of the 14.1 ns. The planned fix is to read
the table entry at `send_index` one cycle ahead into a register and to
register the space check, as was done for new packets. This is not done, so
the sender does not yet close at 90 MHz.

The tx side of the MAC misses the 166 MHz aim on the path from the frame
builder's registered source port through the source-select multiplexers
into `peer_mac`. It meets the 125 MHz operating clock.

```
Info: Max frequency for clock 'rx_clk': 169.89 MHz (PASS at 166.00 MHz)
ERROR: Max frequency for clock 'tx_clk': 145.12 MHz (FAIL at 166.00 MHz)
```

Not checked in these runs: hold, the paths into and out of the DDR cells,
the dual-clock FIFOs and the register engine, which were not part of either
wrapper. The whole `net_top` synthesizes to 5903 LUT4, 813 CCU2C, 5671 FF,
132 DPR16X4 and one DP16KD. That is above the 4,500 LUTs that the
architecture allows for the MAC, UDP and registers.
