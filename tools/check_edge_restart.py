#!/usr/bin/env python3
"""Check the clock structure of the gearbox restart in the routed image."""

import argparse
import json
import sys
from collections import defaultdict

GEARBOXES = 15
CONSTANT_DRIVERS = {"$PACKER_GND": "0", "$PACKER_VCC": "1"}
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK"}


class CheckError(Exception):
    pass


class Netlist:
    def __init__(self, module):
        self.cells = module.get("cells", {})
        self.names = {}
        # visible names before the ones nextpnr hides
        for name, net in sorted(module.get("netnames", {}).items(),
                                key=lambda item: (str(item[1].get("hide_name", 0)) != "0", item[0])):
            for bit in net.get("bits", []):
                self.names.setdefault(bit, name)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if directions.get(port) == "output":
                        self.driver[bit] = name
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


def check(netlist, say):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write")
    args = parser.parse_args()

    def say(line):
        print(f"check-edge-restart: {line}")

    try:
        with open(args.routed) as handle:
            document = json.load(handle)
        modules = document.get("modules") if isinstance(document, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise CheckError(f"{args.routed} does not hold exactly one module")
        check(Netlist(next(iter(modules.values()))), say)
    except (OSError, ValueError) as error:
        say(f"FAIL: cannot read {args.routed}: {error}")
        return 1
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        say(f"FAIL: malformed netlist in {args.routed} ({type(error).__name__} {error})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
