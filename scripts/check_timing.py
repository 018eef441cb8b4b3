#!/usr/bin/env python3
"""Timing sign-off from a nextpnr-ecp5 run.

Reads the --report JSON for the setup result of every clock and the log for
hold violations. Fails on any clock below its constraint, any hold
violation, a clock without a constraint, a missing expected clock, and any
missing or unreadable section. With --clocks it also fails on any clock
whose constraint differs from the clock table of the specification. With
--utilization it reads only a packing log and fails when any resource is
used beyond what the device has, because nextpnr finishes packing normally
even then. With --constraints it checks only the FREQUENCY lines of a
constraint file against the clock table.
"""

import argparse
import json
import re
import sys

HOLD = re.compile(r"(\d+) Hold/min time violations|Hold/min time violation for")
USAGE_LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", re.M)
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
TABLE_ROW = re.compile(r"^\s+\* - (\w+) ([0-9.]+) MHz\s*$", re.M)
LPF_FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.M | re.I)

# Clock and port names of the netlist, and their rows in the clock table
CLOCK_ROWS = {"clk_tdc": "tdc", "clk_bunch": "bunch", "clk_evt": "evt", "clk_reg": "reg", "clk_tx": "tx",
              "clk_tx90": "tx90", "clk_pulser": "pulser", "rgmii_rxc": "rx", "machine_clock_p": "machine",
              "oscillator": "oscillator"}


def clock_table(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^Clocks\n-+\n", text, re.M)
    if not start:
        raise ValueError(f"{path}: no Clocks section")
    section = text[start.end():]
    following = re.search(r"^\S.*\n[-=~]+\n", section, re.M)
    rows = {name: float(frequency) for name, frequency in
            TABLE_ROW.findall(section[:following.start()] if following else section)}
    if not rows:
        raise ValueError(f"{path}: no clock rows in the Clocks section")
    return rows


def table_row(name):
    base = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return CLOCK_ROWS.get(base)


def compare_clocks(constraints, table, kind):
    """Failures for constraints that are not the frequencies of the clock table."""
    failures = []
    for name, frequency in sorted(constraints.items()):
        row = table_row(name)
        if row is None or row not in table:
            failures.append(f"{kind} '{name}' has no row in the clock table")
        elif abs(frequency - table[row]) > 0.01:
            failures.append(f"{kind} '{name}' is constrained to {frequency:.2f} MHz, "
                            f"the clock table gives {table[row]:.2f} MHz")
    return failures


def check_constraints(lpf, specification):
    try:
        table = clock_table(specification)
        with open(lpf) as handle:
            ports = {port: float(frequency) for port, frequency in LPF_FREQUENCY.findall(handle.read())}
    except (OSError, ValueError) as error:
        print(f"check_timing: FAIL: {error}", file=sys.stderr)
        return 1
    failures = compare_clocks(ports, table, "port") if ports else [f"{lpf}: no FREQUENCY lines"]
    for failure in failures:
        print(f"check_timing: FAIL: {failure}", file=sys.stderr)
    if failures:
        return 1
    print(f"check_timing: {len(ports)} constrained ports match the clock table")
    return 0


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
    if len(sys.argv) == 5 and sys.argv[1] == "--constraints" and sys.argv[3] == "--clocks":
        return check_constraints(sys.argv[2], sys.argv[4])

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--expect", action="append", default=[], metavar="PATTERN",
                        help="regular expression that some clock name must match (repeatable)")
    parser.add_argument("--clocks", metavar="SPECIFICATION",
                        help="document whose Clocks table every constraint must match")
    args = parser.parse_args()

    try:
        clocks = load_report(args.report)
        final, hold_lines = scan_log(args.log)
        table = clock_table(args.clocks) if args.clocks else None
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

    if table is not None:
        failures += compare_clocks({name: constraint for name, (_, constraint) in clocks.items()},
                                   table, "clock")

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
