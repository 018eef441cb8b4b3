#!/usr/bin/env python3
"""Planted faults: draw them into tests/planted_faults.tsv and prove that the checks catch each."""

import argparse
import concurrent.futures
import csv
import glob
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted_faults.tsv")
WORK = os.path.join(ROOT, "build", "planted")
COLUMNS = ["id", "seed", "file", "anchor", "operator", "original", "mutated", "check", "evidence", "status"]
ACTIVE = ("open", "caught")

# Testbench failure lines and $fatal. Verilator's %Error from a broken build never matches.
TESTBENCH = r"^(FAIL|ERROR)\b|Assertion failed|%Fatal|: FAILED"

# Units whose checks finish within CI time, and the check that must catch a
# fault in each file. The back end's array test is left out while it fails.
RTL_POOL = [
    ("net", ["rtl/net/*.sv"], "make -C tb/net test", TESTBENCH),
    ("latency buffer", ["rtl/evt/latency_buffer.sv"], "make -C tb/evt latency_buffer", TESTBENCH),
    ("lookup", ["rtl/evt/shared_lookup.sv"], "make -C tb/evt lookup", TESTBENCH),
    ("secded", ["rtl/common/secded.sv"], "make -C tb/evt secded", TESTBENCH),
    ("event crc", ["rtl/event/event_crc.sv"], "make -C tb/event crc", TESTBENCH),
    ("event ring", ["rtl/event/event_builder.sv", "rtl/event/event_ring.sv", "rtl/event/ring_pointers.sv",
                    "rtl/event/sdram_controller.sv"], "make -C tb/event events", TESTBENCH),
    ("front", ["rtl/front/tdc_encoder.sv", "rtl/front/edge_pairing.sv", "rtl/front/coarse_counter.sv",
               "rtl/front/tdc_channel.sv"], "sh tb/front/run.sh", TESTBENCH),
]

# Constraints and flow settings, with the lines that hold a setting
FLOW_POOL = [
    ("clock constraints", ["constraints/top.lpf"], r"^FREQUENCY", "make pins-check", r"differ: "),
    ("clock table", ["constraints/top.lpf"], r"^FREQUENCY",
     "python3 scripts/check_timing.py --constraints constraints/top.lpf --clocks doc/specification.rst",
     r"the clock table gives"),
    ("pin constraints", ["constraints/pins.lpf"], r"^(LOCATE|IOBUF)", "make pins-check", r"differ: "),
    ("pin plan", ["scripts/pin_plan.py"], r"^\(|^[A-Z_]+ = |plan\.append|^\s+\(\"", "make pins-check",
     r"differ: |nothing written"),
    ("timing check", ["scripts/check_timing.py"], r"^\s*(if|elif|HOLD|FMAX_LINE|slack|routed|for) ",
     "python3 scripts/selftest.py", r"^FAIL "),
    ("device options", ["Makefile"], r"^NEXTPNR_DEVICE", "make synth pack", r"ERROR"),
    ("synthesis script", ["flow/synth.ys"], r"^(read_slang|synth_ecp5)", "make synth pack", r"ERROR"),
]

OPERATORS = ["invert_condition", "relational_swap", "plus_to_minus", "swap_subtraction", "constant_off_by_one",
             "stuck_at_zero", "stuck_at_one", "delete_assignment", "swap_slices",
             "halve_frequency", "move_pin", "swap_pins", "change_io_type", "device_option", "drop_option"]

IO_TYPES = ["LVDS", "LVCMOS25", "LVCMOS33"]
DEVICE_CHOICES = {"--85k": ["--45k", "--um-85k", "--um5g-85k"], "--speed 8": ["--speed 6", "--speed 7"],
                  "--package CABGA554": ["--package CABGA381", "--package CABGA756"]}


def flow_setting(path):
    return path == "Makefile" or path.split("/")[0] in ("constraints", "flow", "scripts")


# Table

def read_table(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t", quoting=csv.QUOTE_NONE)
    if reader.fieldnames != COLUMNS:
        raise ValueError(f"{path}: header is {reader.fieldnames}, expected {COLUMNS}")
    rows = list(reader)
    for row in rows:
        if None in row or any(row[column] is None for column in COLUMNS):
            raise ValueError(f"{path}: row {row.get('id')} does not have {len(COLUMNS)} fields")
        if row["operator"] not in OPERATORS:
            raise ValueError(f"{path}: row {row['id']} has unknown operator {row['operator']}")
        state = row["status"].split(":")[0]
        if state not in ACTIVE + ("equivalent", "removed"):
            raise ValueError(f"{path}: row {row['id']} has unknown status '{row['status']}'")
        if state in ("equivalent", "removed") and ":" not in row["status"]:
            raise ValueError(f"{path}: row {row['id']} is {state} without a reason")
    return rows


def append_rows(path, rows):
    new = not os.path.exists(path)
    with open(path, "a", newline="") as handle:
        if new:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def write_statuses(path, statuses):
    with open(path) as handle:
        lines = handle.read().splitlines()
    out = []
    for line in lines:
        fields = line.split("\t")
        if len(fields) == len(COLUMNS) and fields[0] in statuses:
            fields[-1] = statuses[fields[0]]
        out.append("\t".join(fields))
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


# Lexing

SV_TOKEN = re.compile(r"""
    (?P<number>\d*'[sS]?[bodhBODH]\s*[0-9a-fA-F_xXzZ?]+|'[01xXzZ]\b|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][\w$]*(?:::[A-Za-z_]\w*)?)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<op><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\+:|-:|\+\+|--|->|'\{|'\(|[-+*/%<>=!~&|^?:;,.()\[\]{}#@'])
""", re.VERBOSE)

PY_TOKEN = re.compile(r"""
    (?P<string>[rbfRBF]{0,2}"(?:[^"\\]|\\.)*"|[rbfRBF]{0,2}'(?:[^'\\]|\\.)*')
  | (?P<number>\d[\d_]*(?:\.\d+)?(?:[eE][-+]?\d+)?)
  | (?P<name>[A-Za-z_]\w*)
  | (?P<op>\*\*|//|==|!=|<=|>=|->|[-+*/%<>=!~&|^:;,.()\[\]{}@])
""", re.VERBOSE)


def tokens(text, pattern):
    found = []
    for match in pattern.finditer(text):
        kind = match.lastgroup
        found.append((kind, match.group(), match.start(), match.end()))
    return found


def strip_comment(line, marker):
    in_string = False
    for index, char in enumerate(line):
        if char == '"':
            in_string = not in_string
        elif not in_string and line.startswith(marker, index):
            return line[:index]
    return line


def closing(toks, start):
    depth = 0
    for index in range(start, len(toks)):
        if toks[index][1] in ("(", "[", "{", "'{", "'("):
            depth += 1
        elif toks[index][1] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return index
    return None


def regions(toks, python):
    """Token index ranges that hold expressions: conditions and right-hand sides."""
    found = []
    conditions = []
    index = 0
    if python:
        words = [t[1] for t in toks]
        if words and words[0] in ("if", "elif", "while") and words[-1] == ":":
            conditions.append((1, len(toks) - 1))
            return found + conditions, conditions, None
        for position, tok in enumerate(toks):
            if tok[1] == "=":
                found.append((position + 1, len(toks)))
                return found, conditions, position
        if words and words[0] in ("return", "for"):
            found.append((1, len(toks)))
        return found, conditions, None

    while index < len(toks) and toks[index][1] in ("else", "end", "begin", "unique", "priority"):
        index += 1
    if index < len(toks) and toks[index][1] in ("if", "while") and index + 1 < len(toks) \
            and toks[index + 1][1] == "(":
        end = closing(toks, index + 1)
        if end is None:
            return [], [], None
        conditions.append((index + 2, end))
        index = end + 1
    if index < len(toks) and toks[index][1] == "for":
        return conditions, conditions, None
    depth = 0
    for position in range(index, len(toks)):
        text = toks[position][1]
        if text in ("(", "[", "{", "'{", "'("):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
        elif depth == 0 and text in ("<=", "="):
            last = len(toks)
            if toks[-1][1] == ";":
                last -= 1
            found.append((position + 1, last))
            return conditions + found, conditions, position
    return conditions, conditions, None


# Operators. Each returns (start, end, replacement) spans of the code part of a line.

def outside_brackets(toks, low, high):
    depth = 0
    keep = []
    for position in range(low, high):
        text = toks[position][1]
        if text == "[":
            depth += 1
        elif text == "]":
            depth -= 1
        elif depth == 0:
            keep.append(position)
    return keep


def op_invert_condition(code, toks, python, assignment, spans, conditions):
    out = []
    for low, high in conditions:
        if high <= low:
            continue
        start, end = toks[low][2], toks[high - 1][3]
        inner = code[start:end]
        out.append((start, end, f"not ({inner})" if python else f"!({inner})"))
    return out


def op_relational_swap(code, toks, python, assignment, spans, conditions):
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
    out = []
    for low, high in spans:
        for position in range(low, high):
            text = toks[position][1]
            if text in swap and 0 < position < len(toks) - 1 and toks[position][0] == "op":
                out.append((toks[position][2], toks[position][3], swap[text]))
    return out


def op_plus_to_minus(code, toks, python, assignment, spans, conditions):
    out = []
    for low, high in spans:
        for position in range(low + 1, high - 1):
            before, after = toks[position - 1], toks[position + 1]
            if toks[position][1] == "+" and before[1] not in ("(", ",", "=", "<=", "?", ":", "{") \
                    and "string" not in (before[0], after[0]):
                out.append((toks[position][2], toks[position][3], "-"))
    return out


def operand_left(toks, position, low):
    index = position - 1
    if index < low:
        return None
    if toks[index][1] == "]":
        depth = 0
        while index >= low:
            if toks[index][1] == "]":
                depth += 1
            elif toks[index][1] == "[":
                depth -= 1
                if depth == 0:
                    break
            index -= 1
        index -= 1
    if index < low or toks[index][0] not in ("name", "number"):
        return None
    return index


def operand_right(toks, position, high):
    index = position + 1
    if index >= high or toks[index][0] not in ("name", "number"):
        return None
    if index + 1 < high and toks[index + 1][1] == "[":
        end = closing(toks, index + 1)
        if end is None or end >= high:
            return None
        index = end
    return index


def op_swap_subtraction(code, toks, python, assignment, spans, conditions):
    lead = {"(", "=", "<=", "?", ":", ",", "{"}
    trail = {")", ";", ",", "?", ":", "}", "==", "!=", "<", ">", "<=", ">=", "&&", "||"}
    out = []
    for low, high in spans:
        for position in range(low, high):
            if toks[position][1] != "-":
                continue
            left, right = operand_left(toks, position, low), operand_right(toks, position, high)
            if left is None or right is None:
                continue
            if left > low and toks[left - 1][1] not in lead:
                continue
            if right + 1 < high and toks[right + 1][1] not in trail:
                continue
            first = code[toks[left][2]:toks[position - 1][3]]
            second = code[toks[position + 1][2]:toks[right][3]]
            if first != second:
                out.append((toks[left][2], toks[right][3], f"{second} - {first}"))
    return out


def bump(literal):
    match = re.fullmatch(r"(\d*)'([sS]?)([bodhBODH])\s*([0-9a-fA-F_]+)", literal)
    if match:
        width, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        limit = 2 ** int(width) if width else None
        new = value + 1 if limit is None or value + 1 < limit else value - 1
        if new < 0:
            return None
        text = {2: format(new, "b"), 8: format(new, "o"), 10: str(new), 16: format(new, "x")}[radix]
        if radix == 16 and digits.upper() == digits:
            text = text.upper()
        if radix in (2, 16):
            text = text.zfill(len(digits.replace("_", "")))
        return f"{width}'{signed}{base}{text}"
    if re.fullmatch(r"\d[\d_]*", literal):
        return str(int(literal.replace("_", "")) + 1)
    if re.fullmatch(r"\d+\.\d+", literal):
        return repr(float(literal) + 1.0)
    return None


def op_constant_off_by_one(code, toks, python, assignment, spans, conditions):
    out = []
    for low, high in spans:
        for position in outside_brackets(toks, low, high):
            cast = position + 1 < len(toks) and toks[position + 1][1] == "'("
            if toks[position][0] == "number" and not cast:
                new = bump(toks[position][1])
                if new is not None:
                    out.append((toks[position][2], toks[position][3], new))
    return out


def op_stuck_at(value):
    def operator(code, toks, python, assignment, spans, conditions):
        if python or assignment is None:
            return []
        low, high = assignment + 1, len(toks) - (1 if toks[-1][1] == ";" else 0)
        if high <= low or toks[high - 1][1] == "," or toks[0][1] in ("localparam", "parameter"):
            return []
        rhs = code[toks[low][2]:toks[high - 1][3]]
        if rhs in ("'0", "'1", "1'b0", "1'b1") or re.fullmatch(r"[A-Z][A-Z0-9_]+", rhs):
            return []
        return [(toks[low][2], toks[high - 1][3], value)]
    return operator


def op_delete_assignment(code, toks, python, assignment, spans, conditions):
    if python or assignment is None or toks[assignment][1] != "<=" or toks[-1][1] != ";":
        return []
    first = 0
    if conditions:
        first = conditions[0][1] + 1
    while first < assignment and toks[first][1] in ("else", "begin", "end"):
        first += 1
    if first >= assignment:
        return []
    return [(toks[first][2], toks[-1][3], ";")]


def op_swap_slices(code, toks, python, assignment, spans, conditions):
    slices = [match for match in re.finditer(r"\b(\w+)\[(\d+):(\d+)\]", code)]
    out = []
    for first in range(len(slices)):
        for second in range(first + 1, len(slices)):
            a, b = slices[first], slices[second]
            width_a = int(a.group(2)) - int(a.group(3))
            width_b = int(b.group(2)) - int(b.group(3))
            if a.group(1) == b.group(1) and width_a == width_b and a.group(0) != b.group(0):
                middle = code[a.end():b.start()]
                out.append((a.start(), b.end(), b.group(0) + middle + a.group(0)))
    return out


def op_halve_frequency(code, toks, python, assignment, spans, conditions):
    match = re.search(r"(FREQUENCY \w+ \"[^\"]+\" )([0-9.]+)( MHZ)", code)
    if not match:
        match = re.search(r"(\(\"(?:PORT|NET)\", \"[^\"]+\", )([0-9.]+)(\))", code)
    if not match:
        return []
    value = float(match.group(2)) / 2
    text = f"{value:g}" if "." not in match.group(2) else f"{value:.1f}"
    return [(match.start(2), match.end(2), text)]


def op_move_pin(code, toks, python, assignment, spans, conditions, sites=()):
    match = re.search(r"SITE \"(\w+)\"", code) or re.search(r"\(\"[^\"]+\", \"([A-Z]+\d+)\"", code)
    if not match:
        return []
    return [(match.start(1), match.end(1), site) for site in sites if site != match.group(1)]


def op_swap_pins(code, toks, python, assignment, spans, conditions):
    match = re.search(r"\[(\d+(?:, \d+)+)\]", code)
    if not match:
        return []
    items = match.group(1).split(", ")
    out = []
    for index in range(len(items) - 1):
        swapped = items[:index] + [items[index + 1], items[index]] + items[index + 2:]
        out.append((match.start(1), match.end(1), ", ".join(swapped)))
    return out


def op_change_io_type(code, toks, python, assignment, spans, conditions):
    out = []
    for io_type in IO_TYPES:
        for match in re.finditer(rf"(?<=IO_TYPE=){io_type}\b|(?<=\"){io_type}(?=\")", code):
            out.extend((match.start(), match.end(), other) for other in IO_TYPES if other != io_type)
    return out


def op_device_option(code, toks, python, assignment, spans, conditions):
    return [(code.index(option), code.index(option) + len(option), choice)
            for option, choices in DEVICE_CHOICES.items() if option in code for choice in choices]


def op_drop_option(code, toks, python, assignment, spans, conditions):
    out = []
    for match in re.finditer(r"(?<=\s)(--?[a-z][\w-]*)(\s+(?!-)[\w.]+)?", code):
        if match.group(1) not in ("--top", "-top", "-json", "-f", "--lpf"):
            out.append((match.start() - 1, match.end(), ""))
    return out


def candidates(path, line, sites):
    """Every (operator, original, mutated) that applies to one line of a file."""
    python = path.endswith(".py")
    marker = "#" if python or path.endswith((".lpf", ".ys")) or path == "Makefile" else "//"
    code = strip_comment(line, marker).rstrip()
    if not code.strip():
        return []
    pattern = PY_TOKEN if python else SV_TOKEN
    toks = tokens(code, pattern)
    if path.endswith(".sv"):
        spans, conditions, assignment = regions(toks, python=False)
    elif python:
        spans, conditions, assignment = regions(toks, python=True)
    else:
        spans, conditions, assignment = [], [], None

    applicable = {
        ".sv": ["invert_condition", "relational_swap", "plus_to_minus", "swap_subtraction", "constant_off_by_one",
                "stuck_at_zero", "stuck_at_one", "delete_assignment", "swap_slices"],
        ".py": ["invert_condition", "relational_swap", "constant_off_by_one", "halve_frequency", "move_pin",
                "swap_pins", "change_io_type"],
        ".lpf": ["halve_frequency", "move_pin", "change_io_type"],
        ".ys": ["drop_option"],
        "Makefile": ["device_option", "drop_option"],
    }
    kind = "Makefile" if path == "Makefile" else os.path.splitext(path)[1]
    functions = {
        "invert_condition": op_invert_condition, "relational_swap": op_relational_swap,
        "plus_to_minus": op_plus_to_minus, "swap_subtraction": op_swap_subtraction,
        "constant_off_by_one": op_constant_off_by_one, "stuck_at_zero": op_stuck_at("'0"),
        "stuck_at_one": op_stuck_at("'1"), "delete_assignment": op_delete_assignment,
        "swap_slices": op_swap_slices, "halve_frequency": op_halve_frequency,
        "move_pin": lambda *a: op_move_pin(*a, sites=sites), "swap_pins": op_swap_pins,
        "change_io_type": op_change_io_type, "device_option": op_device_option, "drop_option": op_drop_option,
    }

    found = []
    for name in applicable.get(kind, []):
        for start, end, replacement in functions[name](code, toks, python, assignment, spans, conditions):
            original, mutated = fragment(code, start, end, replacement)
            if original is not None and original != mutated and (name, original, mutated) not in found:
                found.append((name, original, mutated))
    return found


def fragment(code, start, end, replacement):
    """Grow a change to whole words either side until it occurs exactly once in its line."""
    left, right = start, end
    while left > 0 and code[left - 1] == " ":
        left -= 1
    while left > 0 and code[left - 1] not in " (":
        left -= 1
    while right < len(code) and code[right] == " ":
        right += 1
    while right < len(code) and code[right] not in " );,":
        right += 1
    text = code.strip()
    offset = len(code) - len(code.lstrip())
    left, right = max(left, offset), min(right, offset + len(text))
    while code.count(code[left:right]) > 1:
        if right < offset + len(text):
            right += 1
        elif left > offset:
            left -= 1
        else:
            return None, None
    return code[left:right], code[left:start] + replacement + code[end:right]


# Draw

def pool_lines(path, select):
    full = os.path.join(ROOT, path)
    with open(full) as handle:
        lines = handle.read().splitlines()
    counts = {}
    for line in lines:
        counts[line.strip()] = counts.get(line.strip(), 0) + 1
    sites = sorted(set(re.findall(r"SITE \"(\w+)\"", "\n".join(lines)))
                   | set(re.findall(r"\(\"[^\"]+\", \"([A-Z]+\d+)\"", "\n".join(lines))))
    picked = []
    for line in lines:
        anchor = line.strip()
        if not anchor or "\t" in line or counts[anchor] != 1 or (select and not re.search(select, line)):
            continue
        found = candidates(path, line, sites)
        if found:
            picked.append((anchor, found))
    return picked


def draw(args):
    seed = args.seed if args.seed is not None else int.from_bytes(os.urandom(4), "big")
    generator = random.Random(seed)
    rows = read_table(args.table) if os.path.exists(args.table) else []
    taken = {(row["file"], row["anchor"], row["operator"], row["original"]) for row in rows}
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])

    units = []
    for name, patterns, check, evidence in RTL_POOL:
        files = sorted(f for pattern in patterns for f in glob.glob(os.path.join(ROOT, pattern)))
        units.append(("rtl", name, [(os.path.relpath(f, ROOT), None) for f in files], check, evidence))
    for name, files, select, check, evidence in FLOW_POOL:
        units.append(("flow", name, [(f, select) for f in files if os.path.exists(os.path.join(ROOT, f))],
                      check, evidence))

    added = []
    for group, count in (("rtl", args.rtl), ("flow", args.flow)):
        choices = [unit for unit in units if unit[0] == group and unit[2] and args.unit in (None, unit[1])]
        used_units = set()
        while count > 0 and choices:
            fresh = [unit for unit in choices if unit[1] not in used_units] or choices
            _, name, files, check, evidence = generator.choice(fresh)
            used_units.add(name)
            lines = [(path, anchor, found) for path, select in files for anchor, found in pool_lines(path, select)]
            lines = [(path, anchor, [f for f in found if (path, anchor, f[0], f[1]) not in taken])
                     for path, anchor, found in lines]
            lines = [entry for entry in lines if entry[2]]
            if not lines:
                choices = [unit for unit in choices if unit[1] != name]
                continue
            path, anchor, found = generator.choice(lines)
            operators = sorted({f[0] for f in found})
            operator = generator.choice(operators)
            _, original, mutated = generator.choice([f for f in found if f[0] == operator])
            taken.add((path, anchor, operator, original))
            added.append({"id": str(next_id), "seed": str(seed), "file": path, "anchor": anchor,
                          "operator": operator, "original": original, "mutated": mutated,
                          "check": check, "evidence": evidence, "status": "open"})
            next_id += 1
            count -= 1

    append_rows(args.table, added)
    for row in added:
        print(f"{row['id']:>3} {row['file']}: {row['operator']}: {row['original']}  ->  {row['mutated']}")
    print(f"draw: seed {seed}, {len(added)} rows added to {os.path.relpath(args.table, ROOT)}")
    return 0


# Run

def copy_tree(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    top_level = lambda folder, names: [".git", "build"] if folder == ROOT else []
    shutil.copytree(ROOT, target, symlinks=True, ignore=top_level)
    os.makedirs(os.path.join(target, "build"))


def apply(row, tree):
    """Mutate the anchored line in a copy, or raise ValueError saying why not."""
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        raise ValueError(f"file {row['file']} not found")
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, line in enumerate(lines) if line.strip() == row["anchor"]]
    if not matches:
        raise ValueError(f"anchor not found in {row['file']}: {row['anchor']}")
    if len(matches) > 1:
        raise ValueError(f"anchor found {len(matches)} times in {row['file']}: {row['anchor']}")
    line = lines[matches[0]]
    if line.count(row["original"]) != 1:
        raise ValueError(f"'{row['original']}' is not exactly once in line {matches[0] + 1} of {row['file']}")
    lines[matches[0]] = line.replace(row["original"], row["mutated"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return matches[0] + 1


def run_check(command, tree, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        handle.write(f"$ {command}\n")
        handle.flush()
        process = subprocess.Popen(["bash", "-c", command], cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    with open(log, errors="replace") as handle:
        output = handle.read()
    return code, output, time.time() - started


def baseline(command, index, timeout, keep):
    tree = os.path.join(WORK, "work", f"baseline_{index}")
    copy_tree(tree)
    log = os.path.join(WORK, "logs", f"baseline_{index}.log")
    code, output, seconds = run_check(command, tree, log, timeout)
    if not keep:
        shutil.rmtree(tree)
    return code, seconds, log


def plant(row, timeout, keep):
    tree = os.path.join(WORK, "work", f"fault_{row['id']}")
    copy_tree(tree)
    log = os.path.join(WORK, "logs", f"fault_{row['id']}.log")
    try:
        number = apply(row, tree)
    except ValueError as error:
        shutil.rmtree(tree)
        return False, str(error), 0.0
    code, output, seconds = run_check(row["check"], tree, log, timeout)
    if not keep:
        shutil.rmtree(tree)
    where = f"{row['file']}:{number}"
    if code is None:
        return False, f"{where}: check timed out after {timeout} s, see {log}", seconds
    if code == 0:
        return False, f"{where}: fault survived '{row['check']}', see {log}", seconds
    if not re.search(row["evidence"], output, re.MULTILINE):
        return False, (f"{where}: check exited {code} without matching '{row['evidence']}' "
                       f"(does the copy build?), see {log}"), seconds
    evidence = re.search(row["evidence"], output, re.MULTILINE)
    line_start = output.rfind("\n", 0, evidence.start()) + 1
    line_end = output.find("\n", evidence.start())
    return True, f"{where}: {output[line_start:line_end if line_end >= 0 else None].strip()[:100]}", seconds


def run(args):
    try:
        rows = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"plant_faults: FAIL: {error}")
        print("0 passed, 1 failed")
        return 1

    failures = []
    active = [row for row in rows if row["status"].split(":")[0] in ACTIVE]
    if len(active) < 3:
        failures.append(f"table has {len(active)} open or caught rows, fewer than three")
    if not any(flow_setting(row["file"]) for row in active):
        failures.append("table has no open or caught row in constraints or flow settings")
    for row in rows:
        if row not in active:
            print(f"skip {row['id']:>3} {row['file']}: {row['status']}")
    selected = [row for row in active if not args.only or row["id"] in args.only]

    os.makedirs(os.path.join(WORK, "logs"), exist_ok=True)
    checks = sorted({row["check"] for row in selected})
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        clean = {check: pool.submit(baseline, check, index, args.timeout, args.keep)
                 for index, check in enumerate(checks)}
        clean_results = {check: future.result() for check, future in clean.items()}
        runnable = []
        for row in selected:
            code, seconds, log = clean_results[row["check"]]
            if code != 0:
                verdict = "timed out" if code is None else f"exits {code}"
                failures.append(f"row {row['id']}: '{row['check']}' {verdict} on the unmodified copy, see {log}")
            else:
                runnable.append(row)
        planted = {row["id"]: pool.submit(plant, row, args.timeout, args.keep) for row in runnable}

    passed = 0
    statuses = {}
    for row in runnable:
        caught, message, seconds = planted[row["id"]].result()
        print(f"{'ok  ' if caught else 'FAIL'} {row['id']:>3} {row['operator']:20s} {message} ({seconds:.0f} s)")
        if caught:
            passed += 1
            statuses[row["id"]] = "caught"
        else:
            failures.append(f"row {row['id']}: {message}")
            statuses[row["id"]] = "open"

    for failure in failures:
        print(f"plant_faults: FAIL: {failure}")
    if args.record:
        write_statuses(args.table, statuses)
    print(f"plant_faults: {len(runnable)} rows tried in {time.time() - started:.0f} s")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    drawing = commands.add_parser("draw", help="append randomly drawn faults to the table")
    drawing.add_argument("--seed", type=int, help="random seed, recorded in every row drawn")
    drawing.add_argument("--rtl", type=int, default=0, help="faults to draw in the RTL")
    drawing.add_argument("--flow", type=int, default=0, help="faults to draw in constraints and flow settings")
    drawing.add_argument("--table", default=TABLE)
    drawing.add_argument("--unit", help="draw only from the pool entry of this name")

    running = commands.add_parser("run", help="plant every open or caught row in a copy and run its check")
    running.add_argument("--table", default=TABLE)
    running.add_argument("--only", nargs="+", metavar="ID", help="plant these rows only")
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("--timeout", type=int, default=600, help="seconds for one check")
    running.add_argument("--keep", action="store_true", help="keep the mutated copies under build/planted/work")
    running.add_argument("--record", action="store_true", help="write caught or open into the status column")

    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
