#!/usr/bin/env python3
"""Side-by-side timing of the release P&R runs.

Usage: release_report.py FOLDER COMMITTED_SEED OTHER_SEED...
Passes when the committed seed and at least one other meet every clock.
"""

import os
import subprocess
import sys


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder, seeds = sys.argv[1], sys.argv[2:]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_timing.py")
    met = {}
    for seed in seeds:
        run = os.path.join(folder, f"seed_{seed}")
        result = subprocess.run([sys.executable, script, os.path.join(run, "report.json"),
                                 os.path.join(run, "pnr.log")], capture_output=True, text=True)
        met[seed] = result.returncode == 0
        print(f"== seed {seed}: {'met' if met[seed] else 'NOT MET'}")
        print(result.stdout.rstrip())
        if result.stderr:
            print(result.stderr.rstrip())
    committed, others = seeds[0], seeds[1:]
    ok = met[committed] and any(met[s] for s in others)
    print(f"release_report: committed seed {committed} {'met' if met[committed] else 'not met'}, "
          f"{sum(met[s] for s in others)} of {len(others)} other seeds met")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
