#!/usr/bin/env python3
"""Pin and bank plan for bergamot-tdc on the LFE5U-85F in CABGA554.

Builds the pin list, checks it against the Trellis I/O database and writes
constraints/pins.lpf and constraints/top.lpf. With --check FILE it checks a
pin list file instead and writes nothing.
"""

import argparse
import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
DIFFERENTIAL = {"LVDS"}

# Delay-line rows, one line beside each hit pair. Rows 83, 86 and 89 on
# both sides are kept free for channels 32 to 34.
HIT_ROWS = [11, 14, 17, 20, 35, 38, 41, 44, 47, 50, 53, 56, 71, 74, 77, 80]
SPARE_ROWS = [83, 86, 89]

CLOCKS_MHZ = [
    ("PORT", "machine_clock_p", 40.0),
    ("PORT", "oscillator", 25.0),
    ("PORT", "rgmii_rxc", 125.0),
]


class PlanError(Exception):
    pass


def load_package(database):
    with open(database) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError(f"{database}: no package {PACKAGE}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PlanError(f"{database}: pin {name} has no PIO metadata")
        pins[name] = dict(loc, bank=meta[key]["bank"], function=meta[key].get("function", ""))
    return pins


def pin_at(pins, row, col, pio):
    for name, info in pins.items():
        if (info["row"], info["col"], info["pio"]) == (row, col, pio):
            return name
    raise PlanError(f"no bonded pin at R{row}C{col}{pio}")


def complement(pins, name):
    info = pins[name]
    partner = {"A": "B", "C": "D"}.get(info["pio"])
    if partner is None:
        return None
    try:
        return pin_at(pins, info["row"], info["col"], partner)
    except PlanError:
        return None


def build_plan(pins, channels):
    plan = []

    # hit inputs, channels 0-15 left, 16-31 right
    per_side = channels // 2
    if per_side > len(HIT_ROWS):
        raise PlanError(f"{channels} channels need more than {len(HIT_ROWS)} rows a side")
    for side, col in ((0, 0), (1, 126)):
        for index in range(per_side):
            name = pin_at(pins, HIT_ROWS[index], col, "A")
            plan.append((f"hit_p[{side * per_side + index}]", name, "LVDS", {}))

    # machine clock and trigger
    plan.append(("machine_clock_p", "W2", "LVDS", {}))
    plan.append(("trigger_p", pin_at(pins, 92, 126, "A"), "LVDS", {}))

    # SDRAM on bank 1, in column order
    bank1 = sorted((n for n, i in pins.items() if i["bank"] == 1),
                   key=lambda n: (pins[n]["col"], pins[n]["pio"]))
    sdram = ([f"sdram_dq[{i}]" for i in range(16)] + ["sdram_dqm[0]", "sdram_dqm[1]"]
             + [f"sdram_a[{i}]" for i in range(13)] + ["sdram_ba[0]", "sdram_ba[1]"]
             + ["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_cke", "sdram_clk"])
    for port, name in zip(sdram, bank1):
        extra = {"SLEWRATE": "FAST", "DRIVE": "8"}
        plan.append((port, name, "LVCMOS33", extra))

    # RGMII and PHY management on bank 0
    # Trellis sets DRIVE only on 3.3 V pins, so the 2.5 V outputs keep the default
    fast = {"SLEWRATE": "FAST"}
    bank0 = [
        ("oscillator", "A2", {}),
        ("rgmii_rxc", "A12", {}),
        ("rgmii_rx_ctl", "E11", {}),
        ("rgmii_rxd[0]", "D11", {}),
        ("rgmii_rxd[1]", "C11", {}),
        ("rgmii_rxd[2]", "B11", {}),
        ("rgmii_rxd[3]", "A10", {}),
        ("rgmii_txc", "E8", fast),
        ("rgmii_tx_ctl", "D8", fast),
        ("rgmii_txd[0]", "D9", fast),
        ("rgmii_txd[1]", "C9", fast),
        ("rgmii_txd[2]", "E10", fast),
        ("rgmii_txd[3]", "D10", fast),
        ("phy_mdc", "B8", {}),
        ("phy_mdio", "C8", {"PULLMODE": "UP"}),
        ("phy_reset_n", "A8", {}),
    ]
    for port, name, extra in bank0:
        plan.append((port, name, "LVCMOS25", extra))

    return plan


def read_plan(path):
    plan = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) < 3:
                raise PlanError(f"{path}:{number}: expected 'port pin io_type [KEY=VALUE ...]'")
            extra = {}
            for item in fields[3:]:
                if "=" not in item:
                    raise PlanError(f"{path}:{number}: bad attribute '{item}'")
                key, value = item.split("=", 1)
                extra[key] = value
            plan.append((fields[0], fields[1], fields[2], extra))
    return plan


def check_plan(pins, plan):
    errors = []
    used = {}
    bank_levels = {}
    ports = set()

    for port, name, io_type, _ in plan:
        if port in ports:
            errors.append(f"port {port} placed twice")
        ports.add(port)

        if io_type not in VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {io_type}")
            continue
        if name not in pins:
            errors.append(f"{port}: pin {name} is not in {PACKAGE}")
            continue

        taken = [name]
        if io_type in DIFFERENTIAL:
            partner = complement(pins, name)
            if partner is None:
                errors.append(f"{port}: pin {name} ({pins[name]['pio']}) is not the true side of a differential pair")
            else:
                taken.append(partner)

        bank = pins[name]["bank"]
        if bank in (4, 8):
            errors.append(f"{port}: pin {name} is in configuration bank {bank}")
        bank_levels.setdefault(bank, {}).setdefault(VCCIO[io_type], []).append(port)

        for pin in taken:
            if pin in used:
                errors.append(f"{port}: pin {pin} already used by {used[pin]}")
            else:
                used[pin] = port

    for bank, levels in sorted(bank_levels.items()):
        if len(levels) > 1:
            detail = ", ".join(f"{level} V ({levels[level][0]})" for level in sorted(levels))
            errors.append(f"bank {bank} has more than one VCCIO: {detail}")

    return errors, used


def bank_summary(pins, used):
    lines = []
    for bank in sorted({i["bank"] for i in pins.values()}):
        total = sum(1 for i in pins.values() if i["bank"] == bank)
        count = sum(1 for p in used if pins[p]["bank"] == bank)
        lines.append(f"bank {bank}: {count} of {total} pins used")
    return lines


def lpf_pins(plan, header):
    out = [header, ""]
    group = None
    for port, name, io_type, extra in plan:
        interface = port.split("_")[0].split("[")[0]
        if interface != group:
            if group is not None:
                out.append("")
            group = interface
        attributes = " ".join([f"IO_TYPE={io_type}"] + [f"{k}={v}" for k, v in extra.items()])
        out.append(f'LOCATE COMP "{port}" SITE "{name}";')
        out.append(f'IOBUF PORT "{port}" {attributes};')
    return "\n".join(out) + "\n"


def lpf_clocks(header):
    out = [header, ""]
    for kind, name, mhz in CLOCKS_MHZ:
        out.append(f'FREQUENCY {kind} "{name}" {mhz:g} MHZ;')
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--channels", type=int, default=32)
    parser.add_argument("--check", metavar="FILE", help="check a pin list file and write nothing")
    parser.add_argument("--output", default="constraints", help="folder for pins.lpf and top.lpf")
    args = parser.parse_args()

    try:
        pins = load_package(args.database)
        plan = read_plan(args.check) if args.check else build_plan(pins, args.channels)
        errors, used = check_plan(pins, plan)
    except (OSError, ValueError, KeyError, PlanError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1

    if errors:
        for error in errors:
            print(f"pin_plan: {error}", file=sys.stderr)
        print(f"pin_plan: {len(errors)} error(s), nothing written", file=sys.stderr)
        return 1

    for line in bank_summary(pins, used):
        print(line)
    if args.check:
        print(f"pin_plan: {args.check}: {len(plan)} ports, no errors")
        return 0

    header = "# Generated by scripts/pin_plan.py from the Trellis I/O database; do not edit."
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "pins.lpf"), "w") as handle:
        handle.write(lpf_pins(plan, header))
    with open(os.path.join(args.output, "top.lpf"), "w") as handle:
        handle.write(lpf_clocks(header))
    print(f"pin_plan: {len(plan)} ports written to {args.output}/pins.lpf")
    return 0


if __name__ == "__main__":
    sys.exit(main())
