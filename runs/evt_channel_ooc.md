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

## Sequential rewrite

The back end of one channel was rewritten for area, with the function and the
word formats unchanged. The matcher now reads one latency-buffer word at a
time and measures its sample from the window start with one subtractor, and
every window test is a sign or a short compare on that distance. It frees the
head of the buffer between triggers and during the flag pass of a trigger,
also for retired triggers. The lookup reads each hit's leading entry twice so
the leading fine time needs no register, runs one 22-bit accumulator over
about a dozen cycles and schedules the five products through the three
MULT18X18D (`E * S` for both entries, then ToT squared and `B * ToT` on the
second, `Cq * square` on the third). Port A and port B of the table share one
SECDED decoder, and a port A read never starts in a cycle with a port B
request. The 16-deep output queue with its (63,56) coder is gone. A finished
word waits in the lookup's working registers, and the matcher waits when the
builder is slow, so `dropped_windows` and the queue error counts read zero.
The SECDED coders take the overall parity from the even-weight data bits and
decode the flip position in two halves.

The lookup takes `S[b]` for the hit's bank, which changes one port:
`period_scale` is `[CHANNELS-1:0][1:0][15:0]` in `backend_array` and
`[1:0][15:0]` in `channel_backend`, indexed by bank. The injection flag uses
the span `k_t + 2` to `k_t + 10`, the calibration stream carries every marker
(0xF3 included) and every freed hit led inside the latest span, and pulser
hits stay in windows, as in the C++ model.

### Missing hits in backend_tb

The two lost hits of trigger 84,368 were freed before the matcher started the
trigger. The scan began at the free pointer on a word 57 cycles past the
window start. The dispatch horizon fell back to the time-based value in the
three cycles in which the trigger FIFO fetched its next word after a pop, and
an idle matcher freed against it. The horizon now holds its value until the
FIFO is empty (`read_empty` of `trigger_fifo`). The rewritten testbench still
fails in the same phase, see below, so this was not the only way to lose them.

### tdc write side

The first 160 MHz run failed on the tdc clock at 151.1 MHz. The path ran from
the free-pointer synchronizer through the Gray-to-binary chain and the
occupancy subtractor into the write enable. The converted pointer is now
registered and the full test is an equality compare, which leaves the buffer
looking full one cycle longer.

```
tb/evt/ooc_channel.sh build/evt/ooc_last 1      (clk_tdc 160 MHz, clk_evt 120 MHz)
Info:     Total LUT4s:      1144/83640     1%
Info:      Total DFFs:       739/83640     0%
Info: Max frequency for clock 'clk_tdc': 242.48 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk_evt': 131.37 MHz (PASS at 120.00 MHz)
```

| Run | LUT positions | TRELLIS_COMB | TRELLIS_FF | EBR | MULT18X18D | evt Fmax (target) | tdc Fmax (target) |
|---|---|---|---|---|---|---|---|
| final of the earlier runs | not recorded | 2,260 | 1,558 | 2 | 3 | 111.7 MHz (120) | 141.0 MHz (120) |
| sequential rewrite, first | 1,140 | 1,248 | 729 | 2 | 3 | 129.4 MHz (120) | 151.1 MHz (160) |
| sequential rewrite, final | 1,144 | 1,250 | 739 | 2 | 3 | 131.4 MHz (120) | 242.5 MHz (160) |

LUT positions are nextpnr's "Total LUT4s", which count two per CCU2C and six
per DPR16X4. Synthesized alone, the latency buffer takes about 310 of them
(its (36,29) decoder and encoder about 160), the matcher about 385 and the
lookup about 425. For 32 channels the back ends come to about 36,600 LUT
positions against 72,300 before. With 32 lines and encoders of about 1,200
each (38,400) that is 75,000 of the 83,640, which leaves about 8,600 for the
engines, the builder and SDRAM controller, the MAC and registers and the
voted control, whose estimates add up to about 16,500. The device still does
not fit.

The free side measured 0.199 words per evt cycle (five cycles a word) in the
drain block of `model_compare`. At 4 MHz of hits a channel writes about 0.045
words per evt cycle, and a default window at 300 kHz adds about 0.02 re-reads
per cycle for its two passes, so the matcher is busy about a third of the
time.

### Checks

`make -C tb/evt model` compares one channel with `match_channel` and
`correct_hit` of the C++ model word for word, with random tables, walk
coefficients, both period scales, bank swaps, window settings, markers,
retired triggers, a stalling builder and port B reads during traffic. Four
runs (L = 600, 40, 300, and a run with bursts at the 25 ns limit) compared
2,000 to 4,000 triggers each without a difference. The planted change of
the free edge is caught by it.

### Open

- The LUT target of about 600 positions a channel is missed by a factor of
  1.9. The three SECDED coders alone take about 230 LUT4.
- `backend_tb` fails in its first phase (two windows near trigger 83,200).
  In the bursts of that phase the matchers fall about 1,400 cycles behind the
  tdc time, words more than 1,024 cycles older than the free reference stay
  at the head of the buffer, and the 11-bit distance wraps, so they are
  neither freed nor passed, and a later window stops its scan on them. The
  model comparison, whose horizon never lags, does not see this. A fix needs a
  bound on the matcher backlog or a wider sample index.
- Only seed 1 was run, and hold was not examined.
