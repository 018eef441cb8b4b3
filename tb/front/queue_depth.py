#!/usr/bin/env python3
"""Bundle queue depth of a tdc channel over the legal pulse patterns around one injection."""
import itertools, random, sys
SPAN = range(2, 11); MARK = 4
LO, HI = -4, 12
random.seed(1)
def simulate(pulses, twice):
    # pulses in time order: (lead sample, trail sample); edges chronological
    edges = []   # (first sample, index, polarity 1 rise, seen twice)
    for i, (L, T) in enumerate(pulses):
        edges.append((L, 2*i, 1, twice[2*i]))
        edges.append((T, 2*i+1, 0, twice[2*i+1]))
    words = {}
    open_ = False; lead = None
    for s in range(LO, HI + 6):
        present = [(e[1], e[2], True) for e in edges if e[0] == s] + \
                  [(e[1], e[2], False) for e in edges if e[0] == s - 1 and e[3]]
        n = 0
        if open_ and s - lead >= 4: n += 1; open_ = False
        if present:
            present.sort(key=lambda x: -x[0])          # newest first
            reports = [present[0]]
            if len(present) > 1 and present[-1][1] != present[0][1]: reports.append(present[-1])
            reports.sort(key=lambda x: x[0])           # time order
            for (_, rise, new) in reports:
                if new and rise:
                    if open_: n += 1
                    open_ = True; lead = s
                elif new:
                    if open_: n += 1; open_ = False
                    elif s in SPAN: n += 1
                elif s in SPAN: n += 1
        if s == MARK: n += 1
        if n: words[s] = n
    return words
def backlog(w):
    queue = []; head = 0; peak = 0
    for s in range(LO, HI + 20):
        n = w.get(s, 0)
        done = head == 1
        fetch = len(queue) > 0 and (head == 0 or done)
        newq = list(queue)
        if fetch: head = newq.pop(0)
        elif head: head -= 1
        if n: newq.append(n)
        queue = newq; peak = max(peak, len(queue))
    return peak
def lead_sets():
    def rec(start, acc):
        yield list(acc)
        for L in range(start, HI):
            acc.append(L); yield from rec(L + 3, acc); acc.pop()
    yield from rec(LO, [])
best = None; count = 0
for leads in lead_sets():
    for ds in itertools.product(range(4), repeat=len(leads)):
        phys = [(L, L + d) for L, d in zip(leads, ds)]
        if any(phys[i][1] > phys[i+1][0] for i in range(len(phys)-1)): continue
        for PL in (5, 6, 7):
            for Pd in (0, 1):
                pul = (PL, PL + Pd)
                # the pulser sits between physics pulses, overlaps only merge edges
                allp = sorted(phys + [pul])
                if any(allp[i][1] > allp[i+1][0] for i in range(len(allp)-1)): continue
                flagsets = [[True]*(2*len(allp))] + [[random.random() < 0.5 for _ in range(2*len(allp))] for _ in range(6)]
                for tw in flagsets:
                    count += 1
                    w = simulate(allp, tw)
                    peak = backlog(w)
                    if best is None or peak > best[0]:
                        best = (peak, allp, tw, sorted(w.items()))
print(count, "patterns")
print("largest queue occupancy in bundles, head apart:", best[0])
print(best[1]); print(best[2]); print(best[3])
