#!/usr/bin/env python3
"""Line coverage per RTL file from a merged lcov file of verilator_coverage."""

import argparse
import os
import re
import sys

# Verilator gives line points to procedural blocks and functions of modules,
# not to continuous assignments, instances or package declarations
PROCEDURAL = re.compile(r"^\s*(always\w*|initial|final)\b", re.MULTILINE)


def read_info(path, root):
    lines = {}
    current = None
    with open(path) as info:
        for number, text in enumerate(info, 1):
            text = text.strip()
            if text.startswith("SF:"):
                current = os.path.relpath(os.path.realpath(text[3:]), root)
                lines.setdefault(current, {})
            elif text.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: DA before SF")
                line, count = text[3:].split(",")[:2]
                hits = lines[current]
                hits[int(line)] = max(hits.get(int(line), 0), int(count))
            elif text == "end_of_record":
                current = None
            elif text.split(":")[0] in ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH", ""):
                continue
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
    return lines


def read_sources(path):
    """Source files that one Verilator build read, from its __verFiles.dat"""
    sources = set()
    with open(path) as listing:
        for text in listing:
            if text.startswith("S "):
                sources.add(os.path.realpath(text.rsplit('"', 2)[-2]))
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--root", required=True)
    parser.add_argument("--files", required=True, help="file list, such as flow/rtl.f")
    parser.add_argument("--limit", type=float, required=True, help="percent of lines, total")
    parser.add_argument("--expect", nargs="+", default=[],
                        help="data folder, then the runs that must have left a data file in it")
    parser.add_argument("--read", nargs="+", required=True,
                        help="the __verFiles.dat of every build, listing the sources it read")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    errors = []

    if args.expect:
        folder, runs = args.expect[0], args.expect[1:]
        if not runs:
            errors.append("--expect names a folder but no run")
        for run in runs:
            data = os.path.join(folder, run + ".dat")
            if not os.path.isfile(data) or os.path.getsize(data) == 0:
                errors.append(f"no coverage data from {run} ({data})")

    try:
        lines = read_info(args.info, root)
    except (OSError, ValueError) as error:
        print(f"FAIL line coverage: {error}")
        return 1

    with open(args.files) as listing:
        files = [entry.strip() for entry in listing if entry.strip() and not entry.startswith("#")]
    if not files:
        errors.append(f"{args.files} lists no file")

    read = set()
    for listing in args.read:
        try:
            read |= read_sources(listing)
        except (OSError, IndexError) as error:
            errors.append(f"cannot read the source list {listing}: {error}")

    rows = []
    without_points = []
    for name in files:
        path = os.path.realpath(os.path.join(root, name))
        hits = lines.get(os.path.relpath(path, root))
        if not hits:
            if path not in read:
                errors.append(f"{name}: in no testbench build")
            elif PROCEDURAL.search(open(path).read()):
                errors.append(f"{name}: no coverage data, although it has procedural blocks")
            else:
                without_points.append(name)
            continue
        covered = sum(1 for count in hits.values() if count > 0)
        missed = sorted(line for line, count in hits.items() if count == 0)
        rows.append((name, len(hits), covered, missed))

    total = sum(row[1] for row in rows)
    covered = sum(row[2] for row in rows)

    print(f"{'file':44} {'lines':>6} {'hit':>6} {'percent':>8}")
    for name, count, hit, _ in rows:
        print(f"{name:44} {count:6d} {hit:6d} {100.0 * hit / count:7.1f}%")
    if total:
        print(f"{'total':44} {total:6d} {covered:6d} {100.0 * covered / total:7.1f}%")

    if without_points:
        print("\nread by the benches but without line points (no procedural block):")
        for name in without_points:
            print(f"  {name}")

    print(f"\nworst {args.worst} files by lines missed:")
    for name, count, hit, missed in sorted(rows, key=lambda row: row[2] - row[1])[:args.worst]:
        shown = ", ".join(str(line) for line in missed[:12]) + (" ..." if len(missed) > 12 else "")
        print(f"  {name}: {count - hit} of {count} missed ({shown})")

    for error in errors:
        print(f"FAIL line coverage: {error}")
    if total == 0:
        print("FAIL line coverage: no line of the listed files has data")
        return 1
    percent = 100.0 * covered / total
    if percent < args.limit:
        errors.append("below")
        print(f"FAIL line coverage: {percent:.1f}% of {total} lines, below {args.limit:g}%")
    if errors:
        return 1
    print(f"PASS line coverage: {percent:.1f}% of {total} lines, at least {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
