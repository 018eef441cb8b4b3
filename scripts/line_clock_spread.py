# nextpnr-ecp5 --post-route script: sampling-clock arrival at every delay-line flop.
#
# nextpnr's timing report carries no clock-network delays, so we ask the router for
# the routed delay from the clock driver to the CLK pin of each first-rank flop and
# report the spread per line. The figures are nextpnr's delay model for the routed
# wires, not silicon. A clock with no driver (an out-of-context run) has no routed
# clock network and is refused. nextpnr 0.11 gives the ECP5 global network no delay
# at all, so a line whose arrivals are all zero is refused too rather than reported
# as zero spread. The result goes to $LINE_CLOCK_REPORT as JSON.

import json
import os
import re

pattern = re.compile(r"(?:channel\[(\d+)\]\.(?:front\.)?)?line\.tap\[(\d+)\]\.first$")
arrivals = {}
clock_nets = set()

for name, net in ctx.nets:
    for user in net.users:
        if user.port != "CLK":
            continue
        match = pattern.search(user.cell.name)
        if not match:
            continue
        if net.driver.cell is None:
            raise Exception("clock net %s has no driver, so it has no routed arrival times" % name)
        channel = int(match.group(1)) if match.group(1) else 0
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        arrivals.setdefault(channel, {})[int(match.group(2))] = delay
        clock_nets.add(name)

if not arrivals:
    raise Exception("no delay-line flops found")

report = {"clock_nets": sorted(clock_nets), "lines": {}}
print("line  taps  first_ns  last_ns  min_ns  max_ns  spread_ps")
for channel in sorted(arrivals):
    taps = arrivals[channel]
    low, high = min(taps.values()), max(taps.values())
    report["lines"][channel] = {
        "taps": len(taps),
        "min_ns": low,
        "max_ns": high,
        "spread_ps": round((high - low) * 1000.0, 1),
        "arrival_ns": [taps[tap] for tap in sorted(taps)],
    }
    print("%4d  %4d  %8.3f  %7.3f  %6.3f  %6.3f  %9.1f" % (
        channel, len(taps), taps[min(taps)], taps[max(taps)], low, high, (high - low) * 1000.0))

flat = [channel for channel in arrivals if max(arrivals[channel].values()) == 0.0]
if flat:
    raise Exception("lines %s: every clock arrival is 0 ns in nextpnr's model, so no spread can be "
                    "reported" % flat)

with open(os.environ.get("LINE_CLOCK_REPORT", "line_clock_spread.json"), "w") as handle:
    json.dump(report, handle, indent=1)
