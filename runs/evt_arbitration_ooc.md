# Lookup entry arbitration and trigger FIFO decoder, out of context

After the split decoders (6e00d90, `runs/evt_decoders_ooc.md`) the worst
clk_evt path of the 32-channel back end out of context was the lookup's
entry arbitration: the decoded channel of the last window read through
`still_in_flight` and the round robin into `grant_channel` (9.05 ns). At 8
channels it was the trigger FIFO's decoder into its error counter (8.69 ns).

The lookup now sets three one-hot registers a cycle ahead (`window_done` for
a window's last constant, `last_select` for stage 11, `front_select` for
stage 0), so `still_in_flight` decodes no channel number, and the round robin
picks the lowest set bit of fixed masks instead of indexing by a channel
number. The trigger FIFO registers the syndrome and parity behind its EBR
and corrects in the next cycle, so a word still takes two cycles. Side-by-side
benches in the build folder (not in the repository) compared the old and new
modules cycle for cycle on random inputs with resets and planted upsets:
no mismatch in 1,200,000 cycles of the lookup at 4 channels, 200,000 at 5 and
at 32, and 400,000 evt cycles of the FIFO, while a one-character change to
either module was caught.

Command: `CHANNELS=N ERROR_COUNT_BITS=1 tb/evt/ooc_channel.sh <dir> <seed>
ooc_backend`, nextpnr-ecp5 0.11, static placer, evt at 120 MHz. Before and
after are copies of 6e00d90, the after copy with the two files changed; the
matcher is that of 6e00d90 in both.

| Run | clk_evt before | clk_evt after | clk_tdc after |
|---|---|---|---|
| 32 channels, seed 1 | 110.47 MHz | 95.53 MHz | 180.57 MHz |
| 32 channels, seed 2 | 95.93 MHz | 107.97 MHz | 177.27 MHz |
| 8 channels, seed 1 | 115.02 MHz | 129.42 MHz | 200.08 MHz |
| `shared_lookup` alone, 4 channels | 132.89 MHz | 143.78 MHz | |

The arbitration path no longer tops any 32-channel run. On both seeds the
worst path at 32 channels is now the matchers' combined ready flag into the
dispatch release (10.47 ns on seed 1, 8.81 ns of it routing), which the
seed 2 run had shown before the change too. The 32-channel figures therefore
move with placement more than with these two files. Only seeds 1 and 2 were
placed at 32 channels, and hold was not examined.
