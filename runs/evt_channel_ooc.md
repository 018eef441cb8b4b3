# One channel back end, out of context

The channel back end (`channel_backend`: latency buffer read and write sides,
matcher, lookup with walk correction, output queue) was placed and routed alone
to see whether the matcher and the lookup leave the evt clock a third of margin
(120 MHz against the 90 MHz domain). Both clocks were constrained to 120 MHz.

```
tb/evt/ooc_channel.sh build/evt/ooc 1
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 \
  --placer static --seed 1 --threads 1
```

## First run

The evt clock reached 93.0 MHz. The critical path started at the EBR of the
latency buffer (4.26 ns clock-to-out, `buffer.memory.0.0.DOB6`) and ran through
the SECDED decoder into the read register. The table EBR had the same shape on
port A. We added one plain register behind every EBR read port (latency
buffer, table ports A and B, trigger FIFO), which costs one cycle of read
latency each, and moved the lookup pipeline along by one stage.

## Final run

```
Info: Max frequency for clock 'clk_tdc': 140.96 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'clk_evt': 111.68 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source buffer.read_data_TRELLIS_FF_Q_15.Q
Info:    routing  0.95  1.35 Net read_data[18] (70,38) -> (66,39)
```

The path now runs from the decoded latency-buffer word through the matcher's
sample arithmetic (sample minus window start or horizon, then the signed
compares) into its state registers. The lookup and walk pipeline is not on the
worst path.

| Run | evt Fmax | tdc Fmax | TRELLIS_COMB | TRELLIS_FF | RAMW | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| first, EBR read straight into the decoder | 93.0 MHz | 141.9 MHz | 2,203 | 1,547 | 16 | 2 | 3 |
| final, registered EBR outputs | 111.7 MHz | 141.0 MHz | 2,260 | 1,558 | 16 | 2 | 3 |

The synthesis stat of the final version (`tb/evt/synth_check.sh`) gives 1,222
LUT4, 2 DP16KD and 3 MULT18X18D for one channel.

## Open

- The evt clock misses the 120 MHz unit target by 7%. It meets the 90 MHz
  domain clock. The fix is to register the decoded sample and the window
  offsets one cycle before the compares in the matcher, which the scan and
  free loops can absorb.
- The channel is far above its share of the LUT budget (about 2,260 LUT
  positions against about 530 per channel for latency buffer, matcher and
  lookup together). The largest parts are the output queue with its (63,56)
  SECDED coder, the matcher's parallel window compares and the lookup's
  pipeline registers.
- Only seed 1 was run. Hold was not examined in this out-of-context run.
