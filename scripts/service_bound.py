#!/usr/bin/env python3
"""Service times and late-trigger bounds of the group matcher (doc/channel_rework.rst)."""

import math

CHANNELS = 32
TDC_MHZ = 120.0
HIT_MHZ = 4.0

# samples ahead of the widened window, in it and past it up to the scan stop
AHEAD, WINDOW, PAST = 12, 19, 8


def poisson(mean, count):
    return math.exp(-mean + count * math.log(mean) - math.lgamma(count + 1)) if mean > 0 else float(count == 0)


def at_least(mean, count):
    if count <= mean:
        return 1.0 - sum(poisson(mean, k) for k in range(count))
    total, k = 0.0, count
    while True:
        term = poisson(mean, k)
        total += term
        k += 1
        if term == 0.0 or term < total * 1e-16:
            return total


def channel_time(words, ahead, hits):
    busy = 3 + 4 + max(4 * (2 + words + 1 + ahead), 39) + 16 * hits
    return busy + (4 if hits == 0 else 0)


def trigger_distribution():
    rate = HIT_MHZ / TDC_MHZ
    channel = {}
    for ahead in range(30):
        for hits in range(30):
            for past in range(30):
                share = poisson(AHEAD * rate, ahead) * poisson(WINDOW * rate, hits) * poisson(PAST * rate, past)
                if share < 1e-30:
                    continue
                time = channel_time(ahead + hits + past, ahead, hits)
                channel[time] = channel.get(time, 0.0) + share

    # slowest of the channels, each independent
    trigger, below, before = {}, 0.0, 0.0
    for time in sorted(channel):
        below += channel[time]
        now = min(below, 1.0) ** CHANNELS
        trigger[time] = now - before
        before = now
    return trigger


def solve(function):
    low, high = 1e-9, 1e-3
    while function(high) < 0:
        high *= 2
    for _ in range(200):
        middle = (low + high) / 2
        if function(middle) < 0:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def kingman_theta(distribution, gap):
    return solve(lambda theta: sum(p * math.exp(theta * s) for s, p in distribution.items()) - 1 - gap * theta)


def queue_bound(service, reach, records, gap):
    # sum over m of the chance that m gaps add up to less than (m - records) S - R
    total = 0.0
    for count in range(1, 200000):
        span = (count - records) * service - reach
        if span <= 0:
            continue
        term = at_least(span / gap, count)
        total += term
        if span / gap < count and count > 10 and term < total * 1e-18:
            break
    return total


def main():
    distribution = trigger_distribution()
    mean = sum(s * p for s, p in distribution.items())
    slow = sum(p for s, p in distribution.items() if s > 110)
    print(f"service time: mean {mean:.1f} cycles, {100 * slow:.1f}% above 110")
    print(f"burst channel: {channel_time(14, 4, 6)} cycles")

    print("Kingman bound")
    for label, gap in (("300 kHz", 300), ("600 kHz", 150)):
        theta = kingman_theta(distribution, gap)
        bounds = ", ".join(f"R {reach}: {math.exp(-theta * reach):.1e}" for reach in (90, 2520, 2394))
        print(f"  {label}: theta {theta:.4f}, {bounds}")

    print("constant service, no queue, 300 kHz")
    for service in (60, 84, 110, 150, 187):
        print(f"  S {service}: R 90 {queue_bound(service, 90, 0, 300):.2g}, "
              f"R 2394 {queue_bound(service, 2394, 0, 300):.2g}")

    print("four records, builder S 107")
    for label, reach, gap in (("300 kHz, L 600", 2520, 300), ("300 kHz, L 768", 2394, 300),
                              ("600 kHz, L 768", 2394, 150)):
        print(f"  {label}: {queue_bound(107, reach, 4, gap):.2g}")


if __name__ == "__main__":
    main()
