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

# Delays (min, typ, max in ps) of the release paths of seed 1 of the clocks and
# DAC end routed alone. nextpnr times a route at its largest value.
CLOCK_TO_OUTPUT = (329, 362, 395)
LUT_DELAY = (153, 166, 180)
RELEASE_ROUTES = {
    "a": {"early": (464, 583, 703), "late": (272, 316, 361), "vote": (147, 234, 322)},
    "b": {"early": (331, 391, 451), "late": (284, 382, 481), "vote": (352, 402, 453)},
    "c": {"early": (366, 488, 610), "late": (487, 548, 609), "vote": (249, 279, 309)},
}
VOTE_ROUTE = (552, 623, 695)
VOTE_PINS = {"a": "D", "b": "C", "c": "B"}
# Its report for the same image: arrival at STOP (ns) from each release-clock edge
REPORTED_ARRIVALS = {"rising": (2.234, 2.475), "falling": (2.013, 2.384)}


def bits(value):
    return format(value, "032b")


def pll_parameters(**changes):
    parameters = {}
    for output in ("CLKOP", "CLKOS"):
        parameters.update({output + "_ENABLE": "ENABLED", output + "_DIV": bits(3), output + "_CPHASE": bits(2),
                           output + "_FPHASE": bits(0), output + "_TRIM_POL": "RISING",
                           output + "_TRIM_DELAY": bits(0)})
    parameters.update({key: bits(value) if isinstance(value, int) else value for key, value in changes.items()})
    return parameters


class Image:
    def __init__(self):
        self.cells = {}
        self.bits = {}
        # routed delays by (driver, port, sink, port), cell delays by (cell, from, to)
        self.routes = {}
        self.cell_delays = {}
        self.paths = {"rising": [], "falling": []}
        self.report = None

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

    def route(self, driver, output, sink, port, delay):
        self.routes[(driver, output, sink, port)] = delay

    def cells_on(self, hops):
        return [(hops[0][0], "CLK", "Q")] + [(hops[index][0], hops[index - 1][3], hops[index][1])
                                             for index in range(1, len(hops))]

    def arrivals(self):
        """Arrival (ns) at STOP from each kind of release flip-flop, worked out as nextpnr reports it: the
        largest from the largest delays, the smallest from the smallest cell delays and the largest routed ones."""
        found = {}
        for kind, paths in self.paths.items():
            shortest, longest = [], []
            for hops in paths:
                wires = sum(self.routes[hop][2] for hop in hops)
                shortest.append(wires + sum(self.cell_delays[cell][0] for cell in self.cells_on(hops)))
                longest.append(wires + sum(self.cell_delays[cell][2] for cell in self.cells_on(hops)))
            found[kind] = (round(min(shortest) / 1000, 3), round(max(longest) / 1000, 3))
        return found

    def critical_path(self, kind):
        """nextpnr's critical path from one kind of release flip-flop to STOP, segment by segment."""
        def total(hops):
            return sum(self.routes[hop][2] for hop in hops) + sum(self.cell_delays[cell][2]
                                                                  for cell in self.cells_on(hops))
        hops = max(self.paths[kind], key=total)
        segments = []
        for (cell, source, target), (driver, output, sink, port) in zip(self.cells_on(hops), hops):
            segments.append({"type": "clk-to-q" if source == "CLK" else "logic",
                             "from": {"cell": cell, "port": source}, "to": {"cell": cell, "port": target},
                             "delay": self.cell_delays[(cell, source, target)][2] / 1000})
            segments.append({"type": "routing", "from": {"cell": driver, "port": output},
                             "to": {"cell": sink, "port": port},
                             "delay": self.routes[(driver, output, sink, port)][2] / 1000})
        return segments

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
        report = self.report if self.report is not None else self.timing_report()
        return ("{\n"
                f' "creator": {json.dumps(CREATOR)},\n'
                f' "expect": {json.dumps(expect)},\n'
                f' "report": {json.dumps(report)},\n'
                ' "modules": {"top": {\n'
                '  "cells": {\n' + ",\n".join(cells) + "\n  },\n"
                '  "netnames": {\n' + ",\n".join(nets) + "\n  }\n"
                " }}\n}\n")

    def timing_report(self, release="$glbnet$clk_release"):
        arrivals = self.arrivals()
        stop = {"net": "edge_stop", "driver": "dac.vote_stop.y_LUT4_Z", "port": "F",
                "event": "posedge " + release, "sources": [],
                "endpoints": [{"cell": "clocks.edge_sync_gearbox", "port": "STOP", "event": "<async>",
                               "delay": list(arrivals[kind])} for kind in ("rising", "falling")]}
        reset = {"net": "dac.gearbox_reset", "driver": "dac.vote_reset.y_LUT4_Z", "port": "F",
                 "event": "posedge $glbnet$clk_bunch", "sources": [],
                 "endpoints": [{"cell": "clocks.replica_divider", "port": "RST", "event": "<async>",
                                "delay": [1.52, 1.81]}]}
        paths = [{"from": edge + " " + release, "to": "<async>", "path": self.critical_path(kind)}
                 for kind, edge in (("rising", "posedge"), ("falling", "negedge"))]
        return {"fmax": {}, "critical_paths": paths, "detailed_net_timings": [reset, stop]}


def image():
    """The restart structure as it should route."""
    image = Image()
    image.add("$PACKER_GND", "TRELLIS_COMB", "X30/Y68/SLICEA.COMB0", {"F": "$PACKER_GND_NET"}, {},
              {"INITVAL": "0000000000000000"})
    image.add("$PACKER_VCC", "TRELLIS_COMB", "X30/Y68/SLICEA.COMB1", {"F": "$PACKER_VCC_NET"}, {},
              {"INITVAL": "1111111111111111"})

    # RF PLL and the bunch divider on its own buffer
    image.add("clocks.rf_pll", "EHXPLLL", "X124/Y94/EHXPLL_LR", {"CLKOP": "clocks.clk_edge", "CLKOS": "clk_release"},
              {"CLKI": "clocks.clk_reference", "CLKFB": "clk_bunch"}, pll_parameters())
    image.add("clocks.edge_sync_divider", "ECLKSYNCB", "X126/Y47/ECLKSYNC1_BK3",
              {"ECLKO": "clocks.clk_divider_in"}, {"ECLKI": "clocks.clk_edge", "STOP": "$PACKER_GND_NET"})
    image.add("clocks.bunch_divider", "CLKDIVF", "X126/Y46/CLKDIV1", {"CDIVX": "clk_bunch"},
              {"CLKI": "clocks.clk_divider_in", "RST": "$PACKER_GND_NET", "ALIGNWD": "$PACKER_GND_NET"})
    image.add("$gbuf$clk_bunch", "DCCA", "X123/Y46/RDCC1", {"CLKO": "$glbnet$clk_bunch"},
              {"CLKI": "clk_bunch", "CE": None})
    image.add("clocks.bunch_reset_sync.reset", "TRELLIS_FF", "X120/Y46/SLICEA.FF0", {"Q": "bunch_reset"},
              {"CLK": "$glbnet$clk_bunch"})

    # Release flip-flops of each copy on the release clock's global, and the stop vote
    image.add("$gbuf$clk_release", "DCCA", "X123/Y46/RDCC6", {"CLKO": "$glbnet$clk_release"},
              {"CLKI": "clk_release", "CE": None})
    image.add("dac.vote_stop.y_LUT4_Z", "TRELLIS_COMB", "X124/Y46/SLICEC.COMB0", {"F": "edge_stop"},
              {pin: f"dac.stop_copies[{index}]" for index, pin in enumerate(VOTE_PINS.values())},
              {"INITVAL": "1111110011000000"})
    image.cell_delays.update({("dac.vote_stop.y_LUT4_Z", pin, "F"): LUT_DELAY for pin in VOTE_PINS.values()})
    image.route("dac.vote_stop.y_LUT4_Z", "F", "clocks.edge_sync_gearbox", "STOP", VOTE_ROUTE)
    for index, (copy, row) in enumerate(zip("abc", (20, 50, 80))):
        prefix = f"dac.steps.copy_{copy}."
        image.add(prefix + "stop_LUT4_Z", "TRELLIS_COMB", f"X110/Y{row}/SLICEB.COMB0",
                  {"F": f"dac.stop_copies[{index}]"}, {"C": prefix + "stop_early", "D": prefix + "stop_late"},
                  {"INITVAL": "1111111111110000"})
        for flop, mux, pin, slot in (("stop_early", "CLK", "C", "SLICEA.FF0"),
                                     ("stop_late", "INV", "D", "SLICEA.FF1")):
            image.add(prefix + flop + "_TRELLIS_FF_Q", "TRELLIS_FF", f"X110/Y{row}/{slot}", {"Q": prefix + flop},
                      {"CLK": "$glbnet$clk_release", "DI": prefix + flop + "_next", "LSR": None},
                      {"CLKMUX": mux, "CEMUX": "1 ", "GSR": "DISABLED", "LSRMUX": "LSR", "REGSET": "RESET"})
            image.cell_delays[(prefix + flop + "_TRELLIS_FF_Q", "CLK", "Q")] = CLOCK_TO_OUTPUT
            image.route(prefix + flop + "_TRELLIS_FF_Q", "Q", prefix + "stop_LUT4_Z", pin,
                        RELEASE_ROUTES[copy][flop.removeprefix("stop_")])
            image.cell_delays[(prefix + "stop_LUT4_Z", pin, "F")] = LUT_DELAY
            image.paths["rising" if mux == "CLK" else "falling"].append(
                [(prefix + flop + "_TRELLIS_FF_Q", "Q", prefix + "stop_LUT4_Z", pin),
                 (prefix + "stop_LUT4_Z", "F", "dac.vote_stop.y_LUT4_Z", VOTE_PINS[copy]),
                 ("dac.vote_stop.y_LUT4_Z", "F", "clocks.edge_sync_gearbox", "STOP")])
        image.route(prefix + "stop_LUT4_Z", "F", "dac.vote_stop.y_LUT4_Z", VOTE_PINS[copy],
                    RELEASE_ROUTES[copy]["vote"])

    # Gearbox buffer and reset vote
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


def release_unpromoted(image):
    del image.cells["$gbuf$clk_release"]
    for copy in "abc":
        for flop in ("stop_early", "stop_late"):
            image.connect(f"dac.steps.copy_{copy}.{flop}_TRELLIS_FF_Q", "CLK", "clk_release")
    image.report = image.timing_report(release="clk_release")


def stop_from_bunch_clock(image):
    # the release flip-flops of the scheme before the release clock
    for copy in "abc":
        for flop in ("stop_early", "stop_late"):
            image.connect(f"dac.steps.copy_{copy}.{flop}_TRELLIS_FF_Q", "CLK", "$glbnet$clk_bunch")


def release_phase(image):
    image.cells["clocks.rf_pll"]["parameters"] = pll_parameters(CLKOS_CPHASE=3)


def release_divider(image):
    image.cells["clocks.rf_pll"]["parameters"] = pll_parameters(CLKOS_DIV=6, CLKOS_CPHASE=5)


def release_disabled(image):
    image.cells["clocks.rf_pll"]["parameters"] = pll_parameters(CLKOS_ENABLE="DISABLED")


def no_falling_flop(image):
    image.cells["dac.steps.copy_c.stop_late_TRELLIS_FF_Q"]["parameters"]["CLKMUX"] = "CLK"


def stop_three_levels(image):
    image.add("dac.steps.copy_c.stop_hold_LUT4_Z", "TRELLIS_COMB", "X110/Y80/SLICEC.COMB0",
              {"F": "dac.stop_copies[2]"}, {"A": "dac.steps.copy_c.stop"}, {"INITVAL": "1010101010101010"})
    image.connect("dac.steps.copy_c.stop_LUT4_Z", "F", "dac.steps.copy_c.stop")


def later_falling(delay):
    def change(image):
        for copy in "abc":
            key = (f"dac.steps.copy_{copy}.stop_late_TRELLIS_FF_Q", "Q", f"dac.steps.copy_{copy}.stop_LUT4_Z", "D")
            image.routes[key] = tuple(value + delay for value in image.routes[key])
    return change


def later_rising(delay):
    def change(image):
        for copy in "abc":
            key = (f"dac.steps.copy_{copy}.stop_early_TRELLIS_FF_Q", "Q", f"dac.steps.copy_{copy}.stop_LUT4_Z", "C")
            image.routes[key] = tuple(value + delay for value in image.routes[key])
    return change


def one_slow_copy(image):
    # the vote would hide it, but the report gives only the extremes of each kind
    key = ("dac.steps.copy_a.stop_late_TRELLIS_FF_Q", "Q", "dac.steps.copy_a.stop_LUT4_Z", "D")
    image.routes[key] = tuple(value + 3000 for value in image.routes[key])


def falling_on_two_nets(image):
    image.connect("dac.steps.copy_c.stop_late_TRELLIS_FF_Q", "CLK", "clk_release")


def stop_net(image):
    image.report = image.timing_report()
    return image.report["detailed_net_timings"][1]


def report_without_detail(image):
    image.report = {"fmax": {}, "critical_paths": []}


def stop_endpoint_missing(image):
    stop_net(image)["endpoints"] = []


def one_launch(image):
    del stop_net(image)["endpoints"][1]


def three_launches(image):
    entries = stop_net(image)["endpoints"]
    entries.append(dict(entries[1], delay=[1.52, 1.81]))


def arrival_without_minimum(image):
    stop_net(image)["endpoints"][1]["delay"] = [2.384]


def launch_from_bunch_clock(image):
    stop_net(image)["event"] = "posedge $glbnet$clk_bunch"


def stop_after_other_endpoint(image):
    stop_net(image)["endpoints"].insert(0, {"cell": "dac.steps.copy_a.stop_seen", "port": "DI",
                                            "event": "posedge $glbnet$clk_bunch", "delay": [0.9, 1.1]})


def crossed_launches(image):
    # nextpnr names the launch of the first entry, here the wrong one
    stop_net(image)["event"] = "negedge $glbnet$clk_release"


def falling_from_rising_edge(image):
    # a falling arrival that carried the half period
    entry = stop_net(image)["endpoints"][1]
    entry["delay"] = [round(value + 2.5, 3) for value in entry["delay"]]


def no_critical_paths(image):
    image.report = image.timing_report()
    del image.report["critical_paths"]


def critical_path_not_at_stop(image):
    image.report = image.timing_report()
    image.report["critical_paths"][1]["path"][-1]["to"] = {"cell": "clocks.replica_divider", "port": "RST"}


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
    ("release_unpromoted", "", release_unpromoted),
    ("stop_from_bunch_clock", "runs on net $glbnet$clk_bunch, not on the release clock", stop_from_bunch_clock),
    ("release_phase", "CLKOS_CPHASE of EHXPLLL clocks.rf_pll is 3 and CLKOP_CPHASE 2", release_phase),
    ("release_divider", "CLKOS_DIV of EHXPLLL clocks.rf_pll is 6 and CLKOP_DIV 3", release_divider),
    ("release_disabled", "CLKOS of EHXPLLL clocks.rf_pll is not enabled", release_disabled),
    ("no_falling_flop", "copy c has 2 rising-edge and 0 falling-edge flip-flops", no_falling_flop),
    ("stop_three_levels", "more than 2 LUT levels", stop_three_levels),
    ("falling_within_bound", "", later_falling(800)),
    ("falling_over_bound", "routed part of D lies in [+0.438, +1.050] ns", later_falling(900)),
    ("rising_within_bound", "", later_rising(500)),
    ("rising_over_bound", "routed part of D lies in [-1.062, -0.450] ns", later_rising(600)),
    ("one_slow_copy", "routed part of D lies in [-0.227, +2.899] ns", one_slow_copy),
    ("falling_on_two_nets", "the falling-edge release flip-flops run on 2 clock nets", falling_on_two_nets),
    ("report_without_detail", "the report has no detailed_net_timings", report_without_detail),
    ("stop_endpoint_missing", "the report has no arrival at STOP of clocks.edge_sync_gearbox", stop_endpoint_missing),
    ("one_launch", "the report has one launch entry at STOP", one_launch),
    ("three_launches", "the report has 3 launch entries at STOP", three_launches),
    ("arrival_without_minimum", "the falling-edge arrival at STOP is not a [min, max] pair", arrival_without_minimum),
    ("launch_from_bunch_clock", "launched by 'posedge $glbnet$clk_bunch', which is neither edge",
     launch_from_bunch_clock),
    ("stop_after_other_endpoint", "the first entry of net edge_stop is not at STOP", stop_after_other_endpoint),
    ("crossed_launches", "critical path from the rising edge reaches STOP at 2.475 ns, but the arrival taken as "
     "rising ends at 2.384 ns", crossed_launches),
    ("falling_from_rising_edge", "critical path from the falling edge reaches STOP at 2.384 ns, but the arrival "
     "taken as falling ends at 4.884 ns", falling_from_rising_edge),
    ("no_critical_paths", "the report has no critical_paths", no_critical_paths),
    ("critical_path_not_at_stop", "ends at clocks.replica_divider.RST, not at STOP", critical_path_not_at_stop),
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

    arrivals = image().arrivals()
    if arrivals != REPORTED_ARRIVALS:
        print(f"FAIL the release delays give arrivals {arrivals} at STOP, nextpnr reported {REPORTED_ARRIVALS}")
        return 1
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
