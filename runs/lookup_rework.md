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
