# Eighth full-size place and route: registered builder flags, reader offers, triplicated masters

The four seeds ran on the netlist of dca1905 (81,397 logic cells, 53,335
flops after packing, 97.3% of the device): the builder's room and fill flags
registered, the output reader offering its words without waiting for
hit_ready, the pulser's falling-edge flop without its reset, the receive
address compares registered, and the configuration masters and the
builder's trigger number triplicated. An earlier start of the same run on
a0fc5ae was cut off by a machine stop while it routed and left nothing.
nextpnr ran with `--placer static` and the delay lines bound, seeds 1 to 4
side by side on a machine shared with other work, from 06:34. Seed 2
finished after 63 minutes, seed 3 after 87 and seed 1 after 95. nextpnr
stopped each on its timing errors, so no bitstream was packed. Seed 4 was
stopped after 116 minutes: its router had come down from 70,926 overused
wires at 1,976 s to 41,901 at 5,499 s and then stayed near 41,800, with
each thousand iterations taking over 100 s instead of 2 to 30.
`runs/eighth_pnr_32.png` is the placement of seed 1.

| Seed | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_pulser (125) | clk_reg (50) |
|---|---|---|---|---|---|---|
| 1 | 123.84 | 74.76 | 126.71 | 112.12 | 101.91 | 80.03 |
| 2 | 124.92 | 76.72 | 126.37 | 108.70 | 107.55 | 79.86 |
| 3 | 125.22 | 75.83 | 129.05 | 124.67 | 102.07 | 79.42 |
| 4 | not routed | | | | | |

Hold is met on every clock of every routed seed. Against the seventh run
(`runs/seventh_pnr.md`) clk_evt gained 7 MHz and the pulser clock 20 to 24
MHz, and clk_tdc, clk_tx and clk_reg stay met at a fuller device. rgmii_rxc
misses on every seed, by 0.02 ns on seed 3.

The builder path of the seventh run is gone. Three paths are left, the same
on every seed:

    seed 2 clk_evt     13.03 ns engines.table_request -> lookup table_waiting, grant -> matcher entry_next -> lookup.entry_taken -> window_span WE -> window_channel CE
    seed 3 clk_pulser   9.80 ns pulser.lead decode -> g_channel[14].front.inject_sampler.d (toggle)
    seed 2 clk_pulser   9.30 ns pulser.lead decode -> expire -> fire_any -> rise_flop (4.90 ns of route across the chip)
    seed 2 rgmii_rxc    9.20 ns rx_config.holding_copies -> ten LUTs -> rx_config.decision_copies

The evt path runs from the engines' table request through the lookup's
test for a waiting access into the entry grant, through a matcher's entry
logic and back into the lookup's entry enables, 11 ns of it routing. The
lookup should register the requests on the way in. We tried that, and
also letting an entry go ahead of an access in the cycle of its request.
Both make table accesses one cycle longer, and both fail
system_first_access_tdc: its bench loads 25,008 table words through the
ports of all 32 channels while the first triggers arrive, no entry is
taken while an access waits, and the matchers of the first two triggers
started 655 and 1,154 cycles after their stamps, where the model retires
them. Neither change is in, and the evt path stays open. The pulser's lead and
expiry decodes of the shared schedule reach the toggle and pulse flops of
lines across the chip in one cycle, so each engine should register its
toggle and fire and decode only the line next to it. The rx configuration
crossing folds its three 81-bit holding compares and the tags into one
chain of ten LUTs, where the crossing synthesized alone maps to six levels
(199 MHz out of context), so the compares should be kept nets. The pulser
and rx fixes are in 71ddd24 and c2595d9 and have not been placed and
routed on the whole design.

Not run: the crossing bounds on these routes (`make crossings`), the placed
protection check and a bitstream.

## One seed with the fixes

Seed 2 was placed and routed again on a working tree of 6ca4359 with the
three fixes (the pulser's toggle and fire registered, the rx crossing's
compares kept, and the lookup change that lets an entry go ahead of an
access in the cycle of its request), 81,355 logic cells and 53,355 flops.
The pulser's toggle and fire and the crossing compare are the forms that
went into 71ddd24 and c2595d9; the lookup change was left out afterwards.

| Clock | dca1905, seed 2 | fixes, seed 2 |
|---|---|---|
| clk_tdc (120) | 124.92 | 127.50 |
| clk_evt (90) | 76.72 | 76.33 |
| clk_tx (125) | 126.37 | 134.19 |
| rgmii_rxc (125) | 108.70 | 113.25 |
| clk_pulser (125) | 107.55 | 106.92 |
| clk_reg (50) | 79.86 | 76.93 |

Hold is met on every clock. Each of the three paths is gone, and the next
one is about as long:

    clk_evt    13.10 ns output_buffer read_pointer -> room compare (carry chain) -> reader issue -> reader issue_channel CE, 10.3 ns of it routing
    clk_pulser  9.35 ns interval_crossing working copies -> vote -> reload sum and limit compare (carry chains) -> lead decode flop
    rgmii_rxc   8.83 ns network.rx_link_rst_n -> receive framing -> checks.sender_mac CE, 7.9 ns of it routing

clk_evt has several unrelated paths near 13 ns, all of them mostly routing
across a device that is 97% full, so removing one path at a time does not
close it. The pulser path is the schedule's own arithmetic, which the
shorter schedule of 4526081 changes, and the rx path is the link reset
used as a clock enable of the receive checks.
