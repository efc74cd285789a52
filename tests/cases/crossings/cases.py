#!/usr/bin/env python3
"""Write the crossing check's cases (python3 tests/cases/crossings/cases.py) into this folder."""

import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))

# Crossing list of the cases, tied to rows of the real tables
CROSSINGS = [
    "domain bunch clk_bunch clocks.clk_edge",
    "domain adc adc_clk",
    "domain control clk_control",
    "timing.sync_levels.copy_?.chain*      specification | control | bunch | RF fault | sync",
    "adc_capture.fifo.read_data*           specification | adc | bunch | ADC samples"
    " | held 2 from adc_capture.fifo.storage*",
    "register_bank.copy_?.op_state*        specification | control | bunch | coefficient reads and writes | back | sync",
    "front_end.front_end_table.*           specification | control | bunch | per-bunch table reads"
    " | held 2 from register_bank.table_crossing.copy_?.request_held*",
    "clocks.*_sync.copy_?.*                specification | control, bunch, adc, sdram, eth_rx, eth_tx | one another"
    " | reset requests | async-reset",
    "domain replica clk_replica",
    "domain release clk_release",
    "dac.steps.copy_?.release_chain*       specification | bunch | release | gearbox stop request | sync",
]

# Replica check. Synthesis names toggle_back's flip-flop after its D net, so
# the bunch-to-replica pattern matches it too.
REPLICA = [
    "dac.steps.copy_?.toggle_replica*      specification | bunch | replica | replica check toggle | phase 0.5",
    "dac.steps.copy_?.toggle_replica_TRELLIS_FF_DI*  specification | replica | bunch | replica check sample"
    " | phase 0.5",
]
CROSSINGS += REPLICA
NO_SKEW = CROSSINGS[:-2] + [line.replace("phase 0.5", "phase") for line in REPLICA]

# Clocks of the real LPF, with the replica clock slower than the bunch clock
SLOW_REPLICA = ['FREQUENCY NET "clocks.clk_edge" 220 MHZ;', 'FREQUENCY NET "clk_bunch" 110 MHZ;',
                'FREQUENCY NET "clk_replica" 100 MHZ;', 'FREQUENCY NET "clk_release" 220 MHZ;',
                'FREQUENCY NET "clk_control" 50 MHZ;',
                'FREQUENCY PORT "adc_clk" 100 MHZ;']

# Stand-in for the speed grade's cells.json with the LUT RAM read delay and
# the DI figures of a slice flip-flop, but no figure for M
NO_M_FIGURE = {
    "SDPRAME": [{"type": "IOPath", "from_pin": "WCK", "to_pin": "F1",
                 "rising": [708, 712, 717], "falling": [708, 712, 717]}],
    "SLOGICB": [{"type": "SetupHold", "clock": ["posedge", "CLK"], "pin": "DI0",
                 "setup": [0, 0, 0], "hold": [213, 222, 232]}],
}

# nextpnr's minimum arrival when it ran without hold analysis
NO_MINIMUM = 2147483.647

# A held pattern that also covers the synchronizer, which must keep its own bound
BROAD_HELD = ("timing.sync_levels.*                  specification | control | bunch | RF fault"
              " | held 2 from register_bank.copy_?.config_state*")


class Image:
    def __init__(self):
        self.cells, self.nets, self.timings = {}, {}, []
        self.ports = {"adc_clk": {"direction": "input", "bits": [self.net("adc_clk")]}}
        for clock in ("clk_bunch", "clk_control", "clk_release"):
            self.cell("$gbuf$" + clock, "DCCA", {"CLKI": clock}, {"CLKO": "$glbnet$" + clock})
        self.cell("adc_clk$tr_io", "TRELLIS_IO", {"B": "adc_clk"}, {"O": "adc_clk$TRELLIS_IO_IN"})
        self.cell("$gbuf$adc_clk$TRELLIS_IO_IN", "DCCA", {"CLKI": "adc_clk$TRELLIS_IO_IN"},
                  {"CLKO": "$glbnet$adc_clk$TRELLIS_IO_IN"})

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = len(self.nets) + 10
        return self.nets[name]

    def cell(self, name, kind, inputs, outputs, parameters=None):
        connections = {port: [self.net(net)] for port, net in {**inputs, **outputs}.items()}
        directions = {**{port: "input" for port in inputs}, **{port: "output" for port in outputs}}
        self.cells[name] = {"type": kind, "parameters": parameters or {}, "attributes": {},
                            "port_directions": directions, "connections": connections}

    # nextpnr puts a global buffer of its own on every clock except one that
    # a DCCA of the design already drives (clk_replica)
    @staticmethod
    def clock_net(clock):
        return clock if clock == "clk_replica" else "$glbnet$" + clock

    def flop(self, name, clock, data, port="DI", reset_mode="ASYNC"):
        self.cell(name, "TRELLIS_FF", {"CLK": self.clock_net(clock), port: data}, {"Q": name + "$q"},
                  {"CLKMUX": "CLK", "SRMODE": reset_mode})

    # An endpoint is (cell, port, capture clock, largest arrival[, smallest arrival])
    def timing(self, net, driver, endpoints, launch):
        self.timings.append({
            "net": net, "driver": driver, "port": "Q", "event": "posedge " + self.clock_net(launch),
            "endpoints": [{"cell": cell, "port": port, "event": "posedge " + self.clock_net(capture),
                           "delay": [rest[0] if rest else delay / 2, delay]}
                          for cell, port, capture, delay, *rest in endpoints],
        })

    def case(self, expect, crossings=CROSSINGS, report=True, lpf=None, trellis_cells=None):
        case = {"expect": expect, "generated": "tests/cases/crossings/cases.py",
                "routed": {"modules": {"top": {"ports": self.ports, "cells": self.cells,
                                               "netnames": {name: {"bits": [bit]}
                                                            for name, bit in self.nets.items()}}}},
                "report": {"detailed_net_timings": self.timings} if report else {"fmax": {}},
                "crossings": crossings}
        if lpf is not None:
            case["lpf"] = lpf
        if trellis_cells is not None:
            case["trellis_cells"] = trellis_cells
        return case


def good(sync_delay=2.5, lutram_read=3.0, answer_first="clk_control", answer_delays=(12.0, 4.0),
         held_delay=12.0, release_delay=6.0, reset_mode="ASYNC", replica_delays=(1.2, 1.6),
         back_delays=(1.0, 2.0), divider_reset_clock="clk_bunch", request_delay=1.1):
    image = Image()

    # Trim level through a two-flop synchronizer
    image.flop("register_bank.copy_a.config_state_TRELLIS_FF_Q", "clk_control", "control_next")
    image.flop("timing.sync_levels.copy_a.chain_TRELLIS_FF_Q", "clk_bunch",
               "register_bank.copy_a.config_state_TRELLIS_FF_Q$q", "M")
    image.flop("timing.sync_levels.copy_a.chain_TRELLIS_FF_Q_1", "clk_bunch",
               "timing.sync_levels.copy_a.chain_TRELLIS_FF_Q$q", "M")
    image.timing("register_bank.copy_a.config_state_TRELLIS_FF_Q$q", "register_bank.copy_a.config_state_TRELLIS_FF_Q",
                 [("timing.sync_levels.copy_a.chain_TRELLIS_FF_Q", "M", "clk_bunch", sync_delay)], "clk_control")
    image.timing("timing.sync_levels.copy_a.chain_TRELLIS_FF_Q$q", "timing.sync_levels.copy_a.chain_TRELLIS_FF_Q",
                 [("timing.sync_levels.copy_a.chain_TRELLIS_FF_Q_1", "M", "clk_bunch", 0.9)], "clk_bunch")

    # ADC FIFO word in LUT RAM, written on adc_clk, read at a bunch-domain address
    image.flop("adc_capture.fifo.write_data_TRELLIS_FF_Q", "adc_clk$TRELLIS_IO_IN", "adc_word")
    image.flop("adc_capture.fifo.read_pointer_TRELLIS_FF_Q", "clk_bunch", "read_next")
    image.cell("adc_capture.fifo.storage.0.0$DPRAM_COMB0", "TRELLIS_COMB",
               {"WCK": "$glbnet$adc_clk$TRELLIS_IO_IN", "WD": "adc_capture.fifo.write_data_TRELLIS_FF_Q$q",
                "A": "adc_capture.fifo.read_pointer_TRELLIS_FF_Q$q"},
               {"F": "fifo_word"}, {"MODE": "DPRAM"})
    image.flop("adc_capture.fifo.read_data_TRELLIS_FF_Q", "clk_bunch", "fifo_word")
    image.timing("adc_capture.fifo.write_data_TRELLIS_FF_Q$q", "adc_capture.fifo.write_data_TRELLIS_FF_Q",
                 [("adc_capture.fifo.storage.0.0$DPRAM_COMB0", "WD", "adc_clk$TRELLIS_IO_IN", 1.1)],
                 "adc_clk$TRELLIS_IO_IN")
    image.timing("fifo_word", "adc_capture.fifo.storage.0.0$DPRAM_COMB0",
                 [("adc_capture.fifo.read_data_TRELLIS_FF_Q", "DI", "clk_bunch", lutram_read)], "clk_bunch")

    # Coefficient answer into the register bank through a LUT that also takes
    # the bank's own state, so the endpoint has two launch clocks
    image.flop("synthesizer.coefficients.copy_a.response_TRELLIS_FF_Q", "clk_bunch", "response_next")
    image.flop("register_bank.copy_a.op_state_TRELLIS_FF_Q_1", "clk_control", "op_next", "M")
    image.cell("register_bank.op_next_LUT4_Z", "TRELLIS_COMB",
               {"A": "synthesizer.coefficients.copy_a.response_TRELLIS_FF_Q$q",
                "B": "register_bank.copy_a.op_state_TRELLIS_FF_Q_1$q"}, {"F": "op_next"})
    first, second = answer_delays
    image.timing("op_next", "register_bank.op_next_LUT4_Z",
                 [("register_bank.copy_a.op_state_TRELLIS_FF_Q_1", "M", "clk_control", first),
                  ("register_bank.copy_a.op_state_TRELLIS_FF_Q_1", "M", "clk_control", second)], answer_first)

    # Table request payload into a table's port register, used two edges
    # after the request toggle, so longer than a bunch period is fine
    image.flop("register_bank.table_crossing.copy_a.request_held_TRELLIS_FF_Q", "clk_control", "held_next")
    image.cell("front_end.front_end_table.host_request_LUT4_Z", "TRELLIS_COMB",
               {"A": "register_bank.table_crossing.copy_a.request_held_TRELLIS_FF_Q$q"}, {"F": "host_request"})
    image.flop("front_end.front_end_table.copy_a.port_data_TRELLIS_FF_Q", "clk_bunch", "host_request", "CE")
    image.timing("host_request", "front_end.front_end_table.host_request_LUT4_Z",
                 [("front_end.front_end_table.copy_a.port_data_TRELLIS_FF_Q", "CE", "clk_bunch", held_delay)],
                 "clk_control")

    # Release of the power-on reset into an adc-domain reset synchronizer
    image.flop("clocks.power_on.copy_a.count_TRELLIS_FF_Q", "clk_control", "count_next")
    image.flop("clocks.adc_reset_sync.copy_a.chain_TRELLIS_FF_Q", "adc_clk$TRELLIS_IO_IN",
               "clocks.power_on.copy_a.count_TRELLIS_FF_Q$q", "LSR", reset_mode)
    image.timing("clocks.power_on.copy_a.count_TRELLIS_FF_Q$q", "clocks.power_on.copy_a.count_TRELLIS_FF_Q",
                 [("clocks.adc_reset_sync.copy_a.chain_TRELLIS_FF_Q", "LSR", "adc_clk$TRELLIS_IO_IN", release_delay)],
                 "clk_control")

    # Replica divider on the gearbox edge clock, reset from the bunch domain
    image.cell("clocks.edge_sync_gearbox", "ECLKSYNCB", {"ECLKI": "clocks.clk_edge", "STOP": "edge_stop"},
               {"ECLKO": "clk_edge_gearbox"})
    image.flop("dac.gearbox_reset_TRELLIS_FF_Q", divider_reset_clock, "gearbox_reset_next")
    image.cell("clocks.replica_divider", "CLKDIVF",
               {"CLKI": "clk_edge_gearbox", "RST": "dac.gearbox_reset_TRELLIS_FF_Q$q"},
               {"CDIVX": "clocks.clk_replica_divided"}, {"DIV": "2.0"})
    image.cell("clocks.replica_buffer", "DCCA", {"CLKI": "clocks.clk_replica_divided"}, {"CLKO": "clk_replica"})

    # Replica check, the bunch clock's toggle to the replica clock and back
    image.flop("dac.steps.copy_a.toggle_TRELLIS_FF_Q", "clk_bunch", "toggle_next")
    image.flop("dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q", "clk_replica",
               "dac.steps.copy_a.toggle_TRELLIS_FF_Q$q", "M")
    image.flop("dac.steps.copy_a.toggle_replica_TRELLIS_FF_DI", "clk_bunch",
               "dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q$q", "M")
    shortest, longest = replica_delays
    image.timing("dac.steps.copy_a.toggle_TRELLIS_FF_Q$q", "dac.steps.copy_a.toggle_TRELLIS_FF_Q",
                 [("dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q", "M", "clk_replica", longest, shortest)],
                 "clk_bunch")
    shortest, longest = back_delays
    image.timing("dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q$q", "dac.steps.copy_a.toggle_replica_TRELLIS_FF_Q",
                 [("dac.steps.copy_a.toggle_replica_TRELLIS_FF_DI", "M", "clk_bunch", longest, shortest)],
                 "clk_replica")

    # Stop request into the release clock's synchronizer
    image.flop("dac.steps.copy_a.stop_request_TRELLIS_FF_Q", "clk_bunch", "stop_request_next")
    image.flop("dac.steps.copy_a.release_chain_TRELLIS_FF_Q_2", "clk_release",
               "dac.steps.copy_a.stop_request_TRELLIS_FF_Q$q", "M")
    image.timing("dac.steps.copy_a.stop_request_TRELLIS_FF_Q$q", "dac.steps.copy_a.stop_request_TRELLIS_FF_Q",
                 [("dac.steps.copy_a.release_chain_TRELLIS_FF_Q_2", "M", "clk_release", request_delay)], "clk_bunch")
    return image


def write(name, case):
    with open(os.path.join(HERE, name + ".json"), "w") as handle:
        json.dump(case, handle, indent=1, sort_keys=True)
        handle.write("\n")


def main():
    write("good", good().case(""))
    write("sync_over_bound", good(sync_delay=9.3).case("over its bound of 9.091 ns"))
    write("lutram_over_bound", good(lutram_read=18.0).case("over its bound of 18.182 ns (held 2"))
    write("held_over_bound", good(held_delay=18.5).case("over its bound of 18.182 ns (held 2"))
    write("sync_under_held_pattern", good(sync_delay=9.3).case("over its bound of 9.091 ns (sync",
                                                               crossings=CROSSINGS + [BROAD_HELD]))
    write("release_over_bound", good(release_delay=10.5).case("over its bound of 10.000 ns (async-reset"))
    write("synchronous_reset", good(reset_mode="LSR_OVER_CE").case("is synchronous"))
    write("unknown_kind", good().case("unknown bound kind 'slow 3'", crossings=CROSSINGS[:3] + [
        "timing.sync_levels.copy_?.chain*      specification | control | bunch | RF fault | slow 3"] + CROSSINGS[4:]))

    image = good()
    image.flop("register_bank.copy_a.config_state_TRELLIS_FF_Q_7", "clk_control", "config_next")
    image.cells["front_end.front_end_table.host_request_LUT4_Z"]["connections"]["B"] = [
        image.net("register_bank.copy_a.config_state_TRELLIS_FF_Q_7$q")]
    image.cells["front_end.front_end_table.host_request_LUT4_Z"]["port_directions"]["B"] = "input"
    write("held_foreign_source", image.case("which is not a held payload of this entry"))
    write("second_launch_over_bound", good(answer_delays=(12.0, 9.2)).case("over its bound of 9.091 ns"))
    write("first_launch_over_bound", good(answer_first="clk_bunch", answer_delays=(9.2, 12.0))
          .case("over its bound of 9.091 ns"))
    write("unlisted", good().case("unlisted crossing control -> bunch", crossings=CROSSINGS[:3] + CROSSINGS[4:]))
    write("wrong_row", good().case("is listed", crossings=CROSSINGS[:3] + [
        "timing.sync_levels.copy_?.chain*      specification | bunch | control | ready, acquired | sync"]
        + CROSSINGS[4:]))
    write("no_detail", good().case("no detailed_net_timings", report=False))

    image = good()
    image.cell("clock_gate_LUT4_Z", "TRELLIS_COMB", {"A": "control_next"}, {"F": "gated_clock"})
    image.flop("timing.sync_levels.copy_a.chain_TRELLIS_FF_Q_1", "clk_bunch", "timing.sync_levels.copy_a.chain_TRELLIS_FF_Q$q", "M")
    image.cells["timing.sync_levels.copy_a.chain_TRELLIS_FF_Q_1"]["connections"]["CLK"] = [image.net("gated_clock")]
    write("unknown_clock", image.case("gated_clock, driven by TRELLIS_COMB"))

    write("unparsed_clock", good().case("clock constraint not understood", lpf=[
        'FREQUENCY NET "clk_bunch" 110 MHZ;', 'FREQUENCY NET "clk_control" 50;', 'FREQUENCY PORT "adc_clk" 100 MHZ;']))

    # Replica check: 4.545 - 0.5 - 0 ns at the latest, after 0.5 + 0.232 ns at the earliest
    write("phase_too_long", good(replica_delays=(3.8, 4.1)).case("over its bound of 4.045 ns (phase 0.5"))
    write("phase_too_short", good(back_delays=(0.7, 0.77)).case("not after its hold bound of 0.732 ns (phase 0.5"))
    write("phase_no_minimum", good(back_delays=(NO_MINIMUM, 2.0)).case("has no minimum arrival in the report"))
    write("phase_no_skew", good().case("a phase bound needs the assumed skew", crossings=NO_SKEW))
    write("phase_no_figure", good().case("has no setup and hold figure of SLOGICB for M",
                                         trellis_cells=NO_M_FIGURE))
    write("phase_periods", good().case("its clocks have periods of", lpf=SLOW_REPLICA))
    # Stop request into the release clock: one period of the faster clock, 220 MHz in the LPF
    without_release = [line for line in CROSSINGS if "release_chain" not in line]
    write("gearbox_release_unlisted", good().case("unlisted crossing bunch -> release", crossings=without_release))
    write("gearbox_release_over_bound", good(request_delay=4.6).case("over its bound of 4.545 ns (sync"))
    write("divider_reset_foreign", good(divider_reset_clock="clk_control")
          .case("clocks.replica_divider.RST from dac.gearbox_reset_TRELLIS_FF_Q: no routed arrival from control"))


if __name__ == "__main__":
    main()
