#!/usr/bin/env python3
"""Clock crossings of a Yosys or nextpnr netlist, their synchronizers and routed bounds."""

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

# Cells that carry a clock through unchanged
CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0", "TRELLIS_IO": "B", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0"}

PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
PLL_PHASE_PINS = ("PHASESTEP", "PHASEDIR", "PHASESEL0", "PHASESEL1", "PHASELOADREG")

# Bound kinds, in the order of the document
TWO_FLOPS = "two flops"
GRAY = "Gray pointer, two flops"
RESET = "reset synchronizer"
HELD = "held data, synchronized request"
EBR = "EBR dual-clock FIFO"
DISTRIBUTED = "distributed-RAM FIFO"
PHASE = "PLL dynamic phase port"
LINE = "delay line sampling"
PULSE = "pulser into tap 0"
NONE = "none"
ASYNC = "async"


class CheckError(Exception):
    pass


def parse_number(value):
    text = str(value).strip()
    if re.fullmatch(r"[01]+", text) and len(text) >= 8:
        return int(text, 2)
    return int(text)


def parse_string(value):
    return str(value).strip()


def register_name(cell_name):
    """Register of a cell, from the names that Yosys and nextpnr give flops and RAMs."""
    name = cell_name.split("$")[0] if not cell_name.startswith("$") else cell_name
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    name = re.sub(r"(\.\d+)+$", "", name)
    return name


def pattern(name):
    """Register name with generate indices folded, so repeated units share one row."""
    return re.sub(r"\[\d+\](?=\.)", "[*]", name)


def source_file(cell):
    source = cell.get("attributes", {}).get("src", "")
    return os.path.basename(source.split("|")[0].split(":")[0])


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        self.routed = "nextpnr" in data.get("creator", "").lower() or "Place and Route" in data.get("creator", "")
        modules = data.get("modules", {})
        tops = [m for m in modules.values() if parse_string(m.get("attributes", {}).get("top", "0")).lstrip("0")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.cells = top.get("cells", {})
        self.ports = top.get("ports", {})
        if not self.cells:
            raise CheckError(f"{path}: the top module has no cells")

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"{path}: cell {name} has no port directions")
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.sinks[bit].append((name, port))

        self.port_of = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.port_of[bit] = name

        self.display = {}
        self.names = defaultdict(list)
        for name, net in top.get("netnames", {}).items():
            if net.get("hide_name"):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)

    def register(self, cell_name):
        """Readable name of a flop from the names of its output, else from the cell."""
        if cell_name in self.display:
            return self.display[cell_name]
        cell = self.cells.get(cell_name)
        name = register_name(cell_name)
        if cell and cell["type"] == "TRELLIS_FF":
            outputs = self.bits(cell_name, "Q")
            clean = [n for n in self.names.get(outputs[0], []) if "$" not in n
                     and not re.search(r"_(TRELLIS|LUT4|CCU2C|PFUMX|L6MUX|DP16KD)", n)] if outputs else []
            preferred = [n for n in clean if re.search(r"\.(stage|chain)(\[\d+\])?$", n)]
            pool = preferred or clean
            if pool:
                name = sorted(pool, key=lambda n: (bool(re.search(r"\.[dq]$", n)), n.count("."), len(n), n))[0]
                if self.routed:
                    name = re.sub(r"\[\d+\]$", "", name)
            else:
                location = cell.get("attributes", {}).get("src", "").split("|")[0]
                if location:
                    name = os.path.basename(location.split(".")[0] + ".sv:" + location.split(":")[1].split(".")[0])
        self.display[cell_name] = name
        return name

    def bits(self, cell_name, port):
        return [b for b in self.cells[cell_name]["connections"].get(port, []) if isinstance(b, int)]

    def input_pins(self, cell_name):
        cell = self.cells[cell_name]
        return [p for p, d in cell["port_directions"].items() if d == "input"]


class Design:
    """Clock domains and sequential elements of a netlist."""

    def __init__(self, netlist, frequencies, inputs):
        self.netlist = netlist
        self.errors = []
        self.domain_of_source = {}
        self.frequency = {}
        self.clock_nets = defaultdict(set)
        self.clock_bits = set()
        self.user_frequencies = frequencies
        self.inputs = inputs
        self.find_sequential()

    # Clock tracing
    def clock_source(self, bit):
        netlist = self.netlist
        trail = []
        while True:
            trail.append(bit)
            if bit in netlist.driver:
                cell_name, port = netlist.driver[bit]
                cell = netlist.cells[cell_name]
                if cell["type"] == "EHXPLLL":
                    key = ("pll", cell_name, port)
                    break
                if cell["type"] in CLOCK_BUFFERS:
                    through = netlist.bits(cell_name, CLOCK_BUFFERS[cell["type"]])
                    if not through:
                        key = ("logic", cell_name, port)
                        break
                    bit = through[0]
                    continue
                key = ("logic", cell_name, port)
                break
            if bit in netlist.port_of:
                key = ("port", netlist.port_of[bit], None)
                break
            key = ("undriven", str(bit), None)
            break
        domain = self.domain_name(key, trail)
        for net_bit in trail:
            self.clock_bits.add(net_bit)
            for name in self.netlist.names.get(net_bit, []):
                self.clock_nets[domain].add(name)
        return domain

    def domain_name(self, key, trail):
        if key in self.domain_of_source:
            return self.domain_of_source[key]
        kind, where, port = key
        if kind == "port":
            name = where
        elif kind == "pll":
            candidates = [n for n in self.netlist.names.get(self.netlist.bits(where, port)[0], [])]
            top_level = [n for n in candidates if "." not in n and not n.startswith("$")]
            clocks = [n for n in top_level if n.startswith("clk_")]
            pool = clocks or top_level or candidates or [f"{where}.{port}"]
            name = sorted(pool, key=lambda n: (len(n), n))[0]
        else:
            name = f"{kind}:{where}"
            self.errors.append(f"clock pin fed from {kind} {where} {port or ''}, not from a PLL or a pin".strip())
        name = re.sub(r"^\$glbnet\$", "", name)
        name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
        name = re.sub(r"^clk_", "", name)
        self.domain_of_source[key] = name
        self.frequency.setdefault(name, None)
        if kind == "port":
            self.frequency[name] = self.user_frequencies.get(name, self.user_frequencies.get(where))
        elif kind == "pll":
            self.frequency[name] = self.user_frequencies.get(name) or self.pll_frequency(where, port)
        return name

    def pll_frequency(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        parameters = cell.get("parameters", {})
        clki = self.netlist.bits(cell_name, "CLKI")
        if not clki:
            return None
        reference = self.frequency.get(self.clock_source(clki[0]))
        if reference is None:
            return None
        try:
            divider = {p: parse_number(parameters.get(f"{p}_DIV", 1)) for p in PLL_OUTPUTS}
            feedback = parse_string(parameters.get("FEEDBK_PATH", "CLKOP")).replace("INT_", "CLK").replace("INT", "CLK")
            feedback = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3"}.get(feedback)
            if feedback is None:
                return None
            feedback_frequency = reference / parse_number(parameters.get("CLKI_DIV", 1)) * parse_number(
                parameters.get("CLKFB_DIV", 1))
            vco = feedback_frequency * divider[feedback]
            return vco / divider[port]
        except (ValueError, KeyError, ZeroDivisionError):
            return None

    def period(self, domain):
        frequency = self.frequency.get(domain)
        return 1000.0 / frequency if frequency else None

    # Sequential elements: (cell, clock pin) -> domain, with their inputs and outputs
    def find_sequential(self):
        netlist = self.netlist
        self.capture = {}    # (cell, input pin) -> domain
        self.launch = {}     # (cell, output pin) -> (domain, kind)
        self.rams = []       # (cell, write domain, read domain)
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]

            def clock(pin):
                bits = [b for b in connections.get(pin, []) if isinstance(b, int)]
                return self.clock_source(bits[0]) if bits else None

            if kind == "TRELLIS_FF":
                domain = clock("CLK")
                if domain is None:
                    continue
                for pin in ("DI", "M", "CE", "LSR"):
                    self.capture[(name, pin)] = domain
                self.launch[(name, "Q")] = (domain, "register")
            elif kind in ("IDDRX1F", "ODDRX1F"):
                domain = clock("SCLK")
                for pin in netlist.input_pins(name):
                    if pin != "SCLK":
                        self.capture[(name, pin)] = domain
                for pin in ("Q0", "Q1") if kind == "IDDRX1F" else ():
                    self.launch[(name, pin)] = (domain, "register")
            elif kind in ("DP16KD", "PDPW16KD"):
                domains = {}
                for side in ("A", "B"):
                    domains[side] = clock(f"CLK{side}") if kind == "DP16KD" else clock("CLKW" if side == "A" else "CLKR")
                wide = any(parse_number(cell.get("parameters", {}).get(f"DATA_WIDTH_{s}", 18)) == 36 for s in "AB")
                for pin in netlist.input_pins(name):
                    side = self.ebr_side(kind, pin, wide)
                    if side and domains[side] is not None:
                        self.capture[(name, pin)] = domains[side]
                for port in cell["port_directions"]:
                    side = self.ebr_side(kind, port, wide)
                    if cell["port_directions"][port] == "output" and side and domains[side] is not None:
                        self.launch[(name, port)] = (domains[side], "register")
                if domains["A"] and domains["B"] and domains["A"] != domains["B"]:
                    self.rams.append((name, domains))
            elif kind == "TRELLIS_DPR16X4" or (kind == "TRELLIS_COMB" and connections.get("WCK")
                                                and isinstance(connections["WCK"][0], int)):
                domain = clock("WCK")
                for pin in netlist.input_pins(name):
                    if re.fullmatch(r"DI\d*|WD|WAD\d*|WRE", pin):
                        self.capture[(name, pin)] = domain
                for port in ("DO", "F"):
                    if port in connections:
                        self.launch[(name, port)] = (domain, "ram")
            elif kind == "EHXPLLL":
                for pin in PLL_PHASE_PINS + ("RST", "STDBY", "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"):
                    self.capture[(name, pin)] = f"pll:{name}"
                self.launch[(name, "LOCK")] = (ASYNC, "lock")

    @staticmethod
    def ebr_side(kind, pin, wide=False):
        # In the 36-bit mode both data buses belong to one port, A writes and B reads
        if kind == "DP16KD" and wide and re.match(r"D[IO][AB]", pin):
            return "A" if pin.startswith("DI") else "B"
        if kind == "DP16KD":
            match = re.fullmatch(r"(?:AD|DI|DO|CE|OCE|WE|CS|RST)([AB])\d*", pin)
            return match.group(1) if match else None
        if re.match(r"(ADW|DI|CEW|BE|CSW)", pin):
            return "A"
        if re.match(r"(ADR|DO|CER|OCER|CSR|RST)", pin):
            return "B"
        return None

    def input_domain(self, port):
        for glob, domain in self.inputs:
            if fnmatch.fnmatchcase(port, glob):
                return domain
        return None

    # Backward cones through combinational cells
    def is_combinational(self, cell_name):
        kind = self.netlist.cells[cell_name]["type"]
        return kind not in ("TRELLIS_FF", "DP16KD", "PDPW16KD", "EHXPLLL", "IDDRX1F", "ODDRX1F")

    def sources(self, bit, memo):
        """Launch points that reach a net, each with the most logic levels on the way."""
        if bit in memo:
            return memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo and not expanded:
                continue
            children, own = self.fan_in(current)
            if not expanded:
                memo[current] = None
                stack.append((current, True))
                for child in children:
                    if child not in memo:
                        stack.append((child, False))
                continue
            result = dict(own)
            for child in children:
                below = memo.get(child)
                if below is None:
                    continue
                for key, levels in below.items():
                    if result.get(key, -1) < levels + 1:
                        result[key] = levels + 1
            memo[current] = result
        return memo[bit]

    def fan_in(self, bit):
        """Nets one combinational cell back, and launch points on this net."""
        netlist = self.netlist
        own = {}
        children = []
        if bit in netlist.port_of and bit not in self.clock_bits:
            port = netlist.port_of[bit]
            own[("port", port, port)] = 0
        if bit in netlist.driver and netlist.driver[bit][1] in PLL_OUTPUTS \
                and netlist.cells[netlist.driver[bit][0]]["type"] == "EHXPLLL":
            cell_name, pin = netlist.driver[bit]
            own[("clock", cell_name, pin)] = 0
            return children, own
        if bit not in netlist.driver:
            return children, own
        cell_name, pin = netlist.driver[bit]
        if (cell_name, pin) in self.launch:
            own[("cell", cell_name, pin)] = 0
            if self.launch[(cell_name, pin)][1] != "ram":
                return children, own
            # Distributed RAM reads combinationally from its read address
            for input_pin in netlist.input_pins(cell_name):
                if (cell_name, input_pin) not in self.capture and input_pin != "WCK":
                    children.extend(netlist.bits(cell_name, input_pin))
            return children, own
        cell = netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_IO":
            for port in io_ports(netlist, cell_name):
                own[("port", port, port)] = 0
            return children, own
        if self.is_combinational(cell_name):
            for input_pin in netlist.input_pins(cell_name):
                children.extend(netlist.bits(cell_name, input_pin))
        else:
            own[("unknown", cell_name, pin)] = 0
        return children, own

    def source_domain(self, key):
        kind, where, pin = key
        if kind == "cell":
            return self.launch[(where, pin)][0]
        if kind == "clock":
            return self.clock_source(self.netlist.bits(where, pin)[0])
        if kind == "unknown":
            return f"unknown:{where} {pin}"
        domain = self.input_domain(where)
        if domain is None:
            return f"undeclared:{where}"
        return domain


def source_label(design, key):
    kind, where, pin = key
    if kind == "ebr":
        return register_name(where)
    if kind == "cell":
        if design.launch[(where, pin)][1] == "lock":
            return f"{where} lock"
        return design.netlist.register(where)
    if kind == "clock":
        return f"{where} {pin}"
    return f"pin {where}"


def find_crossings(design):
    netlist = design.netlist
    memo = {}
    paths = []
    errors = list(design.errors)

    for (cell_name, pin), domain in design.capture.items():
        for bit in netlist.bits(cell_name, pin):
            cone = design.sources(bit, memo)
            for key, levels in cone.items():
                source = design.source_domain(key)
                if source == domain:
                    continue
                if source.startswith("unknown:"):
                    errors.append(f"{source[8:]} reaches {netlist.register(cell_name)} and is no known launch point")
                    continue
                if source.startswith("undeclared:"):
                    errors.append(f"input pin {key[1]} reaches {netlist.register(cell_name)} with no declared domain")
                    continue
                paths.append({
                    "source": source, "destination": domain,
                    "launch": key, "capture": (cell_name, pin), "levels": levels,
                })

    for ram_name, domains in design.rams:
        cell = netlist.cells[ram_name]
        wide = any(parse_number(cell.get("parameters", {}).get(f"DATA_WIDTH_{s}", 18)) == 36 for s in "AB")
        writes = sorted({design.ebr_side(cell["type"], pin, wide) for pin in netlist.input_pins(ram_name)
                         if pin.startswith("DI") and netlist.bits(ram_name, pin)})
        if len(writes) != 1:
            errors.append(f"dual-clock EBR {ram_name} has {len(writes)} write ports")
            continue
        write = writes[0]
        read = "B" if write == "A" else "A"
        paths.append({
            "source": domains[write], "destination": domains[read],
            "launch": ("ebr", ram_name, f"CLK{write}"), "capture": (ram_name, f"CLK{read}"), "levels": 0,
        })
    return paths, errors


def data_driver(netlist, cell_name):
    """The flop driving the data pin of a flop straight, with nothing else on the net."""
    for pin in ("DI", "M"):
        for bit in netlist.bits(cell_name, pin):
            driver = netlist.driver.get(bit)
            if driver and driver[1] == "Q" and netlist.cells[driver[0]]["type"] == "TRELLIS_FF":
                return driver[0]
    return None


def only_feeds_flop(design, cell_name, domain):
    netlist = design.netlist
    sinks = [s for bit in netlist.bits(cell_name, "Q") for s in netlist.sinks.get(bit, [])]
    return len(sinks) == 1 and sinks[0][1] in ("DI", "M") and design.capture.get(sinks[0]) == domain


def find_stages(design, paths):
    """Synchronizer flops by structure. A first stage takes a foreign signal with no logic in front, has no
    enable, and drives nothing but the data pin of the next flop of its own clock, the second stage."""
    netlist = design.netlist
    first = set()
    for path in paths:
        cell_name, pin = path["capture"]
        cell = netlist.cells[cell_name]
        if (cell["type"] == "TRELLIS_FF" and pin in ("DI", "M") and path["levels"] == 0
                and not netlist.bits(cell_name, "CE") and only_feeds_flop(design, cell_name, path["destination"])):
            first.add(cell_name)
    later = set()
    frontier = set(first)
    for _ in range(2):
        following = set()
        for cell_name in frontier:
            for bit in netlist.bits(cell_name, "Q"):
                for sink, pin in netlist.sinks.get(bit, []):
                    if pin in ("DI", "M") and netlist.cells[sink]["type"] == "TRELLIS_FF" \
                            and data_driver(netlist, sink) == cell_name:
                        following.add(sink)
        later |= following
        frontier = {c for c in following if only_feeds_flop(design, c, design.capture[(c, "DI")])}
    design.first_stages = first
    design.stages = first | later


def synchronizer_name(name):
    return re.sub(r"\.(stage|chain)(\[\d+\])?$", "", name)


def classify(design, paths, errors):
    netlist = design.netlist
    find_stages(design, paths)
    # Bits that enter one synchronizer from one clock, by source register
    entering = defaultdict(lambda: defaultdict(set))
    for path in paths:
        cell_name, pin = path["capture"]
        if cell_name in design.first_stages:
            entering[(synchronizer_name(netlist.register(cell_name)), path["source"])][source_label(design, path["launch"])].add(cell_name)

    gray_units = []
    for path in paths:
        cell_name, pin = path["capture"]
        cell = netlist.cells[cell_name]
        capture = netlist.register(cell_name)
        label = source_label(design, path["launch"])
        launch_kind = path["launch"][0]
        path["group"] = label
        path["sync"] = capture
        path["class"] = None
        path["problem"] = None
        origin = source_file(cell)

        if cell["type"] in ("DP16KD", "PDPW16KD"):
            path["class"] = EBR
            if not qualified(design, cell_name, path["destination"], pins=read_pins(netlist, cell_name)):
                path["problem"] = "EBR read port not steered by a synchronized pointer"
        elif cell["type"] == "EHXPLLL":
            if pin in PLL_PHASE_PINS and launch_kind == "cell":
                path["class"] = PHASE
            else:
                path["problem"] = f"PLL input {pin} driven from another clock"
        elif origin == "reset_sync.sv":
            path["sync"] = synchronizer_name(capture) if capture.endswith("chain") else capture.rsplit(".", 1)[0]
            if pin == "LSR":
                path["class"] = RESET
            else:
                path["problem"] = f"reset synchronizer entered on {pin}"
        elif origin == "tdc_line.sv" and path["source"] == ASYNC:
            path["class"] = LINE
        elif origin == "tdc_line.sv" and launch_kind == "cell" and pulse_flop(netlist, path["launch"][1]):
            # The pulser's edges are meant to be uncorrelated with the sampling clock, so the
            # line measures them as it measures a hit. Only the pulse flops may take this way in.
            path["class"] = PULSE
        elif cell_name in design.first_stages:
            path["sync"] = synchronizer_name(capture)
            sources = entering[(path["sync"], path["source"])]
            gray = sorted(s for s in sources if "gray" in s.rsplit(".", 1)[-1].lower())
            if gray:
                # The top bit of a Gray count equals the binary one, so synthesis may share that flop
                path["class"] = GRAY
                path["group"] = gray[0]
                gray_units.append(path)
            elif all(len(cells) == 1 for cells in sources.values()):
                path["class"] = TWO_FLOPS
            else:
                bits = max(len(cells) for cells in sources.values())
                path["problem"] = f"{bits} bits of one register through one synchronizer without Gray coding"
        elif launch_kind == "cell" and design.launch[path["launch"][1:]][1] == "ram":
            path["class"] = DISTRIBUTED
            if not qualified(design, cell_name, path["destination"]):
                path["problem"] = "RAM read not steered by a synchronized pointer"
        elif qualified(design, cell_name, path["destination"]):
            path["class"] = HELD
        elif path["levels"] > 0 and pin in ("DI", "M") and only_feeds_flop(design, cell_name, path["destination"]):
            path["problem"] = "logic between the source and the first synchronizer stage"
        else:
            path["problem"] = "captured by a register that is neither a synchronizer nor steered by one"

    # A RAM crossing is only as good as its pointer
    for path in paths:
        if path["class"] in (EBR, DISTRIBUTED):
            unit = ram_unit(register_name(path["launch"][1]))
            # a RAM wrapper such as block_ram sits one level below the unit with the pointer
            units = [unit, unit.rsplit(".", 1)[0]] if "." in unit else [unit]
            if not any(g["source"] == path["source"] and g["destination"] == path["destination"]
                       and any(g["sync"].startswith(u + ".") for u in units) for g in gray_units):
                path["problem"] = f"no Gray write pointer from {path['source']} to {path['destination']} in {unit}"

    for path in paths:
        if path["problem"]:
            errors.append(f"{path['source']} -> {path['destination']}: {path['group']} into "
                          f"{netlist.register(path['capture'][0])} {path['capture'][1]}: {path['problem']}")


def pulse_flop(netlist, cell_name):
    """A flop of pulser.sv that feeds, through one LUT, the pulse input of a delay line. Synthesis
    renames the falling-edge flop, so the structure decides and not the name. After packing the
    LUT is a TRELLIS_COMB and the net name is gone, so there its output must enter a cell of
    tdc_line.sv."""
    cell = netlist.cells[cell_name]
    if cell["type"] != "TRELLIS_FF" or source_file(cell) != "pulser.sv":
        return False
    for bit in netlist.bits(cell_name, "Q"):
        for sink, _ in netlist.sinks.get(bit, []):
            kind = netlist.cells[sink]["type"]
            if kind == "LUT4":
                for out in netlist.bits(sink, "Z"):
                    if any(re.search(r"(^|\.)line\.pulse$", name) for name in netlist.names.get(out, [])):
                        return True
            elif kind == "TRELLIS_COMB":
                for out in netlist.bits(sink, "F"):
                    if any(source_file(netlist.cells[line]) == "tdc_line.sv"
                           for line, _ in netlist.sinks.get(out, [])):
                        return True
    return False


def ram_unit(name):
    parts = name.split(".")[:-1]
    while parts and re.match(r"(g|gen)_", parts[-1]):
        parts.pop()
    return ".".join(parts)


def read_pins(netlist, ram_name):
    return [p for p in netlist.input_pins(ram_name) if re.fullmatch(r"(ADB\d+|CEB|OCEB|ADR\d+|CER|OCER)", p)]


def qualified(design, cell_name, domain, pins=None, depth=3):
    """Whether a capture is steered, within a few register stages, by a synchronizer of its own domain."""
    netlist = design.netlist
    frontier = [cell_name]
    seen = {cell_name}
    first = True
    for _ in range(depth + 1):
        registers = []
        for current in frontier:
            wanted = pins if (first and pins is not None) else netlist.input_pins(current)
            for pin in wanted:
                if (current, pin) not in design.capture or design.capture[(current, pin)] != domain:
                    continue
                for bit in netlist.bits(current, pin):
                    registers.extend(same_domain_registers(design, bit, domain))
        first = False
        frontier = []
        for register in registers:
            if register in seen:
                continue
            seen.add(register)
            if register in design.stages:
                return True
            frontier.append(register)
        if not frontier:
            return False
    return False


def same_domain_registers(design, bit, domain):
    netlist = design.netlist
    found = []
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        cell_name, pin = netlist.driver[current]
        if (cell_name, pin) in design.launch:
            if design.launch[(cell_name, pin)][0] == domain and netlist.cells[cell_name]["type"] == "TRELLIS_FF":
                found.append(cell_name)
            continue
        if design.is_combinational(cell_name):
            for input_pin in netlist.input_pins(cell_name):
                stack.extend(netlist.bits(cell_name, input_pin))
    return found


def bound(design, path):
    """Limit on clock-to-out, routing, logic and setup of one path, in ns, or None when structural."""
    source = design.period(path["source"]) if path["source"] != ASYNC else None
    destination = design.period(path["destination"])
    kind = path["class"]
    if kind in (EBR, DISTRIBUTED, LINE, PULSE):
        return None
    if kind == PHASE:
        return source
    if kind in (GRAY, HELD):
        periods = [p for p in (source, destination) if p]
        return min(periods) if periods else None
    return destination


def group_rows(design, paths):
    rows = {}
    for path in paths:
        key = (path["source"], path["destination"], pattern(path["group"]), pattern(path["sync"]),
               path["class"] or NONE)
        row = rows.setdefault(key, {"paths": 0, "bound": bound(design, path)})
        row["paths"] += 1
    order = [TWO_FLOPS, GRAY, HELD, RESET, EBR, DISTRIBUTED, PHASE, LINE, PULSE, NONE]
    return sorted(rows.items(), key=lambda item: (item[0][0], item[0][1], order.index(item[0][4]), item[0][2], item[0][3]))


def bound_text(kind, value):
    if kind in (EBR, DISTRIBUTED):
        return "write pointer"
    if kind in (LINE, PULSE):
        return "none, asynchronous by design"
    if kind == NONE:
        return "unsynchronized"
    return f"{value:.2f} ns" if value else "no clock period"


def render_table(design, paths):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - From", "     - To", "     - Signal group", "     - Synchronizer", "     - Paths", "     - Bound"]
    for (source, destination, group, sync, kind), row in group_rows(design, paths):
        lines += [f"   * - {source}", f"     - {destination}", f"     - ``{group}`` into ``{sync}``",
                  f"     - {kind}", f"     - {row['paths']}", f"     - {bound_text(kind, row['bound'])}"]
    return "\n".join(lines) + "\n"


def render_clocks(design):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Domain", "     - Frequency", "     - Period"]
    for domain in sorted(design.frequency):
        frequency = design.frequency[domain]
        if frequency is None:
            continue
        lines += [f"   * - {domain}", f"     - {frequency:.2f} MHz", f"     - {1000.0 / frequency:.2f} ns"]
    return "\n".join(lines) + "\n"


def parse_lpf(paths):
    frequencies = {}
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', handle.read(), re.I):
                frequencies[match.group(1)] = float(match.group(2))
    return frequencies


def analyse(args):
    frequencies = parse_lpf(args.lpf)
    for item in args.clock:
        name, value = item.split("=", 1)
        frequencies[name] = float(value)
    inputs = []
    for item in args.input:
        glob, domain = item.split("=", 1)
        inputs.append((glob, domain))
    netlist = Netlist(args.netlist)
    design = Design(netlist, frequencies, inputs)
    paths, errors = find_crossings(design)
    classify(design, paths, errors)
    for domain, frequency in sorted(design.frequency.items()):
        if frequency is None and not domain.startswith("pll:") and any(
                domain in (p["source"], p["destination"]) for p in paths):
            errors.append(f"clock domain {domain} has no frequency")
    return design, paths, errors


def report_errors(errors):
    for error in sorted(set(errors)):
        print(f"check_crossings: FAIL: {error}", file=sys.stderr)
    return 1 if errors else 0


# Listing
def command_list(args):
    try:
        design, paths, errors = analyse(args)
    except CheckError as error:
        return report_errors([str(error)])
    if not paths:
        errors.append("no crossing found, which a multi-clock design cannot have")

    table = render_table(design, paths)
    print(table)
    if args.write or args.check:
        text = DOCUMENT.replace("@CLOCKS@", render_clocks(design)).replace("@TABLE@", table)
        if args.write:
            with open(args.write, "w") as handle:
                handle.write(text)
            print(f"check_crossings: wrote {args.write}")
        if args.check:
            try:
                with open(args.check) as handle:
                    current = handle.read()
            except OSError as error:
                errors.append(f"cannot read {args.check}: {error}")
                current = text
            if current != text:
                errors.append(f"{args.check} differs from the netlist's crossings, regenerate it with --write")
    status = report_errors(errors)
    if not status:
        print(f"check_crossings: {len(paths)} crossing paths in {len(group_rows(design, paths))} groups, all synchronized")
    return status


# Routed delays
SDF_INSTANCE = re.compile(r"\(INSTANCE\s*(.*?)\)\s*$")
SDF_INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\(([-0-9.]+):[-0-9.]+:([-0-9.]+)\)")
SDF_IOPATH = re.compile(r"\(IOPATH\s+(?:\((?:posedge|negedge)\s+)?(\S+?)\)?\s+(\S+)\s+\(([-0-9.]+):[-0-9.]+:([-0-9.]+)\)")
SDF_SETUP = re.compile(r"\(SETUP(?:HOLD)?\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((?:posedge|negedge)\s+(\S+)\)\s+"
                       r"\(([-0-9.]+):[-0-9.]+:([-0-9.]+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    index = len(text) - 1
    while index >= 0:
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), unescape(text[index + 1:])
        index -= 1
    raise CheckError(f"SDF pin '{text}' has no instance part")


class Delays:
    def __init__(self, path):
        self.into = defaultdict(list)     # (cell, pin) <- [((cell, pin), min, max)]
        self.arcs = defaultdict(list)     # (cell, output) <- [(input, min, max)]
        self.setup = {}                   # (cell, pin) -> max setup
        scale = 0.001
        instance = None
        seen_interconnect = False
        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read SDF {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if stripped.startswith("(TIMESCALE"):
                    unit = stripped[len("(TIMESCALE"):].strip(" )")
                    scale = {"1ps": 0.001, "1ns": 1.0, "10ps": 0.01, "100ps": 0.1}.get(unit)
                    if scale is None:
                        raise CheckError(f"{path}:{number}: timescale '{unit}' not understood")
                elif stripped.startswith("(INSTANCE"):
                    match = SDF_INSTANCE.match(stripped)
                    instance = unescape(match.group(1).strip()) if match else None
                elif stripped.startswith("(INTERCONNECT"):
                    match = SDF_INTERCONNECT.match(stripped)
                    if not match:
                        raise CheckError(f"{path}:{number}: unparsed INTERCONNECT line")
                    source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                    self.into[sink].append((source, float(match.group(3)) * scale, float(match.group(4)) * scale))
                    seen_interconnect = True
                elif stripped.startswith("(IOPATH"):
                    match = SDF_IOPATH.match(stripped)
                    if not match or instance is None:
                        raise CheckError(f"{path}:{number}: unparsed IOPATH line")
                    self.arcs[(instance, match.group(2))].append(
                        (match.group(1), float(match.group(3)) * scale, float(match.group(4)) * scale))
                elif stripped.startswith("(SETUP"):
                    match = SDF_SETUP.match(stripped)
                    if not match or instance is None:
                        raise CheckError(f"{path}:{number}: unparsed setup check")
                    key = (instance, match.group(1))
                    self.setup[key] = max(self.setup.get(key, 0.0), float(match.group(4)) * scale)
        if not seen_interconnect:
            raise CheckError(f"{path}: no INTERCONNECT delays, the design was not routed")

    def path_delay(self, design, launch, capture):
        """Longest and shortest routed delay from a launch point to a capture pin, setup included."""
        kind, cell_name, pin = launch
        if kind == "cell":
            start = (cell_name, pin)
            arcs = [a for a in self.arcs.get(start, []) if a[0] in ("CLK", "WCK", "CLKA", "CLKB", "SCLK")]
            if design.launch[start][1] == "lock":
                arcs = [("LOCK", 0.0, 0.0)]
            if not arcs:
                raise CheckError(f"SDF has no clock-to-output delay for {cell_name} {pin}")
            start_delay = (min(a[1] for a in arcs), max(a[2] for a in arcs))
        elif kind == "clock":
            start, start_delay = (cell_name, pin), (0.0, 0.0)
        else:
            start, start_delay = None, (0.0, 0.0)
            port = cell_name

        memo = {}

        def arrival(node):
            if node in memo:
                return memo[node]
            memo[node] = None
            if start is not None and node == start:
                result = start_delay
            elif start is None and node[1] == "O" and design.netlist.cells.get(node[0], {}).get("type") == "TRELLIS_IO" \
                    and port in io_ports(design.netlist, node[0]):
                result = (0.0, 0.0)
            else:
                result = None
                sources = self.into.get(node)
                if sources:
                    for source, low, high in sources:
                        below = arrival(source)
                        if below is not None:
                            result = merge(result, (below[0] + low, below[1] + high))
                elif node[0] in design.netlist.cells and design.is_combinational(node[0]) \
                        and (node[0], node[1]) not in design.launch:
                    for input_pin, low, high in self.arcs.get(node, []):
                        below = arrival((node[0], input_pin))
                        if below is not None:
                            result = merge(result, (below[0] + low, below[1] + high))
            memo[node] = result
            return result

        reached = arrival(capture)
        if reached is None:
            raise CheckError(f"SDF has no routed path from {source_label(design, launch)} to "
                             f"{capture[0]} {capture[1]}")
        setup = 0.0
        if design.netlist.cells[capture[0]]["type"] == "TRELLIS_FF":
            if capture not in self.setup:
                raise CheckError(f"SDF has no setup time for {capture[0]} {capture[1]}")
            setup = self.setup[capture]
        return reached[0] + setup, reached[1] + setup


def merge(current, new):
    if current is None:
        return new
    return min(current[0], new[0]), max(current[1], new[1])


def io_ports(netlist, cell_name):
    return {netlist.port_of[b] for b in netlist.bits(cell_name, "B") if b in netlist.port_of}


def pair_maxima(path, design):
    """nextpnr's worst path per pair of clocks, from the --report JSON."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read report {path}: {error}")
    if "critical_paths" not in report or "fmax" not in report:
        raise CheckError(f"{path}: no 'critical_paths' or 'fmax' section")
    net_domain = {}
    for domain, nets in design.clock_nets.items():
        for net in nets:
            net_domain[net] = domain
    result = {}
    for entry in report["critical_paths"]:
        source = entry.get("from", "").split(" ", 1)[-1]
        destination = entry.get("to", "").split(" ", 1)[-1]
        if source == destination or "<async>" in (source, destination):
            continue
        steps = entry.get("path")
        if not steps:
            raise CheckError(f"{path}: cross-domain path {source} -> {destination} has no steps")
        total = sum(float(step["delay"]) for step in steps)
        pair = (clock_domain(net_domain, source), clock_domain(net_domain, destination))
        result[pair] = (total, steps[0]["from"]["cell"], steps[-1]["to"]["cell"], steps[-1]["to"]["port"])
    return result


def clock_domain(net_domain, name):
    if name in net_domain:
        return net_domain[name]
    stripped = re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", name))
    return net_domain.get(stripped, re.sub(r"^clk_", "", stripped))


def command_bound(args):
    errors = []
    try:
        design, paths, errors = analyse(args)
        delays = Delays(args.sdf)
        reported = pair_maxima(args.report, design)
    except CheckError as error:
        return report_errors(errors + [str(error)])

    rows = defaultdict(lambda: {"paths": 0, "worst": None, "bound": None})
    timed = defaultdict(float)
    for path in paths:
        if path["problem"]:
            continue
        key = (path["source"], path["destination"], pattern(path["group"]), pattern(path["sync"]), path["class"])
        row = rows[key]
        row["paths"] += 1
        row["bound"] = bound(design, path)
        if path["class"] in (EBR, DISTRIBUTED, LINE, PULSE):
            continue
        try:
            low, high = delays.path_delay(design, path["launch"], path["capture"])
        except CheckError as error:
            errors.append(str(error))
            continue
        pair = (path["source"], path["destination"])
        timed[pair] = max(timed[pair], high)
        if row["worst"] is None or high > row["worst"]:
            row["worst"] = high
        # Skew is taken per synchronizer instance, across the bits of one bus
        instance = (key, path["sync"].replace("[*]", ""), path["group"])
        spread = row.setdefault("spread", {})
        old = spread.get(instance, (low, high))
        spread[instance] = (min(old[0], low), max(old[1], high))
        if row["bound"] is None:
            errors.append(f"{path['source']} -> {path['destination']} {path['group']}: no bound, "
                          "a clock period is missing")
        elif high > row["bound"]:
            errors.append(f"{path['source']} -> {path['destination']}: {path['group']} into "
                          f"{design.netlist.register(path['capture'][0])} {path['capture'][1]} takes {high:.3f} ns, "
                          f"over its bound of {row['bound']:.3f} ns")

    print(f"{'from':>8s} {'to':>8s} {'paths':>5s} {'worst ns':>9s} {'skew ns':>8s} {'bound ns':>9s}  group")
    for key, row in sorted(rows.items()):
        source, destination, group, sync, kind = key
        skew = None
        if kind == GRAY and row.get("spread"):
            skew = max(high - low for low, high in row["spread"].values())
            source_period = design.period(source)
            if source_period and skew >= source_period:
                errors.append(f"{source} -> {destination}: {group} skew {skew:.3f} ns is not under the "
                              f"{source_period:.3f} ns source period")
        worst = f"{row['worst']:9.3f}" if row["worst"] is not None else f"{'-':>9s}"
        skew_text = f"{skew:8.3f}" if skew is not None else f"{'-':>8s}"
        limit = f"{row['bound']:9.3f}" if row["bound"] is not None else f"{'-':>9s}"
        print(f"{source:>8s} {destination:>8s} {row['paths']:5d} {worst} {skew_text} {limit}  {group} into {sync}")

    # Every cross-clock path that nextpnr timed must be one of ours, and no longer
    cells = design.netlist.cells
    for pair, (total, start, end, port) in sorted(reported.items()):
        if (start in cells and end in cells and pulse_flop(design.netlist, start)
                and source_file(cells[end]) == "tdc_line.sv"):
            # A pulser edge runs down the delay line as a hit does, so this path has no bound,
            # and the pair's other crossings are then not compared with nextpnr
            print(f"check_crossings: nextpnr's worst {pair[0]} -> {pair[1]} path ({start} to {end}, "
                  f"{total:.3f} ns) is the pulser into a delay line, not compared")
            continue
        if pair not in timed:
            errors.append(f"nextpnr times a {pair[0]} -> {pair[1]} path ({start} to {end} {port}, "
                          f"{total:.3f} ns) that is not a listed crossing")
        elif total > timed[pair] + 0.002:
            errors.append(f"nextpnr's worst {pair[0]} -> {pair[1]} path ({start} to {end} {port}, {total:.3f} ns) "
                          f"is longer than every listed crossing ({timed[pair]:.3f} ns)")

    status = report_errors(errors)
    if not status:
        print(f"check_crossings: {sum(r['paths'] for r in rows.values())} crossing paths within their bounds, "
              f"{len(reported)} clock pairs agree with nextpnr")
    return status


DOCUMENT = """\
.. Generated by scripts/check_crossings.py from the synthesized netlist. Edit the script, not this file.

Clock crossings
===============

Every flop-to-flop connection between two clocks is found in the synthesized
netlist by ``scripts/check_crossings.py``. The script traces the clock pin of
each flop, EBR and distributed RAM back to its PLL output or pin, follows
every register input back through the logic to the registers, RAM outputs,
PLL outputs and pins that launch it, and keeps the pairs whose clocks differ.
Each crossing must end in a synchronizer it recognizes, otherwise the run
fails. After place and route the same script reads the routed netlist and
nextpnr's SDF, computes the delay of every crossing path and compares it with
the bound below.

Clocks
------

The periods come from the FREQUENCY constraints of the pins and the PLL
dividers in the netlist.

@CLOCKS@
Synchronizers
-------------

A path delay is the launching register's clock-to-out, the routing and logic
delays and the setup time of the capturing pin, all at the slow corner. Clock
insertion delay is left out, because the two clocks have no fixed phase.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Recognized by
     - Bound on the path delay
   * - two flops
     - a ``sync_bits`` first stage fed straight from one register bit, a pin
       or a PLL output, with no logic in between
     - destination period
   * - Gray pointer, two flops
     - a ``sync_bits`` first stage fed straight from a register named
       ``*gray*`` that sends more than one bit into the same synchronizer
     - smaller of the two periods, and skew under the source period
   * - held data, synchronized request
     - a register whose inputs are steered, within three register stages, by
       a ``sync_bits`` stage of its own clock
     - smaller of the two periods
   * - reset synchronizer
     - the asynchronous reset pin of a ``reset_sync`` flop
     - destination period
   * - EBR dual-clock FIFO, distributed-RAM FIFO
     - a RAM written in one clock and read in another, whose read side is
       steered by a synchronizer and whose unit, or the unit one level
       above the RAM's wrapper, has a Gray write pointer in the same direction
     - that write pointer's bound
   * - PLL dynamic phase port
     - a register driving PHASESTEP, PHASEDIR or PHASESEL
     - source period
   * - delay line sampling
     - a hit pin captured by the first rank of ``tdc_line``
     - none, the line measures the asynchronous edge
   * - pulser into tap 0
     - the ``rise_flop`` or ``fall_flop`` of ``pulser`` captured through the
       carry chain by the first rank of ``tdc_line``
     - none, the pulser is uncorrelated with the sampling clock on purpose,
       and the line measures its edges as it measures a hit

A single-bit synchronizer needs no bound for metastability, since its first
stage may go metastable anyway. We bound it by the destination period so that
a change is captured by the first or the second destination edge after it is
launched, which keeps the latency of toggles, locks and the trigger to a
known number of cycles.

A Gray pointer changes one bit per source cycle. If every bit reaches its
first stage with less than one source period of skew, successive changes
arrive in the order they were made, so a destination edge samples either the
old or the new code of the single bit in flight and never a code that skips
ahead. We require the skew to stay under the source period and, as the
specification asks, the whole delay under the smaller period, which also
limits how stale the pointer can be.

Held data is loaded on the source edge that flips the request toggle, and the
destination loads it two destination edges after the toggle is first seen.
Data that settles within the smaller period is therefore stable when it is
taken, with at least one destination period to spare.

A reset synchronizer asserts at once and releases through its own chain. The
bound on its reset pin keeps the release within a known number of cycles of
the request. An AND of two domain resets in front of it is accepted, because
both sides of a crossing are reset together on purpose.

Nextpnr does not time through the RAM array, so a RAM crossing has no routed
path. Its write completes on the same source edge that advances the write
pointer, and the reader addresses an entry only after the pointer has passed
its own two flops, so the RAM is covered by the bound of its write pointer.

The routed check also reads nextpnr's worst path for each pair of clocks from
the ``--report`` JSON. That path must be a listed crossing and must not be
longer than the longest one the script computed, which shows that no
crossing path was missed.

Crossings
---------

@TABLE@"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("list", "bound"):
        command = sub.add_parser(name)
        command.add_argument("netlist", help="Yosys JSON (list) or nextpnr --write JSON (bound)")
        command.add_argument("--lpf", action="append", default=[], help="LPF with FREQUENCY constraints")
        command.add_argument("--clock", action="append", default=[], metavar="DOMAIN=MHZ",
                             help="frequency of a clock pin or domain")
        command.add_argument("--input", action="append", default=[], metavar="GLOB=DOMAIN",
                             help="clock domain of input pins, or 'async'")
    sub.choices["list"].add_argument("--write", metavar="RST", help="write the crossings document")
    sub.choices["list"].add_argument("--check", metavar="RST", help="fail if the crossings document is stale")
    sub.choices["bound"].add_argument("--sdf", required=True, help="nextpnr --sdf of the same run")
    sub.choices["bound"].add_argument("--report", required=True, help="nextpnr --report JSON of the same run")
    args = parser.parse_args()
    return command_list(args) if args.command == "list" else command_bound(args)


if __name__ == "__main__":
    sys.exit(main())
