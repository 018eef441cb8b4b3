# Flop control sets, the heap placer's limit, and where placement stops

The 32-channel design still does not place, but this round found two causes
that had been mixed up with plain utilisation, removed one of them, and
placed and routed the same RTL built with fewer channels. That gives the
first routed timing of the design and the fill at which nextpnr 0.11 stops
legalising.

## Flop control sets

All eight flops of an ECP5 logic tile share one clock net and one LSR net
(nextpnr's tile check), and the two flops of a slice share their clock
enable. A flop whose LSR net is its own therefore keeps the other seven flop
sites of its tile empty. `scripts/control_sets.py` groups the flops of a
netlist by clock and LSR and gives the tiles they need at the least.

| Netlist | Flops | Clock/LSR sets | Sets under 8 flops | Tiles needed |
|---|---|---|---|---|
| 3e2dd85 | 58,891 | 1,990 | 1,856 | 8,995 of 10,455 (86.0%) |
| 14032ae | 58,891 | 357 | 224 | 7,579 (72.5%) |

In 3e2dd85, 1,536 of the small sets were the encoder's group offsets (48
flops a channel): each offset bit was an `if` chain of ORs, and synthesis
made the first mark of the chain that flop's synchronous set. 14032ae writes
the offsets as ORs over constant masks, and the pairing age, `first_back`
and the second hit's ToT field as plain logic. The flops keep their count;
the LUT4 count rose by 721 (about 22 a channel), because the set input had
been doing one OR for free. The 224 small sets left are in the matchers and
the lookups. Turning every such set back into logic in the synthesis script
(`dffunmap -srst-only` on all synchronous resets but the domain resets) took
the sets to 73 but cost 3,775 LUT4, so it was dropped.

## The heap placer's attempt limit

The error of `runs/second_pnr.md` ("Unable to find legal placement for cell
... after 10001 attempts") is a limit, not a full device. nextpnr 0.11
computes the attempts per cell as cells² / 8 in a 32-bit `int`; above 46,341
cells it overflows and the limit falls to 10,000. `--placer-heap-cell-placement-timeout 0`
removes the limit. With it, the heap placer still did not leave its first
legalisation in 1 h 40 min at 14032ae (`--placer-heap-beta` 0.9 and 0.95).

## Runs at 14032ae

| Channels | Logic cells | Placer | Result |
|---|---|---|---|
| 32 | 77,615 (92.8%) | static, seeds 1 and 2 | global placement 12 min, strict legaliser not finished after 3 h 50 min |
| 32 | 77,615 | heap, no attempt limit, seeds 1 and 2 | first legalisation not finished after 1 h 40 min |
| 32 | 77,615 | simulated annealing, seed 1 | initial placement stopped at 99,000 of 112,536 cells for 50 min |
| 32, a24e760 | 74,690 (89.3%) | static, seeds 1 to 3 | global placement under 9 min, strict legaliser not finished after 20 min, when the runs were stopped |
| 30 | 73,639 (88.0%) | static, seed 1 | placed and legalised in about 10 min, routed in 32 min, 51 min in all |
| 28 | 69,227 (82.8%) | static, seed 1 | placed and legalised in about 10 min, routed in 21 min, 44 min in all |

The 28- and 30-channel builds are the committed RTL synthesized with
`read_slang -G CHANNELS=28` (or 30), the hit pins of the missing channels
left out of `constraints/pins.lpf` and the expected line list of
`constraints/lines_place.py` cut to match. They were run to find the fill at
which the legaliser stops, and their timing stands for the whole design only
as far as the paths below are not near the missing channels.

```
Info: 	        TRELLIS_COMB:   69227/  83640    82%
Info: Strict legalising 64483 cells...
Info: HPWL after legalise: 598378.000000 (delta: 238424.187500)
Info: Router1 time 1283.53s
```

## Timing of the reduced builds

These are the first routed builds of the design (seed 1, static placer).
Neither log has a hold violation line. The slack is that of the 28-channel
build.

| Clock | Target MHz | 28 channels | Slack ns | 30 channels |
|---|---|---|---|---|
| clk_tdc | 120 | 91.76 | -2.565 | 90.33 |
| clk_evt | 90 | 66.13 | -4.011 | 63.21 |
| clk_reg | 50 | 52.36 | 0.902 | 50.91 |
| clk_tx | 125 | 70.24 | -6.236 | 78.69 |
| rgmii_rxc | 125 | 96.52 | -2.361 | 85.53 |

The worst paths of the 28-channel build show where the work is.

- clk_tdc: synthesis merged the identical reset synchronizers of the 32
  latency buffers and the trigger FIFO into one, whose output drives every
  channel's output queue (6.1 ns of routing on that one net). `reset_sync`
  now puts `keep` on its flops instead of on the wire, so each unit keeps its
  own synchronizer.
- clk_evt: a configuration copy feeds `window_width + late_margin`, which
  synthesis shared between the matchers and the trigger dispatch, and then the
  dispatch's retire compare and the trigger FIFO pop (15.1 ns, 12.8 ns of it
  routing). The dispatch must register what it derives from configuration.
- clk_tx: the reply FIFO's output goes through the reply source's byte mux
  straight into the transmit CRC (14.2 ns, 3.9 ns logic), and needs a
  register between them.
- rgmii_rxc: the UDP length check of the receive path (10.4 ns).

![Placement of the 28-channel build](third_pnr_28.png)

`third_pnr_28.png` is drawn by `scripts/placement_picture.py` from the
routed netlist: red rows are the delay lines, orange the front ends, blue
the back ends and lookups, green the event builder and SDRAM, violet the
network, cyan the registers and grey the I/O.

## What follows

The 32-channel design has to come down to about 88% of the logic cells,
which is 4,000 cells less than 14032ae. The matcher was the largest unit
that could still shrink (381 LUT positions a channel in the flattened
netlist, 12,195 in all), and 27e4530 takes about 3,500 off it
(`runs/dr38_rate.md`), while the DR38 slots of f1bc29f add about 800. At
a24e760 the design packs to 74,690 logic cells (89.3%), and its legaliser
had still not finished on three seeds after 20 minutes, where the 88.0%
build had placed and legalised in about ten minutes in all, so the cliff lies
between the two fills. The evt and tx paths
above need registers, and the whole design then needs placing again on four
seeds.

Not run: the 32-channel design did not reach routing, so there is no
bitstream, crossing bound or line clock spread of the whole design, and
`make pnr` (static placer, seed 1) still does not finish on it.
