#!/usr/bin/env python3
"""Logic cells and flops of the calibration units by block.

Usage: calib_split.py NETLIST.json [--top MODULE] [--whole | --kept]

Synthesis names a cell after the net it drives, so a cell is charged to the block
whose registers or wires that net belongs to. With --whole the netlist is the whole
design and only cells under engines. and pulser. are counted, with the top-level
cells that serve the engines listed apart. It also counts the cells charged to the
units none of whose inputs is driven by a cell of the units, which are logic of
another unit that took the name of a unit's input port. A cell that matches no block
is listed under "other" by name, so the groups can be kept up to date.

With --kept the netlist is the whole design synthesized with density_engine and
pulser kept as modules of their own (tb/calib/ooc.sh, TOP=bergamot_top). Every
cell inside them is theirs, whatever its name, and the top-level cells that serve
the engines are added as with --whole.
"""

import argparse
import collections
import json
import re
import sys

LOGIC = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
FLOPS = {"TRELLIS_FF"}

BLOCKS = {
    "density_engine": [
        ("input selection", r"^(offered_select\..*|offered|calibration_ready|token|pointer|pointer_valid|any_valid|taking|word_turn)$"),
        ("RAM coders and read select", r"^(decoded|corrected|detected|ram_read_word|unit_read_word|encoder|decoder"
                                       r"|ram_write_ecc|single_error|double_error|ram\..*)"),
        ("RAM address and write data", r"^(ram_address|ram_write_data|ram_read|ram_write|ram_twin)$"),
        ("per-engine state", r"^(calibrating|collecting|m|rise_taps|fall_taps|finish_period|phase_pass|flat_due"
                             r"|burst_active|phase_taps)$"),
        ("judgement and bumps", r"^(channel|unit|word|data|pending|low|spoiled|unpaired|hits|counted|toggle|age"
                                r"|pending_age|in_span|late|hit|width_\w+|measured|verdict\w*|side|rise_period"
                                r"|fall_period|running\w*|raw_width|calibrating_match|count_this|bump_\w+|finish_due"
                                r"|lead_\w+|trail_\w+|second_\w+|word_\w+|period|judge_\w+)$"),
        ("arithmetic", r"^(accumulator|remainder|divisor|steps|round_bit|twice_below|phase_\w+|entry|scale|trial"
                       r"|period_pair|product\w*|block_sum|rise_taps|fall_taps)$"),
        ("flatness and build walk", r"^(code|last_code|low_codes|fail_\w+|first_low|code_\w+|full_level|low_level"
                                    r"|complete_\w+|entry_round|result_\w+|polarity|shadow|task_\w+)$"),
        ("sequencer", r"^(state|resume|background|wait_count|owed|other_work|scale_due|scale_next|scale_any"
                      r"|scale_bank|scale_single|flat_next|flat_any|rst_n)$"),
        ("outputs", r"^(table_\w+|swap_\w+|judged\w*|finished\w*)$"),
    ],
    "pulser": [
        ("lines", r"^(toggle_flop|rise_flop|fall_flop|toggle_any|fire_any|pulse|inject_toggle"
                  r"|g_engine\.\w+|g_line\.\w+)$"),
        ("gate crossing", r"^(gate_crossing\..*|gate_\w+|refresh_count)$"),
        ("interval crossing", r"^(interval_crossing\..*|interval_previous|interval_refresh|base_sync|random_sync)$"),
        ("schedule", r"^(lfsr\w*|count|mode|histogram_\w+|interval_used|expire|lead|fire_next|pulses_enabled"
                     r"|enable_sync\..*)$"),
        ("bursts", r"^(burst_\w+|burst_sync\..*)$"),
        ("phase steps", r"^(phase_\w+|step_enable|phase_sync\..*)$"),
        ("resets", r"^(pulser_rst_n|evt_rst_n|reg_rst_n)$"),
    ],
}

# top-level cells of the whole design that serve the engines, as in scripts/unit_split.py
GLUE = re.compile(r"^(register_owner|engine_\w+|port_\w+|building\w*|bank_before|calibrated"
                  r"|(judged|accepted|finished|built)_count)$")


def net_of(name):
    """The register or wire a cell name stands for, without indices and mapping suffixes."""
    name = name.lstrip("\\")
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"_(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)(_\w+)?$", "", name)
    name = re.sub(r"(_(LUT4|CCU2C|TRELLIS_FF)\w*)+", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name.rstrip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="density_engine")
    parser.add_argument("--whole", action="store_true")
    parser.add_argument("--kept", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("calib_split: netlist has no single top module", file=sys.stderr)
        return 1

    if args.kept:
        return kept(design, tops[0])

    units = [("engines.", "density_engine"), ("pulser.", "pulser")] if args.whole else [("", args.top)]
    logic = collections.Counter()
    flops = collections.Counter()
    other = collections.Counter()
    for name, cell in tops[0]["cells"].items():
        kind = cell["type"]
        if kind not in LOGIC and kind not in FLOPS:
            continue
        net = net_of(name)
        label = None
        for prefix, unit in units:
            if prefix and not net.startswith(prefix):
                continue
            local = net[len(prefix):]
            label = next((f"{unit}: {block}" for block, pattern in BLOCKS[unit]
                          if re.match(pattern, local)), f"{unit}: other")
            if label.endswith("other"):
                other[local] += LOGIC.get(kind, 0)
            break
        if label is None:
            if not args.whole or not GLUE.match(net):
                continue
            label = "top level, for the engines"
        if kind in FLOPS:
            flops[label] += 1
        else:
            logic[label] += LOGIC[kind]

    print(f"{'Block':52s} {'Logic cells':>12s} {'Flops':>8s}")
    for label in sorted(set(logic) | set(flops)):
        print(f"{label:52s} {logic[label]:12,d} {flops[label]:8,d}")
    print(f"{'total (before packing)':52s} {sum(logic.values()):12,d} {sum(flops.values()):8,d}")
    if other:
        print("other: " + ", ".join(f"{net} {count}" for net, count in other.most_common(20)))
    if args.whole:
        foreign = foreign_cells(tops[0]["cells"], [prefix for prefix, _ in units])
        print(f"charged to the units with no input from them: {sum(foreign.values()):,d} logic cells, "
              + ", ".join(f"{net} {count}" for net, count in foreign.most_common(8)))
    return 0


def kept(design, top):
    """Cells of the units kept as modules, each instance counted, and the top-level glue"""
    instances = collections.Counter(cell["type"] for cell in top["cells"].values())
    logic = collections.Counter()
    flops = collections.Counter()
    for unit in ("density_engine", "pulser"):
        modules = [name for name in design["modules"] if name == unit or name.startswith(unit + "$")]
        used = sum(instances[name] for name in modules)
        if len(modules) != 1 or used != 1:
            print(f"calib_split: {unit} is not one kept module used once ({modules}, {used} instances)",
                  file=sys.stderr)
            return 1
        for name, cell in design["modules"][modules[0]]["cells"].items():
            kind = cell["type"]
            if kind not in LOGIC and kind not in FLOPS:
                continue
            local = net_of(name)
            label = next((f"{unit}: {block}" for block, pattern in BLOCKS[unit] if re.match(pattern, local)),
                         f"{unit}: other")
            if kind in FLOPS:
                flops[label] += 1
            else:
                logic[label] += LOGIC[kind]
    for name, cell in top["cells"].items():
        if cell["type"] in LOGIC and GLUE.match(net_of(name)):
            logic["top level, for the engines"] += LOGIC[cell["type"]]
        elif cell["type"] in FLOPS and GLUE.match(net_of(name)):
            flops["top level, for the engines"] += 1

    print(f"{'Block':52s} {'Logic cells':>12s} {'Flops':>8s}")
    for label in sorted(set(logic) | set(flops)):
        print(f"{label:52s} {logic[label]:12,d} {flops[label]:8,d}")
    print(f"{'total (before packing)':52s} {sum(logic.values()):12,d} {sum(flops.values()):8,d}")
    return 0


def foreign_cells(cells, prefixes):
    """Logic cells named after a unit's net whose inputs all come from cells of other units"""
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    driver[bit] = net_of(name)
    foreign = collections.Counter()
    for name, cell in cells.items():
        net = net_of(name)
        if cell["type"] not in LOGIC or not any(net.startswith(prefix) for prefix in prefixes):
            continue
        sources = [driver[bit] for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port) == "input"
                   for bit in bits if isinstance(bit, int) and bit in driver]
        if sources and not any(source.startswith(prefix) for source in sources for prefix in prefixes):
            foreign[net] += LOGIC[cell["type"]]
    return foreign


if __name__ == "__main__":
    sys.exit(main())
