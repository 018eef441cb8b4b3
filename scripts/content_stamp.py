#!/usr/bin/env python3
"""Write a stamp holding the hash of the given files (and tool versions), only when it changes.

Usage: content_stamp.py STAMP FILE... [--version TOOL]...
"""

import hashlib
import os
import subprocess
import sys


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    stamp, items = sys.argv[1], sys.argv[2:]
    lines = []
    index = 0
    while index < len(items):
        item = items[index]
        if item == "--version":
            tool = items[index + 1]
            result = subprocess.run([tool, "--version"], capture_output=True, text=True)
            text = (result.stdout + result.stderr).strip().splitlines()
            if result.returncode != 0 and not text:
                print(f"content_stamp: {tool} --version failed", file=sys.stderr)
                return 1
            lines.append(f"tool {tool}: {text[0] if text else ''}")
            index += 2
            continue
        with open(item, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {item}")
        index += 1
    content = "\n".join(lines) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == content:
                return 0
    with open(stamp, "w") as handle:
        handle.write(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
