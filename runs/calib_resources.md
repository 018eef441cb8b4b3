# Pulser and code-density engines against their resource budget

The budget gives the pulser and the four code-density engines 3,000 logic
cells after packing (`doc/specification.rst`, Budget). `make budget`
charged them 4,363 on dca1905. After the changes below it charges 3,355
on dd61212, so the budget is still missed. The units themselves take
3,196 cells inside the whole design and their top-level logic at least
another 150. The figure of `make budget` moves by some hundred cells
with the names that synthesis gives, and on 506b6d7, whose pulser alone
differs from that of dd61212 by one logic cell, it was 3,633.

## How we measured

`tb/calib/ooc.sh` synthesizes one unit with the script of `flow/synth.ys`
(carry map, keep attributes of the triplicated registers and crossings),
opens the unused carry ends, packs it, splits it by block with
`tb/calib/calib_split.py` and places and routes it out of context on seeds
1 and 2, a third above its clocks:

    TOP=density_engine OUT=build/calib_ooc/engines sh tb/calib/ooc.sh
    TOP=pulser OUT=build/calib_ooc/pulser sh tb/calib/ooc.sh
    TOP=bergamot_top OUT=build/calib_ooc/whole sh tb/calib/ooc.sh

With `TOP=bergamot_top` it synthesizes the whole design as the flow does,
but reads it with `--best-effort-hierarchy` and keeps `density_engine` and
`pulser` as modules of their own, so every cell inside them is theirs
whatever its name. The top-level logic that serves only the engines (table
port owner, building and calibrated flags, engine counters) is counted by
name, as `scripts/unit_split.py` does, which finds the counters only in
part. That makes it a lower bound. The before column comes from an export
of dca1905 with the scripts of 3365b14 (the engine's file list cut to its
files of that time), the after column from dd61212. The engines are the
same from 506b6d7 on, and their figures alone come from the runs on
3365b14.

An earlier version of `ooc.sh` did not apply the keep attributes, so
synthesis merged the three copies of the pulser's PULSER_INTERVAL crossing.
It gave 700 cells for the pulser before and 616 after, about 100 too few.

Synthesis names a cell after the net it drives, so the split by block is
approximate and the totals are exact. In the flat netlist a net joined
across a port takes one of its names, and the PULSER_INTERVAL and
CALIBRATION masters of `rtl/top/registers.sv` with their write and vote
logic come out as `pulser.histogram_random`, `pulser.histogram_base` and
`pulser.enable_sync.d`. `calib_split.py --whole` on the netlist of 506b6d7
finds 486 logic cells and 137 flops under those names, all charged to the
pulser by `make budget`. In the kept-module run most of the same logic is
named after the top-level wire `pulser_random` (302 logic cells). The
difference between the two counts (3,633 against 3,337) is smaller than
486, because some cells of the units go the other way, named after nets of
the back end or merged across the boundary, which we did not separate.

dd61212 adds a compare of the count to the pulser (DR95) and nothing else.
With it the names fall differently, and only 49 logic cells are named
after those ports. Against 506b6d7, `make budget` moves 278 cells out of
the engines and pulser, 172 into the register block (4,484 to 4,656, now
over its 4,500), 315 into the network and 184 out of the trigger path,
while the packed whole design grows by 65.

## What the units spent

| Block of the engines (out of context, before packing) | dca1905 | 3365b14 (engines of dd61212) |
|---|---|---|
| selection of the 32 calibration words | 729 | 750 |
| judgement, widths, bumps | 494 | 594 |
| shared arithmetic (product, sums, divider) | 577 | 237 |
| flatness walk and build | 378 | 386 |
| RAM address and write data | 266 | 151 |
| SECDED coders and the read select of four EBRs | 196 | 125 |
| sequencer, scale queue | 205 | 146 |
| per-engine figures (taps, period, m) | 152 | 39 |
| outputs | 48 | 29 |
| other | 34 | 0 |
| total | 3,079 | 2,457 |

Three things stood out. The word select is an AND-OR of 32 words of 29
bits, which LUT4 alone build as 21 LUTs a bit. Each engine's figures of the
completed histogram (tap counts and period) sat in flops behind four-way
selects, and the four EBRs had a 36-bit select behind them. In the pulser
the clamp that lets a shorter interval take effect at once cost 114 cells
on dca1905 (an adder for the longest interval and a 19-bit compare with the
count, as measured by leaving it out), and the vote of the interval's
working copies, the mask and the adder of the reload took the whole pulser
cycle.

## What changed

* The word select is a carry chain a bit (`rtl/calib/stream_select.sv`).
  Each half ANDs two words with their token bits and passes the carry only
  while both are zero, so the chain ORs 32 inputs in 9 CCU2C. For
  simulation the file keeps the plain AND-OR, and `tb/calib/select_check.py`
  proves the synthesized chains equal to it (SAT, with the opened carry-in
  left free). The ready flags are the one-hot token ANDed with the take
  decision.
* The four engines share one RAM of 2048 rows (`rtl/calib/engine_ram.sv`),
  each EBR holding nine bits of every row in the 2048 x 9 mode, so the read
  select and the per-engine write enables are gone and a read takes a cycle
  less. The initialization writes each row of the lower half and, through
  the idle read port, the same row of the upper half, so it takes 1024
  cycles (11.4 us at 90 MHz) where a single port would take 2048, which
  would exceed the 17 us that the matcher's aging may stall.
  `tb/calib/engine_ram_check.sh` simulates the synthesized RAM with the
  block RAM model of `tb/top/ecp5_ram_sim.sv` against its RTL.
* The figures of a completed histogram are written into the free word 14 of
  the channel and read back by the flatness walk and the build, in place of
  three per-engine registers.
* The scale writes of a channel now end the word that completed its period
  block, in place of a 32-bit queue with a priority encoder. The old queue
  served that channel as the very next step anyway, so the order of table
  writes is the same.
* `2^m` levels. CALIBRATION holds m to 12 to 20, so one 9-bit decode a
  side gives 2^(m-5), 2^(m-9) and 2^(m-11) by wiring, and 2^m is the same
  decode 12 bits up.
* The phase product A1 x n (A1 below 2^21, n below 256, so 29 bits) comes
  from two multipliers, registered, in place of eight shift-and-add steps.
* The background steps load their channel into the word's channel
  register, so the RAM address has no forms built from the walking engine's
  channel.
* Pulser: an interval ends at 1 rather than 0, so the reloads need no
  decrement. The burst interval counts on top of the 10-bit phase counter.
  The line's pulse decode reads a flag armed a cycle early. A new
  PULSER_INTERVAL restarts the histogram interval with its BASE, which is
  detected by comparing the setting with the one in use, in place of
  clamping the count against the longest interval. The mask and both
  reloads are registered.
* The restart first applied at any count, so a change that arrived between
  a toggle and its pulse left the toggle without its pulse (DR95). With BASE
  changed every 40 to 150 evt cycles, the pulser bench of
  `tb/calib/smoke_run.sh` found 60 such toggles on the three gated lines of
  506b6d7 and none on dca1905. From dd61212 on a change restarts the
  interval only while the count is above the toggle lead, and the case
  `pulser +interval_writes` checks that every toggle gets its pulse.

No width of a counter, sum or table entry changed. The new widths are the
9-bit decodes of m (above) and the 29-bit product.

## Results

| Figure | dca1905 | dd61212 |
|---|---|---|
| engines alone, logic cells / flops after packing | 3,091 / 863 | 2,465 / 650 |
| engines alone, EBR / MULT18X18D | 4 / 0 | 4 / 2 |
| engines, clk at 120 MHz, seeds 1 / 2 | 123.15 / 114.88 MHz | 137.87 / 139.33 MHz |
| pulser alone, logic cells / flops after packing | 806 / 722 | 709 / 768 |
| pulser, clk_pulser at 166 MHz, seeds 1 / 2 | 117.36 / 124.84 MHz | 186.95 / 198.41 MHz |
| pulser, clk_evt at 120 MHz, seeds 1 / 2 | 259.67 / 318.57 MHz | 289.77 / 297.62 MHz |
| pulser, clk_reg at 66 MHz, seeds 1 / 2 | 210.48 / 252.53 MHz | 274.88 / 232.02 MHz |
| whole design with the units kept, engines / pulser / top-level logic by name, before packing | 3,089 / 799 / 151 | 2,474 / 722 / 150 |
| the same, total | 4,039 | 3,346 (3,337 on 506b6d7) |
| `make budget`, engines and pulser, logic cells / flops (the flat netlist, before packing) | 4,363 / 1,734 | 3,355 / 1,473 (3,633 / 1,537 on 506b6d7) |
| `make pack`, whole design, logic cells / flops | 81,397 / 53,335 | 80,674 / 53,168 (80,609 on 506b6d7) |

From the reports:

    dca1905  engines and pulser    4,363 of 3,000 cells OVER
    506b6d7  engines and pulser    3,633 of 3,000 cells OVER
    dd61212  engines and pulser    3,355 of 3,000 cells OVER
    dca1905  ERROR: Max frequency for clock 'clk_pulser': 124.84 MHz (FAIL at 166.00 MHz)
    dd61212  seed 1: clk_pulser 186.95 MHz (aim 166)

The units in the whole design are within a few cells of the units alone
(2,474 against 2,457 before packing for the engines, 722 against 707 for
the pulser), so little logic is lost or gained at their boundary. The
engines came out at 2,462 in the kept run of 3365b14 with the same RTL,
which shows the spread of synthesis from run to run. On dca1905 the
engines miss 120 MHz on seed 2 and the pulser misses 166 MHz on both seeds.
After the change both meet their aims on both seeds.

## Why 3,000 is not reached

The units alone take 3,174 logic cells after packing (2,465 and 709), over
the budget before any top-level logic. The largest single items are the
word select, 519 cells by leaving it out (the AND-OR of 928 inputs needs
about 464 cells in any LUT4 form, because a LUT4 or carry half takes two
words with their selects), and the pulser's triplicated PULSER_INTERVAL
crossing, 254 cells and 375 flops in the split of 3365b14. On the engines
alone of 506b6d7, leaving out the flatness compares saves 101 cells and the
phase check 86, but both are functions the model and the interface
require. Recoding the sequencer's state one-hot changed nothing,
and two smaller rewrites that we tried (the take's valid through the select
chain, a shared zero test of the pulser's interval counter) each cost a few
cells more, so they were dropped.

The engines read 32 streams because each channel's matcher holds its own
calibration word. A select of a few words would need the words gathered per
group of channels in the back end, which is outside these units.

## Tests

All on 506b6d7 unless named. The pulser bench and `top_pulser_traffic`
were run again on dd61212.

| Command | Result |
|---|---|
| `make lint` | clean |
| `make -f tb/calib/calib.mk calib calib-planted` | 9 runs pass, 3 planted faults caught |
| `make -f tb/calib/calib.mk calib-four calib-four-planted` (working tree of 34073c0) | the four cases, each on the engine of its name in the four-engine build, and 1,540 RAM upsets on engine 2 pass; the twin write left out is caught |
| `make -f tb/calib/calib.mk calib-netlist calib-netlist-planted` | chains equal the AND-OR (32 inputs, 4 bits), RAM netlist equals its RTL over 19,307 reads, 3 planted faults caught |
| `OUT=build/calib_smoke sh tb/calib/smoke_run.sh` (dd61212) | 14 cases pass, among them `pulser +interval_writes`, the 4 planted cases fail |
| `make -C tb/top top-cases CASE_JOBS=1` (dd61212) | `top_pulser_traffic` passes, `top_clock_loss` fails as listed |
| `make -C tb/top top-bench` | pass, 34 checks |
| `make -C tb/top faults-short faults-planted FAULT_JOBS=2` (dd61212) | 150 injections over 6,354 sites, 0 missed; the 2 planted upsets caught |
| `make -C tb/top xcheck` | fails on `sdram_dqm` as listed (README, known issue 11), no calibration output among the offences |
| `make protection` (dd61212) | pass, 55 triplicated registers in 5,913 flops |

The select proof at the full 29 bits (`python3 tb/calib/select_check.py
--width 29`) passed on 3365b14 in 252 s. The chains of all bits are the
same generate, so the target runs it at 4 bits.
The three planted faults of the netlist checks are a wrong generate in the
first half of every chain, the twin write left off the read port and two
read address bits of every EBR swapped.

## Not run

The placed and routed whole design, the full campaign of `make -C tb/top
faults`, `make -C tb/top xcheck` on dd61212 and the long form of
`top_pulser_traffic` were not run on these changes. Before
b725f14 the calibration bench ran one engine only, so the four-engine RAM
of 506b6d7 was first compared with the model's tables there.
