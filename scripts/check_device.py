#!/usr/bin/env python3
"""Checks that every nextpnr call of the Makefile targets the LFE5U-85F-8BG554."""

import re
import sys

# The part the requirements name, as nextpnr-ecp5 spells it
EXPECTED = {"device": "--85k", "package": "CABGA554", "speed": "8"}


def main(path="Makefile"):
    text = open(path).read()
    match = re.search(r"^NEXTPNR_DEVICE\s*:?=\s*(.*)$", text, re.MULTILINE)
    if not match:
        print(f"check_device: FAIL: no NEXTPNR_DEVICE in {path}")
        return 1
    options = match.group(1).split()
    found = {
        "device": next((o for o in options if re.fullmatch(r"--(um5g-|um-)?\d+k", o)), None),
        "package": options[options.index("--package") + 1] if "--package" in options else None,
        "speed": options[options.index("--speed") + 1] if "--speed" in options else None,
    }
    errors = [f"{key} is {found[key]}, expected {value}" for key, value in EXPECTED.items()
              if found[key] != value]

    # every nextpnr call must take its device from NEXTPNR_DEVICE
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\t\s*(\S+\s+)*nextpnr-ecp5\s", line) and "$(NEXTPNR_DEVICE)" not in line:
            errors.append(f"line {number} calls nextpnr-ecp5 without $(NEXTPNR_DEVICE)")

    for error in errors:
        print(f"check_device: FAIL: {error}")
    if not errors:
        print("check_device: LFE5U-85F-8BG554")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
