# SECDED decoders of the lookup and the latency buffer, out of context (6e00d90)

After the dispatch fix (2e9a7c7) the 32-channel out-of-context run failed
clk_evt at 107.8 MHz on the lookup's table decoder:

```
CHANNELS=32 ERROR_COUNT_BITS=1 tb/evt/ooc_channel.sh <dir> 1 ooc_backend
Info:   clk-to-q  0.40  0.40 Source backend.g_group[2].lookup.ram_word_TRELLIS_FF_Q_7.Q
Info:                          Sink backend.g_group[2].lookup.coefficient_a_TRELLIS_FF_Q_71.M
Info: 2.02 ns logic, 7.26 ns routing
```

The decoder now splits at its syndrome (`secded_syndrome` and
`secded_correct` in rtl/common/secded.sv, `secded_decoder` is the two
together). In the lookup every table EBR has its own syndrome and flat
parity behind its output, registered with the data word, and the next cycle
selects the channel, corrects and writes the destination. The read still
takes two cycles, so the lookup is cycle for cycle the same at its ports.
The latency buffer registers the syndrome and parity of each third of the
word behind the EBR and adds the thirds in the next cycle, keeping its
three-cycle read. Its Gray-to-binary conversions are written as one XOR
reduction per bit, which took the tdc path from nine LUT levels to six.

| Run (seed 1) | clk_evt | clk_tdc | LUT4 | DFF |
|---|---|---|---|---|
| 32 channels, 2e9a7c7 | 107.78 MHz | 160.26 MHz | 25,419 | 23,934 |
| 32 channels, split decoders | 110.47 MHz | 181.88 MHz | 25,870 | 24,686 |
| 8 channels, 2e9a7c7 | 111.56 MHz | 172.98 MHz | 6,934 | 6,474 |
| 8 channels, split decoders | 115.02 MHz | 178.67 MHz | 7,062 | 6,662 |

The worst clk_evt path at 32 channels is now the lookup's entry
arbitration (decoded channel of the last window read through
`still_in_flight` and the round robin into `grant_channel`, 9.05 ns). At 8
channels it is the trigger FIFO's decoder into its error counter.

A first version kept one decoder behind the 4-to-1 select and registered
its syndrome, which added a cycle to every lookup read (hit word at T + 14).
It reached 120.6 MHz at 8 channels, but `make -C tb/evt rate` then failed
(38 of 40 rated runs, 1 trigger retired late, worst start 893 cycles of the
896 reach), and its 32-channel static placement did not converge in 31
minutes. It was dropped.

`make -C tb/evt rate` with the final version gives the same figures as
2e9a7c7: 40 of 40 rated runs, 4,722 triggers, 0 retired late, worst start
delay 828 cycles. Only seed 1 was placed, and hold was not examined.
