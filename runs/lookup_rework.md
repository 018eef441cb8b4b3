# Shared lookup: hits without a trailing edge, local reset, smaller group

The lookup of a group of four channels was about 300 logic cells and 273
flops a channel, against a back-end bar of 450 cells for the whole channel,
and the evt unit reset into its per-window W was the worst clk_evt path of
the fifth release run (`runs/fifth_pnr.md`, seed 1, 12.06 ns). This rework
also closes DR31, so hits without a trailing edge are no longer walk-corrected
at tot 16383 u.

## What changed

We measured each candidate on one group before keeping it (yosys
`synth_ecp5 -nowidelut`, `stat` of `shared_lookup` with CHANNELS=4). Each
row adds to the one above.

| Step | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|
| 4e8a720 | 1,030 | 71 | 1,092 | 0 |
| A, B, Cq and S in LUT RAM, one row a channel | 797 | 71 | 812 | 19 |
| W and the parked codes of a hit in LUT RAM too | 723 | 71 | 712 | 26 |
| unread EBRs clear their output, OR in place of the channel select | 697 | 71 | 712 | 26 |
| one register behind the OR and one syndrome (dropped, see below) | 654 | 71 | 658 | 26 |
| DR31 and the local reset | 657 | 71 | 659 | 26 |
| one adder a stage in place of shared adders, 16-bit ToT | 595 | 68 | 689 | 26 |
| kept: a register for each EBR output, then OR and one syndrome | 590 | 68 | 743 | 26 |

The flops of the window constants cost more in their four-way read selects
than in the flops themselves, and a LUT RAM row a channel does the select
with its asynchronous read. Sharing an adder between two stages needed a
select on both operands, which cost more than a second carry chain. The
table port's data select (about 78 LUT4 a group) and the entry select
(about 100) are still there. The first needs one address and data a group,
which is a port change; the second needs the matchers to hand over their
entries in another form.

## Timing and resources, out of context

`tb/evt/ooc_channel.sh OUT SEED shared_lookup` (static placer, evt at
120 MHz, `tb/evt/ooc_lookup.sdc`), seeds 1 and 2, on 4e8a720 and on 4e8a720
with this change.

| Lookup group | Logic cells | RAMW | FF | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|
| 4e8a720 | 1,206 | 0 | 1,092 | 4 | 3 | 143.84 | 138.99 |
| this change | 916 | 26 | 743 | 4 | 3 | 145.05 | 142.76 |

That is 229 logic cells and 186 flops a channel in place of 302 and 273,
with 6.5 RAMW cells a channel besides. Worst paths:

    before seed 1  6.95 ns  table_waiting -> window_bank CE (entry grant into the window registers)
    before seed 2  7.20 ns  kind -> ram_write_word
    after  seed 1  6.89 ns  read_copy -> coefficient_c LUT RAM write data
    after  seed 2  7.01 ns  stage_valid -> window_bank CE

Out of context the reset is a port, so these runs do not show the evt
reset path itself. The reset now reaches one flop (`running`), the table
request flags, the `entry_ready` gate and the pulse outputs of each group;
everything else follows `running` a cycle later.

## Placer stall

With the OR taken straight behind the four EBRs and one register after it,
the static placer did not finish. It held the EBR overlap at 50% for 27,049
iterations on seed 1 and 23,055 on seed 2 (stopped after about 28 minutes),
where both designs around it converged in about 400. The 18 OR nets joined
all four EBRs. One variant converged on seed 1 and stalled on seed 2. With a
register for each EBR output the four EBRs share only their address and data
inputs, as before, and four runs (both RAM gatings, seeds 1 and 2) converged
in 394 to 406 iterations. This costs 54 flops a group against the dropped
row. The whole design has not been placed with the change, so we do not know
yet whether it meets the same stall elsewhere.

## Tests

On a HEAD export with the files of this change, because other units were
being edited in the working tree: `make -C tb/evt lint lookup backend model
synth planted`, `make -f tb/evt/shared_lookup.mk` (nine runs), `make -C
tb/top test` (37 of 37 cases, clocks_tb and registers_tb), `make -C tb/top
top-bench`, the model's self-tests and planted faults, and `make -f
tests/model/tests.mk model-tests`, `model-tests-full` and
`model-tests-planted` (12 of 12). `make -f tb/evt/upsets.mk` and
`settings.mk` fail on the change, because their expected words still take A
off hits without a trailing edge. With that one line changed in each they
pass.

The new directed cases fail on the old lookup: `lookup_tb` with 2 errors
(the hit in the window's last cycle cut, the one two cycles early kept), and
`shared_lookup_tb` with wrong t_rel on every hit without a trailing edge. The
one-cycle table request in the first cycle after a reset, and the entries
offered in the first cycle of a reset, each failed on a planted copy (request
flags on the local reset, `entry_ready` without `rst_n`).

Not run: the whole-design synthesis, pack and release P&R, the rate bench
(`make -C tb/evt rate`), `make test` as a whole, and the four-state Icarus
run.

# Table scrubber in the shared lookup

The table scrubber was not built (README, known issue 3). It now sits in
`shared_lookup`, one for each group of four channels, and uses the single
EBR port that the lookup reads and the table port already share. A slot
falls due every 16 cycles, for the channels in turn, so each table gets one
read-modify-write every 64 cycles and a pass over its 1024 words takes
65,536 cycles (0.73 ms at 90 MHz). The read takes a cycle that no lookup
read, table access or new entry claims, the shared decoder checks the word
and pulses `single_error` or `double_error`, and a corrected word is
written back with new check bits. The table port of the scrubbed channel
waits from the read until the write-back, so a register write to the word
lands after the scrub and wins. The bank that an engine is building is
skipped through two flags a channel, tied to zero until the engines are in.

Our first version stopped the slot counter while a slot waited for a free
port. Under the heavy table traffic of the new testbench it fell about 6,000
cycles behind in one pass and left two single errors uncorrected at the end
of the period. Slots are now owed instead, up to three, and once two are
owed no new entry is taken until the scrubber has caught up. The same run
then ended exactly 4,220 slots (67,520 cycles) after the release.

## Resources and timing, out of context

`tb/evt/ooc_channel.sh OUT SEED shared_lookup` (static placer, evt at
120 MHz), on an export of 4e8a720 with the working-tree `shared_lookup.sv`
of the rework above (before) and with the scrubber (after).

| Lookup group | LUT4 | CCU2C | FF | Logic cells | RAMW | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| before | 590 | 68 | 743 | 916 | 26 | 4 | 3 | 145.05 | not rerun |
| with scrubber | 628 | 74 | 777 | 970 | 26 | 4 | 3 | 134.66 | 126.58 |

The scrubber costs 54 logic cells and 34 flops a group, about 14 cells a
channel. Worst paths:

    before seed 1  6.89 ns  read_copy -> coefficient_c LUT RAM write data
    after  seed 1  7.43 ns  tot -> walk_right -> MULT18X18D -> walk_product
    after  seed 2  7.90 ns  read_copy -> syndrome -> detected -> scrub_finish -> scrub_owed CE

The seed 2 path runs through the decoder into the slot bookkeeping, because
a word without a correctable error ends its slot in the cycle it is
checked. Ending the slot a cycle later from a registered flag would take
it off that path and keep table accesses within 12 cycles, but we have not
made or run that change.

## Tests

`make -f tb/evt/scrub.mk` (new, `tb/evt/scrub_tb.sv`) loads random tables
straight into the EBR arrays, plants 6 single and 3 double errors a channel
in words that no lookup reads, and runs hits and table accesses on all four
channels for one scrub period and 2,000 cycles. It checks every written
word and the 12-cycle hit latency against `tb/evt/lookup_reference.sv`,
every word of all four tables at the end (singles corrected, doubles left),
the pulse counts (exactly one per planted word), and a register write
requested in the cycle of the scrub read of a word with a single error,
which must return the corrected word with error 00 and remain in the RAM.
Seeds 1 to 6 pass. Two planted copies fail it on seed 1: with the
write-back turned into a read, 11 RAM words, the counts and the collision
case fail; without the hold on the table port, the collision case returns
error 01 and the RAM keeps the scrubbed word instead of the register
write.

`tb/evt/shared_lookup_tb.sv` now follows the scrubber's reads and writes in
the DUT, expects a pulse for each scrub read of a planted word and clears a
planted upset when any write reaches the word.

On an export of 4e8a720 with the owned files and the working-tree
`model/backend.cpp` and `model/backend_selftest.cpp` (the model side of
DR31): `make -f tb/evt/shared_lookup.mk` passes all nine runs, `make -C
tb/evt lint lookup backend` passes, and `make -C tb/evt model` fails with
12 word-count errors. It fails in the same way without the scrubber, on
the same export with the lookup of the rework above, so the failure comes
from the export and not from this change. We have not found which
working-tree file it needs. `make -C tb/evt synth` passes (synth_check:
LUT4 628, CCU2C 74, TRELLIS_FF 777 for the group).

The system cases first failed with the scrubber: `system_reset_evt` built
or dropped only 7 of 8 triggers and `system_reset_tdc` found no trigger
with a window before the epoch. The RTL was not the cause. The table load
takes 209 evt cycles longer with the scrubber (4,944 against 4,735, 3,520
of 25,008 writes held for 1 to 3 cycles), the bench draws its trigger
times from the same generator as its ring back-pressure, and the new draw
broke two assumptions of the bench. Replayed with the scrubber run's
schedule, the lookup without the scrubber fails both cases in the same
way, and over 40 seeded schedules with the same start both designs fail on
exactly the same seeds. The bench now keeps triggers 8 us away from an
evt reset (the 896-cycle reach is 7.47 us; a trigger took up to 4.31 us
from stamp to last word) and places one trigger 2 us after a tdc release,
so a window before the epoch is always there. With that, on f77e21d with
the scrubber, every system case, the `bergamot_top` bench and the short
fault campaign pass.

The seed-2 worst path ran from the decoder's error flags into the slot
counters. A clean word now ends its slot one cycle after the check, from
a registered flag, while the hold on the table port still ends with the
check, so access timing is unchanged.

| Lookup group | LUT4 | FF | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|
| scrubber, slot ended from the decoder | 628 | 777 | 134.66 MHz | 126.58 MHz |
| slot ended from a registered flag | 642 | 778 | 136.07 MHz | 137.40 MHz |

Not run with the scrubber: seed 2 before the change, the release place
and route (`make release` ran on f77e21d, without it), the rate bench and
the four-state Icarus run.
