#!/usr/bin/env python3
"""Single-upset campaign over the system and top benches, with its record."""
import argparse
import math
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SYSTEM_ROOT = "TOP.system_bench"
TOP_ROOT = "TOP.top_bench.dut"

# sites a bench takes in the short form, every n-th of its list
SHORT_SITES = {"system": 40, "top": 10}

US = 1_000_000    # ps


class Bench:
    def __init__(self, name, binary, kinds, root, arguments):
        self.name = name
        self.binary = Path(binary)
        self.kinds = kinds
        self.root = root
        self.arguments = arguments
        self.sites = []
        self.notes = []
        self.moments = []
        self.not_run = []

    def environment(self, **extra):
        env = dict(os.environ)
        for key in ("FAULT_LIST", "FAULT_SURVEY", "FAULT_PLAN", "FAULT_OUT"):
            env.pop(key, None)
        env.update(FAULT_KINDS=str(self.kinds), FAULT_ROOT_SCOPE=self.root)
        env.update({key: str(value) for key, value in extra.items()})
        return env

    def run(self, folder, log, limit, **extra):
        if not self.binary.exists():
            sys.exit(f"fault: {self.binary} is not built")
        with open(log, "w") as out:
            try:
                result = subprocess.run([str(self.binary)] + self.arguments, cwd=folder, env=self.environment(**extra),
                                        stdout=out, stderr=subprocess.STDOUT, timeout=limit)
            except subprocess.TimeoutExpired:
                return None
        return result.returncode


def read_sites(path):
    sites, notes = [], []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            notes.append(line[2:])
            continue
        number, kind, name, scope, element, bit, copy, width, elements = line.split()
        sites.append(dict(id=int(number), kind=kind, name=name, scope=scope, element=int(element), bit=int(bit),
                          copy=int(copy), width=int(width), elements=int(elements)))
    return sites, notes


def place(site, root):
    """Scope below the bench's root without its first level, which the benches name differently"""
    relative = site["scope"][len(root) + 1:].split(".")
    return (site["name"], ".".join(relative[1:]), site["element"], site["bit"])


def survey_times(path):
    times = {}
    for line in Path(path).read_text().splitlines():
        what, at = line.split()
        times.setdefault(what, []).append(int(at))
    return times


def system_moments(times):
    triggers, dispatches = times.get("trigger", []), times.get("dispatch", [])
    if not triggers or not dispatches:
        sys.exit("fault: the system bench surveyed no trigger or dispatch")
    moments = [("idle", triggers[0] - 1 * US),
               ("traffic", dispatches[len(dispatches) // 2] + 25_000)]
    if times.get("bank"):
        moments.append(("bank_swap", times["bank"][0]))
    return moments


def top_moments(times):
    triggers, writes, sends = times.get("trigger", []), times.get("write", []), times.get("send", [])
    if not triggers or not writes:
        sys.exit("fault: the top bench surveyed no trigger or register write")
    transfer = [t for t in sends if t > writes[0]]
    if not transfer:
        sys.exit("fault: no configuration transfer follows the first register write")
    # the middle trigger is being matched and built 4.5 us after it (L = 520 tdc cycles)
    return [("configuration", transfer[0]),
            ("idle", triggers[0] - 1 * US),
            ("traffic", triggers[len(triggers) // 2] + 4_500_000)]


def run_bench(bench, form, folder, jobs, planted):
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # the fault-free run, which also times the moments
    survey = folder / "survey.txt"
    status = bench.run(folder, folder / "survey.log", 900, FAULT_SURVEY=survey)
    golden = (folder / "survey.log").read_text()
    if status != 0 or "\nPASS " not in "\n" + golden:
        return dict(error=f"the fault-free {bench.name} run does not pass (status {status}), see {folder}/survey.log")
    times = survey_times(survey)
    bench.moments = system_moments(times) if bench.name == "system" else top_moments(times)
    if bench.name == "top":
        bench.not_run.append("bank swap: the top bench does not swap banks in traffic")

    # plan: a control without a flip at every moment, then the sites
    if form == "planted":
        groups = planted(bench)
    else:
        chosen = [site for site in bench.sites if site["kind"] != "planted"]
        if form == "short":
            stride = max(1, math.ceil(len(chosen) / SHORT_SITES[bench.name]))
            chosen = chosen[::stride]
        groups = {name: [[site["id"]] for site in chosen] for name, _ in bench.moments}
    plan = folder / "plan.txt"
    lines = []
    for name, at in bench.moments:
        lines.append(f"moment {name} {at}")
        lines.append(f"inject {name}")
        lines += [f"inject {name} " + " ".join(str(i) for i in group) for group in groups.get(name, [])]
    plan.write_text("\n".join(lines) + "\n")

    out = folder / "out"
    out.mkdir(exist_ok=True)
    for old in out.glob("*.bin"):
        old.unlink()
    results = out / "results.txt"
    if results.exists():
        results.unlink()
    status = bench.run(folder, folder / "inject.log", 7200, FAULT_PLAN=plan, FAULT_OUT=out, FAULT_JOBS=jobs)
    log = (folder / "inject.log").read_text()
    if status is None or not results.exists():
        return dict(error=f"the {bench.name} campaign did not finish (status {status}), see {folder}/inject.log")
    parent = "pass" if "\nPASS " in "\n" + log else "FAIL"
    return dict(lines=results.read_text().splitlines(), parent=parent, seconds=time.time() - started,
                injected=sum(len(g) for g in groups.values()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--form", choices=("full", "short", "planted"), required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--system", required=True)
    parser.add_argument("--system-kinds", required=True)
    parser.add_argument("--system-case", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-kinds", required=True)
    arguments = parser.parse_args()

    system = Bench("system", arguments.system, arguments.system_kinds, SYSTEM_ROOT, [str(Path(arguments.system_case).resolve())])
    top = Bench("top", arguments.top, arguments.top_kinds, TOP_ROOT, [])
    benches = [system] if arguments.form == "planted" else [system, top]
    folder = arguments.build / arguments.form
    folder.mkdir(parents=True, exist_ok=True)

    # sites of each bench from its own model; the top keeps only what the system bench lacks
    for bench in benches:
        listing = folder / f"{bench.name}_sites.txt"
        status = bench.run(folder, folder / f"{bench.name}_list.log", 120, FAULT_LIST=listing)
        if status != 0 or not listing.exists():
            sys.exit(f"fault: listing the sites of the {bench.name} bench failed, see {folder}/{bench.name}_list.log")
        bench.sites, bench.notes = read_sites(listing)
    if top in benches:
        known = {place(site, SYSTEM_ROOT) for site in system.sites}
        everything = len(top.sites)
        top.sites = [site for site in top.sites if place(site, TOP_ROOT) not in known]
        print(f"fault: top bench {everything} sites, {everything - len(top.sites)} of them left to the system bench")
    for bench in benches:
        counts = {}
        for site in bench.sites:
            if site["kind"] != "planted":
                counts[site["kind"]] = counts.get(site["kind"], 0) + 1
        text = ", ".join(f"{n} {k}" for k, n in sorted(counts.items()))
        print(f"fault: {bench.name} bench {sum(counts.values())} sites ({text})")
    total = sum(1 for bench in benches for site in bench.sites if site["kind"] != "planted")
    print(f"fault: {total} sites in all")

    # planted: the builder's read pointer, and one bit of the reader's voted
    # trigger count in two copies at once, which the copies keep because each
    # reloads the vote every cycle
    def planted(bench):
        pointer = [s for s in bench.sites if s["kind"] == "planted" and s["name"] == "read_address"]
        counts = [s for s in bench.sites if s["name"] == "taken_copies" and s["scope"].endswith(".reader")]
        width = counts[0]["width"] // 3 if counts else 0
        start = [s for s in counts if s["bit"] in (3, width + 3)]
        if len(pointer) < 3 or len(start) != 2:
            sys.exit("fault: the planted sites are not in the site list")
        return {"traffic": [[pointer[2]["id"]], [s["id"] for s in start]]}

    with ThreadPoolExecutor(len(benches)) as pool:
        futures = {bench.name: pool.submit(run_bench, bench, arguments.form, folder / bench.name, arguments.jobs,
                                           planted) for bench in benches}
        outcomes = {name: future.result() for name, future in futures.items()}

    # record
    record = [f"Fault campaign, form {arguments.form}", ""]
    failed = False
    misses, passes, held, controls, injections = [], 0, [], [], 0
    for bench in benches:
        outcome = outcomes[bench.name]
        record.append(f"{bench.name} bench: {sum(1 for s in bench.sites if s['kind'] != 'planted')} sites")
        for note in bench.notes:
            record.append(f"  note: {note}")
        if "error" in outcome:
            record.append(f"  ERROR {outcome['error']}")
            failed = True
            continue
        record.append(f"  fault-free run against the model: {outcome['parent']}; the bench took {outcome['seconds']:.0f} s")
        if outcome["parent"] != "pass":
            failed = True
        for line in outcome["lines"]:
            verdict = line.split()[0]
            if verdict in ("MISS", "NOT-RUN"):
                misses.append(f"{bench.name}: {line}")
            elif verdict == "NOT-HELD":
                held.append(f"{bench.name}: {line}")
            elif verdict == "CONTROL-FAIL":
                controls.append(f"{bench.name}: {line}")
            elif verdict == "PASS":
                passes += 1
            elif verdict.startswith("MOMENT") or verdict.startswith("SUMMARY"):
                record.append("  " + line)
            if verdict in ("MISS", "PASS", "NOT-HELD", "NOT-RUN"):
                injections += 1
        for text in bench.not_run:
            record.append(f"  not run: {text}")
    record.append("")
    record.append(f"{injections} injections, {passes} pass, {len(misses)} miss, {len(held)} not held, "
                  f"{len(controls)} control failures")
    record += ["", "Misses:"] + misses + ["", "Not held:"] + held + ["", "Control failures:"] + controls
    path = folder / "record.txt"
    path.write_text("\n".join(record) + "\n")
    print("\n".join(record[:40]))
    if len(record) > 40:
        print(f"... {len(record) - 40} more lines in {path}")
    print(f"fault: record in {path}")

    if arguments.form == "planted":
        caught = len(misses) == 2 and not held and not controls and not failed
        print("fault: planted upsets caught" if caught else "fault: planted upsets NOT caught")
        return 0 if caught else 1
    failed = failed or bool(misses or held or controls)
    print("fault: FAIL" if failed else "fault: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
