#!/usr/bin/env python3
"""Check every clock crossing of a routed image against the crossing list and the routed bound."""

import argparse
import json
import os
import re
import shutil
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..")
DEFAULT_LPF = os.path.join(ROOT, "constraints", "lfb.lpf")
DEFAULT_LIST = os.path.join(ROOT, "constraints", "crossings.txt")
TABLES = {
    "specification": (os.path.join(ROOT, "doc", "specification.rst"), "Clock crossings"),
    "recorder": (os.path.join(ROOT, "doc", "recorder.rst"), "Clock crossings of the recorder"),
}
SPEED_GRADE = "speed_8"


class CheckError(Exception):
    pass


def fail(message):
    print("check-crossings: FAIL: %s" % message)
    return 1


def normal(text):
    return " ".join(text.replace("`", "").split()).lower()


# Clock constraints

FREQUENCY = re.compile(r'^FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*(MHZ|KHZ|HZ)\s*;$', re.I)
SCALE = {"MHZ": 1e6, "KHZ": 1e3, "HZ": 1.0}


def read_lpf(lines, source):
    nets, ports = {}, {}
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not re.match(r"^(FREQUENCY|PERIOD)\b", text, re.I):
            continue
        match = FREQUENCY.match(text)
        if not match:
            raise CheckError("%s:%d: clock constraint not understood: %s" % (source, number, text))
        kind, name, value, unit = match.groups()
        period = 1e9 / (float(value) * SCALE[unit.upper()])
        (nets if kind.upper() == "NET" else ports)[name] = period
    if not nets and not ports:
        raise CheckError("%s has no FREQUENCY line" % source)
    return nets, ports


# Clock crossings tables of the documents

def read_table(path, title):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    heading = ".. list-table:: " + title
    starts = [i for i, line in enumerate(lines) if line.strip() == heading]
    if len(starts) != 1:
        raise CheckError("%s: expected one table '%s', found %d" % (path, title, len(starts)))
    rows, row, cell = [], None, None
    for line in lines[starts[0] + 1:]:
        if line.strip().startswith(":") and row is None:
            continue
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            row = [stripped[4:]]
            rows.append(row)
        elif stripped.startswith("- ") and row is not None:
            row.append(stripped[2:])
        elif stripped and row is not None:
            row[-1] += " " + stripped
    if not rows or any(len(row) != 4 for row in rows):
        raise CheckError("%s: table '%s' does not have four columns in every row" % (path, title))
    header = [normal(cell) for cell in rows[0]]
    if header[:3] != ["from", "to", "what crosses"]:
        raise CheckError("%s: table '%s' has columns %s" % (path, title, ", ".join(rows[0])))
    return rows[1:]


def domain_set(cell):
    return {normal(name) for name in cell.split(",") if name.strip()}


# Crossing list

def glob_regex(pattern):
    parts = []
    for char in pattern:
        parts.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
    return re.compile("^" + "".join(parts) + "$")


def read_kind(text, where):
    words = text.split()
    if words == ["sync"]:
        return {"kind": "sync", "name": "sync"}
    if words == ["async-reset"]:
        return {"kind": "async-reset", "name": "async-reset"}
    if len(words) == 4 and words[0] == "held" and words[1].isdigit() and int(words[1]) >= 1 and words[2] == "from":
        return {"kind": "held", "name": "held " + words[1], "periods": int(words[1]),
                "payload": [glob_regex(pattern) for pattern in words[3].split(",") if pattern]}
    if words and words[0] == "phase":
        if len(words) != 2 or not re.match(r"^[0-9]+(\.[0-9]+)?$", words[1]):
            raise CheckError("%s: a phase bound needs the assumed skew between its two clocks in ns "
                             "(phase S), not '%s'" % (where, text))
        return {"kind": "phase", "name": "phase " + words[1], "skew": float(words[1])}
    raise CheckError("%s: unknown bound kind '%s' (sync, async-reset, held N from PATTERN[,PATTERN] or phase S)"
                     % (where, text))


def read_list(lines, source, tables):
    domains, entries = {}, []
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        where = "%s:%d" % (source, number)
        words = text.split()
        if words[0] == "domain":
            if len(words) < 3:
                raise CheckError("%s: a domain line names the domain and at least one clock" % where)
            for clock in words[2:]:
                if clock in domains:
                    raise CheckError("%s: clock %s is in two domains" % (where, clock))
                domains[clock] = words[1]
            continue
        pattern, _, row_text = text.partition(" ")
        fields = [field.strip() for field in row_text.split("|")]
        back = len(fields) == 6 and fields[4] == "back"
        if len(fields) != 5 + back or fields[0] not in tables:
            raise CheckError("%s: expected 'pattern page | From | To | What crosses [| back] | kind', page one of %s"
                             % (where, ", ".join(sorted(tables))))
        page, origin, target, what = fields[:4]
        kind = read_kind(fields[-1], where)
        rows = [row for row in tables[page]
                if normal(row[0]) == normal(origin) and normal(row[1]) == normal(target)
                and normal(row[2]).startswith(normal(what))]
        if len(rows) != 1:
            raise CheckError("%s: %d rows of the %s table match '%s | %s | %s'"
                             % (where, len(rows), page, origin, target, what))
        row = rows[0]
        sources = domain_set(row[0])
        targets = sources if normal(row[1]) == "one another" else domain_set(row[1])
        # The returning half of a FIFO or a request crossing (the read pointer,
        # the acknowledge and its answer) runs against the row's direction
        if back:
            if not re.search(r"fifo|acknowledge|request crossing", normal(row[3])):
                raise CheckError("%s: the %s row '%s' has no returning half" % (where, page, row[2]))
            sources, targets = targets, sources
        cell_pattern, _, port_pattern = pattern.partition(":")
        entries.append({
            "where": where, "cell": glob_regex(cell_pattern),
            "port": glob_regex(port_pattern) if port_pattern else None,
            "row": "%s | %s | %s | %s%s" % (page, row[0], row[1], row[2], " (back)" if back else ""),
            "from": sources, "to": targets, "used": 0, **kind,
        })
    if not domains:
        raise CheckError("%s names no clock domain" % source)
    return domains, entries


# Cell figures of the Trellis timing database for the speed grade

def trellis_cells(database):
    candidates = [database] if database else []
    ecppack = shutil.which("ecppack")
    if ecppack:
        candidates.append(os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis", "database"))
    candidates += ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
    for base in candidates:
        path = os.path.join(base, "ECP5", "timing", SPEED_GRADE, "cells.json")
        if os.path.isfile(path):
            break
    else:
        raise CheckError("no Trellis timing database (ECP5/timing/%s/cells.json) under %s"
                         % (SPEED_GRADE, ", ".join(candidates)))
    try:
        with open(path) as handle:
            return json.load(handle), path
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))


# Write clock to read data of a LUT RAM, which nextpnr does not time
def lutram_delay(cells, source):
    delays = [value for entry in cells.get("SDPRAME", [])
              if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"
              for value in entry.get("rising", []) + entry.get("falling", [])]
    if not delays:
        raise CheckError("%s has no WCK to F delay of SDPRAME" % source)
    return max(delays) / 1000.0


# Setup and hold of a slice flip-flop input on its rising clock edge. A
# TRELLIS_FF may sit in either half of the slice, so the larger figure of
# DI0 and DI1 (M0 and M1) is taken, at the slowest of the three corners.
def slice_setup_hold(cells, port):
    pins = {port + "0", port + "1"} if port in ("DI", "M") else {port}
    setup, hold = [], []
    for entry in cells.get("SLOGICB", []):
        if entry.get("type") == "SetupHold" and entry.get("pin") in pins \
                and entry.get("clock") == ["posedge", "CLK"]:
            setup += entry.get("setup", [])
            hold += entry.get("hold", [])
    if not setup or not hold:
        return None
    return max(setup) / 1000.0, max(hold) / 1000.0


# Routed netlist

class Netlist:
    def __init__(self, routed, lpf_nets, lpf_ports, domains):
        modules = [module for module in routed.get("modules", {}).values() if module.get("cells")]
        if len(modules) != 1:
            raise CheckError("expected one placed module in the routed netlist, found %d" % len(modules))
        module = modules[0]
        self.cells = module["cells"]
        self.lpf_nets, self.lpf_ports, self.domains = lpf_nets, lpf_ports, domains
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                self.names[bit].append(name)
        self.port_of_bit = {}
        for name, port in module.get("ports", {}).items():
            for bit in port.get("bits", []):
                self.port_of_bit[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        self.clocks = {}
        self.launches = {}
        self.open = set()
        self.periods = {}
        self.bit_of_name = {}

    def event_domain(self, event):
        if event == "<async>":
            return "async"
        net = event.split(" ", 1)[-1]
        if not self.bit_of_name:
            self.bit_of_name = {name: bit for bit, names in self.names.items() for name in names}
        if net not in self.bit_of_name:
            raise CheckError("report clock event '%s' names no net of the routed netlist" % event)
        return self.domains[self.clock(self.bit_of_name[net])[0]]

    def net_name(self, bit):
        names = self.names.get(bit, [])
        return min(names, key=lambda name: (name.startswith("$"), len(name))) if names else str(bit)

    def pin(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    # The constrained clock behind a clock net, followed back through buffers
    def clock(self, bit, seen=()):
        if bit in self.clocks:
            return self.clocks[bit]
        for name in self.names.get(bit, []):
            if name in self.lpf_nets:
                result = (name, self.lpf_nets[name])
                break
        else:
            result = self._trace_clock(bit, seen + (bit,))
        if result[0] not in self.domains:
            raise CheckError("clock %s (net %s) belongs to no domain of the crossing list"
                             % (result[0], self.net_name(bit)))
        self.clocks[bit] = result
        self.periods[result[0]] = result[1]
        return result

    def _trace_clock(self, bit, seen):
        def through(cell, port, ratio=1.0):
            upstream = self.pin(cell, port)
            if upstream is None or upstream in seen:
                raise CheckError("clock net %s: %s %s has no clock on %s"
                                 % (self.net_name(bit), self.cells[cell]["type"], cell, port))
            name, period = self.clock(upstream, seen)
            return name, period * ratio

        if bit in self.port_of_bit and self.port_of_bit[bit] in self.lpf_ports:
            name = self.port_of_bit[bit]
            return name, self.lpf_ports[name]
        driver = self.driver.get(bit)
        if driver is None:
            raise CheckError("clock net %s has no driver and no FREQUENCY line" % self.net_name(bit))
        cell, port = driver
        kind = self.cells[cell]["type"]
        if kind == "DCCA" and port == "CLKO":
            return through(cell, "CLKI")
        if kind in ("ECLKSYNCB", "TRELLIS_ECLKBUF") and port == "ECLKO":
            return through(cell, "ECLKI")
        if kind == "TRELLIS_IO" and port == "O":
            pad = self.pin(cell, "B")
            name = self.port_of_bit.get(pad)
            if name in self.lpf_ports:
                return name, self.lpf_ports[name]
        if kind == "CLKDIVF" and port == "CDIVX":
            divide = float(str(self.cells[cell].get("parameters", {}).get("DIV", "2.0")).strip())
            name, period = through(cell, "CLKI", divide)
            return self.net_name(bit), period
        if kind == "DCSC" and port == "DCSOUT":
            periods = [through(cell, clock)[1] for clock in ("CLK0", "CLK1") if self.pin(cell, clock) is not None]
            if periods:
                return self.net_name(bit), min(periods)
        raise CheckError("clock net %s, driven by %s %s.%s, has no FREQUENCY line in the LPF"
                         % (self.net_name(bit), kind, cell, port))

    # Timing model of a cell: (inputs checked against a clock, outputs launched by a clock)
    # as port to clock-port maps, or None for a combinational cell
    def timing(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        ports = cell.get("connections", {})
        directions = cell.get("port_directions", {})
        params = cell.get("parameters", {})
        if kind == "TRELLIS_FF":
            return {port: "CLK" for port in ("DI", "M", "CE", "LSR")}, {"Q": "CLK"}
        # A divider's RST is taken on its input clock, as an ODDRX2F's RST
        # (LSR of its IOLOGIC) is taken on SCLK. From the bunch domain into
        # an edge-clock divider it is then no crossing. From another domain
        # it is one that nextpnr gives no clocked arrival, which fails.
        if kind == "CLKDIVF":
            return {"RST": "CLKI"}, {}
        if kind == "TRELLIS_COMB" and str(params.get("MODE", "")).strip() == "DPRAM":
            return {port: "WCK" for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")}, {"F": "WCK"}
        if kind == "DP16KD":
            inputs, outputs = {}, {}
            for port in ports:
                match = re.match(r"^(AD|DI|DO|CE|OCE|WE|RST|CS)([AB])\d*$", port)
                if match:
                    side = (outputs if directions.get(port) == "output" else inputs)
                    side[port] = "CLK" + match.group(2)
            return inputs, outputs
        if kind == "MULT18X18D":
            clocks = {str(value).strip() for key, value in params.items()
                      if key.startswith("REG_") and key.endswith("_CLK")} - {"NONE"}
            if not clocks:
                return None
            if len(clocks) != 1:
                raise CheckError("multiplier %s registers on several clocks (%s)" % (name, ", ".join(sorted(clocks))))
            clock = clocks.pop()
            return ({port: clock for port in ports if directions.get(port) == "input" and not port.startswith("CLK")},
                    {port: clock for port in ports if directions.get(port) == "output"})
        if kind in ("IOLOGIC", "SIOLOGIC") and self.pin(name, "CLK") is not None:
            return ({port: "CLK" for port in ports if re.match(r"^(TXDATA|TSDATA)\d*$|^(CE|LSR)$", port)},
                    {port: "CLK" for port in ports if re.match(r"^RXDATA\d*$|^INFF$", port)})
        return None

    def edge(self, name, clock_port):
        params = self.cells[name].get("parameters", {})
        mux = str(params.get(clock_port + "MUX", params.get("CLKMUX", clock_port))).strip()
        return "negedge" if mux == "INV" else "posedge"

    # Clock of a cell's clock port: (clock name, period, global net name, edge)
    def cell_clock(self, name, clock_port):
        bit = self.pin(name, clock_port)
        if bit is None:
            return None
        clock, period = self.clock(bit)
        return clock, period, self.net_name(bit), self.edge(name, clock_port)

    # Report events of a clock port under every name of its net. A clock
    # net that the design's own DCCA drives (clk_replica) keeps all its
    # hierarchical names, and the report may use another than net_name().
    def clock_events(self, name, clock_port):
        bit = self.pin(name, clock_port)
        edge = self.edge(name, clock_port)
        return {"%s %s" % (edge, net) for net in self.names.get(bit, [])} | {"%s %s" % (edge, self.net_name(bit))}

    # Launching clocks of a net: key (clock, lutram) to one source cell
    def launch(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.launches:
                stack.pop()
                continue
            driver = self.driver.get(current)
            result, pending = {}, []
            if driver is not None:
                cell, port = driver
                kind = self.cells[cell]["type"]
                timing = self.timing(cell)
                if timing is not None and port in timing[1]:
                    clocked = self.cell_clock(cell, timing[1][port])
                    if clocked is not None:
                        result[(clocked[0], kind == "TRELLIS_COMB")] = cell
                if kind in ("TRELLIS_COMB", "TRELLIS_RAMW") or (kind == "MULT18X18D" and timing is None) \
                        or (kind in ("IOLOGIC", "SIOLOGIC") and timing is None):
                    skip = {"WCK", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
                    directions = self.cells[cell].get("port_directions", {})
                    for other, bits in self.cells[cell].get("connections", {}).items():
                        if directions.get(other) == "input" and other not in skip:
                            pending += [b for b in bits if isinstance(b, int)]
            missing = [b for b in pending if b not in self.launches and b != current]
            if missing and current not in self.open:
                self.open.add(current)
                stack.extend(missing)
                continue
            for upstream in pending:
                for key, source in self.launches.get(upstream, {}).items():
                    result.setdefault(key, source)
            self.launches[current] = result
            self.open.discard(current)
            stack.pop()
        return self.launches[bit]

    # A cell's own name and the names of the nets on its outputs, so that a
    # pattern can name a register as written in the RTL (request_chain[0])
    def register_names(self, name):
        cell = self.cells[name]
        directions = cell.get("port_directions", {})
        names = [name]
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        names += self.names.get(bit, [])
        return names

    # Every clocked cell that launches a net, as (clock, cell), walked back
    # through the same cells as launch()
    def sources(self, bit):
        found, seen, stack = set(), set(), [bit]
        skip = {"WCK", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                continue
            cell, port = driver
            kind = self.cells[cell]["type"]
            timing = self.timing(cell)
            if timing is not None and port in timing[1]:
                clocked = self.cell_clock(cell, timing[1][port])
                if clocked is not None:
                    found.add((clocked[0], cell))
            if kind in ("TRELLIS_COMB", "TRELLIS_RAMW") or (kind == "MULT18X18D" and timing is None) \
                    or (kind in ("IOLOGIC", "SIOLOGIC") and timing is None):
                directions = self.cells[cell].get("port_directions", {})
                for other, bits in self.cells[cell].get("connections", {}).items():
                    if directions.get(other) == "input" and other not in skip:
                        stack += [b for b in bits if isinstance(b, int)]
        return found


def load_inputs(path):
    if os.path.isdir(path):
        inputs = {}
        for part in ("routed", "report"):
            name = os.path.join(path, part + ".json")
            try:
                with open(name) as handle:
                    inputs[part] = json.load(handle)
            except (OSError, ValueError) as error:
                raise CheckError("cannot read %s: %s" % (name, error))
        return inputs
    try:
        with open(path) as handle:
            inputs = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    for part in ("routed", "report"):
        if part not in inputs:
            raise CheckError("%s has no '%s' part" % (path, part))
    return inputs


# Arrival at every endpoint: (capture event, smallest and largest arrival,
# launch event of the first entry). nextpnr gives an endpoint one entry per
# launch clock and names the launch clock of a net's first entry only. Every
# endpoint of a net inherits its launch clocks from the net's driver in the
# same order, so that name holds for the first entry of each endpoint of the net.
def arrivals(report):
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list):
        raise CheckError("the report has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    found = defaultdict(list)
    for net in nets:
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            if not (isinstance(delay, list) and len(delay) == 2 and all(isinstance(x, (int, float)) for x in delay)):
                raise CheckError("net %s: delay to %s.%s is not a [min, max] pair"
                                 % (net.get("net"), endpoint.get("cell"), endpoint.get("port")))
            # Without hold analysis nextpnr leaves the minimum at its initial
            # value, far above the maximum, so such a minimum is taken as missing
            shortest = delay[0] if delay[0] <= delay[1] else None
            found[(endpoint.get("cell"), endpoint.get("port"))].append(
                (endpoint.get("event", ""), shortest, delay[1], net.get("event", "")))
    return found


# Why an entry's bound kind does not apply to a crossing, or None when it does.
# A held bound needs every launch of the crossing's clock into the endpoint to
# be a payload named by one of the held entries that list the endpoint. A
# phase bound is derived for rising-edge flip-flops on two clocks of one
# period, and needs the capturing flip-flop's setup and hold figures.
def kind_refusal(entry, directed, netlist, cell, port, crossing, figures):
    if entry["kind"] == "async-reset":
        cell_params = netlist.cells[cell].get("parameters", {})
        if netlist.cells[cell]["type"] != "TRELLIS_FF" or port != "LSR":
            return "an asynchronous reset bound applies to the LSR of a flip-flop only"
        if str(cell_params.get("SRMODE", "")).strip() != "ASYNC":
            return "the LSR of %s is synchronous (SRMODE %s)" % (cell, cell_params.get("SRMODE"))
        return None
    if entry["kind"] == "held":
        launch_domain = netlist.domains[crossing["launch_clock"]]
        payloads = [payload for other in directed if other["kind"] == "held" for payload in other["payload"]]
        others = sorted(source for clock, source in netlist.sources(netlist.pin(cell, port))
                        if netlist.domains[clock] == launch_domain
                        and not any(payload.match(name) for payload in payloads
                                    for name in netlist.register_names(source)))
        if others:
            return "launched by %s, which is not a held payload of this entry" % others[0]
    if entry["kind"] == "phase":
        cells, database = figures
        launch_domain = netlist.domains[crossing["launch_clock"]]
        sources = sorted(source for clock, source in netlist.sources(netlist.pin(cell, port))
                         if netlist.domains[clock] == launch_domain)
        for name in [cell] + sources:
            if netlist.cells[name]["type"] != "TRELLIS_FF" or netlist.edge(name, "CLK") != "posedge":
                return "%s is not a rising-edge flip-flop" % name
        launch_period = netlist.periods[crossing["launch_clock"]]
        if abs(launch_period - crossing["capture_period"]) > 1e-6:
            return "its clocks have periods of %.3f and %.3f ns" % (launch_period, crossing["capture_period"])
        found = slice_setup_hold(cells, port)
        if found is None:
            return "%s has no setup and hold figure of SLOGICB for %s" % (database, port)
        crossing["setup"], crossing["hold"] = found
    return None


# Bound of an entry's kind for one crossing, on the largest arrival
def entry_bound(entry, crossing):
    if entry["kind"] == "held":
        return entry["periods"] * crossing["capture_period"]
    if entry["kind"] == "async-reset":
        return crossing["capture_period"]
    if entry["kind"] == "phase":
        return crossing["capture_period"] / 2 - entry["skew"] - crossing["setup"]
    return crossing["bound"]


# Least margin of a crossing on either of its bounds
def slack(crossing):
    margin = crossing["bound"] - crossing["delay"]
    if crossing.get("floor") is not None:
        shortest = crossing["shortest"]
        margin = min(margin, shortest - crossing["floor"] if shortest is not None else float("-inf"))
    return margin


def check(args):
    tables = {page: read_table(path, title) for page, (path, title) in TABLES.items()}
    inputs = load_inputs(args.image)
    if "lpf" in inputs:
        lpf_nets, lpf_ports = read_lpf(inputs["lpf"], args.image + " (lpf)")
    else:
        try:
            with open(args.lpf) as handle:
                lpf_nets, lpf_ports = read_lpf(handle.read().splitlines(), args.lpf)
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (args.lpf, error))
    if "crossings" in inputs:
        domains, entries = read_list(inputs["crossings"], args.image + " (crossings)", tables)
    else:
        try:
            with open(args.crossings) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (args.crossings, error))
        domains, entries = read_list(lines, args.crossings, tables)
    if "trellis_cells" in inputs:
        cells, database = inputs["trellis_cells"], args.image + " (trellis_cells)"
    else:
        cells, database = trellis_cells(args.trellis_db)
    lutram_read = lutram_delay(cells, database)
    timings = arrivals(inputs["report"])
    netlist = Netlist(inputs["routed"], lpf_nets, lpf_ports, domains)

    # Walk back from every clocked input to the clocked cells that launch it
    crossings, failures, clocked = [], [], 0
    for name in sorted(netlist.cells):
        timing = netlist.timing(name)
        if timing is None:
            continue
        for port, clock_port in sorted(timing[0].items()):
            bit = netlist.pin(name, port)
            capture = netlist.cell_clock(name, clock_port)
            if bit is None or capture is None:
                continue
            clocked += 1
            capture_clock, capture_period, capture_net, capture_edge = capture
            capture_domain = domains[capture_clock]
            launches = netlist.launch(bit)
            foreign = {key: source for key, source in launches.items() if domains[key[0]] != capture_domain}
            if not foreign:
                continue
            event = "%s %s" % (capture_edge, capture_net)
            events = netlist.clock_events(name, clock_port)
            here = [(shortest, delay, launch) for seen, shortest, delay, launch in timings.get((name, port), [])
                    if seen in events]
            for (clock, lutram), source in sorted(foreign.items()):
                launch_domain = domains[clock]
                crossing = {
                    "endpoint": "%s.%s" % (name, port), "source": source, "lutram": lutram,
                    "pair": (launch_domain, capture_domain),
                    "bound": min(capture_period, netlist.periods[clock]),
                    "capture_period": capture_period, "launch_clock": clock, "kind": "unlisted",
                }
                # Only the first arrival's launch clock is known. Where it is
                # not this crossing's, the crossing has one of the others, and
                # with more than two launch clocks we take the largest of them.
                # A LUT RAM launch is not timed by nextpnr at all. Its read
                # data reach the endpoint on the read side's own paths, so the
                # largest arrival plus the write clock to read data bounds it.
                candidates = [(shortest, delay) for shortest, delay, _ in here]
                if here and not lutram:
                    first = netlist.event_domain(here[0][2])
                    if first != launch_domain:
                        candidates = candidates[1:]
                    elif len({key[0] for key in launches if domains[key[0]] == launch_domain}) == 1:
                        candidates = candidates[:1]
                if not candidates:
                    failures.append("%s from %s: no routed arrival from %s in the report for event '%s'"
                                    % (crossing["endpoint"], source, launch_domain, event))
                    continue
                crossing["delay"] = max(delay for _, delay in candidates) + (lutram_read if lutram else 0.0)
                shortest = [value for value, _ in candidates]
                crossing["shortest"] = None if lutram or None in shortest else min(shortest)
                crossing["shared"] = len(candidates) > 1
                crossings.append(crossing)

    if not clocked:
        raise CheckError("no clocked input in the routed netlist")

    # Every crossing against the list and its bound. Of the entries that fit
    # an endpoint, the one with the smallest bound decides, so a broad held
    # pattern never loosens a synchronizer named on its own line.
    for crossing in crossings:
        cell, _, port = crossing["endpoint"].rpartition(".")
        names = netlist.register_names(cell)
        matches = [entry for entry in entries
                   if any(entry["cell"].match(name) for name in names)
                   and (entry["port"] is None or entry["port"].match(port))]
        launch_domain, capture_domain = crossing["pair"]
        directed = [entry for entry in matches if launch_domain in entry["from"] and capture_domain in entry["to"]]
        fitting, refusals = [], []
        for entry in directed:
            reason = kind_refusal(entry, directed, netlist, cell, port, crossing, (cells, database))
            if reason:
                refusals.append("%s (%s): %s" % (entry["where"], entry["name"], reason))
            else:
                fitting.append((entry_bound(entry, crossing), entry))
        for _, entry in fitting:
            entry["used"] += 1
        if fitting:
            crossing["bound"], entry = min(fitting, key=lambda item: item[0])
            crossing["row"], crossing["kind"] = entry["row"], entry["name"]
            if entry["kind"] == "phase":
                crossing["floor"] = entry["skew"] + crossing["hold"]
        else:
            crossing["row"] = None
            if matches:
                crossing["kind"] = "no fitting entry"
        if not matches:
            failures.append("unlisted crossing %s -> %s: %s to %s"
                            % (launch_domain, capture_domain, crossing["source"], crossing["endpoint"]))
        elif not directed:
            failures.append("%s is listed (%s, row %s) but crosses %s -> %s from %s"
                            % (crossing["endpoint"], matches[0]["where"], matches[0]["row"],
                               launch_domain, capture_domain, crossing["source"]))
        elif not fitting:
            failures.append("%s (%s -> %s) fits no bound kind of its entries: %s"
                            % (crossing["endpoint"], launch_domain, capture_domain, "; ".join(refusals)))
        path = "%s -> %s: %s to %s" % (launch_domain, capture_domain, crossing["source"], crossing["endpoint"])
        row = ", row " + crossing["row"] if crossing["row"] else ""
        crossing["over"] = crossing["delay"] > crossing["bound"] or (
            crossing.get("floor") is not None
            and (crossing["shortest"] is None or crossing["shortest"] <= crossing["floor"]))
        if crossing["delay"] > crossing["bound"]:
            failures.append("%s arrives at %.3f ns, over its bound of %.3f ns (%s%s)%s"
                            % (path, crossing["delay"], crossing["bound"], crossing["kind"], row,
                               " (largest arrival of several launch clocks)" if crossing["shared"] else ""))
        if crossing.get("floor") is not None:
            if crossing["shortest"] is None:
                failures.append("%s has no minimum arrival in the report, which its %s bound needs (%s)"
                                % (path, crossing["kind"], "LUT RAM launch" if crossing["lutram"]
                                   else "nextpnr ran without hold analysis"))
            elif crossing["shortest"] <= crossing["floor"]:
                failures.append("%s arrives at %.3f ns at the earliest, not after its hold bound of %.3f ns (%s%s)"
                                % (path, crossing["shortest"], crossing["floor"], crossing["kind"], row))

    report_summary(crossings, entries, lutram_read, database)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("from\tto\tsource\tendpoint\tkind\tarrival_ns\tbound_ns\trow\tearliest_ns\thold_bound_ns\n")
            for crossing in sorted(crossings, key=lambda crossing: crossing["endpoint"]):
                floor = crossing.get("floor")
                handle.write("%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\n"
                             % (crossing["pair"] + (crossing["source"], crossing["endpoint"], crossing["kind"],
                                                    crossing["delay"], crossing["bound"], crossing["row"] or "",
                                                    "%.3f" % crossing["shortest"] if floor is not None
                                                    and crossing["shortest"] is not None else "",
                                                    "%.3f" % floor if floor is not None else "")))
    for message in failures:
        print("check-crossings: FAIL: %s" % message)
    if failures:
        print("check-crossings: %d failures" % len(failures))
        return 1
    print("check-crossings: PASS")
    return 0


def report_summary(crossings, entries, lutram_read, database):
    pairs = defaultdict(list)
    for crossing in crossings:
        pairs[crossing["pair"]].append(crossing)
    print("check-crossings: LUT RAM write clock to read data %.3f ns (SDPRAME WCK to F, %s)" % (lutram_read, database))
    print("%-10s %-10s %9s %9s %9s %9s %9s %9s" % ("From", "To", "Endpoints", "Unlisted", "Over",
                                                     "Worst ns", "Bound ns", "Slack ns"))
    for pair in sorted(pairs):
        group = pairs[pair]
        worst = min(group, key=slack)
        print("%-10s %-10s %9d %9d %9d %9.3f %9.3f %9.3f"
              % (pair[0], pair[1], len({c["endpoint"] for c in group}),
                 len({c["endpoint"] for c in group if c["row"] is None}),
                 len({c["endpoint"] for c in group if c["over"]}),
                 worst["delay"], worst["bound"], slack(worst)))
    kinds = defaultdict(list)
    for crossing in crossings:
        kinds[crossing["kind"]].append(crossing)
    print("%-12s %9s %9s %9s" % ("Bound", "Endpoints", "Over", "Slack ns"))
    for kind in sorted(kinds):
        group = kinds[kind]
        print("%-12s %9d %9d %9.3f" % (kind, len({c["endpoint"] for c in group}),
                                        len({c["endpoint"] for c in group if c["over"]}),
                                        min(slack(c) for c in group)))
    phased = sorted((c for c in crossings if c.get("floor") is not None), key=lambda c: c["endpoint"])
    if phased:
        print("Phase bounds (earliest, hold bound, latest, bound, in ns):")
        for crossing in phased:
            earliest = "%.3f" % crossing["shortest"] if crossing["shortest"] is not None else "none"
            print("  %7s %7.3f %7.3f %7.3f  %s -> %s  %s to %s, %s"
                  % (earliest, crossing["floor"], crossing["delay"], crossing["bound"], crossing["pair"][0],
                     crossing["pair"][1], crossing["source"], crossing["endpoint"], crossing["kind"]))
    ranked = sorted(crossings, key=slack)
    print("Smallest slack:")
    for crossing in ranked[:10]:
        print("  %7.3f ns  %s -> %s  %s to %s, %s%s" % (slack(crossing), crossing["pair"][0],
                                                        crossing["pair"][1], crossing["source"], crossing["endpoint"],
                                                        crossing["kind"], ", LUT RAM" if crossing["lutram"] else ""))
    for entry in entries:
        if not entry["used"]:
            print("check-crossings: note: %s matches no crossing of this image" % entry["where"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", help="folder with routed.json and report.json, or one JSON holding both")
    parser.add_argument("--lpf", default=DEFAULT_LPF)
    parser.add_argument("--crossings", default=DEFAULT_LIST)
    parser.add_argument("--trellis-db", help="Trellis database folder")
    parser.add_argument("--list", help="write every crossing with its kind, arrival and bound to this file")
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
