# Ninth full-size place and route: pulser, rx crossing and rx reset fixes

The four seeds ran on the netlist of cc2c3b2 (80,211 logic cells, 95.9% of
the device): the tree of the eighth run with the engines' shared RAM, the
network in block RAM, the clock-loss settlement, the rate changes, the
builder trim, the pulser's registered toggle and fire, the kept compares of
the configuration crossings and the rx link reset copies. The lookup's
round-robin compares in this netlist still have the Yosys mapping error
that 2655f91 removed, which changes the order of entries and not the
structure of the paths. nextpnr ran with `--placer static`, seeds 1 to 4
side by side on a shared machine from 08:55. Seeds 2 to 4 routed, and
nextpnr stopped each on its timing errors, so no bitstream was packed.
Seed 1 was stopped after about 170 minutes with 91,231 overused wires.
`runs/ninth_pnr_32.png` is the placement of seed 2.

| Seed | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_pulser (125) | clk_reg (50) |
|---|---|---|---|---|---|---|
| 1 | not routed | | | | | |
| 2 | 124.53 | 76.84 | 141.44 | 118.19 | 137.57 | 73.57 |
| 3 | 125.31 | 73.61 | 113.05 | 114.63 | 134.03 | 70.70 |
| 4 | 128.83 | 69.52 | 135.85 | 113.39 | 136.22 | 68.81 |

Hold is met on every clock of every routed seed. The pulser clock is met on
every routed seed for the first time (101.9 to 107.6 MHz in the eighth
run). clk_tdc and clk_reg stay met, clk_tx misses on seed 3, and clk_evt
and rgmii_rxc still miss:

    seed 2 clk_evt    13.01 ns builder.buffer_room -> builder.buffer_used
    seed 3 clk_evt    13.59 ns builder.buffer_room -> backend.reader.issue_channel
    seed 4 clk_evt    14.39 ns engines.table_request -> lookup.window_channel (the path of DR102)
    seed 2 rgmii_rxc   8.46 ns registers.rx_config.holding_copies -> rx_config.decision_copies
    seed 3 rgmii_rxc   8.72 ns network.link_rst_n -> network.link.head
    seed 4 rgmii_rxc   8.82 ns network.checks.ip_ok -> network.checks.payload_left

The kept compares shortened the rx crossing path from 9.20 to 8.46 ns on
seed 2, and the reset copies moved the reset path into the link itself.
The evt paths are spread over the builder, the reader and the lookup, each
mostly routing, so clk_evt needs the room in the device that the channel
rework was meant to give.

Not run: the crossing bounds on these routes (`make crossings`), the placed
protection check and a bitstream.
