# Pulser and code-density engines, out of context

The pulser (`rtl/calib/pulser.sv`) and the code-density engines
(`rtl/calib/density_engine.sv`) were synthesized alone
(`synth_ecp5 -nowidelut`) and placed and routed with
`nextpnr-ecp5 --out-of-context --placer static` on seeds 1 and 2, the engines
with evt at 120 MHz and the pulser with its clock at 166 MHz and evt at
120 MHz. All runs use `flow/ooc/calib.sh` on the working tree of 4e8a720 with
`rtl/calib/` as described here, for example

    OUT=/var/cache/bergamot-build/calib/engines4 ENGINES=4 TOP=density_engine sh flow/ooc/calib.sh
    OUT=/var/cache/bergamot-build/calib/pulser TOP=pulser sh flow/ooc/calib.sh

Logic cells are nextpnr's TRELLIS_COMB count after packing. Fmax is the
figure after routing.

## Pulser

The first pulser gave every engine its own LFSR, interval counter and burst
sequencer. All four start from 0xACE1 and step at the same reloads, so they
ran the same sequence four times. The second keeps one schedule and gives
each engine only its gate (armed flag and channel), which changes no pulse.

| Pulser | LUT4 | CCU2C | FF | Logic cells | Fmax pulser, seeds 1/2 (MHz) | Fmax evt, seeds 1/2 (MHz) |
|---|---|---|---|---|---|---|
| one schedule per engine | 526 | 110 | 482 | 812 | 224.47 / not run | 279.33 / not run |
| one shared schedule | 269 | 61 | 306 | 425 | 211.15 / 213.27 | 313.48 / 311.62 |

    Info: Max frequency for clock 'clk_pulser': 211.15 MHz (PASS at 166.00 MHz)
    Info: Max frequency for clock    'clk_evt': 313.48 MHz (PASS at 120.00 MHz)

The 96 flops of the 32 lines (toggle, rising-edge and falling-edge flop of
each pulse) and the gate crossing make up most of what is left.

## Engines

The first engine was one sequencer per engine with separate read and write
address registers, its own adder for every sum and the verdict decided in
the cycle that computed the width difference. It reached 94.35 MHz on seed 1
with 2,368 logic cells (seed 2 was not run, the script then stopped at the
first failing seed). Registering the age of a word with its pending state,
the width difference, the flatness compares, the bump address and the
flatness limit, and one address register for both ports, brought one
engine to 122.26 / 120.98 MHz with 2,248 cells.

Four such engines (8,992 cells) and the pulser would need three times the
budget of 3,000 cells and would not fit beside the 75,646 cells of the last
full-size pack (83,640 on the device). The sequencer is therefore shared:
with ENGINES = 4 one instance serves all four engines, each with its own EBR
and histogram, and only the flatness walk, build and clear of complete
histograms run for one engine at a time. The 32 calibration streams meet in
one AND-OR of the one-hot ready, and the token rests a cycle on a channel to
register its valid, so no 32-input multiplexer sits in front of the
sequencer.

| Engines | LUT4 | CCU2C | FF | EBR | Logic cells | Fmax seeds 1/2 (MHz) |
|---|---|---|---|---|---|---|
| first version, one engine | 1,676 | 263 | 460 | 1 | 2,368 | 94.35 / not run |
| registered decisions, one engine | 1,586 | 248 | 495 | 1 | 2,248 | 122.26 / 120.98 |
| shared sequencer, ENGINES = 1, as in the tree | 1,591 | 255 | 632 | 1 | 2,279 | 129.90 / 133.01 |
| shared sequencer, ENGINES = 4, phase limit registered | 2,565 | 258 | 820 | 4 | 3,259 | 122.32 / 116.89 |
| shared sequencer, ENGINES = 4, one-hot token | 2,586 | 260 | 863 | 4 | 3,288 | 107.12 / 111.58 |
| the same, engine 0's RAM renamed `ram`, as in the tree | 2,597 | 259 | 863 | 4 | 3,297 | 122.56 / 123.02 |

    Info: Max frequency for clock 'clk': 122.56 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'clk': 123.02 MHz (PASS at 120.00 MHz)

With four engines each fix on the way (registering the selected RAM word
before the decoder, the powers of two of m, the phase limit, the flatness
result and a one-hot token for the input AND-OR) moved the worst path
elsewhere. The last two rows differ only in the name of engine 0's RAM
instance (kept at the top of the unit for the model-comparison testbench),
and they lie 11 to 15 MHz apart, so the placement decides more than the
logic. The worst paths are about 2.3 ns of logic and 7 ns of routing, from
the judgement's `side` flag and the span decode into the sequencer's state
and `resume` registers, which fan out over the four EBRs and the 32-input
AND-OR. The tree meets 120 MHz on seeds 1 and 2 with 2.1% and 2.5% to
spare, which is not much. A one-hot state register or a duplicated `resume`
register near the EBRs is the next thing to try if it slips in context.

## Budget

The budget for the pulser and all four engines is 3,000 logic cells. The
pulser and the shared sequencer take 425 + 3,297 = 3,722, which is 24% over.
Four separate engines would take 425 + 4 x 2,279 = 9,541. The split below
is an estimate from the structure of the RTL, not a measurement per part:

| Part | Logic cells, estimated |
|---|---|
| 32-input AND-OR of the calibration words (29 bits, 16 LUT4 each) | 460 |
| read multiplexer of the four EBRs and the (36,29) SECDED decoder and encoder | 180 |
| verdict, running widths, bump addresses and the saturating counter | 250 |
| flatness compares, phase product and compare, table entry, divider | 450 |
| sequencer, its 51 states and the write-data and address multiplexers | the rest |

The requirements' estimate of 2,400 LUTs for four engines leaves 600 each,
which is below what the input selection and the SECDED coder take alone for
four separate engines. With one shared sequencer the budget is within reach
but was not reached in this run. The largest remaining items are the
write-data and address multiplexers, which a datapath with one adder and one
operand multiplexer could replace.

## Against the model

The model-comparison testbench of `tb/calib/` (`density_engine_tb.sv` with
streams and expected results from `engine_case.cpp`) was run on the RTL of
this record with ENGINES = 1:

    make -f tb/calib/calib.mk calib CALIB_BUILD=/var/cache/bergamot-build/calib/model_bench
    make -f tb/calib/calib.mk calib-planted CALIB_BUILD=/var/cache/bergamot-build/calib/model_bench

All nine runs pass (the four cases on seeds 1 and 2, and the first case on
seed 3 with 2,000 single-bit upsets in the RAM), and the three planted
faults are caught:

    density_engine_tb: 305228 words, 112212 judgements, 5807 table writes, 9 swaps, 9511532 cycles
    PASS density_engine_tb
    plant table_word caught: ERROR cycle 2251807: channel 3 write 364 <= 529 unexpected at build 292 of 387, scale 112 of 112

ENGINES = 4 was not run on that bench, whose stream feeds one engine.

## Not run or not checked

* No in-context run. The units are not in `flow/rtl.f` or `bergamot_top`,
  so `make synth`, `make pack`, the crossing list and the control-set check
  do not see them yet.
* The bring-up testbenches `tb/calib/smoke_engine_tb.sv` and
  `tb/calib/smoke_pulser_tb.sv` check the units against their own reference
  of the rules, not against `model/src/engine.cpp`. They are the only
  simulation of ENGINES = 4 and of the pulser.
  `OUT=/var/cache/bergamot-build/calib/smoke sh tb/calib/smoke_run.sh` on the
  RTL of this record passes all 13 cases and fails the 3 planted ones, as it
  should. The engine cases cover one histogram at m = 12 of clean pulses, one
  with nine kinds of spoiled injection, a gapped histogram (empty_bin), a
  phase-biased one (phase_bias) and, with ENGINES = 4, all four engines
  completing together. No case reaches lattice or full_bin, a second table
  of the same channel, a burst or an evt reset in mid-traffic.
* The pulser testbench uses short intervals (base 100, burst base 40, four
  pulses a channel, guard 64) and checks the toggle lead, the pulse width in
  simulation, the interval against the LFSR, the gate and the phase steps.
  The default settings were not simulated.
* The pulse width on the routed netlist (the skew between the rising-edge
  and the falling-edge flop of each line) was not read from the SDF.
