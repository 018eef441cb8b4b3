# Pulser and code-density engines in bergamot_top

The pulser and one `density_engine` with ENGINES = 4 are now in `flow/rtl.f`
and in `bergamot_top`. Lane `8e + i` of the pulser drives `pulse` and
`inject_toggle` of channel `8e + i`, the engine takes the 32 calibration
streams of `backend_array`, and the pulser steps the transmit PLL's phase
through PHASESEL, PHASEDIR, PHASESTEP and PHASELOADREG in place of the old
reg-domain stepper in `clocks.sv`. The engine shares each channel's table
port with the register port (the first to ask holds it until `table_done`,
the register port first on a tie), its swaps cross into reg through a
`cdc_transaction` and set the ACTIVE_BANK master, and the top raises the
scrubber's `building` flags of a channel from a built histogram until its
swap. CALIBRATION (0x0015) holds m and the pulser's on/off bit,
PULSER_PHASE lost its INTERVAL field, and EVT_STATUS[13] to [15] and bit 18
of EVT_STATUS[16 + n] carry the engine counters and the calibrated flags.

All figures below are from the working tree on top of e868414, with the
same commands run on a clean `git archive` of e868414 for the column
before.

## Resources

`make synth pack` and `make budget`:

| Figure | e868414 | engines connected |
|---|---|---|
| logic cells (TRELLIS_COMB) | 74,659 (89.3%) | 79,709 (95.3%) |
| flops | 48,799 (58.3%) | 52,177 (62.4%) |
| EBR | 90 | 94 |
| pulser and engines, cells / flops | not built | 3,479 / 1,202 |
| back end of one channel, cells / flops | 728 / 474 | 758 / 529 |
| front end of one channel, cells / flops | 1,115 / 652 | 1,121 / 661 |
| control, registers, supervisors, cells | 3,375 | 3,465 |
| flop sets under eight flops (`make control-sets`) | 101 tiles | 131 tiles (limit 209) |

    Info:                DP16KD:      94/    208    45%
    Info:            TRELLIS_FF:   52177/  83640    62%
    Info:          TRELLIS_COMB:   79709/  83640    95%

The design grew by 5,050 cells, more than the 3,479 of the engines and the
pulser. The rest is logic that synthesis used to remove. With the
calibration streams drained and the toggles tied low, the matcher's stream
output and the front end's injection marker and span had no load. Now
each back end carries about 30 cells and 55 flops more, and each front end
about 6 cells and 9 flops. The engines and the pulser take 3,479 cells
against their budget of 3,000, a little less than the 3,722 measured alone
(`runs/calib_ooc.md`).

`make budget` fails as before (known failure). The whole design is 80,744
cells with the 1,035 still set aside for the supervisors, against 63,000,
and 52,177 flops against 47,000.

## Checks

| Command | Result |
|---|---|
| `make lint` | clean |
| `make -f tb/calib/calib.mk calib calib-planted` | 9 runs pass, 3 planted faults caught |
| `OUT=build/calib/smoke sh tb/calib/smoke_run.sh` | 13 cases pass, the 4 planted cases fail as they should |
| `make -C tb/top top-bench` | PASS, 34 checks |
| `make -C tb/top test` | clocks_tb 44, registers_tb 182 (before the checks of the next row), 37 system cases pass |
| `make -C tb/top registers_tb`, with the swap and M checks | 195 pass |
| `make -f tb/evt/scrub.mk` | seeds 1 to 3 pass, with the new check of the `building` flags |
| `make -C tb/evt lint secded compare latency_buffer lookup model synth planted` | pass, 5 planted faults caught |
| `make -C tb/evt backend`, `make -f tb/evt/shared_lookup.mk`, `matcher.mk`, `output_buffer.mk`, `settings.mk`, `upsets.mk` | pass |
| `make regmap-check`, `make scripts-check` | pass, selftest 37 of 37 |
| `make -C tb/top faults-short faults-planted FAULT_JOBS=3` | 150 injections, 150 pass, planted upsets caught |
| `make crossings-list` | 25,630 paths in 176 groups, all synchronized |
| `make protection` | 31 triplicated registers in 4,155 flops, pass |
| `make control-sets` | pass |
| `make pack` | 28 resources within the device |

The pulser smoke bench now also holds `enable` low for 200 us and counts
toggles and pulses (none after the two-flop delay). With `+stuck_enable`
the bench keeps `enable` high and fails with 1,424 events. The scrub bench
flags bank 1 of channel 1 as being built for one scrub period and checks
that an upset there stays while one in bank 0 is corrected, and that the
next period corrects it. A copy of `shared_lookup.sv` that ignores the
flags fails it (`FAIL building ... word 2fa of the bank being built was
rewritten`, 512 scrub reads in the flagged bank).

`registers_tb` now sends two engine swaps through the swap crossing and
reads them back from ACTIVE_BANK_LOW and from the evt working copy, and
checks that M = 3 is taken as 12. A copy of `registers.sv` that indexes
the bank master with the low six bits of the swap word fails four checks
(`FAIL swap sets the channel's bank bit: 0x80000801, expected
0x80000021`).

## Crossings

The crossing checker rejected the pulser's way into the lines at first:

    check_crossings: FAIL: pulser -> tdc: pulser.sv:255 into g_channel[0].front.line.first_rank DI: logic between the source and the first synchronizer stage

The pulse is the AND of a rising-edge and a falling-edge flop, and it
enters tap 0 like a hit, so it has logic in front of the first rank on
purpose. The checker now has a class "pulser into tap 0" for a flop of
`pulser.sv` that reaches the pulse input of a line through one LUT.
Synthesis drops the name of the falling-edge flop (its cell becomes
`g_channel[0].front.line.pulse_LUT4_Z_D_TRELLIS_FF_Q`), so the structure
decides. In a copy of the netlist with those 32 flops attributed to
`tdc_channel.sv` the check fails again on all 32 lines. `doc/crossings.rst`
was regenerated with the command of the README. Besides the new rows of
the pulser, the swap and the calibration configuration, some rows of the
rx-to-evt acknowledgement data (`network.control_data`) now name other
capturing registers; they are all held data with a synchronized request.

## Not run

* No place and route, so the engines' 120 MHz out of context is not known
  to hold at 95% fill, and `make crossings` was not run.
* The `bergamot_top` bench simulates 676 us, and the first histogram pulse
  comes 92,232 pulser cycles (738 us) after the pulser reset, so no
  injection, table write or swap happened in it. The pulser runs at its
  reset rate there (CALIBRATION.PULSER is 1 at reset).
* `make -C tb/top xcheck` does not build in this Icarus, on files outside
  this change (`cdc_config.sv`, `trigger_dispatch.sv` and others).
* The full fault campaign and `make planted` were not rerun. No row of
  `tests/planted_faults.tsv` lies in a file of this change.
