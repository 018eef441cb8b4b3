# bergamot-tdc

bergamot-tdc is a 32-channel time-to-digital readout for accelerator-tunnel
detectors on a Lattice LFE5U-85F-8BG554 (ECP5, speed grade 8, CABGA554). Each
channel times both edges of its LVDS discriminator signal with a carry-chain
delay line sampled at 120 MHz. Hits wait in latency buffers until the trigger,
are calibrated and corrected for amplitude walk after matching, are built into
events and go out as UDP over gigabit Ethernet through an SDRAM ring. Registers
are reached over the same link. The data formats are fixed in
`doc/interface.rst`, the link protocol in `doc/link_protocol.rst` and the
registers in `doc/registers.rst`.

The design is built with open tools only: Yosys (with `read_slang`),
nextpnr-ecp5, ecppack and the Trellis database, Verilator and Icarus for
simulation.

## Build and test

The test command is

    make test

`scripts/run_tests.py` runs the steps side by side in dependency order: the
flow-script, pin-plan, device and register-map checks, Verilator lint of the
top, the reference model's self-tests, planted faults and model tests, the
unit testbenches (the code-density engine among them), the top-level
testbenches (frame, system and `bergamot_top` itself) with a short
fault-injection campaign, the four-state power-up run, the planted
faults of `tests/planted_faults.tsv` in copies of the tree, synthesis, the
clock-crossing list, the protected-register check, packing and the
resource budget. Logs go to `build/test/`. The summary ends
with a line `N passed, N failed`. A step listed in `tests/known_failures.txt`
(and a system case listed in `tb/top/cases/known_failures.txt`) still runs and
is reported with its reason, but only an unexpected failure, or a known
failure that starts to pass, fails the command. CI (`.ci/run`) installs what
it needs and calls `make test`. Synthesis of the whole design takes about
7 to 12 minutes within it (384 s on the tree of 1fe2c33, 729 s at 215adaa).

| Target | What it does |
|---|---|
| `lint` | `verilator --lint-only -Wall` over `flow/rtl.f` with `bergamot_top` |
| `synth` | Yosys `read_slang` and `synth_ecp5 -nowidelut -cmp2softlogic` with the project's carry map (`flow/carry_map.v`) in place of the default `$alu` mapping, failing when `scripts/check_compares.py` finds a magnitude compare with a constant left operand in the elaborated design (Yosys 0.69 maps those wrongly), then `scripts/open_carry_ends.py`, which opens chain ends that nothing uses so that nextpnr adds no feed-in or feed-out cell for them; netlist and `stat.txt` in `build/flow/` |
| `carry-check` | SAT proof that the carry map and the opened ends equal the RTL of `tests/cases/carry/arith_shapes.sv` (also run, with a planted wrong map, by `scripts/selftest.py`) |
| `synth-units` | the same synthesis with the hierarchy kept, for the resource split per unit (outside CI) |
| `control-sets` | flop clock and set/reset sets of the netlist and the logic tiles they need, failing when sets of fewer than eight flops take more than 209 tiles (2%) |
| `pack` | nextpnr-ecp5 `--pack-only` with both constraint files, failing when any resource is over the device |
| `budget` | `scripts/unit_split.py`: logic cells and flops of each part of the resource budget (`doc/specification.rst`, Budget) from the whole-design netlist, and the packed whole design, failing when any part is over its budget; parts still to be built keep the rest of their budget aside |
| `protection` | `scripts/check_protection.py`: three distinct flops for every bit of every register in `flow/protected.txt`, and a list of the protected state that is still a single copy |
| `protection-placed` | the same check on a placed design, failing when two copies of a bit lie less than two tiles apart (after `pnr`) |
| `pnr` | place and route on the seed in `flow/seed` (static placer, delay lines bound by `constraints/lines_place.py`), bitstream, `scripts/check_timing.py` |
| `release` | P&R on the committed seed and three others, four side by side, with a side-by-side timing report |
| `model` | Murphi models in `formal/` (outside CI) |
| `crossings-list` | every clock crossing from the netlist, checked against `doc/crossings.rst` |
| `crossings` | routed delay of every crossing against its bound (after `pnr`) |
| `planted` | the planted-fault table, each fault in a copy of the tree |
| `-C tb/top faults` | fault-injection campaign: one upset at a time in every copy of every protected register and one bit in a word of every RAM, compared with the fault-free run (outside CI; `faults-short` and `faults-planted` run in CI, `doc/fault_injection.rst`) |
| `-C tb/top coverage` | the system cases, the short cases of `top-cases` and `top_bench` rebuilt with Verilator line coverage and run, the data merged with `verilator_coverage` and counted per file of `flow/rtl.f` by `scripts/line_coverage.py`, failing below 90%, when a run leaves no data or a file with a procedural block has none (`doc/testbench.rst`, Line coverage) |
| `-C tb/top gate-smoke` | after `make synth`: the synthesized netlist and the RTL in Verilator on the pins (`tb/top/gate_bench.sv`), the netlist with the Yosys ECP5 cell library from its installed location and the line model in place of each delay line's first flop rank, failing on any difference between the two pin transcripts or when the netlist is missing (`doc/testbench.rst`, Gate-level smoke test) |
| `-C tb/top xcheck` | four-state power-up run in Icarus of the design as Yosys `read_slang` elaborates it, failing on an unknown control output after reset, on any frame or stream packet offered while nothing is sent to the board, and on a stream epoch other than 0 (in CI, `doc/testbench.rst`, Four-state run of bergamot_top) |
| `-C tb/top top-cases` | the cases of `tb/top/cases/top` on `bergamot_top` against the model, machine-clock loss, soft tdc reset and pulser in traffic (in CI; `top-cases-long` and `system-tests-long` outside CI) |
| `-f tb/calib/calib.mk calib` | the code-density engine against the model's tables (in CI) |
| `-f tb/calib/calib.mk calib-four` | the same cases on the four-engine build, each on the engine of its name, and RAM upsets on engine 2 (in CI, with `calib-four-planted`) |
| `-f tb/calib/calib.mk calib-netlist` | SAT proof that the synthesized carry chains of `rtl/calib/stream_select.sv` equal its AND-OR (4 bits), and the synthesized `rtl/calib/engine_ram.sv` against its RTL in Icarus (in CI, with `calib-netlist-planted`) |
| `test` | the CI test command above |

Stages are redone when the content of their inputs or the tool version
changes, not their dates (hash stamps in `build/flow/*.inputs`). Build
products go under `build/`.

`constraints/pins.lpf` and `constraints/top.lpf` are generated by
`scripts/pin_plan.py` from the Trellis I/O database, and
`rtl/top/regmap_pkg.sv` and `doc/registers.rst` by `scripts/regmap.py`. Edit
the scripts, never the outputs. `make test` fails when an output differs from
its generator.

## Pins and clocks

| Bank | VCCIO | Use |
|---|---|---|
| 7, 6 (left) | 2.5 V | hit channels 0 to 15 on the A/B pairs of rows 11 to 80, machine clock on W2/W3 (LLC PLL input) |
| 2, 3 (right) | 2.5 V | hit channels 16 to 31 on the same rows, trigger on V24/W26 |
| 1 (top) | 3.3 V | SDRAM, 39 of 40 pins |
| 0 (top) | 2.5 V | RGMII (RXC on A12, PCLKT0_0), MDC, MDIO, PHY reset, 25 MHz oscillator on A2 |

Rows 83, 86 and 89 stay free on both sides for the three channels of the later
release, so they fit on either side.

| Clock | Source | Frequency |
|---|---|---|
| tdc, bunch | tdc PLL from the machine clock, PFD 40 MHz, VCO 600 MHz, bunch 2.08 ns after tdc | 120 MHz, 40 MHz |
| evt, reg | system PLL from the oscillator, PFD 25 MHz, VCO 450 MHz, feedback from reg | 90 MHz, 50 MHz |
| tx, tx90, pulser | transmit PLL from the oscillator, PFD 25 MHz, VCO 500 MHz | 125 MHz each |
| rx | PHY receive clock | 125 MHz |

The 10 MHz minimum of the phase detector is an assumed data-sheet figure. The
behavioral PLL model (`tb/models/pll_sim.sv`) stops the simulation on any PLL
whose detector runs below it or whose VCO leaves 400 to 800 MHz.

## Status

The whole function is written and connected at full size (32 channels):
the pulser and the four code-density engines now sit in `bergamot_top`
with a table-port owner rule and engine swaps into the ACTIVE_BANK master
(`runs/calib_top.md`), and their rate is the new PULSER_INTERVAL register.
At a machine-clock loss every trigger now ends as exactly one event, the
triggers of the trigger FIFO among them, settled from a reg-domain trigger
count (`rtl/top/trigger_settle.sv`), and the last recovery time is in
RECOVERY_TIME (DR63, DR66, DR67 in `doc/design_review.rst`). A clock-loss
hold ends only when every trigger counted in it has been retired, so those
events keep the hold's epoch and their place, and the clock supervisor and
the settlement books are triplicated (DR70 to DR75). For 90 MHz
across the chip the output reader registers its RAM requests and read
pointer advances and every unit keeps its own registered reset copy. The
link takes its addresses from the register block's triplicated tx and rx
working copies, whose load decision is registered, in place of its own
single-copy crossings. The SDRAM refresh timer is triplicated, and register
requests dropped in the quiet time after a reg reset are counted. The
top-level benches gained a reset of every domain with an access in the
first cycle after it, a DAQ stall and a pause with the ring filling, a
machine-clock loss and a soft tdc reset in traffic and the pulser running
in traffic (`bergamot_top` cases, `doc/testbench.rst`), and there are targets for line
coverage, a gate-level smoke test and a four-state run. Figures name the
run record or check that made them.

Since 27e1d3c the configuration masters, the builder's trigger number, the
clock supervisor and the settlement books are triplicated, and the pulser
takes each copy of its settings through a synchronizer of its own. A soft
tdc reset is held until its triggers are settled and advances the epoch.
The matchers send a window entry only for a trigger with a hit or flag and
the dispatcher judges the reach at the release with 12 cycles of margin, so
no trigger is late at 300 kHz (`runs/rate_late_trigger.md`). The four
engines share one RAM and select the calibration word on carry chains
(`runs/calib_resources.md`), the network keeps its packet table and reply
FIFO in block RAM and is within its budget (`runs/net_resources.md`), and
the builder reads its event buffer through `block_ram`
(`runs/trigger_resources.md`). For timing, the builder's room and fill
flags, the receive address compares and the pulser's toggle and fire are
registered, the reader offers its words without hit_ready, and the rx link
reset has a copy for each receive unit. The gate-level smoke test and the
four-state run pass, after a Yosys mapping error in the lookup's round
robin was found and `make synth` was made to refuse the pattern behind it.
The next version of the channel logic is specified in
`doc/channel_rework.rst` and not built.

Since a61b71b a reg reset leaves the stream, the tdc and evt units and
every working copy alone. Each configuration crossing has one reset for its
transfer logic (reg or its domain) and another for its working copies (the
domain only), and the masters are cleared only at configuration.
SOFT_RESET.RX and PHY_CONTROL.RESET are pulses that clear themselves, so a
write of either bit alone no longer leaves the board unreachable. A trigger
record carries the number of triggers lost ahead of it at a full trigger
FIFO (up to 4,095), and each of them is counted in the issued count, which
crosses to reg by at most one step an evt cycle, and in the headers'
dropped field, which carries past 255 into the next headers. The
settlement books take the step of the issued count modulo 2^16, TABLE_DATA
is loaded by table reads only, MDC is the reg clock divided by 22 (439.98
ns at +50 ppm), a frame on neither UDP port and a register request of more
than 16 operations are counted where `doc/registers.rst` says, and the
sender's resync command and destination start at 0 at configuration. Each
of these has a case that failed on a61b71b and passes now (DR106 to DR115
in `doc/design_review.rst`).

Since a722669 no register write can take the link away for good. A
management write frame and a write of MAC_HIGH, MAC_LOW or IP_ADDRESS must
be confirmed. Since 4a130e7 a write takes effect when its frame ends or
when the tx and rx working copies hold the new addresses, and only the
second register request that the board takes for execution after that
confirms it. The first was answered through the link as the write left
it, and the host sends the second only once that reply has arrived. A
request taken while the frame is still on MDIO confirms nothing, and BUSY
reads set in it, so a host that polls BUSY and then sends one more
request confirms a harmless write. Without a confirmation within 2^23
reg cycles (167.8 ms) of the write the board undoes it: a PHY reset pulse
after a write frame, which restores every PHY register, and the reset
addresses after an address write. PHY_CONTROL.UNDONE counts these
(`doc/registers.rst`, Link writes). SOFT_RESET.TX is a pulse like REG and
RX, because a held tx reset keeps every reply from the host, and a
management frame finishes through a reg reset, because a PHY takes the
rest of a cut frame from the next one. A write frame that powers the PHY
down, isolates it or loops it back, with and without a host that polls
BUSY, a TX reset written alone, an address write that the host does not
follow and a reg reset in the middle of a frame each have a
`bergamot_top` case that fails on the tree before its mend and passes now
(DR116 to DR120 in `doc/design_review.rst`, `doc/testbench.rst`, Link
writes and Requests during the wait).

At 4a130e7, whose RTL is that of the final tree, the netlist packs into
81,308 of 83,640 logic cells (97.2%) and 53,334 flops, with 97 of 208 EBR,
26 multipliers and 208 distributed RAMs (`make pack`), 246 cells more than
ce8f526. The last release run (`runs/twelfth_pnr.md`) placed and routed
this netlist. Only seed 1 routed, after 13,508 s of routing with its limit
lifted near the end, so it is now the committed seed (`flow/seed`). Seeds
2, 3 and 4 were stopped at their limit of 3 h 45 min with 72,610, 39,086
and 85,362 overused wires, and two trials of nextpnr's router2 diverged.
Seed 1 meets clk_tdc (126.3 MHz), clk_reg (66.0) and the pulser clock
(133.6), with hold met everywhere. It misses clk_evt (78.4 against 90),
clk_tx (118.1 against 125) and rgmii_rxc (105.5 against 125). It packs
into a bitstream, every crossing is within its routed bound, and the
gate-level smoke test passes on the netlist.

`.ci/run` from a fresh clone of 4387a44 passed in 12 min 5 s on a shared
machine (30 steps pass, the budget step fails as listed). The commits after
it change only this README, the run records, `flow/seed` and the time
limit of `make release`.

Met, as far as it was run:

| Target | Result | Source |
|---|---|---|
| RTL raw words equal the model's | 0 differences on 800,072 samples (encoder and pairing, seeds 1 to 4), every raw word of 32 channels in the system testbench, with bundle losses compared word for word (`front_bundle_loss`, `front_buffer_full`) | `tb/front/run.sh`, `tb/top` front cases |
| RTL event words equal the model's | 0 differences over four channels sharing one lookup, five runs; every event word in all 46 system cases, the `bergamot_top` bench and the `top_pulser_traffic` case with the pulser firing into all four engines | `make -C tb/evt model`, `tb/top` system cases, `make -C tb/top top-bench top-cases` |
| Calibrated INL within one bin (model) | 0.20, 0.33, 0.40 bin at fast, typical, slow; at most 0.44 bin from 10 to 40 C | model checks `calibrated_inl`, `inl_temperature_band` |
| Walk-corrected leading time within two bins (model) | worst mean 0.088 bin over 24 amplitudes, worst single hit 0.773 bin, RMS 0.240 bin over 4,800 hits | model check `walk_residual` |
| Code-density engine equals the model | tables, scales and verdicts word for word at m = 12 on channels of all four engines, a commensurate pulser refused with the old table kept, an evt reset mid-histogram, 2,000 RAM upsets, on one engine and on each engine of the four-engine build with its shared RAM; 4 planted faults caught | `make -f tb/calib/calib.mk calib calib-planted calib-four calib-four-planted` |
| A single upset in triplicated state or a RAM word with SECDED leaves the output unchanged | 21,300 injections on 4a130e7, idle, in traffic, in a bank swap and during a configuration transfer; 21,296 passed, and the 4 misses are in the lookup's field RAMs without a check code (DR65) | `make -C tb/top faults`, `doc/fault_injection.rst` |
| Link and sender pipeline model-checked | three link configurations and the sender pipeline pass in 3 min 11 s, 15 planted faults caught in 4 min 11 s, on b15b7e2 | `make model`, `make -C formal model-bugs` |
| SDRAM load at 300,000 triggers/s | 36.1 MB/s written, 133.7 MB/s read with reads unlimited, no drops (simulation) | `runs/event_ooc.md` |
| Units timed alone, a third above their clocks | front channel 176.8 to 179.6 MHz (aim 160), lookup group 145.1 and 142.8 MHz evt (aim 120), back end of 8 channels with the new matcher and dispatch 129.2 and 128.7 MHz, event builder 144.7 MHz, pulser 211 MHz (aim 166), engines 122.6 and 123.0 MHz, whole `net_top` with its copies kept 172.6 to 189.4 MHz rx, 182.1 to 187.3 tx, 81.3 to 85.4 reg (aim 66.7) and 128.2 to 137.3 evt on four seeds | `runs/front_rework.md`, `runs/lookup_rework.md`, `runs/matcher_rework.md`, `runs/output_reader_ooc.md`, `runs/calib_ooc.md`, `runs/net_resources.md`; the back end with the new reader alone gave 120.6 and 110.7 MHz (`runs/output_reader_ooc.md`), and the back end of 8 channels gives 108.5 to 118.5 MHz on seeds 1 to 4 with the window entry on demand and 106.5 to 118.7 on dca1905, below the aim (`runs/rate_late_trigger.md`) |
| Design's own share of the recovery after a machine-clock loss | 28.7 us from the clock's return to timestamping with CLOCK_SETTLE at 250 cycles, 17 us of it waiting for the retired events of a burst at the start of the hold, RECOVERY_TIME equal to the bench's own measure within 12 ns, TRIGGER_COUNT equal to the triggers sent, every event in trigger order | `top_clock_loss` (`make -C tb/top top-cases`); the PLL's assumed lock time is under known issues |
| Testbench line coverage of the RTL at least 90% | 89.0% (3,275 of 3,679 lines) over the system cases, the short `bergamot_top` cases and the `bergamot_top` bench, missed (item 11) | `make -C tb/top coverage` on 4742038 |

Known issues (missed targets, failing tests and parts not yet built):

1. The resource budget is not met (`make budget`, a known failure in CI).
   With every unit built the netlist of 4a130e7 packs into 81,308 logic
   cells and 53,334 flops against 63,000 and 47,000 (`make budget` in the
   CI run of 4387a44; 80,309 and 53,086 at ccb206f, before the mends of
   DR106 to DR120). A front channel is 1,124 logic cells and 650 flops
   (1,000 and 650), a back end with its share of the lookup and output
   buffer 799 cells and 523 flops (450 and 350), the pulser and engines
   3,514 cells (3,000), the voted control, registers and supervisors 5,722 (4,500,
   since the configuration masters, the clock supervisor, the settlement
   books and the wait of the link writes were triplicated), the trigger
   path, builder and SDRAM 5,500 (4,000, with the lost-trigger count and
   its carry) and the network 4,884 (5,000, within). Parts whose RTL did not change moved by
   up to 362 cells between syntheses, because cells are charged by the
   nets they drive, so the split between parts is not firm. The pulser and
   engines stay over because the select of 32 calibration streams alone
   takes 519 cells (`runs/calib_resources.md`). Three different attempts
   have missed the logic-cell bar: the front-end and matcher rework
   of f77e21d, the trimming of 27e1d3c, and the channel-logic rework of
   `doc/channel_rework.rst` (typed latency-buffer rows, one matcher for four
   channels with its state in a context RAM), whose estimates come to about
   81,400 cells and 46,300 flops at 32 channels and 88,900 cells and 49,970
   flops at 35, more than the device's 83,640. The best figure is 80,309
   cells at ccb206f. The cause is the
   fixed cost of a channel: its 192-tap line and the encoder's transition
   marks alone take about 700 cells, and SECDED on every RAM (the lookup's
   field RAMs would add about 2,960 cells, DR65) and triplication add to
   what the budget leaves. The rework is specified but not built. The
   customer's estimate is about 53,000 LUTs. The window entry on demand
   (DR96) adds 22 LUT4 and 3 flops to a channel back end. The trigger
   path, builder and SDRAM lost 412 cells on 1abae9e (5,141 against 5,553
   at 6ca4359), after the builder's buffer lost its collision logic and the
   error counters their adder trees over 32 channels. The rest of that
   part is the output reader, the builder's second (72,64) code and CRC,
   the voted ring offsets and the dispatch, and 4,000 needs another
   architecture (`runs/trigger_resources.md`).
2. Timing is not met (`runs/twelfth_pnr.md`, seed 1 of 4a130e7, the only
   seed of four that routed, after 13,508 s of routing; seeds 2, 3 and 4
   stopped at 3 h 45 min with 72,610, 39,086 and 85,362 overused wires).
   The router barely converges on a device 97.2% full. clk_evt reaches
   78.4 MHz against 90, on a path from the engines' state into a matcher's
   calibration word that is mostly routing (11.1 of 12.8 ns). rgmii_rxc
   reaches 105.5 and clk_tx 118.1 against 125, both
   on the compares of the rx and tx configuration crossings, whose holding
   and decision registers are placed far apart. The pulser clock, clk_tdc,
   clk_reg and hold are met. In the eleventh run (`runs/eleventh_pnr.md`,
   ce8f526) seed 2 reached 79.6 MHz on clk_evt, on the builder's room flag
   into the output reader, 118.0 on clk_tx and 110.5 on rgmii_rxc. In the
   tenth run (`runs/tenth_pnr.md`,
   4457b10) seeds 2 and 1 reached 77.7 and 80.0 MHz on clk_evt, 106.5 and
   112.8 on clk_tx and 108.5 and 113.5 on rgmii_rxc. In the ninth run (`runs/ninth_pnr.md`,
   cc2c3b2) clk_tx was met on two of three seeds and clk_evt reached 69.5
   to 76.8 MHz. The
   builder path of the seventh run is gone. A seed with fixes for the three
   worst paths (the pulser's toggle and fire, the rx crossing's compares
   and an entry rule of the lookup) removed each of them and found the next
   one about as long: clk_evt stays at 76.3 MHz, with several unrelated
   paths near 13 ns that are mostly routing across a device 97% full. The
   lookup rule was left out (DR102), so the table-request path of clk_evt
   remains. Out of context
   the back end of 8 channels reaches 108.5 to 118.5 MHz on evt against
   the aim of 120 (106.5 to 118.7 on dca1905, seeds 1 to 4), mostly on the
   lookup's paths into the output buffer (`runs/rate_late_trigger.md`).
3. The rated trigger rate is not met at the trigger latency of the
   requirements. Since the matcher sends its window entry only for a
   trigger with a hit or flag and ends the copy pass at its last hit
   (`runs/rate_late_trigger.md`), `make -C tb/evt rate` retires none of
   4,674 triggers late at 300 kHz and L = 600 (largest start 809 of 896
   cycles), against 1 on dca1905, and 1 of 1,134 at twice the rate, where
   dca1905 retired 7. Raw and event words equal the model's in all 50 runs.
   Hits up to 6 us before the trigger need L of at least 720 cycles, and at
   L = 768 the bench retires 42 of 4,656 triggers at 300 kHz (97 on
   dca1905), because the slowest matcher of a busy trigger takes longer than
   the 81 evt cycles that the next one may wait (DR51, DR64, DR98).
4. Calibration in traffic is tested only in short form. `top_pulser_traffic`
   passes with the pulser at 9.2 us an injection: raw words equal the
   model's and every window over an injection span is flagged, but it is
   too short to build a table. Its long form was not rerun after the pulser
   and the engines were connected, and a 60 ms run on an earlier tree had
   7,382 of 17,116 events differing and 234 injection windows unflagged.
   Faster than about 2 us an injection the engines' shared sequencer falls
   behind and the latency buffers lose words, so PULSER_INTERVAL.BASE is at
   least 1024 cycles. The model's own calibration runs judge an injection at
   the end of its window and seed one LFSR a channel, where the product
   judges on the next word and shares one sequence (doc/injection.rst).
   Burst length and interval have no register, and a host write to
   ACTIVE_BANK can undo a swap that landed after the host read it. The
   `bergamot_top` bench runs with the pulser stopped, because its model has
   no injections.
5. Protection is partial. The configuration masters are not scrubbed, so
   an upset copy stays until the host writes the register again. Every register of `flow/protected.txt` except
   PHY_CONTROL now has three copies, but the synchronizers of the reg-domain
   trigger and issued counts are single flops (DR72), and so are the
   dispatch queue's records and the horizon copies (DR69) and the reset
   requests and soft-reset bits of `reset_control` (DR74). The full
   campaign of `make -C tb/top faults` on 4a130e7 missed 4 of 21,300
   injections, all in the lookup's field RAMs without a check code. The copies are not placed apart: on the routed
   seed 1 of f77e21d, 17 of 28 triplicated registers have copies of a bit in
   one tile, and two attempts with placement regions did not legalise
   (`runs/copies_apart.md`). The lookup keeps each channel's window
   constants in distributed RAM without a check code (DR65).
6. Clock loss. The 1 ms recovery is missed on paper, because the assumed
   data-sheet PLL lock time (15 ms) alone exceeds it (`doc/specification.rst`,
   Clock loss and recovery). A trigger between the release of the tdc hold
   and the arming, or one still owed when the 4096-cycle wait for the
   settlement ends the hold (4095 cycles after a soft tdc reset), can still
   be retired behind a later trigger's event (DR70, DR73).
7. After an evt reset, a trigger whose widened window starts before the
   release of the latency buffers' crossing finds no word from before it
   and is not flagged (DR48). In copies of the loss cases at twice the
   rated trigger rate, a raw hit offered in the cycle between the evt unit
   reset and the group reset was refused by the RTL's latency buffer and
   kept by the bench's reference front end (DR105), and the retired event
   of a trigger 12 ns before a hold's release came after the next
   trigger's event, which the specification allows and the case bench
   refuses (DR104). Neither copy is committed.
8. The output reader's tags cannot show an upset that moves a read pointer
   forward within one event's words, which drops them unflagged; tags are 8
   bits, and at most three open triggers a channel are assumed (asserted in
   simulation).
9. The commensurate-pulser refusal relies on clock jitter below about 17
   ps rms. Above that the histogram passes, with INL close to a genuine
   one.
10. Testbench gaps. The pulser domain's reset alone is not run, nor a reset
    through SOFT_RESET in traffic of the evt, tx, rx or pulser domain (the
    rx, tx and PHY pulses are run without a machine clock), and the reset
    assertions start at the second edge of a reset. The receive-counter
    cases read `net_top`'s counters, not LINK_STATUS through the register
    block, and the four-state run judges two internal signals of `net_top`
    by name, because `rgmii_tx_ctl` stays low even with an unknown sender
    state. The Gray-step check of the issued count runs only in the system
    bench. The ring's read distance across the 4 GB wrap of the stream
    offsets (DR110) has no test. The fault campaign injects no flop of the tdc
    front end and no upset during a domain reset. `tb/top/case_bench.cpp`
    repeats about 300 lines of `top_bench.cpp` and reads internal signal
    names, `tb/evt/settle_tb.sv` repeats set-up of `settings_tb` and
    `upsets_tb`, the benches of `bergamot_top` repeat its board, and
    `tb/calib/engine_case.cpp` rebuilds the calibration bench of
    `model/src/run.cpp` (`duplicates --change`).
11. Release checks that fail or were not done. The gate-level smoke test
    (`make -C tb/top gate-smoke`) passes on the netlist of 4a130e7, and the
    four-state run (`make -C tb/top xcheck`), now in CI, passes. The placed
    protection check fails on seed 1 of the twelfth run with 46 triplicated
    registers whose copies of a bit share a tile or sit next to each other
    (item 5). The crossing bounds were checked on the routed seeds with
    `scripts/check_crossings.py bound` by hand, since `make crossings`
    follows `make pnr`, which stops on the timing errors. Full-length
    Verilator runs at the stated rates and the 35-channel release are not
    done, and `scripts/line_clock_spread.py` cannot measure the line clock
    spread, because nextpnr 0.11 returns 0 ns on the global clock network.
    Line coverage (`make -C tb/top coverage`) is 89.0%, below 90%, because
    no short case runs long enough for a calibration histogram, so 286 lines
    of the density engine, most of them its histogram and table path, are
    not run (`doc/testbench.rst`, Line coverage).
12. Planted fault 2 (a longer SDRAM write recovery) is recorded as
    equivalent, and fault 7 does not build; both stay in the table with
    their reasons.
13. The bound of 4 to 12 cycles for a table access in `doc/interface.rst`
    (Shared lookup) does not hold for the built lookup: when four window
    entries are taken in four cycles, an access waits behind all 36 queued
    reads and `table_done` comes 35 to 38 cycles after the request (DR84).
    The fix is part of the channel-logic rework and is not built.
14. The network uses 9 of the 208 EBR (packet FIFO, request FIFO, reply
    buffer and reply FIFO two each, the packet table one), where the
    customer's estimate gives it 4. The packet table and the reply FIFO
    moved into block RAM to bring the network inside its logic-cell budget
    (`runs/net_resources.md`).
15. The crossing list of `make crossings-list` follows the structure that
    synthesis gives the logic, not only the RTL. The netlist of 6ca4359
    had a row of 8 paths from `network.control_data` into the sender's
    packet length (named `read_request_words`), which loads no bit of that
    word, and the netlist of 1abae9e, with no change in the network, has
    none. The netlist of 4a130e7, whose change touches no network logic,
    again splits those paths into rows into `packet_first` and
    `packet_new` (25,457 paths in 174 groups, against 25,447 in 172 for
    ce8f526). `doc/crossings.rst` was regenerated each time, so the check
    can fail again on an unrelated change.
16. Yosys 0.69 maps a compare with a constant left operand wrongly under
    `-cmp2softlogic` (`>` as `>=` and `>=` as `>`). The two such compares
    in `shared_lookup.sv` now have the constant on the right, and
    `make synth` refuses a netlist whose elaborated design has any other
    (`scripts/check_compares.py`, 451 compares and none on the left at
    2655f91; the tree of dca1905 gives 48). Compares that Yosys itself
    builds later in synthesis are not checked.
17. The lost-trigger count has limits. A record carries at most 4,095
    lost triggers, so only a run of more losses between two records (the
    trigger FIFO full for 205 us of triggers at the minimum spacing) puts
    the trigger numbers after it behind. The sampler's count saturates at
    65,535, and the losses beyond it stay owed in reg until the next
    settlement. The dropped count waiting for a header saturates at 65,535.
18. A link write that cuts the link still costs an outage: up to 167.8 ms
    until the undo, then the 10.5 ms PHY reset pulse and the PHY's own
    link-up time. The undo goes back to reset values, not to the values
    before the write, so it also undoes earlier confirmed PHY writes, and
    after an address write the host must know the reset addresses. A write
    that leaves the link lossy but working can be confirmed by a request
    that gets through, and then stays. The PHY reset pulse counter is still
    a single copy (item 5). A host that goes quiet right after the read
    that shows BUSY clear gets a PHY reset 167.8 ms after its write, in
    the middle of a run, because one more request is needed. The effect of
    an address write is judged from the crossings' answers in reg, which
    come at least two reg cycles after the working copies load only while
    the destination clock is at least as fast as reg (125 MHz against 50
    MHz here).
