# Eleventh full-size place and route: link writes

The four seeds ran on the netlist of ce8f526, which is 81,062 logic cells
(96.9% of the device), 53,325 flops and 97 EBR. Since 4457b10 its RTL has
added the wait for a confirming request after a link write (three voted
copies of 26 bits in `registers.sv`), the undo of the address masters,
PHY_CONTROL.UNDONE, the TX soft-reset pulse, and an MDIO master on the
power-up reset. The extra 510 cells are mostly the undo multiplexers on
the three copies of MAC and IP.

nextpnr ran with `--placer static`, seeds 1 to 4 side by side from 08:27
under the three-hour limit of `make release`. The machine was shared with
the fault campaign, the coverage run and the top-level cases. A run on
a722669, started at 07:44, was stopped during routing once the MDIO reset
change (DR119) was found. `runs/eleventh_pnr_32.png` is the placement of
seed 2.

| Seed | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_pulser (125) | clk_reg (50) |
|---|---|---|---|---|---|---|
| 2 (committed) | 124.70 | 79.64 | 118.02 | 110.45 | 146.39 | 68.74 |
| 1 | stopped at 3 h, 52,959 overused wires | | | | | |
| 3 | stopped at 3 h, 39,191 overused wires | | | | | |
| 4 | stopped at 3 h, 100,613 overused wires | | | | | |

Routing converged more slowly than in the tenth run. Seed 2 had 18,458
overused wires at 9,682 s, close to its limit, and was still converging.
So its `timeout` was stopped by hand (pnr.rc 137), and nextpnr finished
routing at 10,666 s (placement 419 s of simulated annealing). The other
three seeds were stopped by the limit.

Hold is met on every clock of seed 2. clk_tdc, clk_reg and the pulser
clock are met, and clk_evt, clk_tx and rgmii_rxc are missed
(`scripts/release_report.py build/flow/release 2 1 3 4`):

    clk_evt    12.56 ns builder.buffer_room -> backend.reader.issue_channel (2.19 ns logic, 10.36 ns routing)
    clk_tx      8.47 ns registers.tx_config.holding_copies -> decision_copies
    rgmii_rxc   9.05 ns registers.rx_config.holding_copies -> decision_copies
    release_report: committed seed 2 not met, 0 of 3 other seeds met

All three misses are of the kinds seen in the tenth run. The clk_evt path
is mostly routing across a nearly full device (one net runs from row 64 to
row 35). The tx and rx misses are the compares of the configuration
crossings, whose holding and decision copies are placed far apart. The tx
figure improved from 106.5 to 118.0 MHz and rx from 108.5 to 110.5 MHz.
No path of the new link-write logic is among the worst.

Checks on seed 2:
- `ecppack`, run by hand because the stopped `timeout` ended the recipe,
  packed a bitstream (exit 0).
- `check_crossings.py bound` passes: all 25,447 crossing paths are within
  their bounds, and 22 clock pairs agree with nextpnr.
- The placed protection check (`check_protection.py placed`, copies at
  least 2 tiles apart) fails with 46 triplicated registers whose copies of
  a bit share a tile or sit next to each other.
  `registers.confirm_copies` is among them, with all three copies of
  several bits in the tile at X4/Y15.
- On the same netlist, `make -C tb/top gate-smoke` passed (302 transcript
  lines identical).
