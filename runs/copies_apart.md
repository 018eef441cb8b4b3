# Copies of protected registers after placement

The requirements ask for the copies of protected state to be placed apart.
`make protection-placed` (`scripts/check_protection.py placed`, at least two
tiles between any two copies of a bit) had not been run on a full-size
route. It was run on the routed seed 1 of the sixth release (f77e21d,
`runs/sixth_pnr.md`) with the listing of `make protection` from the same
netlist:

    python3 scripts/check_protection.py placed build/flow/release/seed_1/routed.json \
      --netlist build/flow/bergamot.json --min-distance 2

    FAIL registers.tdc_config.working_copies: ... bit 0: copies 0 and 1 at X71/Y20 and X71/Y20, 0 tiles apart
    FAIL ring.pointers.pointer_copies: ... bit 0: copies 0 and 1 at X85/Y13 and X85/Y13, 0 tiles apart
    check_protection: FAIL, 17 registers with copies closer than 2 tiles

17 of the 28 triplicated registers have copies of some bit in one tile. This
is what a timing-driven placer does with three flops that feed one voter, so
the copies need placement constraints.

## Two attempts with placement regions

nextpnr-ecp5 0.11 takes regions from a `--pre-place` script
(`ctx.createRectangularRegion`, `ctx.addBelToRegion`,
`ctx.constrainCellToRegion`), and the static placer honours them: in a
small test design, flops constrained to a 3 x 3 tile region were placed
there. Both attempts gave copy k of every listed bit the slice bels of every
sixth line of tiles, offset by 2k, so two copies of a bit can never be closer
than two tiles. Both ran on the netlist of f77e21d, seed 1, with the delay
lines bound as usual and 4,110 flops constrained.

| Attempt | Stripes | Result |
|---|---|---|
| 1 | columns, copy k in columns 2k mod 6 | strict legalisation never finished; in a 16-bit test with a carry chain per copy it hung as well |
| 2 | rows, copy k in rows 2k mod 6 | the 16-bit test placed in a second (copies at Y48, Y50, Y52); the full design stayed in strict legalisation of 68,124 cells for 23 minutes (the unconstrained run legalises at once) and was stopped |

Carry chains run along a row, so column stripes cannot hold a counter's
flops when the packer has put them into the chain's slices, which explains
the first attempt. The second is probably the same kind of conflict: where
the copies share one adder (the voted value plus one), the packer can put
flops of two different copies into the slices of that one chain, and no
legal position exists. The Python interface of nextpnr 0.11 shows no
cluster membership, so the script cannot leave such flops out.

The fix is in the RTL: each copy of a counter needs an adder of its own that
synthesis keeps, or the flops of the copies must not be packed into carry
slices. Neither was done here. The placed check stays a known issue, and the
pre-place script of the attempts is not in the flow.
