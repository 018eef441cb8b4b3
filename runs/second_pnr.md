# Whole design at 96% and 92% of the device: placement does not legalise

After the area reductions of this round the design fits the device, and we
tried to place and route it twice. Neither netlist got past legalisation, so
there is still no routed design and no timing figure.

## What changed in size

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | Logic cells packed | Device |
|---|---|---|---|---|---|---|
| 885080a (`runs/first_pnr.md`) | 56,559 | 13,115 | 686 | 62,985 | 91,938 | 109.9% |
| 13669f6 | 47,528 | 12,513 | 572 | 61,163 | 80,315 | 96.0% |
| 447a44e | 47,254 | 11,423 | 572 | 59,243 | 77,349 | 92.5% |
| 3e2dd85 | 49,475 | 10,462 | 572 | 58,891 | 76,880 | 91.9% |

Both later netlists also use 74 DP16KD, 24 MULT18X18D (96 before) and three
PLLs. The cells come from `synth_ecp5 -nowidelut` and the packed counts from
nextpnr-ecp5 0.11 (`TRELLIS_COMB` in its utilisation table).

Between 885080a and 13669f6 the front-end channel lost 117 LUT positions
(about 3,700 over 32 channels), the link and event builder 1,717, the register
block 2,160 (the period scales moved into the table RAMs) and the top level
1,052. The back ends lost about 2,700 with one lookup shared by four channels,
and about 1,700 LUT4 more because a channel's builder word is no longer
cleared on end beats. The unit records give the details:
`runs/encoder_prototype.md`, `runs/net_ooc.md`, `runs/event_ooc.md` and
`runs/evt_channel_ooc.md`. From 13669f6 to 447a44e the per-channel buffer and
table error counters became one-bit sticky flags in the top level, since
EVT_STATUS shows only a flag per channel. That took 1,090 CCU2C and 1,920
flops. The matcher of e8b3f99 reads a word per cycle for DR38 and uses
`below_constant` for seven of its compares, which turns about 960 CCU2C into
2,200 LUT4 and saves 469 logic cells in all. The 3e2dd85 netlist was made by
the CI run of that commit and was not placed.

## Place and route

Every run used the command of `make pnr` (static placer, delay lines bound
by `constraints/lines_place.py`), side by side, one core each.

| Netlist | Placer | Seed | Global placement | Legalisation | Outcome |
|---|---|---|---|---|---|
| 13669f6 | static | 1 to 4 | 9 min, overlap 11.5 to 11.7% | not finished after 60 min | stopped |
| 13669f6 | heap | 1 | 16 min | fails on a flop | error |
| 447a44e | static | 1, 2 | 7 min, overlap 9.9% | not finished after 90 min | stopped |
| 447a44e | heap, `--placer-heap-cell-placement-timeout 2` | 1 | no message after 70 min in the main loop | | stopped |

The static placer stops its global placement at 600 iterations with about
10% of the logic cells still overlapping, and then its strict legaliser has to
find a site for each of them. At 96% it ran for an hour without a message,
and at 92.5% for an hour and a half:

```
Info: overlap: COMB=11.7%, FF=4.0%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 71222 cells...
```

The heap placer gave up on a flop of an encoder:

```
ERROR: Unable to find legal placement for cell 'g_channel[4].front.encoder.offset[1]_TRELLIS_FF_Q_4'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

## Cause

The legaliser has to place 11,400 CCU2C in carry chains, which need runs of
free slices in one column, besides the 32 delay lines that the pre-place
script binds to 32 rows of 49 tiles. Two slices' flops also share their clock,
clock enable and set/reset, so with 59,000 flops in many small enable groups a
free LUT often has no usable flop beside it. At more than 90% of the logic
cells there is too little slack for both.

The largest remaining chain user is the matcher, with 73 CCU2C per channel,
most of them compares against constants (the free, injection-span and
scan-stop tests). Yosys builds a carry chain for every compare operator, and
the explicit form `below_constant` of `rtl/common/bergamot_pkg.sv` needs about
a quarter of the cells: three such compares on 11 bits took 19 CCU2C and
8 LUT4 as operators and 12 LUT4 in the explicit form. The matcher is being
rewritten for DR38, so the compares are changed after that.

## Tried and not adopted

Reading the window constants for every hit instead of keeping them per
channel would save 1,832 LUT positions and 2,304 flops, but the one SECDED
decoder of a lookup group then needs eleven cycles per hit, and the rated run
of the tb/evt model comparison retired 65 triggers late instead of 2. With
DR38 open that is the wrong way, so the change was not made.

## Not checked

- No placement was legalised, so nothing was routed: no Fmax, hold figure,
  crossing bound or sampling-clock spread exists for the whole design.
- Only the seeds listed were tried. The simulated-annealing placer was not
  tried, because it takes hours at this size.
