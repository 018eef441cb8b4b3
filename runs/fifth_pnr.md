# Fifth full-size place and route: the reworked channel logic

`make release` on a clean export of 1fe2c33 (synthesis, then nextpnr
`--placer static` on seeds 1 to 4 side by side), 34 min 30 s in all.
`scripts/release_report.py` gives the figures below. Every seed placed and
routed, which 215adaa managed only at lower density. No seed meets every
clock. `runs/fifth_pnr_32.png` is the placement of seed 3.

| Seed | Logic cells | Flops | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_reg (50) |
|---|---|---|---|---|---|---|---|
| 1 | 75,646 (90.4%) | 53,444 (63.9%) | 109.87 | 82.95 | met | met | met |
| 2 | same | same | 114.67 | 74.11 | met | 118.98 | met |
| 3 | same | same | 112.22 | 86.65 | 150.29 | 129.53 | 81.59 |
| 4 | same | same | 112.89 | 80.17 | 165.78 | 135.46 | 82.79 |

Against 215adaa (clk_tdc 107.1 to 110.1, clk_evt 68.6 to 81.3) both clocks
gained, and clk_tx is met on every seed. Worst paths from the report:

    seed 1 clk_evt 12.06 ns evt_unit_rst_n -> backend.g_group[6].lookup.window_span
    seed 3 clk_evt 11.54 ns backend.g_settings[0].settings_copies -> g_channel[2] matcher entry_word
    seed 1 clk_tdc  9.10 ns g_channel[1] buffer.write_binary -> g_channel[1].front.lost
    seed 2 clk_tdc  8.72 ns g_channel[5] buffer.ram.write_enable -> g_channel[5].front.lost

The clk_evt misses come from the evt unit reset, which now also drives the
lookup's per-window W through the enable of `window_span`, and from the
voted group settings into the matchers' entry words. The reset is to be
pipelined per group and the window compare registered. The clk_tdc misses
are new: the latency buffer's full flag and write-side reset now reach the
front end's bundle register and its lost count (DR47), a path that crosses
from the EBR column to the channel. Registering `raw_ready` and the buffer
reset in the channel, with one word of slack in the buffer, would cut it.

Not run: the crossing bounds on these routes (`make crossings`) and the
hold figures per clock, which `release_report.py` does not print; nextpnr
reported no hold violation in any of the four logs' error lines.
