#!/usr/bin/env python3
"""Check the clock structure of the gearbox restart in the routed image, and the routed delays of its release."""

import argparse
import json
import re
import sys
from collections import defaultdict

GEARBOXES = 15
CONSTANT_DRIVERS = {"$PACKER_GND": "0", "$PACKER_VCC": "1"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}
COPY_PATTERN = re.compile(r"(?:^|[./])copy_([abc])(?=[./]|$)")
STOP_LUT_LEVELS = 2
# Largest routed part of D, the delay difference between the falling-edge and
# the rising-edge release, in ns
ROUTED_SKEW_BOUND = 1.0
# The report rounds each segment of a path apart from its arrival
ROUNDING = 0.002


class CheckError(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.names = {}
        self.all_names = defaultdict(set)
        # visible names before the ones nextpnr hides
        for name, net in sorted(module.get("netnames", {}).items(),
                                key=lambda item: (str(item[1].get("hide_name", 0)) != "0", item[0])):
            for bit in net.get("bits", []):
                self.names.setdefault(bit, name)
                self.all_names[bit].add(name)
        self.driver = {}
        self.driver_port = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if directions.get(port) == "output":
                        self.driver[bit] = name
                        self.driver_port[bit] = port
                    else:
                        self.loads[bit].append((name, port))

    def of_type(self, kind):
        return sorted(name for name, cell in self.cells.items() if cell["type"] == kind)

    def bel(self, name):
        bel = self.cells[name].get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise CheckError(f"{self.cells[name]['type']} {name} has no bel, so this is not a placed netlist")
        return bel

    def pin(self, name, port):
        bits = self.cells[name].get("connections", {}).get(port, [])
        if len(bits) > 1:
            raise CheckError(f"{name}.{port} has {len(bits)} bits")
        return bits[0] if bits else None

    def net(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def constant(self, bit):
        """The constant on a pin, or None when logic drives it."""
        if bit is None:
            return "unconnected"
        if isinstance(bit, str):
            return bit
        driver = self.driver.get(bit)
        if driver is None:
            raise CheckError(f"net {self.net(bit)} has no driver")
        return CONSTANT_DRIVERS.get(driver)

    def source(self, bit):
        constant = self.constant(bit)
        if constant is not None:
            return "unconnected" if constant == "unconnected" else f"constant {constant}"
        return f"net {self.net(bit)} from {self.driver[bit]}"


def is_gearbox(cell):
    parameters = cell.get("parameters", {})
    return (cell["type"] in ("IOLOGIC", "SIOLOGIC") and parameters.get("MODE") == "ODDRXN"
            and parameters.get("ODDRXN.MODE") == "ODDRX2")


def value_of(raw):
    """A parameter as nextpnr writes it: integers as bit strings, strings as they are."""
    if isinstance(raw, int):
        return raw
    text = str(raw).strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else text


def setting(netlist, name, key, default=None):
    value = netlist.cells[name].get("parameters", {}).get(key)
    if value is None:
        if default is None:
            raise CheckError(f"{netlist.cells[name]['type']} {name} has no parameter {key}")
        return default
    return value_of(value)


# Release clock

def release_clock(netlist, gearbox_buffer, say):
    edge_input = netlist.pin(gearbox_buffer, "ECLKI")
    if netlist.constant(edge_input) is not None:
        raise CheckError(f"ECLKI of {gearbox_buffer} is {netlist.source(edge_input)}")
    pll = netlist.driver[edge_input]
    if netlist.cells[pll]["type"] != "EHXPLLL" or netlist.driver_port[edge_input] != "CLKOP":
        raise CheckError(f"ECLKI of {gearbox_buffer} comes from {netlist.cells[pll]['type']} "
                         f"{pll}.{netlist.driver_port[edge_input]}, not from the CLKOP of an EHXPLLL")

    enable = setting(netlist, pll, "CLKOS_ENABLE")
    if enable != "ENABLED":
        raise CheckError(f"CLKOS of EHXPLLL {pll} is not enabled (CLKOS_ENABLE {enable})")
    phase = []
    for key, default in (("DIV", None), ("CPHASE", None), ("FPHASE", None), ("TRIM_POL", "RISING"),
                         ("TRIM_DELAY", 0)):
        edge_value = setting(netlist, pll, "CLKOP_" + key, default)
        release_value = setting(netlist, pll, "CLKOS_" + key, default)
        if edge_value != release_value:
            raise CheckError(f"CLKOS_{key} of EHXPLLL {pll} is {release_value} and CLKOP_{key} {edge_value}, "
                             "so the release clock does not keep the phase of the edge clock")
        phase.append(f"{key} {edge_value}")
    release = netlist.pin(pll, "CLKOS")
    if release is None:
        raise CheckError(f"CLKOS of EHXPLLL {pll} is unconnected")

    # nextpnr puts a DCCA of its own in front of a global
    nets = {release}
    globals_used = []
    for name, port in netlist.loads[release]:
        if netlist.cells[name]["type"] == "DCCA" and port == "CLKI":
            enable = netlist.pin(name, "CE")
            if netlist.constant(enable) not in ("unconnected", "1"):
                raise CheckError(f"CE of DCCA {name} on the release clock is {netlist.source(enable)}, not high")
            output = netlist.pin(name, "CLKO")
            if output is not None:
                nets.add(output)
                globals_used.append(f"DCCA {name} at {netlist.bel(name)} (net {netlist.net(output)})")
    say(f"release clock net {netlist.net(release)} from CLKOS of EHXPLLL {pll} at {netlist.bel(pll)}, "
        + ", ".join(phase) + " as on CLKOP, "
        + ("on a global through " + ", ".join(globals_used) if globals_used else "on no global (no DCCA)"))
    return nets


# Flip-flops in front of STOP

def stop_paths(netlist, gearbox_buffer):
    """Every flip-flop in front of STOP, with the connections of each of its paths to STOP."""
    paths = defaultdict(list)

    def walk(cell, port, hops, level):
        bit = netlist.pin(cell, port)
        if netlist.constant(bit) is not None:
            return
        driver, output = netlist.driver[bit], netlist.driver_port[bit]
        hops = [(driver, output, cell, port)] + hops
        kind = netlist.cells[driver]["type"]
        mode = str(netlist.cells[driver].get("parameters", {}).get("MODE", "LOGIC")).strip()
        if kind == "TRELLIS_FF":
            paths[driver].append(hops)
        elif kind == "TRELLIS_COMB" and mode == "LOGIC":
            if level == STOP_LUT_LEVELS:
                raise CheckError(f"STOP of {gearbox_buffer} is more than {STOP_LUT_LEVELS} LUT levels after "
                                 f"its flip-flops (LUT {driver})")
            directions = netlist.cells[driver].get("port_directions", {})
            for in_port in sorted(netlist.cells[driver].get("connections", {})):
                if directions.get(in_port) == "input":
                    walk(driver, in_port, hops, level + 1)
        else:
            raise CheckError(f"STOP of {gearbox_buffer} is reached from {kind} {driver}.{output}, "
                             "which is neither a flip-flop nor a LUT")

    walk(gearbox_buffer, "STOP", [], 0)
    if not paths:
        raise CheckError(f"no flip-flop in front of STOP of {gearbox_buffer}")
    return paths


def release_flops(netlist, gearbox_buffer, release_nets):
    copies = defaultdict(lambda: {"rising": [], "falling": []})
    for flop, routes in sorted(stop_paths(netlist, gearbox_buffer).items()):
        if len(routes) != 1:
            raise CheckError(f"flip-flop {flop} reaches STOP along {len(routes)} paths, one expected")
        clock = netlist.pin(flop, "CLK")
        if clock not in release_nets:
            raise CheckError(f"flip-flop {flop} in front of STOP runs on "
                             f"{'no clock' if clock is None else 'net ' + netlist.net(clock)}, "
                             "not on the release clock")
        mux = setting(netlist, flop, "CLKMUX")
        edge = {"CLK": "rising", "INV": "falling"}.get(mux)
        if edge is None:
            raise CheckError(f"flip-flop {flop} has CLKMUX {mux}, neither CLK nor INV")
        match = COPY_PATTERN.search(flop)
        if match is None:
            raise CheckError(f"flip-flop {flop} in front of STOP is in no copy (copy_a, copy_b or copy_c)")
        copies[match.group(1)][edge].append((flop, routes[0]))
    for letter in "abc":
        rising, falling = (len(copies[letter][edge]) for edge in ("rising", "falling"))
        if (rising, falling) != (1, 1):
            raise CheckError(f"copy {letter} has {rising} rising-edge and {falling} falling-edge flip-flops "
                             "in front of STOP, one of each expected")
    return copies


# Arrivals at STOP

def launches(netlist, copies):
    """Each kind's launch as nextpnr names it, for every name of its clock net."""
    names = {}
    for kind, edge in (("rising", "posedge"), ("falling", "negedge")):
        clocks = {netlist.pin(flop, "CLK") for letter in "abc" for flop, _ in copies[letter][kind]}
        if len(clocks) != 1:
            raise CheckError(f"the {kind}-edge release flip-flops run on {len(clocks)} clock nets, "
                             f"so nextpnr times them as {len(clocks)} launches")
        names[kind] = {f"{edge} {name}" for name in netlist.all_names[clocks.pop()]}
    return names


def stop_arrivals(report, gearbox_buffer, names):
    """Shortest and longest arrival (ns) at STOP from each edge, from nextpnr's detailed net timings."""
    nets = report.get("detailed_net_timings") if isinstance(report, dict) else None
    if not isinstance(nets, list):
        raise CheckError("the report has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    found = []
    for net in nets:
        endpoints = net.get("endpoints", [])
        places = [index for index, entry in enumerate(endpoints)
                  if entry.get("cell") == gearbox_buffer and entry.get("port") == "STOP"]
        if places:
            found.append((net, places))
    if not found:
        raise CheckError(f"the report has no arrival at STOP of {gearbox_buffer}")
    if len(found) > 1:
        raise CheckError(f"the report has {len(found)} nets into STOP of {gearbox_buffer}, one expected")
    net, places = found[0]
    if len(places) > 2:
        raise CheckError(f"the report has {len(places)} launch entries at STOP of {gearbox_buffer}, "
                         "more than the two edges of the release clock")
    if len(places) < 2:
        raise CheckError(f"the report has one launch entry at STOP of {gearbox_buffer}, "
                         "one from each edge of the release clock expected")

    # nextpnr names the launch of a net's first entry only. The other entry at
    # STOP is then the other edge, because the release flip-flops make exactly
    # two launches (one clock net per kind).
    if places[0] != 0:
        raise CheckError(f"the first entry of net {net.get('net')} is not at STOP, so the report names "
                         "the launch of neither arrival there")
    event = net.get("event")
    kinds = [kind for kind in ("rising", "falling") if event in names[kind]]
    if not kinds:
        raise CheckError(f"the first arrival at STOP is launched by '{event}', which is neither edge of the "
                         "release clock (" + " or ".join(sorted(names["rising"] | names["falling"])) + ")")
    order = ("rising", "falling") if kinds[0] == "rising" else ("falling", "rising")
    arrivals = {}
    for kind, place in zip(order, places):
        delay = net["endpoints"][place].get("delay")
        if not (isinstance(delay, list) and len(delay) == 2
                and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in delay)
                and delay[0] <= delay[1]):
            raise CheckError(f"the {kind}-edge arrival at STOP is not a [min, max] pair ({delay!r})")
        arrivals[kind] = tuple(delay)
    return arrivals


def longest_paths(report, gearbox_buffer, copies, names, arrivals):
    """Tie each arrival to its edge through the report's critical path from that edge to STOP."""
    paths = report.get("critical_paths")
    if not isinstance(paths, list):
        raise CheckError("the report has no critical_paths")
    found = {}
    for kind in ("rising", "falling"):
        matching = [path for path in paths if path.get("from") in names[kind] and path.get("to") == "<async>"]
        if len(matching) != 1:
            raise CheckError(f"the report has {len(matching)} critical paths from the {kind} edge of the "
                             "release clock to an asynchronous endpoint, one expected")
        segments = matching[0].get("path")
        if not isinstance(segments, list) or not segments:
            raise CheckError(f"the report's critical path from the {kind} edge has no segments")
        first, last = segments[0], segments[-1]
        flops = {flop for letter in "abc" for flop, _ in copies[letter][kind]}
        start = first.get("from", {}).get("cell")
        if first.get("type") != "clk-to-q" or start not in flops:
            raise CheckError(f"the report's critical path from the {kind} edge starts at {start} "
                             f"({first.get('type')}), not at the clock of a {kind}-edge release flip-flop")
        end = (last.get("to", {}).get("cell"), last.get("to", {}).get("port"))
        if end != (gearbox_buffer, "STOP"):
            raise CheckError(f"the report's critical path from the {kind} edge ends at {end[0]}.{end[1]}, "
                             "not at STOP, so the arrivals there are not tied to their edges")
        delays = [segment.get("delay") for segment in segments]
        if not all(isinstance(delay, (int, float)) and not isinstance(delay, bool) for delay in delays):
            raise CheckError(f"a segment of the report's critical path from the {kind} edge has no delay")

        # nextpnr starts every launch at its own edge with the clock-to-output
        # delay, so a falling arrival carries no half period. An arrival that
        # did would miss this path, which starts at the falling-edge flop.
        total = sum(delays)
        if abs(total - arrivals[kind][1]) > ROUNDING:
            raise CheckError(f"the report's critical path from the {kind} edge reaches STOP at {total:.3f} ns, "
                             f"but the arrival taken as {kind} ends at {arrivals[kind][1]:.3f} ns")
        found[kind] = (total, start)
    return found


def release_skew(netlist, gearbox_buffer, copies, report, say):
    names = launches(netlist, copies)
    for kind in ("rising", "falling"):
        say(f"{kind}-edge release flip-flops in front of STOP: "
            + ", ".join(copies[letter][kind][0][0] for letter in "abc"))
    arrivals = stop_arrivals(report, gearbox_buffer, names)
    longest = longest_paths(report, gearbox_buffer, copies, names, arrivals)
    say("arrival at STOP from its own launching edge, " + ", ".join(
        f"{arrivals[kind][0]:.3f} to {arrivals[kind][1]:.3f} ns from the {kind} edge"
        for kind in ("rising", "falling")))
    say("report's critical paths to STOP " + ", ".join(
        f"{longest[kind][0]:.3f} ns from {longest[kind][1]} ({kind})" for kind in ("rising", "falling")))

    # The vote releases with the middle copy of each kind. The report gives
    # only the extremes of each kind, so D is bounded by them.
    low = arrivals["falling"][0] - arrivals["rising"][1]
    high = arrivals["falling"][1] - arrivals["rising"][0]
    say(f"routed part of D (falling minus rising) lies in [{low:+.3f}, {high:+.3f}] ns, "
        f"bound {ROUTED_SKEW_BOUND:.3f} ns")
    if high > ROUTED_SKEW_BOUND or low < -ROUTED_SKEW_BOUND:
        raise CheckError(f"the routed part of D lies in [{low:+.3f}, {high:+.3f}] ns, "
                         f"which leaves the bound of {ROUTED_SKEW_BOUND:.3f} ns")


def check(netlist, report, say):
    # Gearbox buffer
    buffers = netlist.of_type("ECLKSYNCB")
    if not buffers:
        raise CheckError("no ECLKSYNCB in the image")
    stopped = []
    for name in buffers:
        stop = netlist.pin(name, "STOP")
        if netlist.constant(stop) is None:
            stopped.append(name)
    if not stopped:
        raise CheckError("no ECLKSYNCB has a STOP driven by logic")
    if len(stopped) > 1:
        raise CheckError(f"{len(stopped)} ECLKSYNCB have a STOP driven by logic ("
                         + ", ".join(f"{name} at {netlist.bel(name)}" for name in stopped) + "), one expected")
    gearbox_buffer = stopped[0]
    edge_clock = netlist.pin(gearbox_buffer, "ECLKO")
    if edge_clock is None:
        raise CheckError(f"ECLKO of {gearbox_buffer} is unconnected")
    say(f"gearbox buffer {gearbox_buffer} at {netlist.bel(gearbox_buffer)}, "
        f"STOP from {netlist.source(netlist.pin(gearbox_buffer, 'STOP'))}, ECLKO net {netlist.net(edge_clock)}")

    # Bank edge-clock buffers that nextpnr puts behind it
    edge_nets = {edge_clock}
    for name, port in netlist.loads[edge_clock]:
        if netlist.cells[name]["type"] == "TRELLIS_ECLKBUF" and port == "ECLKI":
            output = netlist.pin(name, "ECLKO")
            if output is not None:
                edge_nets.add(output)
                say(f"bank edge clock {netlist.net(output)} from {name} at {netlist.bel(name)}")

    # Every gearbox on that clock
    gearboxes = sorted(name for name, cell in netlist.cells.items() if is_gearbox(cell))
    if len(gearboxes) != GEARBOXES:
        raise CheckError(f"{len(gearboxes)} ODDRX2F in the image, {GEARBOXES} expected")
    for name in gearboxes:
        clock = netlist.pin(name, "ECLK")
        if clock not in edge_nets:
            raise CheckError(f"ODDRX2F {name} at {netlist.bel(name)} runs on "
                             f"{'no edge clock' if clock is None else 'net ' + netlist.net(clock)}, "
                             f"not on the gearbox edge clock of {gearbox_buffer}")
    say(f"{len(gearboxes)} ODDRX2F on it: "
        + ", ".join(f"{name} at {netlist.bel(name)}" for name in gearboxes))

    # Replica divider
    dividers = netlist.of_type("CLKDIVF")
    replicas = [name for name in dividers if netlist.pin(name, "CLKI") in edge_nets]
    if not replicas:
        raise CheckError(f"no CLKDIVF runs on the gearbox edge clock {netlist.net(edge_clock)}")
    if len(replicas) > 1:
        raise CheckError(f"{len(replicas)} CLKDIVF run on the gearbox edge clock ("
                         + ", ".join(replicas) + "), one expected")
    replica = replicas[0]
    replica_reset = netlist.pin(replica, "RST")
    constant = netlist.constant(replica_reset)
    if constant is not None:
        raise CheckError(f"RST of CLKDIVF {replica} is {netlist.source(replica_reset)}, "
                         "so it is never reset with the gearboxes")
    for name in gearboxes:
        reset = netlist.pin(name, "LSR")
        if reset != replica_reset:
            raise CheckError(f"RST of CLKDIVF {replica} is net {netlist.net(replica_reset)}, which is not the "
                             f"net on the LSR of ODDRX2F {name} ({netlist.source(reset)})")
    say(f"replica divider {replica} at {netlist.bel(replica)}, RST from {netlist.source(replica_reset)}, "
        f"the same net as every ODDRX2F reset")

    # Replica onto a primary clock
    replica_out = netlist.pin(replica, "CDIVX")
    if replica_out is None:
        raise CheckError(f"CDIVX of CLKDIVF {replica} is unconnected")
    buffers_out = [name for name, port in netlist.loads[replica_out]
                   if netlist.cells[name]["type"] == "DCCA" and port == "CLKI"]
    if not buffers_out:
        raise CheckError(f"CDIVX of CLKDIVF {replica} (net {netlist.net(replica_out)}) drives no DCCA")
    for name in buffers_out:
        enable = netlist.pin(name, "CE")
        if netlist.constant(enable) not in ("unconnected", "1"):
            raise CheckError(f"CE of DCCA {name} is {netlist.source(enable)}, not high")
        clock = netlist.pin(name, "CLKO")
        clock_loads = [] if clock is None else [load for load in netlist.loads[clock] if load[1] in CLOCK_PORTS]
        if not clock_loads:
            raise CheckError(f"DCCA {name} after CLKDIVF {replica} drives no clock input")
        say(f"replica clock {netlist.net(clock)} from DCCA {name} at {netlist.bel(name)}, "
            f"{len(clock_loads)} clock input{'s' if len(clock_loads) != 1 else ''}")

    # Buffers and divider that are never stopped or reset
    for name in buffers:
        if name != gearbox_buffer:
            say(f"other buffer {name} at {netlist.bel(name)}, STOP "
                f"{netlist.source(netlist.pin(name, 'STOP'))}")
    others = [name for name in dividers if name != replica]
    if len(others) != 1:
        raise CheckError(f"{len(others)} CLKDIVF besides the replica, one expected (the bunch divider)")
    bunch_divider = others[0]
    reset = netlist.pin(bunch_divider, "RST")
    if netlist.constant(reset) is None:
        raise CheckError(f"RST of CLKDIVF {bunch_divider} is {netlist.source(reset)}, "
                         "but the bunch divider must never be reset")
    say(f"bunch divider {bunch_divider} at {netlist.bel(bunch_divider)}, RST {netlist.source(reset)}")

    # Release flip-flops on a copy of the edge clock, and their routed delays
    release_nets = release_clock(netlist, gearbox_buffer, say)
    copies = release_flops(netlist, gearbox_buffer, release_nets)
    release_skew(netlist, gearbox_buffer, copies, report, say)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--report", help="JSON written by nextpnr-ecp5 --report with --detailed-timing-report")
    args = parser.parse_args()

    def say(line):
        print(f"check-edge-restart: {line}")

    source = args.routed
    try:
        with open(source) as handle:
            document = json.load(handle)
        modules = document.get("modules") if isinstance(document, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise CheckError(f"{source} does not hold exactly one module")

        # A test case carries its report with the netlist
        if args.report:
            source = args.report
            with open(source) as handle:
                report = json.load(handle)
        elif "report" in document:
            report = document["report"]
        else:
            raise CheckError("no timing report given (--report)")
        source = args.routed
        check(Netlist(next(iter(modules.values()))), report, say)
    except (OSError, ValueError) as error:
        say(f"FAIL: cannot read {source}: {error}")
        return 1
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        say(f"FAIL: malformed netlist or report ({type(error).__name__} {error})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
