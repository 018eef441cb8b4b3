#!/usr/bin/env python3
"""Register map of bergamot-tdc, the one source of rtl/top/regmap_pkg.sv and doc/registers.rst.

Run without arguments to rewrite both files, or with --check to fail when
either differs from what this script generates.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(ROOT, "rtl", "top", "regmap_pkg.sv")
DOC_PATH = os.path.join(ROOT, "doc", "registers.rst")
NET_PACKAGE = os.path.join(ROOT, "rtl", "net", "net_pkg.sv")


def net_default(name, bits):
    """Take a default from net_pkg.sv, so the MAC and IP defaults have one home."""
    with open(NET_PACKAGE) as handle:
        text = handle.read()
    match = re.search(rf"{name}\s*=\s*{bits}'h([0-9A-Fa-f_]+)", text)
    if not match:
        raise SystemExit(f"regmap: {name} not found in {NET_PACKAGE}")
    return int(match.group(1).replace("_", ""), 16)


MAC = net_default("DEFAULT_MAC", 48)
IP = net_default("DEFAULT_IP", 32)

# (name, address, access, description, fields); a field is
# (name, msb, lsb, reset value, description). Access is RW, RO or WC
# (write starts a command, read returns its status).
REGISTERS = [
    ("ID", 0x0000, "RO", "Design identifier", [
        ("ID", 31, 0, 0x42544443, "ASCII BTDC"),
    ]),
    ("VERSION", 0x0001, "RO", "Register map version and channel count", [
        ("MAJOR", 31, 24, 0, "major version"),
        ("MINOR", 23, 16, 1, "minor version"),
        ("CHANNELS", 7, 0, None, "number of hit channels (the CHANNELS parameter)"),
    ]),
    ("STATUS", 0x0002, "RO", "Clocks, resets and configuration", [
        ("CONFIG_VALID", 23, 20, None, "working configuration loaded since the last reset: tdc, evt, tx, rx"),
        ("PHY_RESET", 16, 16, None, "PHY reset pin asserted"),
        ("RESET", 13, 8, None, "domain reset requested: tdc, evt, reg, tx, rx, pulser"),
        ("TDC_HELD", 4, 4, None, "tdc domain held by the clock supervisor"),
        ("CLOCK_LOST", 3, 3, None, "machine clock lost"),
        ("TRANSMIT_LOCK", 2, 2, None, "tx and pulser PLL locked"),
        ("TDC_LOCK", 1, 1, None, "tdc PLL locked"),
        ("SYSTEM_LOCK", 0, 0, None, "evt and reg PLL locked"),
    ]),
    ("SCRATCH", 0x0003, "RW", "Free for bus tests", [
        ("VALUE", 31, 0, 0, ""),
    ]),
    ("SOFT_RESET", 0x0004, "RW", "Soft reset per domain, held while set, REG, TX and RX pulsed", [
        ("PULSER", 5, 5, 0, "pulser"),
        ("RX", 4, 4, 0, "rx, a 16-cycle pulse that clears itself"),
        ("TX", 3, 3, 0, "tx, a 16-cycle pulse that clears itself"),
        ("REG", 2, 2, 0, "reg, a 16-cycle pulse that clears itself"),
        ("EVT", 1, 1, 0, "evt"),
        ("TDC", 0, 0, 0, "tdc, held after the bit clears until the triggers are settled, at most 4095 cycles"),
    ]),
    ("REFUSED", 0x0005, "RO", "Accesses refused because the target domain was in reset", [
        ("COUNT", 15, 0, None, "saturating count"),
    ]),
    ("CLOCK_THRESHOLDS", 0x0010, "RW", "Machine-clock supervisor thresholds", [
        ("RETURN", 15, 8, 96, "edges per window at or above which the clock is back"),
        ("LOSS", 7, 0, 64, "edges per window below which the clock is lost"),
    ]),
    ("CLOCK_SETTLE", 0x0011, "RW", "Wait after tdc lock before tdc is released", [
        ("CYCLES", 19, 0, 5000, "reg cycles (20 ns)"),
    ]),
    ("CLOCK_STATUS", 0x0012, "RO", "Machine-clock supervisor state", [
        ("LOSSES", 31, 16, None, "clock losses, saturating"),
        ("EPOCH", 15, 8, None, "clock epoch, advanced at every tdc release"),
        ("EDGES", 7, 0, None, "toggle edges in the last window of 256 reg cycles"),
    ]),
    ("LOST_TRIGGERS", 0x0013, "RO", "Triggers seen while tdc was held", [
        ("COUNT", 15, 0, None, "saturating count"),
    ]),
    ("RECOVERY_TIME", 0x0016, "RO", "Time from the clock's detected return to the tdc domain running", [
        ("RUNNING", 31, 31, None, "a recovery is being timed, CYCLES holds the last one"),
        ("CYCLES", 23, 0, None, "reg cycles (20 ns) of the last recovery, saturating"),
    ]),
    ("TRIGGER_COUNT", 0x0017, "RO", "Trigger edges counted in reg since power-up", [
        ("COUNT", 31, 0, None, "wraps"),
    ]),
    ("SETTLED_TRIGGERS", 0x0018, "RO", "Retired events asked of the dispatcher for triggers lost at a tdc reset", [
        ("COUNT", 15, 0, None, "saturating count"),
    ]),
    ("PULSER_PHASE", 0x0014, "RW", "Pulser clock phase stepping", [
        ("DIRECTION", 1, 1, 0, "0 delays, 1 advances the pulser by 250 ps a step"),
        ("ENABLE", 0, 0, 1, "one step every 1024 pulser cycles"),
    ]),
    ("CALIBRATION", 0x0015, "RW", "Code-density calibration", [
        ("PULSER", 8, 8, 1, "fire injections"),
        ("M", 4, 0, 18, "M = 2^m accepted injections per table, 12 to 20 (a write outside is taken as the nearest and reads back as taken), used from the next histogram"),
    ]),
    ("PULSER_INTERVAL", 0x0019, "RW", "Time between histogram pulses of an engine", [
        ("RANDOM", 24, 20, 16, "LFSR bits added to BASE, 0 to 16 (more are taken as 16, and reads back as written)"),
        ("BASE", 17, 0, 92232, "least interval in pulser cycles (8 ns), at least 1024 (a write below is taken as 1024 and reads back as 1024)"),
    ]),
    ("MATCH_OFFSET", 0x0020, "RW", "Window offset L before the trigger", [
        ("L", 10, 0, 600, "tdc cycles, at most 768; a larger value is not allowed"),
    ]),
    ("MATCH_WIDTH", 0x0021, "RW", "Window width W", [
        ("W", 8, 0, 12, "tdc cycles"),
    ]),
    ("MATCH_WIDEN", 0x0022, "RW", "Window widening", [
        ("E_LATE", 11, 8, 4, "tdc cycles after the window"),
        ("E_EARLY", 3, 0, 3, "tdc cycles before the window"),
    ]),
    ("ACTIVE_BANK_LOW", 0x0030, "RW", "Active table bank, channels 0 to 31", [
        ("BANK", 31, 0, 0, "bit n for channel n"),
    ]),
    ("ACTIVE_BANK_HIGH", 0x0031, "RW", "Active table bank, channels 32 to 63", [
        ("BANK", 31, 0, 0, "bit n for channel 32 + n, where the channel exists"),
    ]),
    ("TABLE_SELECT", 0x0038, "RW", "Table word for indirect access", [
        ("ADDRESS", 25, 16, 0, "table address {bank, polarity, code}"),
        ("CHANNEL", 5, 0, 0, "channel"),
    ]),
    ("TABLE_DATA", 0x0039, "RW", "Data for a table write, or the result of the last read", [
        ("DATA", 11, 0, 0, "table data bits"),
    ]),
    ("TABLE_COMMAND", 0x003A, "WC", "Indirect table access", [
        ("BUSY", 31, 31, None, "read: access in progress"),
        ("REFUSED", 2, 2, None, "read: last access refused, evt in reset"),
        ("ERROR", 1, 0, None, "read: table_error of the last access"),
        ("WRITE", 0, 0, None, "write: 1 writes TABLE_DATA, 0 reads into TABLE_DATA"),
    ]),
    ("MAC_HIGH", 0x0040, "RW", "Board MAC address, bits 47:32", [
        ("MAC", 15, 0, MAC >> 32, ""),
    ]),
    ("MAC_LOW", 0x0041, "RW", "Board MAC address, bits 31:0", [
        ("MAC", 31, 0, MAC & 0xFFFFFFFF, ""),
    ]),
    ("IP_ADDRESS", 0x0042, "RW", "Board IPv4 address", [
        ("IP", 31, 0, IP, ""),
    ]),
    ("MDIO_COMMAND", 0x0043, "WC", "Clause 22 management frame", [
        ("BUSY", 31, 31, None, "read: frame in progress, or in progress when the board took the request that reads it (Link writes)"),
        ("DATA", 31, 16, None, "write: data for a write frame"),
        ("READ", 10, 10, None, "write: 1 read frame, 0 write frame"),
        ("PHY", 9, 5, None, "write: PHY address"),
        ("REGISTER", 4, 0, None, "write: PHY register"),
        ("READ_DATA", 15, 0, None, "read: data of the last read frame"),
    ]),
    ("PHY_CONTROL", 0x0044, "RW", "PHY reset pin", [
        ("UNDONE", 31, 16, 0, "read: link writes undone for want of a confirming request, saturating, cleared at configuration only"),
        ("RESET", 0, 0, 0, "write 1: a reset pulse of 2^19 reg cycles (10.5 ms), as after power-up; read: pulse running"),
    ]),
]

ARRAYS = [
    ("EVT_STATUS", 0x0080, 64, "RO", "evt-domain counters and flags, word n at 0x0080 + n", [
        ("VALUE", 31, 0, None, "as listed under Unit status"),
    ]),
    ("TDC_STATUS", 0x00C0, 16, "RO", "tdc-domain counters and flags, word n at 0x00C0 + n", [
        ("VALUE", 31, 0, None, "as listed under Unit status"),
    ]),
    ("TX_STATUS", 0x00D0, 16, "RO", "tx-domain counters and flags, word n at 0x00D0 + n", [
        ("VALUE", 31, 0, None, "as listed under Unit status"),
    ]),
    ("RX_STATUS", 0x00E0, 16, "RO", "rx-domain counters and flags, word n at 0x00E0 + n", [
        ("VALUE", 31, 0, None, "as listed under Unit status"),
    ]),
    ("LINK_STATUS", 0x00F0, 16, "RO", "Link counters, kept in reg, word n at 0x00F0 + n", [
        ("VALUE", 31, 0, None, "as listed under Unit status"),
    ]),
]


def check_map():
    spans = []
    for name, address, _, _, fields in REGISTERS:
        spans.append((address, address, name))
        if address >= 1 << 16:
            raise SystemExit(f"regmap: {name} beyond the 16-bit address of a register request")
        for field in fields:
            if field[1] > 31 or field[2] < 0 or field[1] < field[2]:
                raise SystemExit(f"regmap: {name}.{field[0]} has a bad bit range")
            if field[3] is not None and field[3] >= 1 << (field[1] - field[2] + 1):
                raise SystemExit(f"regmap: {name}.{field[0]} reset value does not fit")
    for name, base, count, _, _, _ in ARRAYS:
        spans.append((base, base + count - 1, name))
    spans.sort()
    for (first, last, name), (next_first, _, next_name) in zip(spans, spans[1:]):
        if next_first <= last:
            raise SystemExit(f"regmap: {name} overlaps {next_name}")


def reset_value(fields):
    value = 0
    for _, msb, lsb, reset, _ in fields:
        if reset is not None:
            value |= reset << lsb
    return value


def write_mask(fields):
    mask = 0
    for _, msb, lsb, reset, _ in fields:
        if reset is not None:
            mask |= ((1 << (msb - lsb + 1)) - 1) << lsb
    return mask


def package_text():
    out = [
        "// Generated by scripts/regmap.py; do not edit.",
        "",
        "// Every field is listed and each module uses a few of them",
        "/* verilator lint_off UNUSEDPARAM */",
        "package regmap_pkg;",
        "",
    ]
    for name, address, access, _, fields in REGISTERS:
        out.append(f"  // {name}, {access}")
        out.append(f"  localparam logic [23:0] ADDR_{name} = 24'h{address:06X};")
        if access == "RW":
            out.append(f"  localparam logic [31:0] RESET_{name} = 32'h{reset_value(fields):08X};")
            out.append(f"  localparam logic [31:0] MASK_{name} = 32'h{write_mask(fields):08X};")
        elif access == "RO" and any(f[3] is not None for f in fields):
            out.append(f"  localparam logic [31:0] VALUE_{name} = 32'h{reset_value(fields):08X};")
        for field, msb, lsb, _, _ in fields:
            out.append(f"  localparam int {name}_{field}_LSB = {lsb};")
            out.append(f"  localparam int {name}_{field}_BITS = {msb - lsb + 1};")
        out.append("")
    for name, base, count, access, _, fields in ARRAYS:
        out.append(f"  // {name}, {count} words, {access}")
        out.append(f"  localparam logic [23:0] ADDR_{name} = 24'h{base:06X};")
        out.append(f"  localparam int {name}_WORDS = {count};")
        if access == "RW":
            out.append(f"  localparam logic [31:0] RESET_{name} = 32'h{reset_value(fields):08X};")
            out.append(f"  localparam logic [31:0] MASK_{name} = 32'h{write_mask(fields):08X};")
        out.append("")
    out.append("endpackage")
    out.append("/* verilator lint_on UNUSEDPARAM */")
    return "\n".join(out) + "\n"


def field_reset(reset):
    if reset is None:
        return ""
    return f"0x{reset:X}" if reset > 9 else str(reset)


def doc_text():
    out = [
        ".. Generated by scripts/regmap.py; do not edit.",
        "",
        "Registers",
        "=========",
        "",
        "The register block sits in the reg domain (50 MHz) and is reached over the",
        "register bus from the link's register port. Addresses are 32-bit word",
        "addresses. A register request of the link protocol carries the low 16 bits",
        "of the address, and every register lies below 0x10000.",
        "",
        "Configuration registers (matching, banks, network addresses, pulser",
        "phase, calibration) are the master copies. Each domain that uses a value keeps its own",
        "working copies, which are refreshed from the master after every write,",
        "after every reset of the crossing and about every 1.3 ms (2^16 reg",
        "cycles). After a reset of their own domain the working copies hold their",
        "reset values until the first refresh, and STATUS.CONFIG_VALID tells when",
        "a domain has its copy again. The masters are cleared only at",
        "configuration. A reg reset leaves them and the working copies as they",
        "are, and the copies are refreshed once it ends. The period scales",
        "are not registers. They are table words of each channel and are reached",
        "through the table port.",
        "",
        "Register bus",
        "------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Signal",
        "     - Direction",
        "     - Meaning",
        "   * - bus_request",
        "     - in",
        "     - access requested, held with the other inputs until ``bus_done``",
        "   * - bus_write",
        "     - in",
        "     - 1 write, 0 read",
        "   * - bus_address[23:0]",
        "     - in",
        "     - word address",
        "   * - bus_write_data[31:0]",
        "     - in",
        "     - data to write",
        "   * - bus_read_data[31:0]",
        "     - out",
        "     - data read, valid with ``bus_done``",
        "   * - bus_done",
        "     - out",
        "     - one-cycle pulse that ends the access",
        "   * - bus_status[1:0]",
        "     - out",
        "     - valid with ``bus_done``: 0 done, 1 no such register, 2 register is",
        "       read-only, 3 the register's clock domain is in reset",
        "",
        "The block samples ``bus_request`` only in cycles in which ``bus_done`` is",
        "low, so a master that drops the request in the cycle after ``bus_done``",
        "starts exactly one access. An access to a register of another domain (a",
        "status window or the table port) takes the time of one crossing there and",
        "back, about ten reg cycles. When that domain is in reset the access ends",
        "at once with status 3, reads return zero, and REFUSED counts it. Writes to",
        "read-only registers end with status 2 and change nothing. Unused addresses",
        "end with status 1 and read as zero.",
        "",
        "Table port",
        "----------",
        "",
        "TABLE_COMMAND sends one access to the evt domain. There ``table_request``",
        "rises with ``table_write``, ``table_channel[5:0]``, ``table_address[9:0]``",
        "and ``table_write_data[11:0]`` and stays high until the table answers with a",
        "one-cycle ``table_done``, which also carries ``table_read_data[11:0]`` and",
        "``table_error[1:0]``. Only one access is in flight, and a command written",
        "while BUSY is set is ignored.",
        "",
        "In the top level the request is held on the table port of channel",
        "``table_channel`` until its lookup answers, at the earliest four evt",
        "cycles later. The lookup's own reads for a window or a hit go first, so",
        "the answer can come some cycles later, and so can a write of the",
        "code-density engine that holds the port (doc/interface.rst, Where",
        "requests meet). A channel number at or above CHANNELS ends at once,",
        "reads zero and reports no error.",
        "",
        "The code-density engines also write ACTIVE_BANK. Each swap sets the",
        "channel's bit to the bank that the engine has just built, and the new",
        "value reaches the lookups like a host write. A host write replaces all",
        "32 bits, so it undoes a swap that landed after the host last read the",
        "register.",
        "",
        "Resets from the host",
        "--------------------",
        "",
        "A domain whose SOFT_RESET bit is set stays in reset until the host writes",
        "the bit clear, except reg, tx and rx. A reset of reg or rx would keep the",
        "request that clears the bit from reaching the block, and a reset of tx",
        "would keep every reply from reaching the host, which sends nothing new",
        "without one. So REG, TX and RX start a pulse of 16 reg cycles (320 ns)",
        "and clear themselves. A write of 0 does not cut a pulse short. Other bits",
        "written together with them are held as usual.",
        "",
        "After a write of RX the host gets its reply as usual, because the reply",
        "leaves through tx. Frames that arrive during the pulse and until the rx",
        "working copy has been loaded again, about 0.5 us after the write in all,",
        "are dropped without a count, and the host's retry covers them. A read of",
        "SOFT_RESET right after the write, in the same request, returns RX as 1,",
        "and a later request reads 0. After a write of TX the reply meets the tx",
        "reset and is dropped, and the host's retry gets the cached reply. After a",
        "write of REG the register port drops requests for its quiet time",
        "(doc/link_protocol.rst), so the reply to that request is lost and the",
        "host reads SOFT_RESET as 0 in its next session. A management frame in",
        "progress finishes, because a PHY would take the rest of a cut frame from",
        "the next one.",
        "",
        "PHY_CONTROL.RESET is a pulse as well. A write of 1 drives the PHY reset",
        "pin low for 2^19 reg cycles (10.5 ms), the same pulse as after power-up,",
        "and a write of 0 does nothing. RESET and STATUS.PHY_RESET read 1 until",
        "the pulse ends. The link is down during the pulse and until the PHY has",
        "linked again, so the reply to the write is normally lost, the host's",
        "retries go unanswered and it opens a new session once the link is back.",
        "It then reads RESET as 0.",
        "",
        "Link writes",
        "-----------",
        "",
        "Some writes can take the link away: a management write frame that sets",
        "power down, isolate or loopback in PHY register 0, clears the",
        "advertisement or changes a vendor register, and a write of MAC_HIGH,",
        "MAC_LOW or IP_ADDRESS that the host cannot follow. We call these link",
        "writes, and the board undoes them unless the host confirms them. A link",
        "write is an MDIO_COMMAND write with READ clear that starts a frame (not",
        "one ignored while BUSY is set), or any write of MAC_HIGH, MAC_LOW or",
        "IP_ADDRESS.",
        "",
        "A link write takes effect when its management frame ends, which is when",
        "BUSY clears, or, for an address write, when the receive and the transmit",
        "path both hold the new addresses, well under 1 us after the write. It is",
        "confirmed by the second register request that the board takes for",
        "execution after every unconfirmed link write has taken effect, in this",
        "session or a newer one. The board answered the first of these requests",
        "through the link as the writes left it, and because the host keeps one",
        "request outstanding, the second shows that this reply reached the host and",
        "that requests reach the board. A request taken before the effect confirms",
        "nothing, because it may have crossed the link before the PHY applied the",
        "frame or before the new addresses were in place. Nor does a repeated",
        "request answered from the cached reply, or a session-open. Each link write",
        "starts the wait again. In a request that the board took while a frame was",
        "in progress, MDIO_COMMAND reads with BUSY set even if the frame has ended",
        "since, so the request in which BUSY reads clear is the first after the",
        "frame's effect.",
        "",
        "If no request confirms within 2^23 reg cycles (167.8 ms), the board",
        "undoes every unconfirmed link write. After a management write frame it",
        "starts the PHY reset pulse of PHY_CONTROL.RESET, which returns every PHY",
        "register to its reset value, earlier confirmed writes included. After an",
        "address write, MAC and IP_ADDRESS return to their reset values. The",
        "count in PHY_CONTROL.UNDONE then steps by one. A PHY_CONTROL.RESET write",
        "ends the wait for management frames, because its pulse undoes them",
        "already. A reg reset does not end the wait, and because the quiet time",
        "of 100 ms is shorter than the wait, a host that opens its next session",
        "promptly can still confirm.",
        "",
        "A host that cuts the link with a link write sees its retries and",
        "session-opens go unanswered. Within 167.8 ms of the write the board",
        "undoes it, and after the PHY pulse of 10.5 ms and the PHY's own link-up",
        "time the board answers again, at its reset addresses if an address write",
        "was undone. The host then opens a",
        "new session, reads PHY_CONTROL.UNDONE and writes again what it still",
        "needs, each time followed by the requests that confirm it. The usual",
        "sequence confirms a write frame if the host, after the read of",
        "MDIO_COMMAND that shows BUSY clear, sends one more register request, such",
        "as a read of PHY_CONTROL. After an address write the host sends two",
        "register requests at the new addresses once the write has been answered.",
        "A host that goes quiet after the read that shows BUSY clear has its write",
        "frame undone by a PHY reset 167.8 ms after the write.",
        "The event stream goes on from the last acknowledged",
        "offset through the board's retransmission timer (doc/link_protocol.rst).",
        "",
        "Register map",
        "------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Address",
        "     - Name",
        "     - Access",
        "     - Reset",
        "     - Description",
    ]
    rows = [(address, name, access, fields, text) for name, address, access, text, fields in REGISTERS]
    rows += [(base, f"{name}[0:{count - 1}]", access, fields, text)
             for name, base, count, access, text, fields in ARRAYS]
    for address, name, access, fields, text in sorted(rows):
        reset = f"0x{reset_value(fields):08X}" if access == "RW" else "-"
        out += [f"   * - 0x{address:04X}", f"     - {name}", f"     - {access}",
                f"     - {reset}", f"     - {text}"]
    out += [
        "",
        "Access RW is read and write, RO read-only, and WC a command register, in",
        "which a write starts an action and a read returns its status. RO and WC",
        "registers have no reset value of their own.",
        "",
        "Fields",
        "------",
        "",
    ]
    for name, address, access, text, fields in REGISTERS + [
            (n, b, a, t, f) for n, b, _, a, t, f in ARRAYS]:
        out += [f".. list-table:: {name} (0x{address:04X})", "   :header-rows: 1", "",
                "   * - Bits", "     - Field", "     - Reset", "     - Meaning"]
        for field, msb, lsb, reset, meaning in fields:
            bits = f"{msb}" if msb == lsb else f"{msb}:{lsb}"
            out += [f"   * - {bits}", f"     - {field}", f"     - {field_reset(reset) or '-'}",
                    f"     - {meaning or '-'}"]
        out.append("")
    out += [
        "Unit status",
        "-----------",
        "",
        "The status windows read counters and flags that the units keep in their own",
        "domains. The link counters are already carried into reg by the link, so",
        "LINK_STATUS is read there without a crossing. Counters are 16 bits wide",
        "unless a width is given, and words that a unit does not drive read as",
        "zero.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Word",
        "     - Content",
        "   * - EVT_STATUS[0]",
        "     - evt domain alive, bit 0 always set",
        "   * - EVT_STATUS[1]",
        "     - triggers retired without hits, 15:0",
        "   * - EVT_STATUS[2]",
        "     - trigger FIFO SECDED errors, double 31:16, single 15:0",
        "   * - EVT_STATUS[3]",
        "     - events dropped by the builder",
        "   * - EVT_STATUS[4]",
        "     - builder buffer SECDED errors, uncorrectable 31:16, corrected 15:0",
        "   * - EVT_STATUS[5]",
        "     - ring, reads out of range 31:16, refused acknowledgements 15:0",
        "   * - EVT_STATUS[6]",
        "     - SDRAM initialized, bit 0",
        "   * - EVT_STATUS[7]",
        "     - ring write offset, bytes",
        "   * - EVT_STATUS[8]",
        "     - ring acknowledged offset, bytes",
        "   * - EVT_STATUS[9]",
        "     - ring send offset, bytes",
        "   * - EVT_STATUS[10]",
        "     - latency-buffer SECDED errors of all channels, uncorrectable 31:16, corrected 15:0",
        "   * - EVT_STATUS[11]",
        "     - table RAM SECDED errors of all channels' lookup reads, uncorrectable 31:16, corrected 15:0",
        "   * - EVT_STATUS[12]",
        "     - output buffer SECDED errors of all groups, uncorrectable 31:16, corrected 15:0",
        "   * - EVT_STATUS[13]",
        "     - code-density engines, injections accepted 31:16, injections judged 15:0",
        "   * - EVT_STATUS[14]",
        "     - code-density engines, tables built 31:16, histograms finished 15:0",
        "   * - EVT_STATUS[15]",
        "     - code-density engine RAM SECDED errors, uncorrectable 31:16, corrected 15:0",
        "   * - EVT_STATUS[16 + n]",
        "     - channel n: windows dropped 15:0, a corrected error seen 16, an uncorrectable error seen 17 (latency buffer, table or output buffer), calibrated 18 (a table of the engine has been swapped in since the evt reset)",
        "   * - TDC_STATUS[0]",
        "     - tdc domain alive, bit 0 always set",
        "   * - TDC_STATUS[1]",
        "     - triggers lost at the trigger FIFO, 15:0",
        "   * - TDC_STATUS[2]",
        "     - coarse count aligned 0, bunch phase error 1",
        "   * - TX_STATUS[0]",
        "     - tx domain alive, bit 0 always set",
        "   * - RX_STATUS[0]",
        "     - rx domain alive, bit 0 always set",
        "   * - LINK_STATUS[0]",
        "     - frames received with a good FCS",
        "   * - LINK_STATUS[1]",
        "     - frames received with a bad FCS",
        "   * - LINK_STATUS[2]",
        "     - frames ignored (other address, port or type)",
        "   * - LINK_STATUS[3]",
        "     - link protocol errors",
        "   * - LINK_STATUS[4]",
        "     - receive FIFO overflows",
        "   * - LINK_STATUS[5]",
        "     - frames sent",
        "   * - LINK_STATUS[6]",
        "     - frames aborted",
        "   * - LINK_STATUS[7]",
        "     - stream errors: acknowledgements refused as protocol errors, and packet-table words read with an uncorrectable error",
        "   * - LINK_STATUS[8]",
        "     - stream epoch, 7:0",
        "   * - LINK_STATUS[9]",
        "     - register requests dropped",
        "   * - LINK_STATUS[10]",
        "     - register operations executed",
        "",
        "Examples",
        "--------",
        "",
        "To load table word 0x0C5 (bank 0, leading, code 197) of channel 7 with",
        "0x123, write 0x00C5_0007 to TABLE_SELECT, 0x123 to TABLE_DATA and 1 to",
        "TABLE_COMMAND, then read TABLE_COMMAND until BUSY is clear and check that",
        "ERROR and REFUSED are zero. A read is the same with 0 written to",
        "TABLE_COMMAND, and the word is then in TABLE_DATA.",
        "",
        "The period scale S of bank 1 of channel 3 is set to 0x7A5C by writing",
        "0xA5C to table word 0x2C7 (bank 1, leading, code 199) and 0x7 to word",
        "0x2C8 (code 200), each as above with TABLE_SELECT 0x02C7_0003 and",
        "0x02C8_0003. The lookup takes the new S from the next window that it",
        "starts after both writes have ended.",
        "",
        "To read PHY register 1 of PHY 0, write 0x0000_0401 to MDIO_COMMAND and read",
        "it until BUSY is clear. READ_DATA then holds the register.",
    ]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    parser.add_argument("--package", default=PACKAGE_PATH)
    parser.add_argument("--doc", default=DOC_PATH)
    args = parser.parse_args()

    check_map()
    outputs = [(args.package, package_text()), (args.doc, doc_text())]
    if args.check:
        stale = []
        for path, text in outputs:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(path)
            except OSError:
                stale.append(path)
        for path in stale:
            print(f"regmap: {path} differs from scripts/regmap.py", file=sys.stderr)
        if stale:
            return 1
        print("regmap: package and document match")
        return 0
    for path, text in outputs:
        with open(path, "w") as handle:
            handle.write(text)
        print(f"regmap: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
