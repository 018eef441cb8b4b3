# Sixth full-size place and route: queue, tags, shorter front end, triplicated crossings

`make release` on a clean export whose RTL, constraints and flow equal
f77e21d (synthesis, then nextpnr `--placer static` on seeds 1 to 4 side by
side), started 20:13 and finished at 21:35 with the machine shared with
simulations. Every seed placed and routed. nextpnr stopped each seed on
its timing errors, so no bitstream was packed (the recipe runs `ecppack`
only after a passing nextpnr), and `release_report.py` was run by hand on
the four reports. `runs/sixth_pnr_32.png` is the placement of seed 1.

| Seed | Logic cells | Flops | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_reg (50) |
|---|---|---|---|---|---|---|---|
| 1 | 74,065 (88.6%) | 48,323 (57.8%) | 125.09 | 73.29 | 106.84 | 115.51 | 79.66 |
| 2 | same | same | 129.40 | 71.72 | 111.12 | 113.71 | 77.35 |
| 3 | same | same | 122.40 | 70.35 | 122.10 | 102.60 | 78.72 |
| 4 | same | same | 125.11 | 71.29 | 104.85 | 112.03 | 80.42 |

clk_tdc is met on every seed for the first time (it was 109.9 to 114.7 at
1fe2c33): the registered ready of DR60 removed the path from the EBR
column into the front end, and the worst paths now stay inside a channel.
No hold violation was reported on any seed (nextpnr 0.11 prints hold
results only for a violation, and the report counts those lines per clock).

    seed 1 clk_tdc  7.99 ns g_channel[3].front.pairing.age -> g_channel[3].front.head_left
    seed 1 clk_evt 13.65 ns evt_unit_rst_n -> backend.g_group[2].buffer.ram.g_block[1].ram
    seed 2 clk_evt 13.94 ns builder.local_rst_n -> backend.g_group[2].buffer.ram.g_block[1].ram
    seed 4 clk_evt 14.03 ns builder.local_rst_n -> backend.error_sum
    seed 1 clk_tx   9.36 ns registers.tx_config.holding_copies -> registers.tx_config.working_copies
    seed 2 rgmii_rxc 8.79 ns registers.rx_config.holding_copies -> registers.rx_config.working_copies
    seed 3 rgmii_rxc 9.75 ns network.checks.ethertype -> network.checks.payload_left

clk_evt lost ground (82.9 to 86.7 at 1fe2c33 on three seeds). Its worst
paths now come from the registered unit resets of the reader and builder,
which reach the output buffers' EBR enables in all eight groups and the
shared error counters across the chip. Each group's buffer needs a reset
copy of its own, registered next to its EBR, and the reset should leave
the RAM enables. clk_tx and rgmii_rxc are limited by the new triplicated
configuration crossings: the agreement of the three 82-bit holding words
that loads the tx and rx working copies takes one cycle. Those working
copies have no reader (the link keeps its own single-copy crossings), so
they should either feed the link, in place of its own crossings, with the
agreement registered, or go. The receive header check (`network.checks`)
is the other rgmii_rxc path, as before.

Not run: the crossing bounds on these routes (`make crossings`), the
placed protection check (`make protection-placed`) and a bitstream. The
table scrubber of 36b2437 was not in this netlist.
