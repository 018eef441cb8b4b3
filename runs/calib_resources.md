# Pulser and code-density engines against their resource budget

The budget gives the pulser and the four code-density engines 3,000 logic
cells after packing (`doc/specification.rst`, Budget). In the whole-design
netlist of 36269fe they took 4,296. All figures below come from the
working tree on top of 36269fe, with the falling-edge flop of each pulse
line without its reset (`always_ff @(negedge clk_pulser) fall_flop <=
rise_flop;`, initial value zero) in both columns. The column before is the
`rtl/calib/` of 36269fe with only that change.

## Measured first

`tb/calib/ooc.sh` synthesizes one unit as `flow/synth.ys` does (with the
carry map and `scripts/open_carry_ends.py`), packs it, splits it by block
with `tb/calib/calib_split.py` and places and routes it out of context on
seeds 1 and 2:

    TOP=density_engine OUT=build/calib_ooc/density_engine sh tb/calib/ooc.sh
    TOP=pulser OUT=build/calib_ooc/pulser sh tb/calib/ooc.sh

Synthesis names a cell after a net it touches, so the split by block is
approximate. A cone of logic often takes the name of one register in it,
which moves cells between blocks from run to run (the pulser's schedule is
mostly named after `burst_flag` or `lfsr_next`, for example). The totals are
exact. Logic cells of the split are counted before packing, and packing
added 12 to the engines and 4 to the pulser.

| Block (before) | Logic cells | Flops |
|---|---|---|
| engines: selection of the 32 calibration words | 729 | 39 |
| engines: judgement, widths, bumps | 494 | 180 |
| engines: shared arithmetic (product, sums, divider) | 577 | 120 |
| engines: flatness walk and build | 378 | 144 |
| engines: RAM address and write data | 266 | 42 |
| engines: SECDED coders and the read select of four EBRs | 230 | 38 |
| engines: sequencer, scale queue | 205 | 61 |
| engines: per-engine figures (taps, period, m) | 152 | 168 |
| engines: outputs | 48 | 70 |
| pulser: schedule (interval counter, LFSR, reloads, clamp) | 334 | 127 |
| pulser: PULSER_INTERVAL crossing, three copies | 162 | 241 |
| pulser: 32 lines (toggle, rising and falling flop, gate decode) | 130 | 127 |
| pulser: gate crossing from evt | 46 | 95 |
| pulser: phase steps, bursts, resets | 24 | 20 |

Three things stood out. The word select is an AND-OR of 32 words of 29
bits, which LUT4 alone build as 21 LUTs a bit. Each engine's figures of the
completed histogram (tap counts and period) sat in flops behind four-way
selects, and the four EBRs had a 36-bit select behind them. In the pulser
the clamp that lets a shorter interval take effect at once cost 71 cells
(an adder for the longest interval and a 19-bit compare with the count, as
measured by leaving it out).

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
  reloads are registered, because the vote of the interval's working
  copies, the mask and the adder took the whole pulser cycle.

No width of a counter, sum or table entry changed. The new widths are the
9-bit decodes of m (above) and the 29-bit product.

## Results

| Figure | Before | After |
|---|---|---|
| engines alone, logic cells / flops | 3,091 / 863 | 2,465 / 650 |
| engines alone, EBR / MULT18X18D | 4 / 0 | 4 / 2 |
| engines, clk at 120 MHz, seeds 1 / 2 | 123.15 / 114.88 MHz | 137.87 / 139.33 MHz |
| pulser alone, logic cells / flops | 700 / 610 | not measured |
| pulser, clk_pulser at 166 MHz, seeds 1 / 2 | 130.24 / 141.76 MHz | 203.09 / 190.15 MHz |
| pulser, clk_evt at 120 MHz, seeds 1 / 2 | 242.54 / 247.34 MHz | 296.56 / 272.03 MHz |
| pulser, clk_reg at 66 MHz, seeds 1 / 2 | 285.47 / 237.08 MHz | 276.70 / 287.52 MHz |
| both alone, logic cells | 3,791 | not measured |
| whole design, engines and pulser (`make budget`) | 4,296 / 1,751 | not measured |

## Tests

| Command | Result |
|---|---|
| `make lint` | clean |
| `make -f tb/calib/calib.mk calib calib-planted` | 9 runs pass, 3 planted faults caught |
| `make -f tb/calib/calib.mk calib-netlist calib-netlist-planted` | chains equal the AND-OR (4 bits), RAM netlist equals its RTL over 19,307 reads, 3 planted faults caught |
| `OUT=build/calib_smoke sh tb/calib/smoke_run.sh` | 13 cases pass, the 4 planted cases fail |
| `make -C tb/top top-cases CASE_JOBS=1` | `top_pulser_traffic` passes, `top_clock_loss` fails as listed |

The select proof at the full 29 bits passed once in 9 min 20 s. The
chains of all bits are the same generate, so the target runs it at 4 bits.
The three planted faults of the netlist checks are a wrong generate in the
first half of every chain, the twin write left off the read port and two
read address bits of every EBR swapped.

## Not met or not run

The pulser after the change, both units together and the whole-design
netlist were not measured in this state.
