#!/usr/bin/env python3
"""Timing sign-off from a nextpnr-ecp5 run.

Reads the --report JSON for the setup result of every clock and the log for
hold violations. Fails on any clock below its constraint, any hold
violation, a clock without a constraint, a missing expected clock, and any
missing or unreadable section. With --utilization it reads only a packing
log and fails when any resource is used beyond what the device has, because
nextpnr finishes packing normally even then.
"""

import argparse
import json
import re
import sys

HOLD = re.compile(r"(\d+) Hold/min time violations|Hold/min time violation for")
USAGE_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", re.M)
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def load_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            raise ValueError(f"{path}: no '{section}' section")
    fmax = report["fmax"]
    if not isinstance(fmax, dict) or not fmax:
        raise ValueError(f"{path}: 'fmax' is empty")
    clocks = {}
    for name, entry in fmax.items():
        try:
            clocks[name] = (float(entry["achieved"]), float(entry["constraint"]))
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"{path}: clock '{name}' has no achieved and constraint figures")
    return clocks


def scan_log(path):
    with open(path) as handle:
        text = handle.read()
    # A clock below its target ends nextpnr with an error after routing, and the
    # run is still reported. Any other error, or no end at all, is refused.
    errors = [line for line in text.splitlines() if line.startswith("ERROR:")]
    other_errors = [line for line in errors if not FMAX_LINE.search(line)]
    if other_errors:
        raise ValueError(f"{path}: nextpnr error: {other_errors[0][6:].strip()}")
    if "Program finished normally" not in text and not errors:
        raise ValueError(f"{path}: nextpnr did not finish normally")
    routed = text.rfind("Routing complete") if "Routing complete" in text else text.rfind("Router2 time")
    if routed < 0:
        raise ValueError(f"{path}: no routing summary, the run did not route")
    final = FMAX_LINE.findall(text[routed:])
    if not final:
        raise ValueError(f"{path}: no post-route clock summary")
    hold = HOLD.findall(text[routed:])
    return final, len(hold)


def check_utilization(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_timing: FAIL: {error}", file=sys.stderr)
        return 1
    block = text.rfind("Device utilisation:")
    usage = USAGE_LINE.findall(text[block:]) if block >= 0 else []
    if not usage:
        print(f"check_timing: FAIL: {path}: no device utilisation table", file=sys.stderr)
        return 1
    over = [(name, int(used), int(available)) for name, used, available in usage
            if int(used) > int(available)]
    for name, used, available in over:
        print(f"check_timing: FAIL: {name} {used} of {available}, {used - available} over "
              f"({100.0 * used / available:.1f}%)", file=sys.stderr)
    if over:
        return 1
    print(f"check_timing: {len(usage)} resources within the device")
    return 0


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--utilization":
        return check_utilization(sys.argv[2])

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN",
                        help="regular expression that some clock name must match (repeatable)")
    args = parser.parse_args()

    try:
        clocks = load_report(args.report)
        final, hold_lines = scan_log(args.log)
    except (OSError, ValueError) as error:
        print(f"check_timing: FAIL: {error}", file=sys.stderr)
        return 1

    failures = []
    print(f"{'clock':50s} {'achieved':>10s} {'target':>10s} {'slack ns':>9s}")
    for name, (achieved, constraint) in sorted(clocks.items()):
        if constraint <= 0.0:
            failures.append(f"clock '{name}' has no constraint")
            continue
        slack = 1000.0 / constraint - 1000.0 / achieved if achieved > 0 else float("-inf")
        print(f"{name:50s} {achieved:10.2f} {constraint:10.2f} {slack:9.3f}")
        if achieved < constraint:
            failures.append(f"clock '{name}' reaches {achieved:.2f} MHz, below {constraint:.2f} MHz")

    logged = {name for name, *_ in final}
    for name, _, verdict, _ in final:
        if verdict != "PASS":
            failures.append(f"log reports FAIL for clock '{name}'")
    for name in clocks:
        if name not in logged:
            failures.append(f"clock '{name}' of the report has no post-route line in the log")

    if hold_lines:
        failures.append(f"{hold_lines} hold/min-time violation line(s) in the log")

    for pattern in args.expect:
        if not any(re.search(pattern, name) for name in clocks):
            failures.append(f"no clock matches '{pattern}'")

    for failure in failures:
        print(f"check_timing: FAIL: {failure}", file=sys.stderr)
    if failures:
        return 1
    print(f"check_timing: {len(clocks)} clocks meet setup, no hold violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
