#!/usr/bin/env python3
"""Write the routed-netlist cases of tools/check_edge_restart.py into this folder (--check compares instead)."""

import argparse
import glob
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CREATOR = "tests/cases/edge_restart/generate.py (generated, edit the generator instead)"

# bits 13:11 in bank 2, the rest and the clock in bank 3
GEARBOX_BELS = {
    "dac_data[13]": "X126/Y35/IOLOGICA", "dac_data[12]": "X126/Y38/IOLOGICA",
    "dac_data[11]": "X126/Y41/IOLOGICA", "dac_data[10]": "X126/Y47/IOLOGICA",
    "dac_data[9]": "X126/Y50/IOLOGICA", "dac_data[8]": "X126/Y53/IOLOGICA",
    "dac_data[7]": "X126/Y56/IOLOGICA", "dac_clk": "X126/Y71/IOLOGICA",
    "dac_data[6]": "X126/Y74/IOLOGICA", "dac_data[5]": "X126/Y77/IOLOGICA",
    "dac_data[4]": "X126/Y80/IOLOGICA", "dac_data[3]": "X126/Y83/IOLOGICA",
    "dac_data[2]": "X126/Y86/IOLOGICA", "dac_data[1]": "X126/Y89/IOLOGICA",
    "dac_data[0]": "X126/Y92/IOLOGICA",
}
BANK2 = {"dac_data[13]", "dac_data[12]", "dac_data[11]"}


class Image:
    def __init__(self):
        self.cells = {}
        self.bits = {}

    def bit(self, net):
        if net is None:
            return []
        if net not in self.bits:
            self.bits[net] = 100 + len(self.bits)
        return [self.bits[net]]

    def add(self, name, kind, bel, outputs, inputs, parameters=None):
        cell = {"type": kind}
        if parameters:
            cell["parameters"] = parameters
        cell["attributes"] = {"NEXTPNR_BEL": bel}
        cell["port_directions"] = {**{port: "output" for port in outputs}, **{port: "input" for port in inputs}}
        cell["connections"] = {port: net for port, net in {**outputs, **inputs}.items()}
        self.cells[name] = cell

    def connect(self, name, port, net):
        self.cells[name]["connections"][port] = net

    def dump(self, expect):
        used = set()
        cells = []
        for name, cell in self.cells.items():
            cell = dict(cell, connections={port: self.bit(net) for port, net in cell["connections"].items()})
            used.update(net for net in self.cells[name]["connections"].values() if net is not None)
            cells.append("   %s: %s" % (json.dumps(name), json.dumps(cell)))
        nets = ["   %s: %s" % (json.dumps(net), json.dumps({"hide_name": int(net.startswith("$")),
                                                             "bits": [bit]}))
                for net, bit in sorted(self.bits.items(), key=lambda item: item[1]) if net in used]
        return ("{\n"
                f' "creator": {json.dumps(CREATOR)},\n'
                f' "expect": {json.dumps(expect)},\n'
                ' "modules": {"top": {\n'
                '  "cells": {\n' + ",\n".join(cells) + "\n  },\n"
                '  "netnames": {\n' + ",\n".join(nets) + "\n  }\n"
                " }}\n}\n")


def image():
    """The restart structure as it should route."""
    image = Image()
    image.add("$PACKER_GND", "TRELLIS_COMB", "X30/Y68/SLICEA.COMB0", {"F": "$PACKER_GND_NET"}, {},
              {"INITVAL": "0000000000000000"})
    image.add("$PACKER_VCC", "TRELLIS_COMB", "X30/Y68/SLICEA.COMB1", {"F": "$PACKER_VCC_NET"}, {},
              {"INITVAL": "1111111111111111"})

    # RF PLL and the bunch divider on its own buffer
    image.add("clocks.rf_pll", "EHXPLLL", "X124/Y94/EHXPLL_LR", {"CLKOP": "clocks.clk_edge"},
              {"CLKI": "clocks.clk_reference", "CLKFB": "clk_bunch"})
    image.add("clocks.edge_sync_divider", "ECLKSYNCB", "X126/Y47/ECLKSYNC1_BK3",
              {"ECLKO": "clocks.clk_divider_in"}, {"ECLKI": "clocks.clk_edge", "STOP": "$PACKER_GND_NET"})
    image.add("clocks.bunch_divider", "CLKDIVF", "X126/Y46/CLKDIV1", {"CDIVX": "clk_bunch"},
              {"CLKI": "clocks.clk_divider_in", "RST": "$PACKER_GND_NET", "ALIGNWD": "$PACKER_GND_NET"})
    image.add("$gbuf$clk_bunch", "DCCA", "X123/Y46/RDCC1", {"CLKO": "$glbnet$clk_bunch"},
              {"CLKI": "clk_bunch", "CE": None})
    image.add("clocks.bunch_reset_sync.reset", "TRELLIS_FF", "X120/Y46/SLICEA.FF0", {"Q": "bunch_reset"},
              {"CLK": "$glbnet$clk_bunch"})

    # Gearbox buffer, stop and reset votes
    image.add("dac.vote_stop.y_LUT4_Z", "TRELLIS_COMB", "X124/Y46/SLICEC.COMB0", {"F": "edge_stop"}, {})
    image.add("dac.vote_reset.y_LUT4_Z", "TRELLIS_COMB", "X125/Y56/SLICEA.COMB0", {"F": "dac.gearbox_reset"}, {})
    image.add("clocks.edge_sync_gearbox", "ECLKSYNCB", "X126/Y46/ECLKSYNC0_BK2", {"ECLKO": "clk_edge_gearbox"},
              {"ECLKI": "clocks.clk_edge", "STOP": "edge_stop"})
    image.add("clk_edge_gearbox$eclk2_0$buffer", "TRELLIS_ECLKBUF", "X126/Y46/ECLKBUF0",
              {"ECLKO": "clk_edge_gearbox$eclk2_0"}, {"ECLKI": "clk_edge_gearbox"})
    image.add("clk_edge_gearbox$eclk3_0$buffer", "TRELLIS_ECLKBUF", "X126/Y47/ECLKBUF0",
              {"ECLKO": "clk_edge_gearbox$eclk3_0"}, {"ECLKI": "clk_edge_gearbox"})
    for pin, bel in GEARBOX_BELS.items():
        bank = "2" if pin in BANK2 else "3"
        image.add(pin + "$tr_io$IOL", "IOLOGIC", bel, {"IOLDO": pin + "$tr_io$IOLDO"},
                  {"ECLK": f"clk_edge_gearbox$eclk{bank}_0", "CLK": "$glbnet$clk_bunch",
                   "LSR": "dac.gearbox_reset"},
                  {"MODE": "ODDRXN", "ODDRXN.MODE": "ODDRX2", "LSRMUX": "LSR"})

    # Replica and its check flops. nextpnr moves the divider onto the bank 2 edge clock when it packs.
    image.add("clocks.replica_divider", "CLKDIVF", "X126/Y46/CLKDIV0", {"CDIVX": "clocks.clk_replica_divided"},
              {"CLKI": "clk_edge_gearbox$eclk2_0", "RST": "dac.gearbox_reset", "ALIGNWD": "$PACKER_GND_NET"})
    image.add("clocks.replica_buffer", "DCCA", "X123/Y46/RDCC0", {"CLKO": "clk_replica"},
              {"CLKI": "clocks.clk_replica_divided", "CE": "$PACKER_VCC_NET"})
    for copy, row in zip("abc", (20, 50, 80)):
        image.add(f"dac.steps.copy_{copy}.toggle_replica", "TRELLIS_FF", f"X100/Y{row}/SLICEA.FF0",
                  {"Q": f"dac.steps.copy_{copy}.toggle_replica"},
                  {"CLK": "clk_replica", "DI": f"dac.steps.copy_{copy}.toggle"})
    return image


def replica_on_eclko(image):
    image.connect("clocks.replica_divider", "CLKI", "clk_edge_gearbox")


def two_stopped_buffers(image):
    image.add("clocks.edge_sync_bank3", "ECLKSYNCB", "X126/Y47/ECLKSYNC0_BK3", {"ECLKO": "clk_edge_bank3"},
              {"ECLKI": "clocks.clk_edge", "STOP": "edge_stop"})
    image.connect("clk_edge_gearbox$eclk3_0$buffer", "ECLKI", "clk_edge_bank3")


def no_stopped_buffer(image):
    image.connect("clocks.edge_sync_gearbox", "STOP", "$PACKER_GND_NET")


def stop_undriven(image):
    del image.cells["dac.vote_stop.y_LUT4_Z"]


def gearbox_on_divider_clock(image):
    image.connect("dac_data[12]$tr_io$IOL", "ECLK", "clocks.clk_divider_in")


def fourteen_gearboxes(image):
    del image.cells["dac_data[0]$tr_io$IOL"]


def replica_on_other_clock(image):
    image.connect("clocks.replica_divider", "CLKI", "clocks.clk_divider_in")


def two_replicas(image):
    image.connect("clocks.bunch_divider", "CLKI", "clk_edge_gearbox")


def replica_never_reset(image):
    image.connect("clocks.replica_divider", "RST", "$PACKER_GND_NET")


def replica_reset_by_other_net(image):
    image.connect("clocks.replica_divider", "RST", "bunch_reset")


def gearbox_reset_by_other_net(image):
    # a duplicated vote for the bank 2 gearboxes
    image.add("dac.vote_reset.y_LUT4_Z_1", "TRELLIS_COMB", "X125/Y40/SLICEA.COMB0",
              {"F": "dac.gearbox_reset_bank2"}, {})
    for pin in sorted(BANK2):
        image.connect(pin + "$tr_io$IOL", "LSR", "dac.gearbox_reset_bank2")


def missing_dcca(image):
    del image.cells["clocks.replica_buffer"]
    for copy in "abc":
        image.connect(f"dac.steps.copy_{copy}.toggle_replica", "CLK", "clocks.clk_replica_divided")


def dcca_disabled(image):
    image.connect("clocks.replica_buffer", "CE", "$PACKER_GND_NET")


def replica_clock_unused(image):
    for copy in "abc":
        del image.cells[f"dac.steps.copy_{copy}.toggle_replica"]
    image.add("dac.steps.copy_a.toggle_LUT4_Z", "TRELLIS_COMB", "X100/Y20/SLICEB.COMB0",
              {"F": "dac.steps.copy_a.toggle_next"}, {"A": "clk_replica"})


def bunch_divider_reset(image):
    image.connect("clocks.bunch_divider", "RST", "dac.gearbox_reset")


def unplaced(image):
    for cell in image.cells.values():
        cell["attributes"] = {}


CASES = [
    ("good", "", None),
    ("replica_on_eclko", "", replica_on_eclko),
    ("two_stopped_buffers", "2 ECLKSYNCB have a STOP driven by logic", two_stopped_buffers),
    ("no_stopped_buffer", "no ECLKSYNCB has a STOP driven by logic", no_stopped_buffer),
    ("stop_undriven", "net edge_stop has no driver", stop_undriven),
    ("gearbox_on_divider_clock", "not on the gearbox edge clock", gearbox_on_divider_clock),
    ("fourteen_gearboxes", "14 ODDRX2F in the image, 15 expected", fourteen_gearboxes),
    ("replica_on_other_clock", "no CLKDIVF runs on the gearbox edge clock", replica_on_other_clock),
    ("two_replicas", "2 CLKDIVF run on the gearbox edge clock", two_replicas),
    ("replica_never_reset", "so it is never reset with the gearboxes", replica_never_reset),
    ("replica_reset_by_other_net", "which is not the net on the LSR of ODDRX2F", replica_reset_by_other_net),
    ("gearbox_reset_by_other_net", "which is not the net on the LSR of ODDRX2F", gearbox_reset_by_other_net),
    ("missing_dcca", "drives no DCCA", missing_dcca),
    ("dcca_disabled", "CE of DCCA clocks.replica_buffer is constant 0, not high", dcca_disabled),
    ("replica_clock_unused", "drives no clock input", replica_clock_unused),
    ("bunch_divider_reset", "the bunch divider must never be reset", bunch_divider_reset),
    ("unplaced", "has no bel, so this is not a placed netlist", unplaced),
]


def texts():
    for name, expect, change in CASES:
        case = image()
        if change:
            change(case)
        yield name + ".json", case.dump(expect)

    # the timing report given in place of the routed netlist
    yield "timing_report.json", json.dumps({"creator": CREATOR, "expect": "does not hold exactly one module",
                                            "fmax": {}, "detailed_net_timings": []}, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead")
    args = parser.parse_args()

    wanted = dict(texts())
    if not args.check:
        for name, text in wanted.items():
            with open(os.path.join(HERE, name), "w") as handle:
                handle.write(text)
        return 0

    status = 0
    for name, text in wanted.items():
        path = os.path.join(HERE, name)
        if not os.path.exists(path) or open(path).read() != text:
            print(f"FAIL {name} differs from what generate.py writes")
            status = 1
    for path in sorted(glob.glob(os.path.join(HERE, "*.json"))):
        if os.path.basename(path) not in wanted:
            print(f"FAIL {os.path.basename(path)} is not written by generate.py")
            status = 1
    if status == 0:
        print(f"PASS {len(wanted)} cases as generate.py writes them")
    return status


if __name__ == "__main__":
    sys.exit(main())
