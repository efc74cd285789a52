#!/usr/bin/env python3
"""Pin plan generator for lfb_top on the LFE5U-85F in CABGA554.

Writes constraints/lfb.lpf and the generated tables included by
doc/pinplan.rst. Pads are picked from the Trellis device database.
"""

import argparse
import json
import os
import sys
from collections import defaultdict

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}

# Clock constraints, by clock
CLOCKS = [
    ("NET", "clocks.clk_edge", 220, "RF PLL CLKOP to the gearbox and divider ECLKSYNCBs (true 200 MHz)"),
    ("NET", "clk_bunch", 110, "CLKDIVF of the edge clock (true 100 MHz)"),
    ("NET", "clk_replica", 110, "CLKDIVF of the gearbox edge clock, the gearbox phase check (true 100 MHz)"),
    ("NET", "clk_release", 220, "RF PLL CLKOS, the gearbox edge-clock release (true 200 MHz)"),
    ("PORT", "adc_clk", 100, "ADC data clock on PCLKT6_0"),
    ("PORT", "rf_ref", 100, "RF reference on PCLKT6_1"),
    ("PORT", "lo_clk", 25, "LO oscillator on the upper-left PLL input"),
    ("NET", "clk_sdram", 100, "LO PLL CLKOP"),
    ("NET", "clk_control", 50, "LO PLL CLKOS"),
    ("NET", "clk_eth_tx", 125, "LO PLL CLKOS2"),
    ("PORT", "rgmii_rxc", 125, "PHY receive clock, general routing"),
]


class Device:
    def __init__(self, path):
        with open(path) as handle:
            database = json.load(handle)
        metadata = {}
        for entry in database["pio_metadata"]:
            metadata[(entry["row"], entry["col"], entry["pio"])] = entry
        self.pads = {}
        for pad, site in database["packages"][PACKAGE].items():
            entry = metadata[(site["row"], site["col"], site["pio"])]
            self.pads[pad] = {
                "pad": pad,
                "row": site["row"],
                "col": site["col"],
                "pio": site["pio"],
                "bank": entry["bank"],
                "function": entry.get("function", ""),
            }
        self.used = set()

    def site_name(self, pad):
        info = self.pads[pad]
        if info["col"] == 0:
            return "PL%d%s" % (info["row"], info["pio"])
        if info["row"] == 0:
            return "PT%d%s" % (info["col"], info["pio"])
        if info["row"] >= 95:
            return "PB%d%s" % (info["col"], info["pio"])
        return "PR%d%s" % (info["row"], info["pio"])

    def complement(self, pad):
        info = self.pads[pad]
        partner = {"A": "B", "C": "D"}.get(info["pio"])
        if partner is None:
            return None
        for other in self.pads.values():
            if (other["row"], other["col"], other["pio"]) == (info["row"], info["col"], partner):
                return other["pad"]
        return None

    def by_function(self, function):
        for info in self.pads.values():
            if info["function"] == function:
                return info["pad"]
        raise SystemExit("pinplan: no pad with function %s in %s" % (function, PACKAGE))

    def bank_pads(self, bank):
        return sorted((p for p in self.pads.values() if p["bank"] == bank),
                      key=lambda p: (p["row"], p["col"], p["pio"]))

    def claim(self, pad):
        if pad in self.used:
            raise SystemExit("pinplan: pad %s assigned twice" % pad)
        self.used.add(pad)


def is_vref(info):
    return info["function"].startswith("VREF")


def is_pll_input(info):
    return "GPLL" in info["function"]


def is_dedicated_clock(info):
    return info["function"].startswith("PCLKT") or info["function"].startswith("PCLKC")


def penalty(info):
    """Pads kept for other uses are taken last: PCLK pins, then VREF pins, then PLL inputs."""
    if is_pll_input(info):
        return 3
    if is_vref(info):
        return 2
    if is_dedicated_clock(info):
        return 1
    return 0


def pick_pairs(device, bank, count, pios, prefer=lambda info: info["row"]):
    candidates = []
    for info in device.bank_pads(bank):
        if info["pio"] not in pios or info["pad"] in device.used:
            continue
        complement = device.complement(info["pad"])
        if complement is None or complement in device.used:
            continue
        candidates.append((info, device.pads[complement]))
    candidates.sort(key=lambda pair: (max(penalty(pair[0]), penalty(pair[1])), prefer(pair[0])))
    if len(candidates) < count:
        raise SystemExit("pinplan: bank %d has only %d free pairs, %d needed" % (bank, len(candidates), count))
    chosen = sorted(candidates[:count], key=lambda pair: pair[0]["row"])
    for true_pad, complement_pad in chosen:
        device.claim(true_pad["pad"])
        device.claim(complement_pad["pad"])
    return [pair[0]["pad"] for pair in chosen]


def pick_single(device, banks, count, order_key):
    candidates = []
    for bank in banks:
        candidates += [info for info in device.bank_pads(bank) if info["pad"] not in device.used]
    candidates.sort(key=lambda info: (penalty(info), order_key(info)))
    if len(candidates) < count:
        raise SystemExit("pinplan: banks %s have only %d free pads, %d needed" % (banks, len(candidates), count))
    chosen = sorted(candidates[:count], key=order_key)
    for info in chosen:
        device.claim(info["pad"])
    return [info["pad"] for info in chosen]


def bits(name, width):
    return ["%s[%d]" % (name, index) for index in range(width)]


def plan(device):
    """Return a list of (port, direction, io_type, pad, interface)."""
    rows = []

    def add(ports, direction, io_type, pads, interface):
        for port, pad in zip(ports, pads):
            rows.append((port, direction, io_type, pad, interface))

    # LO oscillator on the upper-left PLL input
    lo_pad = device.by_function("ULC_GPLL1T_IN")
    device.claim(lo_pad)
    device.claim(device.complement(lo_pad))
    add(["lo_clk"], "in", "LVCMOS33", [lo_pad], "LO")

    # ADC and timing inputs, bank 6, nearest the PCLK pins
    adc_clock_pad = device.by_function("PCLKT6_0")
    rf_pad = device.by_function("PCLKT6_1")
    for pad in (adc_clock_pad, rf_pad):
        device.claim(pad)
        device.claim(device.complement(pad))
    add(["adc_clk"], "in", "LVDS", [adc_clock_pad], "ADC")
    add(["rf_ref"], "in", "LVDS", [rf_pad], "Timing")
    adc_pads = pick_pairs(device, 6, 7, ("A", "C"))
    add(bits("adc_data", 6), "in", "LVDS", adc_pads[:6], "ADC")
    add(["fiducial"], "in", "LVDS", adc_pads[6:], "Timing")

    # DAC, true LVDS outputs on A/B pads; bank 2 takes the top bits next to bank 3
    bank3_pads = pick_pairs(device, 3, 12, ("A",))
    bank3_ports = ["dac_data[10]", "dac_data[9]", "dac_data[8]", "dac_data[7]", "dac_clk",
                   "dac_data[6]", "dac_data[5]", "dac_data[4]", "dac_data[3]", "dac_data[2]",
                   "dac_data[1]", "dac_data[0]"]
    add(bank3_ports, "out", "LVDS", bank3_pads, "DAC")
    bank2_pads = pick_pairs(device, 2, 3, ("A",), prefer=lambda info: -info["row"])
    bank2_pads = sorted(bank2_pads, key=lambda pad: -device.pads[pad]["row"])
    for port, pad in zip(["dac_data[11]", "dac_data[12]", "dac_data[13]"], bank2_pads):
        rows.append((port, "out", "LVDS", pad, "DAC"))

    # Interlocks and amplifier enable, bank 2
    control_pads = pick_single(device, [2], 3, lambda p: (-p["row"], p["pio"]))
    add(["interlock_n[0]", "interlock_n[1]"], "in", "LVCMOS25", control_pads[:2], "Interlock")
    add(["amp_enable"], "out", "LVCMOS25", control_pads[2:], "Interlock")

    # SDRAM along the top edge, banks 0 and 1
    sdram_ports = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
                    "sdram_we_n"] + bits("sdram_ba", 2) + bits("sdram_addr", 13))
    data_ports = []
    for lane in range(4):
        data_ports.append("sdram_dqm[%d]" % lane)
        data_ports += ["sdram_dq[%d]" % index for index in range(8 * lane, 8 * lane + 8)]
    top_pads = pick_single(device, [0, 1], len(sdram_ports) + len(data_ports),
                           lambda p: (p["col"], p["pio"]))
    add(sdram_ports, "out", "LVCMOS33", top_pads, "SDRAM")
    for port, pad in zip(data_ports, top_pads[len(sdram_ports):]):
        direction = "out" if "dqm" in port else "inout"
        rows.append((port, direction, "LVCMOS33", pad, "SDRAM"))

    # RGMII and MDIO, bank 4
    ethernet = ([("rgmii_txc", "out"), ("rgmii_tx_ctl", "out")]
                + [(port, "out") for port in bits("rgmii_txd", 4)]
                + [("rgmii_rxc", "in"), ("rgmii_rx_ctl", "in")]
                + [(port, "in") for port in bits("rgmii_rxd", 4)]
                + [("mdc", "out"), ("mdio", "inout")])
    bottom_pads = pick_single(device, [4], len(ethernet), lambda p: (p["col"], p["pio"]))
    for (port, direction), pad in zip(ethernet, bottom_pads):
        rows.append((port, direction, "LVCMOS33", pad, "Ethernet"))

    return rows


def port_sort_key(port):
    if "[" in port:
        base, index = port[:-1].split("[")
        return (base, int(index))
    return (port, -1)


INTERFACE_ORDER = ["LO", "Timing", "ADC", "DAC", "Interlock", "SDRAM", "Ethernet"]


def write_lpf(path, rows, device):
    by_interface = defaultdict(list)
    for row in rows:
        by_interface[row[4]].append(row)
    clock_lines = {}
    for kind, name, mhz, _ in CLOCKS:
        clock_lines[name] = 'FREQUENCY %s "%s" %d MHZ;' % (kind, name, mhz)

    lines = ["# Generated by tools/pinplan.py from the Trellis database for %s %s; do not edit."
             % (DEVICE, PACKAGE), ""]

    lines.append("# Bunch and edge clocks, RF PLL")
    lines.append(clock_lines["clocks.clk_edge"])
    lines.append(clock_lines["clk_bunch"])
    lines.append(clock_lines["clk_replica"])
    lines.append(clock_lines["clk_release"])
    lines.append("")
    lines.append("# LO PLL clocks")
    lines.append(clock_lines["clk_sdram"])
    lines.append(clock_lines["clk_control"])
    lines.append(clock_lines["clk_eth_tx"])

    clock_port_for = {"LO": ["lo_clk"], "Timing": ["rf_ref"], "ADC": ["adc_clk"], "Ethernet": ["rgmii_rxc"]}
    titles = {
        "LO": "LO oscillator, bank 0",
        "Timing": "RF reference and fiducial, bank 6",
        "ADC": "ADC, bank 6",
        "DAC": "DAC, banks 3 and 2",
        "Interlock": "Interlocks and amplifier enable, bank 2",
        "SDRAM": "SDRAM, banks 0 and 1",
        "Ethernet": "RGMII and MDIO, bank 4",
    }
    for interface in INTERFACE_ORDER:
        lines.append("")
        lines.append("# " + titles[interface])
        for name in clock_port_for.get(interface, []):
            lines.append(clock_lines[name])
        for port, _, _, pad, _ in by_interface[interface]:
            lines.append('LOCATE COMP "%s" SITE "%s";' % (port, pad))
        for port, _, io_type, _, _ in by_interface[interface]:
            lines.append('IOBUF PORT "%s" IO_TYPE=%s;' % (port, io_type))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def list_table(title, header, body, widths=None):
    out = [".. list-table:: " + title, "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(w) for w in widths))
    out.append("")
    for row in [header] + body:
        first = True
        for cell in row:
            out.append(("   * - " if first else "     - ") + str(cell))
            first = False
    out.append("")
    return out


def write_tables(prefix, rows, device):
    header = [".. Generated by tools/pinplan.py from the Trellis database for %s %s; do not edit."
              % (DEVICE, PACKAGE), ""]

    lines = list(header)

    body = []
    for port, direction, io_type, pad, interface in sorted(rows, key=lambda r: (INTERFACE_ORDER.index(r[4]), port_sort_key(r[0]))):
        info = device.pads[pad]
        complement = device.complement(pad) if io_type == "LVDS" else ""
        notes = []
        if info["function"]:
            notes.append(info["function"])
        if complement and device.pads[complement]["function"]:
            notes.append("complement " + device.pads[complement]["function"])
        body.append([port, direction, pad, complement or "", info["bank"], device.site_name(pad),
                     io_type, ", ".join(notes)])
    lines += list_table("Pin assignment",
                        ["Port", "Dir", "Pad", "Complement", "Bank", "Site", "I/O standard", "Pad function"],
                        body)
    with open(prefix + "_pins.inc", "w") as handle:
        handle.write("\n".join(lines))

    lines = list(header)

    used = defaultdict(int)
    for _, _, io_type, pad, _ in rows:
        used[device.pads[pad]["bank"]] += 2 if io_type == "LVDS" else 1
    bank_body = []
    for bank in sorted(BANK_VCCIO):
        available = len(device.bank_pads(bank))
        bank_body.append([bank, BANK_SIDE[bank], BANK_VCCIO[bank], used.get(bank, 0), available])
    lines += list_table("Bank plan", ["Bank", "Side", "VCCIO (V)", "Pads used", "Pads in package"], bank_body)
    with open(prefix + "_banks.inc", "w") as handle:
        handle.write("\n".join(lines))

    lines = list(header)

    clock_body = [[name, kind.lower(), mhz, source] for kind, name, mhz, source in CLOCKS]
    lines += list_table("Clock constraints", ["Clock", "Object", "FREQUENCY (MHz)", "Source"], clock_body)

    with open(prefix + "_clocks.inc", "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=DEFAULT_DATABASE)
    parser.add_argument("--lpf", default="constraints/lfb.lpf")
    parser.add_argument("--tables", default="doc/pinplan", help="prefix of the generated table files")
    args = parser.parse_args()

    device = Device(args.database)
    rows = plan(device)
    write_lpf(args.lpf, rows, device)
    write_tables(args.tables, rows, device)
    print("pinplan: %d ports placed, %d pads claimed" % (len(rows), len(device.used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
