# Seventh full-size place and route: engines connected, reader and link crossings registered

The four seeds ran on a netlist of the working tree of this landing before
its last changes: e868414 with the registered output-reader requests and
reset copies, the link fed from the triplicated tx and rx working copies
with a registered load decision, the pulser and the four engines connected,
and the new top-level reset cases. The clock-loss settlement
(`trigger_settle.sv`), the back-end trimming, the triplicated SDRAM refresh
timer, the quiet-time drop count and PULSER_INTERVAL came later and are not
in this netlist. nextpnr ran with `--placer static`, the delay lines bound
by `constraints/lines_place.py`, seeds 1 to 4 side by side on a shared
machine, from 00:48 to between 02:16 and 02:32 (routing alone took 58
minutes on seed 1). Every seed placed and routed, and nextpnr
stopped each on its timing errors, so no bitstream was packed.
`runs/seventh_pnr_32.png` is the placement of seed 1.

| Seed | Logic cells | Flops | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_pulser (125) | clk_reg (50) |
|---|---|---|---|---|---|---|---|---|
| 1 | 80,235 (95.9%) | 52,709 (63.0%) | 130.79 | 67.44 | 130.29 | 110.98 | 83.81 | 76.22 |
| 2 | same | same | 124.52 | 68.28 | 137.49 | 116.47 | 83.95 | 76.70 |
| 3 | same | same | 131.11 | 69.43 | 140.43 | 110.25 | 78.33 | 78.85 |
| 4 | same | same | 123.38 | 69.97 | 132.64 | 110.86 | 80.80 | 75.39 |

Before (sixth release, f77e21d, 88.6% of the logic cells): clk_tdc 122.4 to
129.4, clk_evt 70.4 to 73.3, clk_tx 104.9 to 122.1, rgmii_rxc 102.6 to
115.5 MHz. Hold is met on every clock of every seed.

clk_tx is met on every seed for the first time: the registered load decision
of the configuration crossings took the 82-bit agreement off the working
copies' enables, and the tx path left is that comparison itself (7.1 to 7.7
ns). clk_tdc stays met at 95.9% fill. The reset copies and the registered
read request removed the reader's paths into the output-buffer EBRs, but
clk_evt did not gain, because the worst path is now inside the builder:

    seed 1 clk_evt   14.83 ns builder.buffer_used -> builder.stage_data
    seed 2 clk_evt   14.65 ns builder.buffer_used -> builder.buffer_used
    seed 1 clk_pulser 5.97 ns pulser.gate_crossing...rst_dst_n -> g_channel[13].front.line.pulse (LUT)
    seed 1 rgmii_rxc  9.01 ns network.receiver.framing.byte_data -> network.checks.arp_fault
    seed 4 rgmii_rxc  9.02 ns network.checks.in_frame -> network.checks.sender_mac

The builder's count of buffer words in use feeds its room decision and the
staging of the next word in one cycle. It needs the count's compare
registered, as the buffers' room already is. The pulser clock, new in this
netlist, misses because the reset of the gate crossing reaches the pulse
gate of every line across the chip within half a pulser period (the pulse
is cut by a falling-edge flop). The gate should be registered next to each
line. The receive checks still compare received bytes with the addresses in
the byte's own cycle.

Not run: the crossing bounds on these routes (`make crossings`), the placed
protection check (see `runs/copies_apart.md`) and a bitstream. The final
tree of the landing was not placed and routed in this session.
