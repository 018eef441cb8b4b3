#!/usr/bin/env python3
"""Side-by-side report of the release P&R runs.

Usage: release_report.py FOLDER COMMITTED_SEED OTHER_SEED...
Prints each seed's use of logic cells, flops, EBR and multipliers, the Fmax
and hold result of every clock and its worst path, then the sign-off of
check_timing.py. Passes when the committed seed and at least one other meet
every clock.
"""

import json
import os
import re
import subprocess
import sys

SPECIFICATION = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc",
                             "specification.rst")
RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

# nextpnr 0.11 prints hold results only when it finds a violation, so the
# report counts those lines per clock after the router has finished
HOLD = re.compile(r"Hold(?:/min)? time violation for clock '([^']+)'")
HOLD_SUMMARY = re.compile(r"(\d+) Hold(?:/min)? time violations")
ROUTED = "Routing complete"


def clock_name(edge):
    return edge.split(" ", 1)[-1]


def worst_paths(report):
    paths = {}
    for entry in report["critical_paths"]:
        if clock_name(entry["from"]) != clock_name(entry["to"]):
            continue
        steps = entry["path"]
        if not steps:
            raise ValueError("critical path without steps")
        delay = sum(float(step["delay"]) for step in steps)
        paths[clock_name(entry["from"])] = (delay, steps[0]["from"]["cell"], steps[-1]["to"]["cell"])
    return paths


def seed_summary(run):
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            raise ValueError(f"{run}: report has no '{section}' section")
    lines = []
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None:
            raise ValueError(f"{run}: no utilization of {name}")
        lines.append(f"  {name:13s} {entry['used']:6d} of {entry['available']:6d}"
                     f" ({100.0 * entry['used'] / entry['available']:.1f}%)")
    with open(os.path.join(run, "pnr.log")) as handle:
        log = handle.read()
    routed = log.rfind(ROUTED)
    if routed < 0:
        raise ValueError(f"{run}: log has no '{ROUTED}' line")
    hold = {}
    for clock in HOLD.findall(log[routed:]):
        hold[clock_name(clock)] = hold.get(clock_name(clock), 0) + 1
    summary = sum(int(count) for count in HOLD_SUMMARY.findall(log[routed:]))
    if summary and not hold:
        hold["(clock not named)"] = summary
    paths = worst_paths(report)
    for name, entry in sorted(report["fmax"].items()):
        achieved, constraint = float(entry["achieved"]), float(entry["constraint"])
        worst = paths.get(name)
        where = f", worst path {worst[0]:.2f} ns {worst[1]} -> {worst[2]}" if worst else ""
        held = f"hold {hold.pop(name)} violation(s)" if name in hold else "hold met"
        lines.append(f"  {name:12s} {achieved:8.2f} MHz of {constraint:6.2f}"
                     f" {'met' if achieved >= constraint else 'MISSED'}, {held}{where}")
    for name, count in sorted(hold.items()):
        lines.append(f"  {name:12s} hold {count} violation(s), clock not in the Fmax section")
    return lines


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder, seeds = sys.argv[1], sys.argv[2:]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_timing.py")
    met = {}
    failed = False
    for seed in seeds:
        run = os.path.join(folder, f"seed_{seed}")
        print(f"== seed {seed}")
        try:
            for line in seed_summary(run):
                print(line)
        except (OSError, ValueError, KeyError) as error:
            print(f"  report unreadable: {error}")
            failed = True
        result = subprocess.run([sys.executable, script, os.path.join(run, "report.json"),
                                 os.path.join(run, "pnr.log"), "--clocks", SPECIFICATION],
                                capture_output=True, text=True)
        met[seed] = result.returncode == 0
        print("  " + (result.stdout.rstrip() or result.stderr.rstrip()).replace("\n", "\n  "))
    committed, others = seeds[0], seeds[1:]
    ok = met[committed] and any(met[s] for s in others) and not failed
    print(f"release_report: committed seed {committed} {'met' if met[committed] else 'not met'}, "
          f"{sum(met[s] for s in others)} of {len(others)} other seeds met")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
