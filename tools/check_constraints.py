#!/usr/bin/env python3
"""Check the LPF against the pin and bank plan, the device database and the top-level ports."""

import argparse
import json
import os
import re
import sys

PACKAGE = "CABGA554"
DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
LEFT_RIGHT_BANKS = {2, 3, 6, 7}
ALLOWED_TYPES = {"2.5": {"LVDS", "LVCMOS25"}, "3.3": {"LVCMOS33"}}

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+IO_TYPE=([A-Z0-9_]+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ\s*;$')


class Errors:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)


def parse_lpf(path, errors):
    locates, iobufs, frequencies = {}, {}, {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            match = LOCATE.match(line)
            if match:
                port, pad = match.groups()
                if port in locates:
                    errors.add("%s: second LOCATE for %s" % (where, port))
                locates[port] = (pad, where)
                continue
            match = IOBUF.match(line)
            if match:
                port, io_type = match.groups()
                if port in iobufs:
                    errors.add("%s: second IOBUF for %s" % (where, port))
                iobufs[port] = (io_type, where)
                continue
            match = FREQUENCY.match(line)
            if match:
                kind, target, mhz = match.groups()
                if target in frequencies:
                    errors.add("%s: second FREQUENCY for %s" % (where, target))
                frequencies[target] = (kind, float(mhz), where)
                continue
            errors.add("%s: unparsed line: %s" % (where, line))
    return locates, iobufs, frequencies


def read_rst(path, seen=None):
    """Return the lines of an RST file with its include directives expanded."""
    seen = seen or set()
    real = os.path.realpath(path)
    if real in seen:
        raise SystemExit("check_constraints: include loop at %s" % path)
    seen.add(real)
    lines = []
    with open(path) as handle:
        for raw in handle:
            match = re.match(r"^\.\.\s+include::\s+(\S+)\s*$", raw)
            if match:
                lines += read_rst(os.path.join(os.path.dirname(path), match.group(1)), seen)
            else:
                lines.append(raw.rstrip("\n"))
    return lines


def parse_tables(lines, errors, source):
    """Parse every list-table into {title: [row dicts]}."""
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\.\s+list-table::\s+(.+?)\s*$", lines[index])
        if not match:
            index += 1
            continue
        title = match.group(1)
        index += 1
        while index < len(lines) and re.match(r"^\s+:[a-z-]+:", lines[index]):
            index += 1
        rows = []
        while index < len(lines):
            line = lines[index]
            if not line.strip():
                index += 1
                if index < len(lines) and lines[index].startswith("   "):
                    continue
                break
            start = re.match(r"^   \* - ?(.*)$", line)
            more = re.match(r"^     - ?(.*)$", line)
            if start:
                rows.append([start.group(1).strip()])
            elif more and rows:
                rows[-1].append(more.group(1).strip())
            elif line.startswith("   "):
                errors.add("%s: unparsed line in table '%s': %s" % (source, title, line))
            else:
                break
            index += 1
        if not rows:
            errors.add("%s: table '%s' is empty" % (source, title))
            continue
        header, body = rows[0], rows[1:]
        parsed = []
        for row in body:
            if len(row) != len(header):
                errors.add("%s: table '%s' row %s has %d cells, header has %d"
                           % (source, title, row[:1], len(row), len(header)))
                continue
            parsed.append(dict(zip(header, row)))
        tables[title] = parsed
    return tables


def load_device(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pads, sites = {}, {}
    for pad, site in database["packages"][PACKAGE].items():
        entry = metadata[(site["row"], site["col"], site["pio"])]
        pads[pad] = {"row": site["row"], "col": site["col"], "pio": site["pio"],
                     "bank": entry["bank"], "function": entry.get("function", "")}
        sites[(site["row"], site["col"], site["pio"])] = pad
    return pads, sites


def netlist_ports(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist["modules"]
    if top not in modules:
        raise SystemExit("check_constraints: module %s not in %s" % (top, path))
    module = modules[top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        direction = {"input": "in", "output": "out", "inout": "inout"}[port["direction"]]
        if width == 1 and not port.get("offset") and "[" not in name and not port.get("upto"):
            # a one-bit vector port still appears as name[0] only if declared as a vector
            ports[name] = direction
        else:
            offset = port.get("offset", 0)
            for bit in range(width):
                ports["%s[%d]" % (name, offset + bit)] = direction
    nets = set(module["netnames"].keys())
    return ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/lfb.lpf")
    parser.add_argument("--doc", default="doc/pinplan.rst")
    parser.add_argument("--database", default=DEFAULT_DATABASE)
    parser.add_argument("--netlist", help="synthesized JSON of the top level")
    parser.add_argument("--top", default="lfb_top")
    parser.add_argument("--ports-from-table", action="store_true",
                        help="take the top-level ports from the pin table instead of a netlist")
    args = parser.parse_args()

    errors = Errors()
    for path in (args.lpf, args.doc, args.database):
        if not os.path.exists(path):
            print("check_constraints: FAIL, missing %s" % path)
            return 1
    if not args.netlist and not args.ports_from_table:
        print("check_constraints: FAIL, no netlist given for the top-level port check")
        return 1
    if args.netlist and not os.path.exists(args.netlist):
        print("check_constraints: FAIL, missing netlist %s" % args.netlist)
        return 1

    locates, iobufs, frequencies = parse_lpf(args.lpf, errors)
    tables = parse_tables(read_rst(args.doc), errors, args.doc)
    pads, sites = load_device(args.database)

    for title in ("Pin assignment", "Bank plan", "Clock constraints"):
        if title not in tables:
            errors.add("%s: table '%s' not found" % (args.doc, title))
    if errors.items:
        return report(errors)

    pin_table = {row["Port"]: row for row in tables["Pin assignment"]}
    if len(pin_table) != len(tables["Pin assignment"]):
        errors.add("pin table lists a port twice")
    vccio = {int(row["Bank"]): row["VCCIO (V)"] for row in tables["Bank plan"]}
    clock_table = {row["Clock"]: row for row in tables["Clock constraints"]}

    # Ports of the top level
    if args.netlist:
        top_ports, nets = netlist_ports(args.netlist, args.top)
    else:
        top_ports = {port: row["Dir"] for port, row in pin_table.items()}
        nets = None
    for port, direction in top_ports.items():
        if port not in locates:
            errors.add("port %s has no LOCATE" % port)
        if port not in iobufs:
            errors.add("port %s has no IOBUF" % port)
        if port not in pin_table:
            errors.add("port %s is not in the pin table" % port)
        elif pin_table[port]["Dir"] != direction:
            errors.add("port %s is %s in the top but %s in the pin table"
                       % (port, direction, pin_table[port]["Dir"]))
    for port in set(locates) | set(iobufs) | set(pin_table):
        if port not in top_ports:
            errors.add("%s is constrained or tabled but is not a port of %s" % (port, args.top))

    # LPF against the pin table
    for port, (pad, where) in locates.items():
        row = pin_table.get(port)
        if row and row["Pad"] != pad:
            errors.add("%s: %s on %s, pin table says %s" % (where, port, pad, row["Pad"]))
    for port, (io_type, where) in iobufs.items():
        row = pin_table.get(port)
        if row and row["I/O standard"] != io_type:
            errors.add("%s: %s is %s, pin table says %s" % (where, port, io_type, row["I/O standard"]))

    # Pads against the device database
    claimed = {}
    for port, (pad, where) in sorted(locates.items()):
        info = pads.get(pad)
        if info is None:
            errors.add("%s: pad %s of %s is not in %s" % (where, pad, port, PACKAGE))
            continue
        io_type = iobufs.get(port, (None,))[0]
        row = pin_table.get(port, {})
        used = [pad]
        if row and str(info["bank"]) != row.get("Bank"):
            errors.add("%s: pad %s is in bank %d, pin table says %s" % (where, pad, info["bank"], row.get("Bank")))
        if io_type == "LVDS":
            partner = {"A": "B", "C": "D"}.get(info["pio"])
            complement = sites.get((info["row"], info["col"], partner)) if partner else None
            if complement is None:
                errors.add("%s: %s is LVDS but pad %s is not the true pad of a pair" % (where, port, pad))
            else:
                used.append(complement)
                if row and row.get("Complement") != complement:
                    errors.add("%s: complement of %s is %s, pin table says %s"
                               % (where, pad, complement, row.get("Complement")))
            if top_ports.get(port) == "out":
                if info["bank"] not in LEFT_RIGHT_BANKS or info["pio"] != "A":
                    errors.add("%s: LVDS output %s must sit on an A pad of a left or right bank, not %s"
                               % (where, port, pad))
        bank_vccio = vccio.get(info["bank"])
        if bank_vccio is None:
            errors.add("%s: bank %d of %s has no VCCIO in the bank plan" % (where, info["bank"], port))
        elif io_type and io_type not in ALLOWED_TYPES.get(bank_vccio, set()):
            errors.add("%s: %s is %s in bank %d at %s V" % (where, port, io_type, info["bank"], bank_vccio))
        if info["bank"] == 8:
            errors.add("%s: %s sits in configuration bank 8" % (where, port))
        for item in used:
            if item in claimed:
                errors.add("%s: pad %s used by %s and %s" % (where, item, claimed[item], port))
            claimed[item] = port

    # Clocks
    for name, row in clock_table.items():
        expected = float(row["FREQUENCY (MHz)"])
        kind = row["Object"].upper()
        if name not in frequencies:
            errors.add("clock %s has no FREQUENCY line" % name)
            continue
        lpf_kind, mhz, where = frequencies[name]
        if lpf_kind != kind:
            errors.add("%s: FREQUENCY %s %s, clock table says %s" % (where, lpf_kind, name, kind))
        if abs(mhz - expected) > 1e-6:
            errors.add("%s: FREQUENCY of %s is %g MHz, clock table says %g MHz" % (where, name, mhz, expected))
    for name, (kind, mhz, where) in frequencies.items():
        if name not in clock_table:
            errors.add("%s: FREQUENCY for %s, which is not in the clock table" % (where, name))
        if kind == "PORT" and name not in top_ports:
            errors.add("%s: FREQUENCY PORT %s is not a port of %s" % (where, name, args.top))
        if kind == "NET" and nets is not None and name not in nets:
            errors.add("%s: FREQUENCY NET %s is not a net of %s" % (where, name, args.top))

    return report(errors, len(locates), len(frequencies))


def report(errors, ports=0, clocks=0):
    if errors.items:
        for message in errors.items:
            print("check_constraints: " + message)
        print("check_constraints: FAIL, %d errors" % len(errors.items))
        return 1
    print("check_constraints: PASS, %d ports and %d clocks checked" % (ports, clocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
