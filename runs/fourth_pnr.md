# First place and route of the 32-channel design

The full design, 32 channels on the LFE5U-85F-8BG554, now places and routes
with the static placer on three seeds out of three. Two changes got it there:
a carry-chain mapping that stops nextpnr from adding cells around every chain,
and an encoder without its rank of mark flops. Timing is not met on any clock
but clk_reg; the limits are listed below.

## Logic cells around carry chains

nextpnr 0.11 adds a feed-in CCU2C ahead of every chain whose CIN is tied
(even to a constant) and a feed-out CCU2C after every chain whose COUT is
connected, whether or not anything reads it. In the a24e760 netlist that was
1,389 extra CCU2C, 2,778 logic cells: 632 dangling carry-outs and 645 tied
carry-ins, the rest used carry-outs.

`flow/carry_map.v` now maps `$alu` cells wider than four bits in place of the
default mapping. Its first half has no propagate and generates CI, so the
chain's own CIN is left open, and when the chain ends on a free half that half
passes the top carry out as its sum. `scripts/open_carry_ends.py` then opens
every COUT that drives nothing and every tied CIN that the first half cannot
propagate. `make carry-check` proves both against the RTL on adders,
subtractors and compares of widths 3 to 20 (SAT miter, open carry-ins as free
inputs), and `scripts/selftest.py` shows the proof failing on a planted wrong
map. The lines lose their feed-out cell too, so a line now takes 192 slices.

| Netlist (same RTL, a24e760) | Logic cells after packing |
|---|---|
| default map | 74,690 (89.3%) |
| default map, carry-outs opened | 73,426 (87.8%) |
| `-cmp2softlogic`, carry-outs opened | 72,994 (87.3%) |
| carry map, `-cmp2softlogic`, both ends opened (57e207f) | 72,459 (86.6%) |

## The legaliser and the flops

At 72,459 logic cells (57e207f) the static placer still did not leave its
strict legaliser on seeds 1, 2 and 3 (22, 10 and 10 minutes there, then
stopped), with 60,944 flops (72.9%). The legaliser places the largest clusters first and single cells
last, and a flop needs a tile whose one clock and one LSR net are free or
already its own. With nearly three in four flop sites in use it found no
legal tile for the last cells within the time. 30 channels had placed with
about 57,000 flops.

09f6e6c removes the encoder's register of 191 transition marks a channel.
Each mark stays a kept LUT4 of four taps and feeds the group OR trees
directly, so the encoder latency goes from four to three tdc cycles and
nothing else changes (tb/front, tb/top and the top bench pass). The design
drops to 54,759 flops (65.5%), and the control sets need 7,008 tiles instead
of 7,780.

## Runs

The runs use the nextpnr command of `make pnr` (nextpnr-ecp5 0.11, static
placer, `constraints/lines_place.py` binding the lines) with the seed changed. The 32-channel netlist of the three routed runs is 014f9a3 with the
encoder change of 09f6e6c, before the network and dispatch changes of 00b8baa
and 2e9a7c7.

| Netlist | Logic cells | Flops | Seeds | Result |
|---|---|---|---|---|
| 57e207f | 72,459 (86.6%) | 60,944 (72.9%) | 1, 2, 3 | global placement 8 min, strict legaliser not finished after 22 min (seed 1) and 10 min (2, 3), stopped |
| 57e207f | 72,459 | 60,944 | heap, seed 1, no attempt limit | still in the analytical placer after 21 min, stopped |
| 014f9a3 + 09f6e6c encoder | 72,612 (86.8%) | 54,759 (65.5%) | 1, 2, 3 | placed and routed on all three, 41 to 49 min each |

```
Info: 	          TRELLIS_FF:   54759/  83640    65%
Info: 	        TRELLIS_COMB:   72612/  83640    86%
Info: Strict legalising 72438 cells...
Info: HPWL after legalise: 586085.000000 (delta: 199745.250000)
Info: Router1 time 1560.95s
```

The design uses 74 of 208 EBR and 24 of 156 multipliers. `ecppack` packs the
seed 1 result into a bitstream.

## Timing

From `scripts/check_timing.py` on each run's report. No run reports a hold
violation.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| clk_tdc | 120 | 95.75 | 90.18 | 103.15 |
| clk_evt | 90 | 68.79 | 66.25 | 69.97 |
| clk_reg | 50 | 51.48 | 51.26 | 51.73 |
| clk_tx | 125 | 84.39 | 72.60 | 76.55 |
| rgmii_rxc | 125 | 101.09 | 96.35 | 96.05 |

The worst paths of seed 1:

- clk_tdc: the trigger FIFO's write side, from the synchronized read pointer
  through its Gray decode and full test to the trigger sampler's enable
  (10.4 ns). 2e9a7c7 compares against a registered read pointer instead.
- clk_evt: the packet FIFO's free space, from the synchronized read pointer
  through the sender's room test into the write pointer (14.5 ns). 00b8baa
  makes free space a register. The dispatch path of `runs/third_pnr.md` is
  cut by 2e9a7c7.
- clk_tx and rgmii_rxc: the reply and receive paths of `runs/third_pnr.md`,
  registered by 00b8baa (out of context 181 to 201 MHz, `runs/net_ooc.md`).

## After the network and dispatch registers (2e9a7c7)

The netlist of 2e9a7c7 (the network paths of 00b8baa and the dispatch of
2e9a7c7 registered) has 73,253 logic cells (87.6%) and 55,422 flops (66.3%).
Seeds 1 and 2 placed and routed, in 48 min and 1 h 17 min.

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_tdc | 120 | 106.10 | 105.00 |
| clk_evt | 90 | 83.56 | 71.38 |
| clk_reg | 50 | 79.72 | 78.16 |
| clk_tx | 125 | 106.28 | 114.52 |
| rgmii_rxc | 125 | 131.61 | 94.39 |

rgmii_rxc is met on seed 1, and clk_reg has 7 ns of slack. The worst paths:

- clk_tdc (seed 1): the encoder's search for the first and last marked
  group, nine LUT levels from the group flops to `rise_lowest` (9.4 ns).
- clk_evt (both seeds): the matcher's combinational ready flag, through
  the AND of all 32 channels into the dispatch release and the clock enable
  of the released trigger (12.0 and 14.0 ns). 895419b makes the ready flag a
  flop.
- clk_tx (seed 1): the reply source's damage flag, whose set condition
  synthesis had made its own LSR net, so the flop sat 3.7 ns from its logic.
  6a0cc67 writes it as gates.
- rgmii_rxc (seed 2): the receive checks' frame flag through the frame end
  into the ARP address enable, 7.7 ns of it routing.

6a0cc67 also split the encoder's group search into two registered halves
(37 flops a channel). With it the design had 56,583 flops (67.6%), and the
static legaliser did not finish on any of seeds 1 to 4 (stopped after 7 to
20 minutes); the heap placer was stopped in its analytical phase. The flops
of the split sit in the front ends between the delay lines, the densest part
of the device, so the encoder went back to one search stage (19ce75b).

The matcher's registered word verdicts of 895419b cost 28 flops and 29 LUT
positions a channel. With them and the one-stage encoder the design had
57,070 flops and 74,734 logic cells (89.4%), and the legaliser did not finish
on seeds 1 to 3 either. Without them (56,174 flops, 73,564 cells, 88.0%) it
placed on seeds 1 and 2; seed 1 routed in 50 min:

| Clock | Target MHz | 56,174 flops, seed 1 |
|---|---|---|
| clk_tdc | 120 | 105.09 |
| clk_evt | 90 | 72.80 |
| clk_reg | 50 | 79.87 |
| clk_tx | 125 | 122.41 |
| rgmii_rxc | 125 | 123.24 |

Its clk_evt limit was again the matchers' combinational ready flag into the
dispatch release (13.7 ns), so 19ce75b keeps only that part of the matcher
change: the ready flag is a flop, the rest is the matcher of 2e9a7c7.

## 215adaa

The netlist of 215adaa (one-stage encoder, the matcher of 2e9a7c7 with its
ready flag as a flop, the split decoders and the one-hot lookup grant) has
73,568 logic cells (88.0%) and 56,302 flops (67.3%). All four seeds placed
and routed, in 1 h 11 min to 1 h 15 min each with four runs side by side.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_tdc | 120 | 109.93 | 108.23 | 110.07 | 107.08 |
| clk_evt | 90 | 74.23 | 70.83 | 81.28 | 68.55 |
| clk_reg | 50 | 81.55 | 81.73 | 87.45 | 83.34 |
| clk_tx | 125 | 119.89 | 119.33 | 128.52 | 106.76 |
| rgmii_rxc | 125 | 123.66 | 136.91 | 116.63 | 115.65 |

clk_reg is met on every seed, clk_tx on seed 3 and rgmii_rxc on seed 2; no
hold violation is reported. No seed meets every clock. The worst paths:

- clk_tdc: the encoder's group search into `fall_lowest` (9.1 ns, seed 3).
- clk_evt: the evt unit reset into the builder's buffer flag (12.3 ns,
  seed 3), on seeds 1 and 4 a matcher's window compare into the clock
  enable and LSR of its entry register (13.5 and 14.6 ns, 3.1 and 3.5 ns of
  it single nets), and on seed 2 the sender's replay flag into its own LSR
  (14.1 ns). The registered verdicts of 895419b cut the matcher path, but
  did not place.
- clk_tx (seed 4): the readout source's damage flag driving the LSR of its
  shifting word (4.1 ns on that net), the pattern that 6a0cc67 removed from
  the flag itself.
- rgmii_rxc: the receive checks' frame flag into the ARP address enable.

## Clock crossings

`check_crossings.py bound` on the routed seed 1 finds all 13,207 crossing
paths within their bounds and agrees with nextpnr on 18 clock pairs. In the
routed netlist the receive clock pin reaches the receive I/O registers, so
`rgmii_rxc` is now declared as an input of its own domain in the Makefile's
crossing inputs. That changes nothing in the list of the synthesized netlist.

![Placement of the 32-channel design, seed 1](fourth_pnr_32.png)

`fourth_pnr_32.png` is drawn by `scripts/placement_picture.py`: red rows are
the delay lines, orange the front ends, blue the back ends and lookups, green
the event builder and SDRAM, violet the network, cyan the registers and grey
the I/O.

## Not run

The line sampling-clock spread was not measured, because nextpnr 0.11 gives
the global clock network no delay (`scripts/line_clock_spread.py` refuses
such a result). `make release` and its side-by-side report were not run; the
four seeds of 215adaa were run by hand with the same nextpnr command. The
crossing bounds were checked on the f9d2336 run only.
