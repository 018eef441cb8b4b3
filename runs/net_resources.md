# Network block inside its 5,000 logic cells

The budget gives the MAC, the UDP readout and the register engine 5,000
logic cells after packing (doc/specification.rst, Budget). At dca1905 the
whole-design netlist charged 5,978 cells to `network`, so about a thousand
had to go without giving up a function, a check code or a triplicated
register. We moved the two RAMs that were distributed RAM into block RAM,
shared the register engine's SECDED decoder and narrowed the readout
offsets to the widths that their bounds allow.

Before is the tree of dca1905. After is b15b7e2, and f3d25d2, which
brings back the MDIO master of dca1905 and puts the UDP length checks of
the receive side on the carry chain. Tools were Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, Verilator 5.046 and Rumur 2025.02.02.

## Budget figure

`make synth`, then `scripts/unit_split.py build/flow/bergamot.json`, which
is what `make budget` checks. A logic cell is a LUT4, a CCU2C is two and a
distributed RAM six.

| Figure | dca1905 | b15b7e2 | f3d25d2 |
|---|---|---|---|
| Network, logic cells | 5,978 | 4,915 | 4,833 |
| Network, flops | 4,936 | 4,638 | 4,635 |
| Network, DP16KD | 6 | 9 | 9 |
| Whole design before packing, logic cells | 81,254 | 80,104 | 80,133 |
| Whole design packed, TRELLIS_COMB (`make budget`) | not run | 80,245 | 80,276 |
| Whole design, flops | 53,335 | 53,030 | 53,034 |

```
  MAC, readout, register engine            4,833 of 5,000 cells within
```

The other parts moved too, although their RTL did not change: the trigger
path, builder and SDRAM by +306 and then -211 cells, the control part by
-238 and then +362 (2 of them the MDIO master). That is how far ABC's
mapping of the flat design wanders between two runs, so the 167 cells left
in the network's budget are not a firm margin. The control part is over
its 4,500 cells at dca1905 and at f3d25d2 and within it at b15b7e2.

Per instance of `net_top` in the same netlists
(`tb/net/area_split.py build/flow/bergamot.json --prefix network.`):

| Instance | dca1905 | b15b7e2 | f3d25d2 | Change |
|---|---|---|---|---|
| readout sender with pointers, table and rate limiter | 2,211 | 1,762 | 1,742 | packet table in block RAM, narrower offsets |
| register engine with sequencer and bus master | 1,176 | 970 | 897 | one decoder, the whole reply in the buffer |
| reply FIFO | 370 | 67 | 69 | block RAM with an output register |
| frame builder | 391 | 321 | 323 | IPv4 checksum summed a word a cycle |
| request FIFO with its encoder | 164 | 144 | 185 | free space from one adder |
| packet FIFO | 207 | 177 | 179 | free space from one adder |
| receive checks | 403 | 408 | 398 | UDP length checks as subtractions (f3d25d2) |
| register transmit | 424 | 426 | 427 | |
| rest | 624 | 640 | 613 | |
| total | 5,978 | 4,915 | 4,833 | |

The packet table was a 64 x 22 distributed RAM, 24 DPR16X4 at six cells
each. It is now one DP16KD read through its output register, followed by
the registered SECDED decoder, so an entry comes three cycles after its
index. The sender gives the table each index one cycle ahead (the send index
that the pointers load, the head in ACK_CHECK, the next walk index in WALK),
so the controller still sees an entry two cycles after its own index, as
before. The reply FIFO (32 x 72) was 18 DPR16X4. In block RAM it is read
through a register that loads only when empty, so the RAM's 4.26 ns
clock-to-out ends in a flop and never reaches the correction step in tx.
A first try with the table in block RAM reached only 108.9 MHz, because
that clock-to-out and the decoder lay in one cycle (runs/net_ooc.md).

The register engine now writes the two address words and the reply header
into its buffer as the request arrives, so a reply is the buffer read out
from word 0, and the words built for the reply and their multiplexer are
gone. One decoder serves the request FIFO and, while an operation runs,
the buffer. The offsets H and next header are kept to 17 and 13 bits, the
rate bucket to 29, and W - S to 26, each from a bound that the comments
give. The protected register `network.sender.pointers.offset_copies` is 180
bits a copy instead of 214 (flow/protected.txt), and `make protection`
finds its three copies and the stream and session copies as before.

The MDIO master of b15b7e2 picked each frame bit by its index instead of
shifting. In net_top alone that was 59 cells against 35, so f3d25d2 shifts
again. In the whole design the MDIO master sits in the register block and
counts with the control part, where it is 93 cells with the shift and 91
with the index, so the change made no difference there.

## Timing out of context

`make -C tb/net -f ooc.mk net-top` places the whole net_top with flops for
the DDR cells and every clock a third above its own. Until now it
synthesized with a plain `synth_ecp5 -nowidelut`, which merges the three
copies of every triplicated register, because they have the same inputs.
It now takes the steps of flow/synth.ys (`tb/net/net_flow.ys`), so the
copies and their votes are placed as in the chip. Seeds 2 to 4 were run on
the same netlist with `--seed`.

| Clock | Aim | dca1905, default and seeds 2 to 4 | b15b7e2, default and seeds 2 to 4 | f3d25d2, default and seeds 2 to 4 |
|---|---|---|---|---|
| rx | 166 | 162.0, 188.9, 159.1, 175.5 | 161.6, 175.0, 175.8, 180.0 | 189.4, 184.8, 177.2, 172.6 |
| tx | 166 | 185.6, 183.3, 190.1, 181.0 | 180.4, 189.4, 182.2, 182.2 | 182.1, 187.3, 182.2, 183.0 |
| reg | 66.7 | 84.0, 86.5, 90.1, 86.0 | 84.2, 81.7, 84.4, 83.0 | 82.1, 81.3, 85.4, 82.7 |
| evt | 120 | 133.9, 126.8, 128.4, 125.1 | 129.9, 136.5, 137.4, 133.2 | 128.2, 131.5, 137.3, 134.6 |

With the old plain synthesis the default seed gave rx 194.8, tx 181.7, reg
90.1 and evt 136.0 MHz at dca1905, and 173.5, 181.1, 75.9 and 136.9 MHz at
b15b7e2, with 5,929 and 4,924 TRELLIS_COMB.

With the flow's steps rx missed its aim on the default seed of both trees
and on seed 3 of dca1905. The worst path ran from `udp_length` through the
compares with 8 and with the IPv4 length, which `-cmp2softlogic` maps to a
ripple of eight LUTs, into `ip_fault` (6.19 ns at 161.6 MHz). In f3d25d2
both checks take the borrow of a subtraction on the carry chain, and the
subtraction by 8 also gives the payload length, so the receive checks lost
11 cells. Every clock now meets its aim on all four seeds.

```
Info: Max frequency for clock 'reg_clk': 82.14 MHz (PASS at 66.70 MHz)
Info: Max frequency for clock  'rx_clk': 189.39 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock  'tx_clk': 182.05 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'evt_clk': 128.22 MHz (PASS at 120.00 MHz)
```

The worst paths left are the sender's candidate length into
`candidate_ready` on evt (7.8 ns), the packet FIFO's EBR into its output
register on tx (5.5 ns), the request FIFO or reply buffer EBR through the
shared decoder into the bus master on reg (12.2 ns), and on rx the link's
overflow flag (5.3 ns) or, on seed 4, the UDP length borrow into `ip_fault`
(5.8 ns). On the plain runs the reg clock lost about 14 MHz, because the
buffer's block RAM, the shared decoder and the bus master's inputs now lie
in one cycle. With the copies kept both trees reach 81 to 90 MHz against
the aim of 66.7.

Out of context with the same netlist, net_top alone packs into 5,203
TRELLIS_COMB, 4,408 flops and 9 DP16KD at f3d25d2. `make -C tb/net -f
ooc.mk flow-area` counts 5,331 logic cells and 4,763 flops (6,438 and
5,063 at dca1905). Synthesized alone, net_top comes out about 400 cells
above its share of the whole design, so only the whole-design figure is
held against the budget.

## Tests

| Command | Tree | Result |
|---|---|---|
| `make -C tb/net test` | f3d25d2 | tb_mac_arp, tb_net_top, 13 of 13 link cases and reply_decode_tb pass |
| `make -C tb/net fault` | f3d25d2 | 4 of 4 planted faults caught (`ahead` by the stale `replay_fits` assertion in `ack_inside_packet_after_resync`) |
| `make model` | b15b7e2 | 4 of 4 models pass in 3 min 11 s, two threads, sender_pipeline 2,958,352 states in 54 s |
| `make -C formal model-bugs` | b15b7e2 | 15 of 15 planted faults caught in 4 min 11 s |
| `make -C tb/top test` | f3d25d2 | clocks_tb 44, registers_tb 242 and 44 system cases pass |
| `make -C tb/top top-cases` | f3d25d2 | `top_pulser_traffic` passes, `top_clock_loss` fails as listed (15 events differ) |
| `make lint`, `make -C tb/net lint` | f3d25d2 | clean |
| `make protection` | b15b7e2, f3d25d2 | pass |

The formal models did not change between b15b7e2 and f3d25d2.

## Not met, not checked

The network's share of the 208 EBR went from 6 to 9 (packet FIFO, request
FIFO, reply buffer and reply FIFO two each, packet table one), against 4 in
the customer's estimate. The chip was not placed and routed with these
changes, so the crossings' routed bounds and the rx and tx paths in context
are not known. Hold was not checked out of context. `make crossings-list`
fails on this netlist as on dca1905, on two reg-to-pulser crossings that
the triplicated configuration masters of bde5c66 brought, and is now a
listed known failure. The network's rows of doc/crossings.rst were updated
from it. The cached-reply case of DR91 has no test yet.
