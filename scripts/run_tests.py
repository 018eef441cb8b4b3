#!/usr/bin/env python3
"""Runs the test steps of make test side by side and sums them up."""

import argparse
import os
import subprocess
import sys
import threading
import time

# name, command, steps it waits for
STEPS = [
    ("scripts-check",       "python3 scripts/selftest.py", []),
    ("pins-check",          "make --no-print-directory pins-check", []),
    ("device-check",        "python3 scripts/check_device.py", []),
    ("regmap-check",        "make --no-print-directory regmap-check", []),
    ("lint",                "make --no-print-directory lint", []),
    ("model-selftest",      "make --no-print-directory -f model/front.mk front-selftest"
                            " && make --no-print-directory -f model/backend.mk backend-selftest", []),
    ("model-faults",        "make --no-print-directory -f model/front.mk front-planted"
                            " && make --no-print-directory -f model/backend.mk backend-faults",
                            ["model-selftest"]),
    ("model-tests",         "make --no-print-directory -f tests/model/tests.mk model-tests", ["model-selftest"]),
    ("model-tests-planted", "make --no-print-directory -f tests/model/tests.mk model-tests-planted",
                            ["model-tests"]),
    ("unit-front",          "sh tb/front/run.sh", ["model-selftest"]),
    ("unit-evt",            "make --no-print-directory -C tb/evt lint secded compare latency_buffer lookup model synth planted",
                            ["model-selftest"]),
    ("unit-evt-backend",    "make --no-print-directory -C tb/evt backend settle settle_wrap", ["unit-evt"]),
    ("unit-evt-shared",     "make --no-print-directory -f tb/evt/shared_lookup.mk"
                            " && make --no-print-directory -f tb/evt/matcher.mk", ["model-selftest"]),
    ("unit-evt-buffers",    "make --no-print-directory -f tb/evt/output_buffer.mk"
                            " && make --no-print-directory -f tb/evt/settings.mk"
                            " && make --no-print-directory -f tb/evt/upsets.mk", []),
    ("unit-evt-scrub",      "make --no-print-directory -f tb/evt/scrub.mk", []),
    ("unit-calib",          "make --no-print-directory -f tb/calib/calib.mk calib calib-planted"
                            " calib-four calib-four-planted calib-netlist calib-netlist-planted"
                            " && OUT=build/calib/smoke sh tb/calib/smoke_run.sh", []),
    ("unit-event",          "make --no-print-directory -C tb/event test", []),
    ("unit-net",            "make --no-print-directory -C tb/net test"
                            " && make --no-print-directory -C tb/net fault", []),
    ("unit-net-counters",   "make --no-print-directory -C tb/net link-counters", ["unit-net"]),
    ("top-tests",           "make --no-print-directory -C tb/top test", ["model-selftest"]),
    ("top-bench",           "make --no-print-directory -C tb/top top-bench", ["model-selftest"]),
    ("top-cases",           "make --no-print-directory -C tb/top top-cases", ["model-selftest"]),
    ("xcheck",              "make --no-print-directory -C tb/top xcheck", []),
    ("top-faults",          "make --no-print-directory -C tb/top faults-short faults-planted", ["model-selftest"]),
    ("planted",             "python3 scripts/plant_faults.py run",
                            ["unit-front", "unit-evt", "unit-event", "unit-net", "pins-check", "device-check"]),
    ("synth",               "make --no-print-directory synth", []),
    ("crossings-list",      "make --no-print-directory crossings-list", ["synth"]),
    ("protection",          "make --no-print-directory protection", ["synth"]),
    ("control-sets",        "make --no-print-directory control-sets", ["synth"]),
    ("pack",                "make --no-print-directory pack", ["synth"]),
    ("budget",              "make --no-print-directory budget", ["pack"]),
]


def read_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, separator, reason = line.partition(" ")
            if not separator or not reason.strip():
                sys.exit(f"run_tests: {path}:{number}: a known failure needs a step and a reason")
            known[name] = reason.strip()
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TEST_JOBS", "6")))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--known", default="tests/known_failures.txt")
    parser.add_argument("--logs", default="build/test")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    known = read_known(args.known)
    names = [name for name, _, _ in STEPS]
    for name in known:
        if name not in names:
            sys.exit(f"run_tests: known failure '{name}' names no step")
    steps = [step for step in STEPS if not args.only or step[0] in args.only]
    os.makedirs(args.logs, exist_ok=True)

    results = {}
    started = set()
    lock = threading.Condition()
    running = [0]

    def run(name, command):
        log = os.path.join(args.logs, name + ".log")
        begin = time.time()
        with open(log, "w") as output:
            try:
                process = subprocess.run(["bash", "-o", "pipefail", "-c", command], stdout=output,
                                         stderr=subprocess.STDOUT, timeout=args.timeout)
                status = "pass" if process.returncode == 0 else f"exit {process.returncode}"
            except subprocess.TimeoutExpired:
                status = f"timed out after {args.timeout} s"
        with lock:
            results[name] = (status, time.time() - begin, log)
            running[0] -= 1
            print(f"{name}: {status} ({time.time() - begin:.0f} s)", flush=True)
            lock.notify_all()

    # Start every step whose predecessors have finished, a few at a time
    with lock:
        while len(results) < len(steps):
            for name, command, after in steps:
                if name in started or running[0] >= args.jobs:
                    continue
                wanted = [step for step in after if any(s[0] == step for s in steps)]
                if all(step in results for step in wanted):
                    started.add(name)
                    running[0] += 1
                    threading.Thread(target=run, args=(name, command), daemon=True).start()
            lock.wait(timeout=5)

    # Summary
    passed = failed = unexpected = 0
    print()
    for name, _, _ in steps:
        status, seconds, log = results[name]
        ok = status == "pass"
        if ok and name in known:
            unexpected += 1
            print(f"NOW PASSES {name}: take it off {args.known} ({known[name]})")
        elif not ok and name in known:
            print(f"KNOWN FAIL {name}: {status}, {known[name]} (log {log})")
        elif not ok:
            unexpected += 1
            print(f"FAIL {name}: {status} (log {log})")
        else:
            print(f"pass {name} ({seconds:.0f} s)")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    print(f"known failures {sum(1 for n, _, _ in steps if n in known and results[n][0] != 'pass')}, "
          f"unexpected results {unexpected}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
