#!/usr/bin/env python3
"""Fail unless every gearbox reset, divider reset and edge-clock stop comes from flip-flops through at most
one LUT, or two for STOP, so that no decode can glitch on them.

Input is a flattened Yosys JSON netlist after synth_ecp5."""
import json
import sys

FLOP_TYPES = {"TRELLIS_FF"}
LUT_TYPES = {"LUT4"}
CONTROLS = {"ODDRX2F": "RST", "CLKDIVF": "RST", "ECLKSYNCB": "STOP"}
# Each copy's stop is the OR of its early and late release registers, and the vote follows
TWO_LEVELS = {"ECLKSYNCB"}
CONSTANTS = {"0", "1"}


def fail(message):
    print(f"check-gearbox-controls: FAIL: {message}")
    sys.exit(1)


def is_blackbox(module):
    value = str(module.get("attributes", {}).get("blackbox", "0"))
    return value.strip("0") != ""


def main():
    if len(sys.argv) != 3:
        fail("usage: check_gearbox_controls.py NETLIST.json TOP")
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read netlist: {error}")
    top = sys.argv[2]
    modules = netlist.get("modules", {})
    if top not in modules:
        fail(f"top module {top} not in netlist")
    module = modules[top]
    cells = module.get("cells", {})

    # a kept submodule would hide its gearboxes and flops
    nested = sorted({cell["type"] for cell in cells.values()
                     if cell["type"] in modules and not is_blackbox(modules[cell["type"]])})
    if nested:
        fail("netlist is not flat, cells of type " + ", ".join(nested[:5])
             + (f" and {len(nested) - 5} more" if len(nested) > 5 else ""))

    # driver of every net bit
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    inputs = {bit for port in module.get("ports", {}).values() if port.get("direction") != "output"
              for bit in port.get("bits", []) if isinstance(bit, int)}

    def describe(bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        if bit in driver:
            name = driver[bit]
            return f"{cells[name]['type']} {name}"
        return "a top-level input" if bit in inputs else "no driver"

    def registered(bit):
        if isinstance(bit, str):
            return bit in CONSTANTS
        return bit in driver and cells[driver[bit]]["type"] in FLOP_TYPES

    def lut_of(bit):
        name = driver.get(bit) if isinstance(bit, int) else None
        return name if name is not None and cells[name]["type"] in LUT_TYPES else None

    def unregistered_inputs(lut):
        directions = cells[lut].get("port_directions", {})
        # an unused LUT input may be left undefined
        return [(in_port, in_bit) for in_port, in_bits in sorted(cells[lut].get("connections", {}).items())
                if directions.get(in_port) == "input"
                for in_bit in in_bits if in_bit != "x" and not registered(in_bit)]

    found = {kind: 0 for kind in CONTROLS}
    violations = []
    for name, cell in sorted(cells.items()):
        port = CONTROLS.get(cell["type"])
        if port is None:
            continue
        found[cell["type"]] += 1
        bits = cell.get("connections", {}).get(port, [])
        if len(bits) != 1:
            violations.append(f"{cell['type']} {name}.{port} has {len(bits)} bits")
            continue
        bit = bits[0]
        if registered(bit):
            continue
        lut = lut_of(bit)
        if lut is None:
            violations.append(f"{cell['type']} {name}.{port} <- {describe(bit)}")
            continue
        problems = []
        for in_port, in_bit in unregistered_inputs(lut):
            inner = lut_of(in_bit) if cell["type"] in TWO_LEVELS else None
            if inner is None:
                problems.append(f"{in_port} from {describe(in_bit)}")
                continue
            inner_problems = unregistered_inputs(inner)
            if inner_problems:
                problems.append(f"{in_port} from LUT4 {inner}, whose inputs are not all flip-flops ("
                                + ", ".join(f"{inner_port} from {describe(inner_bit)}"
                                            for inner_port, inner_bit in inner_problems) + ")")
        if problems:
            violations.append(f"{cell['type']} {name}.{port} <- LUT4 {lut} <- " + ", ".join(problems))

    missing = [kind for kind, count in found.items() if count == 0]
    if missing:
        fail("no " + " and no ".join(missing) + f" in {top}")
    if violations:
        for line in violations[:40]:
            print(f"  {line}")
        if len(violations) > 40:
            print(f"  and {len(violations) - 40} more")
        fail(f"{len(violations)} gearbox reset, divider reset or clock stop inputs are not driven by flip-flops "
             "through the allowed LUTs")
    print(f"check-gearbox-controls: PASS: {found['ODDRX2F']} ODDRX2F RST and {found['CLKDIVF']} CLKDIVF RST, "
          f"each from flip-flops through at most one LUT, and {found['ECLKSYNCB']} ECLKSYNCB STOP through "
          "at most two")


if __name__ == "__main__":
    main()
