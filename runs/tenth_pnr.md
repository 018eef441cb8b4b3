# Tenth full-size place and route: the reset, trigger-accounting and power-up mends

The four seeds ran on the netlist of 4457b10 (80,552 logic cells, 96.3% of
the device, 53,228 flops, 97 EBR): the tree of the ninth run with the split
resets of the configuration crossings, the self-clearing rx and PHY reset
pulses, the lost-trigger count carried through the trigger FIFO, the
dispatch queue and the builder, the single-step issued count, the
registered TABLE_DATA rule, MDC divided by 22, the two receive counters and
the initial values of the sender's resync command and destination
(DR106 to DR115). nextpnr ran with `--placer static`, seeds 1 to 4 side by
side from 01:40 under a three-hour limit, on a machine shared with the
fault campaign and the CI run. The committed seed is now 2, because seed 1
did not finish routing in the eighth or the ninth run.
`runs/tenth_pnr_32.png` is the placement of seed 2.

| Seed | clk_tdc (120) | clk_evt (90) | clk_tx (125) | rgmii_rxc (125) | clk_pulser (125) | clk_reg (50) |
|---|---|---|---|---|---|---|
| 1 | 126.12 | 79.97 | 112.79 | 113.49 | 134.84 | 72.05 |
| 2 (committed) | 121.89 | 77.71 | 106.48 | 108.54 | 138.54 | 69.41 |
| 3 | stopped at 3 h, 31,844 overused wires | | | | | |
| 4 | stopped at 3 h, 57,351 overused wires | | | | | |

Seed 2 finished first. Seed 1 was still converging (17,378 overused wires)
when its three-hour limit came near, so its `timeout` was stopped and
nextpnr went on to finish at 3 h 6 min (Router1 time 10,079 s). Seeds 3 and
4 were stopped by the limit.

Seed 2 placed in about 13 minutes and routed in 104 minutes (Router1 time
6,242 s). Hold is met on every clock of both routed seeds. clk_tdc, clk_reg
and the pulser clock are met, and clk_evt, clk_tx and rgmii_rxc are missed
(`scripts/release_report.py build/flow/release 2 1 3 4`):

    seed 2 clk_evt    12.87 ns engines.state -> channel_matcher.calibration_word (1.65 ns logic, 11.21 ns routing)
    seed 1 clk_evt    12.50 ns registers.table_crossing.request_previous -> channel_matcher
    seed 2 clk_tx      9.39 ns registers.tx_config.holding_copies -> decision_copies (2.02 ns logic, 7.38 ns routing)
    seed 1 clk_tx      8.87 ns registers.tx_config.holding_copies -> decision_copies
    seed 2 rgmii_rxc   9.21 ns network.checks.in_frame -> network.checks.payload_data
    seed 1 rgmii_rxc   8.81 ns registers.rx_config.holding_copies -> decision_copies
    release_report: committed seed 2 not met, 0 of 3 other seeds met

The clk_evt path is new in first place but of the same kind as in the
ninth run: mostly routing across a device 96% full. The tx path is the
configuration crossing's compare, whose holding registers and decision
copies sit 50 rows apart (`request_hold[52]` routed from (10,55) to
(10,5)); it was met on seeds 2 and 4 of the ninth run.

Because the Makefile's shell stops a recipe on the first failing command,
no seed's exit status was recorded and ecppack did not run through make.
`ecppack` run by hand on the configurations of seeds 2 and 1 packed a
bitstream from each (exit 0).
The release recipe now records the status and packs whatever nextpnr wrote.

`check_crossings.py bound` on seed 2's routed netlist and SDF first failed
on the 64 paths from the pulser's flops into the delay lines, which it did
not recognise after packing, and then on nextpnr's pulser -> tdc path down
the carry chain (16.07 ns). With both fixed in the script, all 25,443
crossing paths are within their bounds and 22 clock pairs agree with
nextpnr, on seed 2 and on seed 1.

Also run on this netlist: `make -C tb/top gate-smoke` passed (302
transcript lines identical). The placed protection check
(`check_protection.py placed`, copies at least 2 tiles apart) fails on
seed 2 with 45 triplicated registers that have two copies of a bit in one
tile or next to it, as expected while no placement rule keeps them apart.
