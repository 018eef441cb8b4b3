#!/usr/bin/env python3
"""Checks of the flow scripts on good and planted-bad inputs from tests/cases."""

import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run(arguments):
    result = subprocess.run([sys.executable] + arguments, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def case(name):
    return os.path.join(CASES, name)


def main():
    scratch = tempfile.mkdtemp(prefix="bergamot_selftest_")
    stale = os.path.join(scratch, "regmap_pkg.sv")
    with open(os.path.join(ROOT, "rtl", "top", "regmap_pkg.sv")) as source:
        text = source.read()
    with open(stale, "w") as target:
        target.write(text.replace("24'h000003", "24'h000007", 1))

    packed = os.path.join(scratch, "pack_fits.log")
    overfull = os.path.join(scratch, "pack_overfull.log")
    table = ("Info: Device utilisation:\n"
             "Info: \t          TRELLIS_IO:      89/    365    24%\n"
             "Info: \t          TRELLIS_FF:   62985/  83640    75%\n"
             "Info: \t        TRELLIS_COMB:   {comb}/  83640   {percent}%\n")
    with open(packed, "w") as target:
        target.write(table.format(comb=80000, percent=95))
    with open(overfull, "w") as target:
        target.write(table.format(comb=91938, percent=109))
    packed_small = os.path.join(scratch, "pack_small.log")
    with open(packed_small, "w") as target:
        target.write(table.replace("62985", "3000").format(comb=5000, percent=6))

    wrong_map = os.path.join(scratch, "carry_map_wrong.v")
    with open(os.path.join(ROOT, "flow", "carry_map.v")) as source:
        text = source.read()
    if "PASS_INIT  = 16'h0000" not in text:
        sys.exit("selftest: flow/carry_map.v no longer has the pass-through INIT to plant a fault in")
    with open(wrong_map, "w") as target:
        target.write(text.replace("PASS_INIT  = 16'h0000", "PASS_INIT  = 16'h0100"))

    # Release runs: four seeds that meet every clock, and a copy with one
    # report whose utilization section is gone
    with open(case("timing_pass.json")) as source:
        passing = json.load(source)
    passing["utilization"] = {name: {"used": 10, "available": 100} for name in
                              ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")}
    releases = {}
    for name, broken in (("release_good", None), ("release_broken", "3"), ("release_hold", "1")):
        releases[name] = os.path.join(scratch, name)
        for seed in ("1", "2", "3", "4"):
            folder = os.path.join(releases[name], f"seed_{seed}")
            os.makedirs(folder)
            report = dict(passing)
            log = "timing_pass.log"
            if seed == broken and name == "release_hold":
                log = "timing_hold_named.log"
            elif seed == broken:
                del report["utilization"]
            with open(os.path.join(folder, "report.json"), "w") as target:
                json.dump(report, target)
            shutil.copy(case(log), os.path.join(folder, "pnr.log"))

    # Budget split: a netlist whose front end is over its budget, and one
    # with a cell outside every part
    def netlist(cells):
        return {"modules": {"bergamot_top": {"attributes": {"top": 1}, "cells": cells}}}

    within, over, stray = {}, {}, {}
    for channel in range(2):
        for index in range(900):
            within[f"g_channel[{channel}].front.encoder.n{index}"] = {"type": "LUT4"}
            over[f"g_channel[{channel}].front.encoder.n{index}"] = {"type": "CCU2C"}
    stray.update(within)
    stray["unknown.unit.n0"] = {"type": "LUT4"}
    budgets = {}
    for name, cells in (("within", within), ("over", over), ("stray", stray)):
        budgets[name] = os.path.join(scratch, f"budget_{name}.json")
        with open(budgets[name], "w") as target:
            json.dump(netlist(cells), target)

    # A clock loosened in the constraints and in a report
    loose_lpf = os.path.join(scratch, "loose.lpf")
    with open(os.path.join(ROOT, "constraints", "top.lpf")) as source:
        text = source.read()
    if '"rgmii_rxc" 125 MHZ' not in text:
        sys.exit("selftest: constraints/top.lpf no longer constrains rgmii_rxc to 125 MHz")
    with open(loose_lpf, "w") as target:
        target.write(text.replace('"rgmii_rxc" 125 MHZ', '"rgmii_rxc" 100 MHZ'))
    loose_report = os.path.join(scratch, "loose_report.json")
    loose = json.loads(json.dumps(passing))
    loose["fmax"]["$glbnet$clk_evt"] = {"achieved": 85.0, "constraint": 80.0}
    with open(loose_report, "w") as target:
        json.dump(loose, target)

    pin_plan = "scripts/pin_plan.py"
    timing = "scripts/check_timing.py"
    checks = [
        # (description, arguments, expected exit code, text expected in the output)
        ("pin plan builds", [pin_plan, "--output", scratch], 0, "ports written"),
        ("pin used twice", [pin_plan, "--check", case("pins_clash.txt")], 1, "already used"),
        ("two VCCIO levels in a bank", [pin_plan, "--check", case("pins_bank_vccio.txt")], 1, "more than one VCCIO"),
        ("LVDS on a complement pin", [pin_plan, "--check", case("pins_false_pair.txt")], 1, "not the true side"),
        ("pin not in the package", [pin_plan, "--check", case("pins_not_bonded.txt")], 1, "is not in CABGA554"),
        ("complement of a used pair", [pin_plan, "--check", case("pins_partner_used.txt")], 1, "already used"),
        ("register map matches", ["scripts/regmap.py", "--check"], 0, "match"),
        ("register package edited by hand", ["scripts/regmap.py", "--check", "--package", stale], 1, "differs"),
        ("timing met", [timing, case("timing_pass.json"), case("timing_pass.log")], 0, "meet setup"),
        ("setup failure", [timing, case("timing_setup_fail.json"), case("timing_pass.log")], 1, "below"),
        ("hold failure", [timing, case("timing_pass.json"), case("timing_hold_fail.log")], 1, "hold"),
        ("missing fmax section", [timing, case("timing_no_fmax.json"), case("timing_pass.log")], 1, "no 'fmax'"),
        ("truncated report", [timing, case("timing_truncated.json"), case("timing_pass.log")], 1, "FAIL"),
        ("unrouted run", [timing, case("timing_pass.json"), case("timing_unrouted.log")], 1, "nextpnr error"),
        ("log cut short", [timing, case("timing_pass.json"), case("timing_cut_short.log")], 1,
         "did not finish"),
        ("setup failure ending the run", [timing, case("timing_setup_fail_logged.json"),
                                          case("timing_setup_fail.log")], 1, "84.10 MHz, below 90.00"),
        ("expected clock missing", [timing, case("timing_pass.json"), case("timing_pass.log"),
                                    "--expect", "clk_tx"], 1, "no clock matches"),
        ("missing report file", [timing, case("no_such_report.json"), case("timing_pass.log")], 1, "FAIL"),
        ("clock constraints match the clock table", [timing, "--constraints", "constraints/top.lpf",
                                                     "--clocks", "doc/specification.rst"], 0, "match the clock table"),
        ("clock loosened in the constraints", [timing, "--constraints", loose_lpf, "--clocks",
                                               "doc/specification.rst"], 1, "the clock table gives 125.00 MHz"),
        ("clock loosened in a report", [timing, loose_report, case("timing_pass.log"), "--clocks",
                                        "doc/specification.rst"], 1, "the clock table gives 90.00 MHz"),
        ("packed design fits", [timing, "--utilization", packed], 0, "within the device"),
        ("packed design over the device", [timing, "--utilization", overfull], 1, "TRELLIS_COMB 91938 of 83640"),
        ("packing log without a table", [timing, "--utilization", case("timing_unrouted.log")], 1, "no device"),
        ("control sets within budget", ["scripts/control_sets.py", case("control_sets_good.json"),
                                        "--max-small-tiles", "8"], 0, "pass control sets"),
        ("flops with their own set/reset nets", ["scripts/control_sets.py", case("control_sets_small.json"),
                                                 "--max-small-tiles", "8"], 1, "16 tiles hold small"),
        ("netlist missing", ["scripts/control_sets.py", case("no_such_netlist.json")], 1, "cannot read"),
        ("release seeds all met", ["scripts/release_report.py", releases["release_good"], "1", "2", "3", "4"],
         0, "committed seed 1 met, 3 of 3"),
        ("release report without utilization", ["scripts/release_report.py", releases["release_broken"],
                                                "1", "2", "3", "4"], 1, "report unreadable"),
        ("release with a hold violation", ["scripts/release_report.py", releases["release_hold"],
                                           "1", "2", "3", "4"], 1, "101.50 MHz of  90.00 met, hold 1 violation(s)"),
        ("budget within", ["scripts/unit_split.py", budgets["within"], "--channels", "2", "--check",
                           "--pack-log", packed_small], 0, "0 part(s) over budget"),
        ("front end over budget", ["scripts/unit_split.py", budgets["over"], "--channels", "2", "--check",
                                   "--pack-log", packed], 1, "1,800 of 1,000 cells, 0 of 650 flops OVER"),
        ("cell outside every part", ["scripts/unit_split.py", budgets["stray"]], 1, "match no part"),
        ("carry ends opened only where unused", ["scripts/open_carry_ends.py", case("carry/open_ends.json"),
                                                 os.path.join(scratch, "open_ends.json")], 0,
         "3 CCU2C, 1 carry-ins and 1 carry-outs opened"),
        ("carry map equals the RTL", ["scripts/check_carry_map.py", "--work", os.path.join(scratch, "carry")],
         0, "check_carry_map: pass"),
        ("protected registers on good and planted netlists",
         ["scripts/check_protection.py", "selftest", "--work", os.path.join(scratch, "protection")], 0,
         "check_protection selftest: pass"),
        ("compares with the constant on the right",
         ["scripts/check_compares.py", "--sv", case("compare/constant_right.sv")], 0, "0 with a constant left operand"),
        ("compare with a constant left operand",
         ["scripts/check_compares.py", "--sv", case("compare/constant_left.sv")], 1, "constant left operand in"),
        ("carry map with a wrong top half", ["scripts/check_carry_map.py", "--map", wrong_map,
                                             "--work", os.path.join(scratch, "carry_wrong")], 1, "differs from the RTL"),
    ]

    passed = failed = 0
    for description, arguments, expected, text in checks:
        code, output = run(arguments)
        if code == expected and text in output:
            passed += 1
            print(f"ok   {description}")
        else:
            failed += 1
            print(f"FAIL {description}: exit {code}, expected {expected} with '{text}'")
            print("     " + output.strip().replace("\n", "\n     "))

    shutil.rmtree(scratch)
    print(f"selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
