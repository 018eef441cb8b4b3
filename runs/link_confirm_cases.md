# Link-write confirmation: cases on the tree before and after the rule

On 49c9456 a link write was confirmed by the next request taken after it.
A host that polls BUSY sends that request while the frame is still on
MDIO, so a frame that sets loopback, power down or isolate was confirmed
before the PHY applied it, and the board stayed cut off. On 4a130e7 only
the second request taken after the write's effect confirms it, and BUSY
reads set in a request taken while the frame ran.

The bench of f2bed33 was built against both designs (`CASE_DESIGN` at an
exported tree of 49c9456 with a `CASE_BUILD` of its own), two cases at a
time on one core each.

| Case | 4a130e7 | 49c9456 | Time |
|---|---|---|---|
| `top_mdio_poll_busy` | pass (21 checks) | fails, below | 21 s |
| `top_mdio_poll_confirmed` | pass (8) | pass | 9 s |
| `top_mdio_poll_quiet` | pass (8) | fails: no pulse, UNDONE 0, register 4 reads 0x0DE1 | 6 s |
| `top_address_one_request` | pass (10) | fails: still answers at the new address after twice the wait, the new session at the reset address unanswered | 11 s |
| `top_address_confirmed` | pass (9) | pass | 13 s |
| `top_mdio_confirmed` | pass (8) | pass | 9 s |
| `top_link_reg_reset` | pass (9) | pass | 13 s |

The other 15 short cases passed on both trees with the same check counts,
all 22 in 3 min 51 s on 4a130e7. `top_mdio_poll_busy` on 49c9456:

    ok   51400000 cut the link: 7 reads of MDIO_COMMAND answered with BUSY set, the next unanswered, PHY model register 0 5140
    FAIL 51400000: one PHY reset pulse, starting -1.000 us after the write frame was taken (0 pulses, 400.0 to 401.0 us expected)
    FAIL 51400000: board answered again: session-open 0 of 13 answered -1.0 us after the write frame was taken, after the wait and the PHY pulse and within 1400 us, 0 resync answers
    run stopped in step 7 of 20

On 4a130e7 each frame was undone 400.03 us after it was taken and the board
answered the fifth session-open, 532.2 us after the write. With a 2 us host
turnaround, seven polls were answered with BUSY set before the cut.

Before their hosts were brought to the documented sequence, three cases that
confirmed with a single request failed on 4a130e7 with their checks
unchanged: `top_mdio_confirmed` (UNDONE 1, one pulse, register 4 back at
0x01E1), `top_address_confirmed` (no reply at the new address, then the
time limit) and `top_link_reg_reset` (UNDONE 1, one pulse).

`registers_tb` of 4a130e7 run with `registers.sv` of 49c9456 failed 12 of
340 checks, the first being "BUSY set in a request taken during the frame"
and "PHY reset after requests during the frame and one after it".

## Planted faults

Copies of the tree with one fault each, never committed:

| Fault | Checks that failed |
|---|---|
| a confirmed write does not end the wait (`registers.sv`) | `top_mdio_poll_confirmed`: UNDONE 1, one pulse, register 4 reads 0x01E1. `top_mdio_confirmed`: the same. `top_link_reg_reset`: UNDONE 1 and one pulse. `top_address_confirmed`: no reply at the new address, then the time limit |
| an address undo does not step UNDONE (`registers.sv`) | `top_address_one_request`: UNDONE 0 |
| PHY model passes frames with a cut bit set (bench) | `top_mdio_poll_busy`, for each frame: the cut, no pulse, the session-open answered 37 us after the write, UNDONE and register 0 |
| BUSY read from `mdio_busy` alone (`registers.sv` of 18fdafe) | `top_mdio_poll_straddle` only, below. `top_mdio_poll_busy`, `top_mdio_poll_confirmed`, `top_mdio_poll_quiet` and `top_mdio_confirmed` pass |
| host frame length 80 MDC periods (bench) | `top_mdio_poll_straddle`: the straddle check ("none in 4 polls"), every other check passes |

With the BUSY fault the straddling poll reads BUSY clear, the read of
PHY_CONTROL after it is the first request after the effect, and nothing
confirms the frame (bench of d551f1c):

    FAIL poll 3 taken 1.720 us before the frame ended and read MDIO_COMMAND 1.700 us after it: BUSY clear, set expected
    FAIL write frame kept: PHY_CONTROL 00010000, UNDONE 0 expected and RESET clear
    FAIL no PHY reset pulse since the write frame: 1
    FAIL written PHY register read back through the board: MDIO_COMMAND 000001e1 after 16 polls, PHY model answered 001e1, 0de1 expected

Without the fault the same poll (taken 1.720 us before the frame ended,
reading MDIO_COMMAND 1.66 to 1.70 us after it) reads BUSY set, for seeds 1
to 7. The host's retry path, which sends another poll at once when a timed
poll still finishes before the frame ends, was not exercised in any run.
