#!/usr/bin/env python3
"""Fail if any DP16KD address, enable, chip-select or write input can be
reached from an asynchronously reset flop through combinational cells only.

Input is a flattened Yosys JSON netlist after synth_ecp5."""
import json
import sys

CONTROL_PREFIXES = ("ADA", "ADB", "CEA", "CEB", "OCEA", "OCEB", "WEA", "WEB",
                    "CSA", "CSB", "DIA", "DIB")
FLOP_TYPES = {"TRELLIS_FF"}
COMBINATIONAL_TYPES = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_SLICE",
                       "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_"}
STOP_TYPES = {"DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO", "IDDRX1F",
              "ODDRX1F", "ODDRX2F", "TRELLIS_DPR16X4", "DPR16X4C", "EHXPLLL",
              "DCSC", "CLKDIVF", "ECLKSYNCB", "DCCA", "ODDRX2F", "OSCG"}


def fail(message):
    print(f"check-ebr-reset: FAIL: {message}")
    sys.exit(1)


def is_blackbox(module):
    value = str(module.get("attributes", {}).get("blackbox", "0"))
    return value.strip("0") != ""


def main():
    if len(sys.argv) != 3:
        fail("usage: check_ebr_reset.py NETLIST.json TOP")
    try:
        netlist = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        fail(f"cannot read netlist: {error}")
    top = sys.argv[2]
    if top not in netlist.get("modules", {}):
        fail(f"top module {top} not in netlist")
    modules = netlist["modules"]
    module = modules[top]
    cells = module.get("cells", {})

    # a kept submodule would hide its RAMs and flops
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
                        driver[bit] = (name, port)

    unknown = set()
    rams = [n for n, c in cells.items() if c["type"] == "DP16KD"]
    violations = []
    for ram in rams:
        cell = cells[ram]
        for port, bits in cell["connections"].items():
            if not port.startswith(CONTROL_PREFIXES):
                continue
            stack = [b for b in bits if isinstance(b, int)]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit in seen or bit not in driver:
                    continue
                seen.add(bit)
                source, _ = driver[bit]
                source_cell = cells[source]
                kind = source_cell["type"]
                if kind in FLOP_TYPES:
                    params = source_cell.get("parameters", {})
                    mode = str(params.get("SRMODE", "LSR_OVER_CE"))
                    lsr = source_cell["connections"].get("LSR", ["0"])
                    lsr_used = any(isinstance(b, int) or b == "1" for b in lsr)
                    if mode == "ASYNC" and lsr_used:
                        violations.append((ram, port, source))
                    continue
                if kind in STOP_TYPES:
                    continue
                if kind not in COMBINATIONAL_TYPES:
                    unknown.add(kind)
                    continue
                directions = source_cell.get("port_directions", {})
                for in_port, in_bits in source_cell["connections"].items():
                    if directions.get(in_port) == "input":
                        stack.extend(b for b in in_bits if isinstance(b, int))

    if unknown:
        fail("unrecognised cell types in an EBR input cone: " + ", ".join(sorted(unknown)))
    if not rams:
        fail("no DP16KD in the netlist")
    if violations:
        for ram, port, flop in sorted(set(violations))[:40]:
            print(f"  {ram}.{port} <- {flop} (asynchronous reset)")
        fail(f"{len(set(violations))} EBR inputs reach an asynchronously reset flop")
    print(f"check-ebr-reset: PASS: {len(rams)} DP16KD, no asynchronously reset flop in any address, enable or write cone")


if __name__ == "__main__":
    main()
