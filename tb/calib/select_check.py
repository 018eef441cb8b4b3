#!/usr/bin/env python3
"""SAT proof that the carry chains of rtl/calib/stream_select.sv equal its one-hot AND-OR.

Usage: select_check.py [--work DIR] [--module FILE]

The chains are synthesized as in flow/synth.ys, their carry ends opened by
scripts/open_carry_ends.py and read back with the CCU2C model of the Yosys cell
library. The reference is the same file without SYNTHESIS. An opened carry-in is
left free, so the proof holds for any carry the hardware brings in.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def yosys(script, log):
    return subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT, capture_output=True).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=None)
    parser.add_argument("--module", default="rtl/calib/stream_select.sv")
    parser.add_argument("--inputs", type=int, default=32)
    parser.add_argument("--width", type=int, default=4)
    args = parser.parse_args()

    if not os.path.exists(os.path.join(ROOT, args.module)):
        sys.exit(f"select_check: FAIL, {args.module} not found")
    work = args.work or tempfile.mkdtemp(prefix="select_check_")
    os.makedirs(work, exist_ok=True)
    mapped = os.path.join(work, "mapped.json")
    opened = os.path.join(work, "opened.json")
    parameters = f"-G INPUTS={args.inputs} -G WIDTH={args.width}"

    synth = (f"read_slang {parameters} rtl/front/ecp5_cells.sv {args.module} --top stream_select; "
             f"synth_ecp5 -nowidelut -cmp2softlogic -top stream_select -run :map_gates; "
             f"techmap -map flow/carry_map.v; "
             f"synth_ecp5 -nowidelut -cmp2softlogic -top stream_select -run map_gates:; "
             f"rename stream_select gate; select gate; write_json -selected {mapped}")
    if yosys(synth, os.path.join(work, "synth.log")) != 0 or not os.path.exists(mapped):
        sys.exit(f"select_check: FAIL, synthesis did not finish (see {work}/synth.log)")

    result = subprocess.run([sys.executable, "scripts/open_carry_ends.py", mapped, opened, "--top", "gate"],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"select_check: FAIL, open_carry_ends: {result.stderr.strip()}")

    with open(opened) as handle:
        design = json.load(handle)
    gate = design["modules"]["gate"]
    kinds = {}
    for cell in gate["cells"].values():
        kinds[cell["type"]] = kinds.get(cell["type"], 0) + 1
    if kinds.get("CCU2C", 0) == 0:
        sys.exit(f"select_check: FAIL, no carry chain in the netlist ({kinds})")
    print("select_check: netlist " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    next_bit = 1 + max(bit for net in gate["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    free_bits = []
    for cell in gate["cells"].values():
        ports = cell["connections"]
        if cell["type"] != "CCU2C":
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
             f"read_slang -U SYNTHESIS {parameters} {args.module} --top stream_select; rename stream_select gold; "
             f"proc; opt_clean; {add_free}"
             f"miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
             f"sat -verify -prove-asserts miter")
    code = yosys(proof, proof_log)
    with open(proof_log) as handle:
        text = handle.read()
    if code == 0 and "no model found: SUCCESS" in text:
        print(f"select_check: pass, the chains of {args.module} equal its AND-OR "
              f"({args.inputs} inputs, {args.width} bits)")
        return 0
    if "model found: FAIL" in text:
        print(f"select_check: FAIL, the chains differ from the AND-OR (see {proof_log})")
    else:
        print(f"select_check: FAIL, the proof did not finish (see {proof_log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
