# Twelfth full-size place and route: link-write confirmation

The four seeds ran on the netlist of 4a130e7, which is 81,308 logic cells
(97.2% of the device), 53,334 flops and 97 EBR, 246 cells more than
ce8f526. Its RTL adds the effect and answered flags and the BUSY flag to
the triplicated wait of the link writes (26 to 29 bits a copy), the idle
output of the configuration crossings and the BUSY read of a request
taken during a frame.

nextpnr ran with `--placer static`, seeds 1 to 4 side by side from 19:17
UTC, with `make release RELEASE_TIMEOUT=225m` in place of the committed
three hours, because the eleventh run had needed 10,666 s on seed 2. The
machine was shared with the fault campaign, the line-coverage run, the
top-level cases, a fresh-clone CI and the runs below.
`runs/twelfth_pnr_32.png` is the placement of seed 1.

| Seed | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_pulser (125) | clk_reg (50) |
|---|---|---|---|---|---|---|
| 1 | 126.25 | 78.44 | 118.05 | 105.47 | 133.62 | 65.99 |
| 2 | stopped at the limit, 72,610 overused wires | | | | | |
| 3 | stopped at the limit, 39,086 overused wires | | | | | |
| 4 | stopped at the limit, 85,362 overused wires | | | | | |

Overused wires of router1, about every half hour of routing:

| Routing time | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| 1,800 s | 83,596 | 127,992 | 86,493 | 120,252 |
| 3,600 s | 63,971 | 100,518 | 75,851 | 106,394 |
| 5,400 s | 60,005 | 90,081 | 66,842 | 101,546 |
| 7,300 s | 49,958 | 80,933 | 59,403 | 91,832 |
| 9,200 s | 39,094 | 79,167 | 53,528 | 89,831 |
| 10,900 s | 20,218 | 75,420 | 50,993 | 88,110 |

Seed 1 had 5,894 overused wires at 12,394 s of routing and was still
converging, so its `timeout` was stopped by hand at 22:51 (pnr.rc 137) and
nextpnr went on. It stalled at 5,755 for two iterations and then finished
(router1 time 13,508 s). Seeds 2, 3 and 4 were stopped by the limit (pnr.rc
124). Seed 2, the committed seed until now, never came below 70,000, so
`flow/seed` is now 1, and `RELEASE_TIMEOUT` is now 4 h, which covers the
placement and the 13,508 s of routing of seed 1.

Two trials of router2 (`--router router2 --threads 4`) on seeds 2 and 3,
with the same placement, came down to 18,069 and 15,439 overused wires
within about ten minutes of routing and then rose again every iteration
(31,828 and 26,327 at iteration 21), so they were stopped. Its congestion
map (`--router2-heatmap`, iteration 5 of seed 2) puts most of the overuse
around tiles X48 to X79 and Y48 to Y79 (the CSV's rows taken as X),
where 32% of it lies in 8% of the area.

`scripts/release_report.py build/flow/release 1 2 3 4`:

    clk_evt     78.44 MHz, 12.75 ns engines.state -> backend.g_channel[2].backend.channel_matcher.calibration_word (1.26 ns logic, 11.09 ns routing)
    clk_tx     118.05 MHz, 8.47 ns registers.tx_config.holding_copies -> decision_copies
    rgmii_rxc  105.47 MHz, 9.48 ns registers.rx_config.holding_copies -> decision_copies
    release_report: committed seed 1 not met, 0 of 3 other seeds met

Hold is met on every clock. clk_tdc, clk_reg and the pulser clock are met.
clk_evt, clk_tx and rgmii_rxc are missed, by paths of the kinds seen in
the eleventh run: a path of the evt domain that is almost all routing
(two nets of 4.3 and 3.9 ns from the engines to a matcher), and the
compares of the tx and rx configuration crossings. No path through the
new confirmation logic is among the worst.

Checks on seed 1:
- `ecppack` packed a bitstream (exit 0).
- `check_crossings.py bound` passes: all 25,457 crossing paths are within
  their bounds, and 22 clock pairs agree with nextpnr.
- The placed protection check (copies at least 2 tiles apart) fails with
  46 triplicated registers whose copies share a tile or sit next to each
  other, `registers.confirm_copies` among them (bit 0, all in X52/Y3).
- On the same netlist `make -C tb/top gate-smoke` passed (302 transcript
  lines identical), and `check_protection.py netlist` passes with
  `registers.confirm_copies` as 29 bits in 87 flops.
