# Copy pass cut by a tdc reset

On cd0f946, where the settled clock-loss hold and the window entry on demand
met for the first time, `make -C tb/top top-cases` failed two of its three
cases on one event each. Each change had passed the cases alone.

```
event 10 (trigger at 279.704 us, stamp 4987, near the loss): 2 words at the DAQ
   0 daq a00000010000137b model a00700010000137b  <
   1 daq e000a00067603a0e model 10e0180010004b40  <
FAIL every event as the model builds or retires it: 31 built, 102 retired, 1 differ, ...
```

`top_soft_reset` failed the same check on event 8 (stamp 4980).

## Cause

The event was neither retired nor flagged. It had the trigger's stamp and
epoch and no hit or status word. The dispatcher released the trigger 0.03
us after the machine clock stopped, and the tdc side of the latency
buffers was reset 15 evt cycles later, when the supervisor took the tdc
domain. At that cycle six channels (2, 3, 16, 24, 28 and 30) were in
their copy pass with one or two hits counted and none sent yet. Their
window entries, asked for at the first hit of the scan since DR96, were
still waiting for the shared lookup. On the reset the matcher closed a
cut copy pass with the hits sent so far and no status entry, so these
channels lost their hits unflagged. doc/interface.rst (Trigger matching)
flags a channel whose window the reset cuts, so the RTL was at fault and
the model and the bench were right. The old rule had been in the matcher
before, but with the window entry asked for at the start the copy pass
rarely waited long enough before its first hit to meet the reset.

## Fix

A copy pass that the reset cuts goes to the status step with the overflow
flag set, so the channel's status entry follows the hits already sent. A
status entry loaded in the reset cycle carries the overflow, and a
channel whose status entry went out before the reset closes at once. The
lockstep reference of `tb/evt/matcher_reference.sv` follows the same rule.
The interface now says that the status word follows the hits already
sent, and the bench of the `bergamot_top` cases takes a cut channel in
that form and in the form with the status word ahead of the first hits.

| Run (working tree of cd0f946) | Before | After |
|---|---|---|
| `make -C tb/top top-cases` | 1 passed, 2 failed | 3 passed, 0 failed |
| `top_clock_loss`, events | 31 built, 102 retired, 1 differ | 32 built, 102 retired, 0 differ |
| `top_soft_reset`, events | 29 built, 140 retired, 1 differ | 30 built, 140 retired, 0 differ |
| the cases with the old copy rule planted and the new bench | | both fail, 1 differ each |

With the fix `make -C tb/top test` passed (44 system cases, `clocks_tb`
and `registers_tb`), as did `make -C tb/top top-bench`, `make -C tb/evt`,
`make -f tb/evt/matcher.mk` (three seeds, alone and in lockstep) and
`make -C tb/evt rate`, which retired none of 4,674 triggers late at 300
kHz (largest start 809 of 896 cycles) and 1 of 1,134 at twice the rate,
as before the fix.

Neither committed case cuts a copy pass after its first hit. To see that
form we ran copies of the two cases with `trigger_rate_hz 600e3` and other
seeds (12 of `top_clock_loss`, 6 of `top_soft_reset`) on the working tree
of 15a50c8, with a tap in `case_bench.sv` that reports every matcher in
its scan, status or copy step at the reset. Cut passes came in 15 of the
18 runs. In 6 runs (8 channels) the copy pass had already sent a hit to
the lookup, and every such event passed the event check. No run cut a pass whose status entry had gone out, so that
form has not been seen. Two runs failed on other checks, both also with
the old copy rule:

| Copy | Check that failed | Cause |
|---|---|---|
| `top_clock_loss`, seed 13 | every event as the model builds or retires it, 1 differ | a trigger 12 ns before the hold's release retired behind the next trigger's event (DR104) |
| `top_soft_reset`, seed 4 | raw words of every channel, 1 of 32 channels differ | a hit offered in the cycle between the unit reset and the group reset (DR105) |

A channel whose status entry went out for an injection alone keeps that
word without the overflow bit when its copy pass is cut (DR103).
