#!/usr/bin/env python3
"""Proves the carry map and the opened carry ends equal to the RTL on a test module.

The module of adders, subtractors and compares is synthesized with the flow's carry map,
its carry ends are opened as in the flow, and a SAT miter against the RTL must find no
counterexample. Open carry inputs stay free variables of the proof.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT,
                            capture_output=True, text=True)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", default="flow/carry_map.v")
    parser.add_argument("--module", default="tests/cases/carry/arith_shapes.sv")
    parser.add_argument("--top", default="arith_shapes")
    parser.add_argument("--work", default=None, help="folder for the netlists and logs")
    args = parser.parse_args()

    for path in (args.map, args.module):
        if not os.path.exists(os.path.join(ROOT, path)):
            sys.exit(f"check_carry_map: FAIL, {path} not found")
    work = args.work or tempfile.mkdtemp(prefix="carry_check_")
    os.makedirs(work, exist_ok=True)
    mapped = os.path.join(work, "mapped.json")
    opened = os.path.join(work, "opened.json")

    synth = (f"read_slang {args.module} --top {args.top}; "
             f"synth_ecp5 -nowidelut -top {args.top} -run :map_gates; "
             f"techmap -map {args.map}; "
             f"synth_ecp5 -nowidelut -top {args.top} -run map_gates:; "
             f"rename {args.top} gate; select gate; write_json -selected {mapped}")
    if yosys(synth, os.path.join(work, "synth.log")) != 0 or not os.path.exists(mapped):
        sys.exit(f"check_carry_map: FAIL, synthesis did not finish (see {work}/synth.log)")

    result = subprocess.run([sys.executable, "scripts/open_carry_ends.py", mapped, opened, "--top", "gate"],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        sys.exit(f"check_carry_map: FAIL, open_carry_ends: {result.stderr.strip()}")

    # Yosys refuses an output tied to x, which is how nextpnr reads an open port, so the
    # proof reads an opened carry-out as unconnected. Each opened carry-in becomes a bit of
    # a new input, so the proof holds for any value the hardware carry might bring.
    with open(opened) as handle:
        design = json.load(handle)
    gate = design["modules"]["gate"]
    next_bit = 1 + max((bit for net in gate.get("netnames", {}).values()
                        for bit in net["bits"] if isinstance(bit, int)), default=1)
    free_bits = []
    for cell in gate.get("cells", {}).values():
        ports = cell.get("connections", {})
        if cell.get("type") != "CCU2C":
            continue
        if ports.get("COUT") == ["x"]:
            del ports["COUT"]
        if ports.get("CIN") == ["x"]:
            ports["CIN"] = [next_bit]
            free_bits.append(next_bit)
            next_bit += 1
    if free_bits:
        gate["ports"]["open_carry"] = {"direction": "input", "bits": free_bits}
        gate["netnames"]["open_carry"] = {"hide_name": 0, "bits": free_bits, "attributes": {}}
    with open(opened, "w") as handle:
        json.dump(design, handle)
    add_free = f"add -input open_carry {len(free_bits)} gold; " if free_bits else ""

    proof_log = os.path.join(work, "proof.log")
    proof = (f"read_json {opened}; read_verilog -nooverwrite +/lattice/cells_sim_ecp5.v; "
             f"hierarchy -top gate; flatten -wb gate; "
             f"read_slang {args.module} --top {args.top}; rename {args.top} gold; proc; opt_clean; {add_free}"
             f"miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
             f"sat -verify -prove-asserts miter")
    code = yosys(proof, proof_log)
    with open(proof_log) as handle:
        text = handle.read()
    if code == 0 and "no model found: SUCCESS" in text:
        print(f"check_carry_map: pass, {args.map} equals the RTL of {args.module}")
        return 0
    if "model found: FAIL" in text:
        print(f"check_carry_map: FAIL, {args.map} differs from the RTL of {args.module} (see {proof_log})")
    else:
        print(f"check_carry_map: FAIL, the proof did not finish (see {proof_log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
