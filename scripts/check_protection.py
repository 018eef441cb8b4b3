#!/usr/bin/env python3
"""Checks that every protected register has three separate flops per bit."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "protection")
FLOP = "TRELLIS_FF"
# Generic cells that nextpnr takes as they are: pad tristates and scope markers
GENERIC_CELLS = ("$_TBUF_", "$scopeinfo")
FLOP_PORTS = ("CLK", "Q")
DATA_PORTS = ("DI", "M")


class CheckError(Exception):
    pass


def read_list(path):
    """Entries of the protected-register list: (kind, pattern, bits, instances, constant bits)."""
    entries = []
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the register list {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) not in (4, 5) or fields[0] not in ("triplicated", "single") \
                    or (len(fields) == 5 and not fields[4].startswith("constant=")):
                raise CheckError(f"{path}:{number}: expected 'triplicated|single NAME BITS INSTANCES [constant=N,...]'")
            try:
                bits, instances = int(fields[2]), int(fields[3])
                constant = {int(bit) for bit in fields[4][len("constant="):].split(",")} if len(fields) == 5 else set()
            except ValueError:
                raise CheckError(f"{path}:{number}: bits, instances and constant bits must be numbers")
            if bits < 1 or instances < 1 or any(bit < 0 or bit >= bits for bit in constant):
                raise CheckError(f"{path}:{number}: bits and instances must be positive, constant bits within the register")
            entries.append((fields[0], fields[1], bits, instances, constant))
    if not entries:
        raise CheckError(f"{path} lists no register")
    return entries


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the {what} {path}: {error}")


def top_module(design, path):
    modules = design.get("modules")
    if not isinstance(modules, dict) or not modules:
        raise CheckError(f"{path} holds no module")
    tops = [name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(modules) == 1:
        return next(iter(modules.values()))
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules, expected one")
    return modules[tops[0]]


def pattern_regex(pattern):
    # '*' stands for any run of characters within one level of the hierarchy
    return re.compile("".join("[^.]*" if part == "*" else re.escape(part)
                              for part in re.split(r"(\*)", pattern)) + r"$")


class Netlist:
    """Flops of a flat netlist, and the wires that name their outputs."""

    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError(f"netlist {path} does not exist")
        module = top_module(read_json(path, "netlist"), path)
        self.cells = module.get("cells", {})
        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell.get("type", "")
            connections = cell.get("connections", {})
            if kind.startswith("$") and kind not in GENERIC_CELLS:
                raise CheckError(f"cell {name} of type {kind} is not mapped to a device cell")
            if kind != FLOP:
                continue
            data = [port for port in DATA_PORTS if port in connections]
            if any(port not in connections for port in FLOP_PORTS) or len(data) != 1 \
                    or len(connections["Q"]) != 1 or len(connections[data[0]]) != 1:
                raise CheckError(f"flop {name} has no single Q, CLK and data input")
            self.driver[connections["Q"][0]] = name
        # A flop that synthesis inverted to get its reset value is read
        # through a LUT that inverts one input
        for name, cell in self.cells.items():
            if cell.get("type") == "LUT4" and "Z" in cell.get("connections", {}):
                source = self.inverted_input(cell)
                output = cell["connections"]["Z"][0]
                if source in self.driver and output not in self.driver:
                    self.driver[output] = self.driver[source]
        self.wires = {}
        self.bit_wires = {}
        for name, net in module.get("netnames", {}).items():
            bits = net.get("bits")
            if not isinstance(bits, list):
                raise CheckError(f"wire {name} has no bit list")
            self.wires[name] = bits
            split = re.match(r"(.*)\[(\d+)\]$", name)
            if split and len(bits) == 1:
                self.bit_wires.setdefault(split.group(1), {})[int(split.group(2))] = bits[0]

    @staticmethod
    def inverted_input(cell):
        connections = cell["connections"]
        init = cell.get("parameters", {}).get("INIT", "0")
        init = int(init, 2) if isinstance(init, str) else int(init)
        live = [index for index, port in enumerate("ABCD")
                if port in connections and not isinstance(connections[port][0], str)]
        if len(live) != 1:
            return None
        base = sum(1 << index for index, port in enumerate("ABCD")
                   if port in connections and connections[port][0] == "1")
        low, high = (init >> base) & 1, (init >> (base | 1 << live[0])) & 1
        return connections["ABCD"[live[0]]][0] if (low, high) == (1, 0) else None

    def data_input(self, cell):
        connections = self.cells[cell]["connections"]
        return next(connections[port][0] for port in DATA_PORTS if port in connections)

    def matches(self, pattern):
        """Wires matching a pattern, as {name: bit list}, whole or split per bit."""
        regex = pattern_regex(pattern)
        found = {name: bits for name, bits in self.wires.items() if regex.match(name)}
        for name, indexed in self.bit_wires.items():
            if name not in found and regex.match(name):
                width = max(indexed) + 1
                if len(indexed) != width:
                    raise CheckError(f"wire {name} is split into bits with some missing")
                found[name] = [indexed[index] for index in range(width)]
        return found


def check_register(netlist, kind, pattern, bits, instances, constant):
    """Flops of every bit of every copy, or the problems found."""
    copies = 3 if kind == "triplicated" else 1
    problems = []
    registers = {}
    found = netlist.matches(pattern)
    if len(found) != instances:
        problems.append(f"{len(found)} instances found, {instances} listed")
    for name, wire in sorted(found.items()):
        if len(wire) != copies * bits:
            problems.append(f"{name} has {len(wire)} bits, expected {copies} x {bits}")
            continue
        flops = []
        for bit in range(bits):
            if bit in constant:
                if not all(isinstance(wire[copy * bits + bit], str) for copy in range(copies)):
                    problems.append(f"{name} bit {bit} is listed as constant but is not")
                continue
            cells = []
            for copy in range(copies):
                net = wire[copy * bits + bit]
                cell = netlist.driver.get(net)
                if cell is None:
                    what = f"constant {net}" if isinstance(net, str) else "not a flop output"
                    problems.append(f"{name} copy {copy} bit {bit} is {what}")
                cells.append(cell)
            if None in cells:
                continue
            if len(set(cells)) != copies:
                problems.append(f"{name} bit {bit} is merged: {copies} copies in {len(set(cells))} flops")
                continue
            outputs = {netlist.cells[cell]["connections"]["Q"][0] for cell in cells}
            for cell in cells:
                if netlist.data_input(cell) in outputs:
                    problems.append(f"{name} bit {bit}: flop {cell} loads another copy directly")
            flops.append(cells)
        registers[name] = flops
    return registers, problems


def netlist_mode(args):
    entries = read_list(args.list)
    netlist = Netlist(args.netlist)
    failures = 0
    listing = []
    totals = {"triplicated": [0, 0], "single": [0, 0]}
    for kind, pattern, bits, instances, constant in entries:
        registers, problems = check_register(netlist, kind, pattern, bits, instances, constant)
        shared = sum(1 for flops in registers.values() for cells in flops
                     if len({netlist.data_input(cell) for cell in cells}) < len(cells))
        flop_count = sum(len(cells) for flops in registers.values() for cells in flops)
        if problems:
            failures += 1
            print(f"FAIL {pattern}: " + "; ".join(problems[:6])
                  + (f"; and {len(problems) - 6} more" if len(problems) > 6 else ""))
        elif kind == "single":
            print(f"NOT PROTECTED {pattern}: {bits} bits x {instances}, a single flop each")
        else:
            print(f"ok   {pattern}: {bits} bits x {instances} in {flop_count} flops"
                  + (f", {shared} bits share one D input" if shared else ""))
        totals[kind][0] += len(registers)
        totals[kind][1] += flop_count
        for name, flops in registers.items():
            for bit, cells in enumerate(flops):
                listing.append(f"{name}\t{bit}\t" + "\t".join(cells))
    if args.listing:
        with open(args.listing, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    print(f"check_protection: {totals['triplicated'][0]} triplicated registers in {totals['triplicated'][1]} flops, "
          f"{totals['single'][0]} protected registers still single in {totals['single'][1]} flops")
    if failures:
        print(f"check_protection: FAIL, {failures} of {len(entries)} listed registers")
        return 1
    print("check_protection: pass")
    return 0


def bel_position(cell, name):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
    if not match:
        raise CheckError(f"flop {name} has no placement ({bel!r})")
    return int(match.group(1)), int(match.group(2))


def placed_mode(args):
    entries = read_list(args.list)
    netlist = Netlist(args.netlist)
    if not os.path.exists(args.placed):
        raise CheckError(f"placed design {args.placed} does not exist")
    placed = top_module(read_json(args.placed, "placed design"), args.placed).get("cells", {})
    failures = 0
    for kind, pattern, bits, instances, constant in entries:
        if kind == "single":
            continue
        registers, problems = check_register(netlist, kind, pattern, bits, instances, constant)
        closest = None
        for name, flops in registers.items():
            for bit, cells in enumerate(flops):
                positions = []
                for cell in cells:
                    if cell not in placed:
                        problems.append(f"{name} bit {bit}: flop {cell} is not in the placed design")
                        break
                    positions.append(bel_position(placed[cell], cell))
                else:
                    for first in range(3):
                        for second in range(first + 1, 3):
                            (x0, y0), (x1, y1) = positions[first], positions[second]
                            distance = max(abs(x0 - x1), abs(y0 - y1))
                            closest = distance if closest is None else min(closest, distance)
                            if distance < args.min_distance:
                                problems.append(f"{name} bit {bit}: copies {first} and {second} at "
                                                f"X{x0}/Y{y0} and X{x1}/Y{y1}, {distance} tiles apart")
        if problems:
            failures += 1
            print(f"FAIL {pattern}: " + "; ".join(problems[:4])
                  + (f"; and {len(problems) - 4} more" if len(problems) > 4 else ""))
        else:
            print(f"ok   {pattern}: copies at least {closest} tiles apart")
    if failures:
        print(f"check_protection: FAIL, {failures} registers with copies closer than {args.min_distance} tiles")
        return 1
    print(f"check_protection: pass, every copy at least {args.min_distance} tiles from the others")
    return 0


# Self-test: a small voted register through Yosys and nextpnr, then planted faults in copies

def run_quiet(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed: {result.stdout[-2000:]}{result.stderr[-2000:]}")


def selftest(args):
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    source = os.path.join(CASES, "voted.sv")
    listed = os.path.join(CASES, "voted.txt")
    netlist = os.path.join(work, "voted.json")
    run_quiet(["yosys", "-q", "-p",
               f"read_slang {source} --top voted; hierarchy -top voted; proc; "
               f"setattr -set keep 1 w:*_copies %ci1:+$dff,$adff[Q] w:*_copies %d; "
               f"synth_ecp5 -top voted -json {netlist}"], work)
    device = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--out-of-context",
              "--placer", "static", "--json", netlist, "-q"]
    apart = os.path.join(work, "apart.json")
    close = os.path.join(work, "close.json")
    run_quiet(device + ["--pre-place", os.path.join(CASES, "voted_place.py"), "--write", apart,
                        "-l", os.path.join(work, "apart.log")], work)

    design = read_json(netlist, "netlist")
    module = design["modules"]["voted"]
    copy_bits = module["netnames"]["count_copies"]["bits"]
    width = len(copy_bits) // 3

    # Planted: the second copy merged into the first, one flop removed, an unmapped flop
    merged = json.loads(json.dumps(design))
    merged["modules"]["voted"]["netnames"]["count_copies"]["bits"][width:2 * width] = copy_bits[:width]
    removed = json.loads(json.dumps(design))
    cells = removed["modules"]["voted"]["cells"]
    victim = next(name for name, cell in cells.items()
                  if cell["type"] == FLOP and cell["connections"]["Q"][0] == copy_bits[2 * width])
    del cells[victim]
    unmapped = json.loads(json.dumps(design))
    unmapped["modules"]["voted"]["cells"]["planted_dff"] = {
        "type": "$dff", "parameters": {}, "attributes": {}, "connections": {"CLK": [2], "D": [3], "Q": [4]}}
    renamed = os.path.join(work, "renamed.txt")
    with open(listed) as handle:
        text = handle.read()
    with open(renamed, "w") as handle:
        handle.write(text.replace("count_copies", "total_copies"))

    # Planted: copy 2 of bit 0 moved next to copy 0
    placed = read_json(apart, "placed design")
    placed_cells = top_module(placed, apart)["cells"]
    flops = [next(name for name, cell in module["cells"].items()
                  if cell["type"] == FLOP and cell["connections"]["Q"][0] == copy_bits[copy * width])
             for copy in (0, 2)]
    x, y = bel_position(placed_cells[flops[0]], flops[0])
    placed_cells[flops[1]]["attributes"]["NEXTPNR_BEL"] = f"X{x + 1}/Y{y}/SLICEA.FF0"
    with open(close, "w") as handle:
        json.dump(placed, handle)

    planted = {}
    for name, content in (("merged", merged), ("removed", removed), ("unmapped", unmapped)):
        planted[name] = os.path.join(work, name + ".json")
        with open(planted[name], "w") as handle:
            json.dump(content, handle)

    me = [sys.executable, os.path.abspath(__file__)]
    cases = [
        ("three copies kept", ["netlist", netlist, "--list", listed], 0, "check_protection: pass"),
        ("copies merged", ["netlist", planted["merged"], "--list", listed], 1, "is merged"),
        ("one copy removed", ["netlist", planted["removed"], "--list", listed], 1, "not a flop output"),
        ("register not in the netlist", ["netlist", netlist, "--list", renamed], 1, "0 instances found"),
        ("unmapped cell", ["netlist", planted["unmapped"], "--list", listed], 1, "not mapped"),
        ("netlist missing", ["netlist", os.path.join(work, "none.json"), "--list", listed], 1, "does not exist"),
        ("copies placed apart", ["placed", apart, "--netlist", netlist, "--list", listed,
                                 "--min-distance", "2"], 0, "check_protection: pass"),
        ("copies placed together", ["placed", close, "--netlist", netlist, "--list", listed,
                                    "--min-distance", "2"], 1, "1 tiles apart"),
    ]
    failed = 0
    for description, arguments, expected, text in cases:
        result = subprocess.run(me + arguments, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == expected and text in output:
            print(f"ok   {description}")
        else:
            failed += 1
            print(f"FAIL {description}: exit {result.returncode}, expected {expected} with '{text}'")
            print("     " + output.strip().replace("\n", "\n     "))
    if failed:
        print(f"check_protection selftest: FAIL, {failed} of {len(cases)} cases")
        return 1
    print(f"check_protection selftest: pass, {len(cases)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    netlist = modes.add_parser("netlist", help="three flops for every bit in the synthesized netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--list", default=os.path.join(ROOT, "flow", "protected.txt"))
    netlist.add_argument("--listing", help="write the flops of every bit to this file")
    placed = modes.add_parser("placed", help="the three flops of every bit placed apart")
    placed.add_argument("placed")
    placed.add_argument("--netlist", required=True)
    placed.add_argument("--list", default=os.path.join(ROOT, "flow", "protected.txt"))
    placed.add_argument("--min-distance", type=int, required=True)
    test = modes.add_parser("selftest", help="good and planted-bad inputs from tests/cases/protection")
    test.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return {"netlist": netlist_mode, "placed": placed_mode, "selftest": selftest}[args.mode](args)
    except CheckError as error:
        print(f"check_protection: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
