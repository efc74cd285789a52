#!/usr/bin/env python3
"""Random single-upset campaign on lfb_top against an upset-free run."""
import argparse
import collections
import fnmatch
import json
import os
import random
import re
import subprocess
import sys
import time

FLOP_TYPES = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
COPY = re.compile(r"copy_[abc]")
TURN_PS = 10_000_000
CYCLE_PS = 10_000

UNITS = [
    ("clocks", "clocks and resets"),
    ("timing", "bunch timing"),
    ("adc_capture", "ADC capture"),
    ("front_end", "front end"),
    ("filter_bank", "filter bank"),
    ("equalizer", "equalizer"),
    ("synthesizer", "synthesizer"),
    ("dac", "DAC gearing"),
    ("post_mortem", "post-mortem buffer"),
    ("recorder", "transient recorder"),
    ("register_path", "register path"),
    ("register_bank", "register bank"),
    ("error_counters", "error counters"),
    ("bunch_error_events", "error counters"),
    ("adc_error_events", "error counters"),
    ("sdram_error_events", "error counters"),
    ("rx_error_events", "error counters"),
    ("tx_error_events", "error counters"),
]

# RAMs with the bit columns that hold protected data
RAMS = [
    (re.compile(r"filter_bank\.history\[\d+\]\.ram$"), "history"),
    (re.compile(r"front_end\.front_end_table\.ram$"), "front-end table"),
    (re.compile(r"filter_bank\.gain_table\.ram$"), "gain table"),
    (re.compile(r"equalizer\.phasor_table\.ram$"), "phasor table"),
    (re.compile(r"register_path\.rx_buffer$"), "receive buffer"),
    (re.compile(r"register_path\.tx_buffer$"), "transmit buffer"),
    (re.compile(r"adc_capture\.fifo$"), "ADC FIFO markers"),
    (re.compile(r"post_mortem\.ram$"), "post-mortem RAM"),
    (re.compile(r"recorder\.fifo$"), "recorder FIFO"),
    (re.compile(r"^error_counters$"), "error counters"),
]

# The ADC FIFO carries the sample in bits 11:0, which is datapath and has one
# copy, and the three marker copies above it. Every word of the error counters'
# RAM is drawn, though only 75 of its 128 words hold a counter.
RAM_COLUMNS = {"ADC FIFO markers": range(12, 15)}


# Datapath registers outside the copies, for the self-check. An upset in one of
# them must change a sample, so a campaign on them must fail.
SELFCHECK = ["dac.trimmed"]

# Unpacked arrays among the protected variables, with their first index. Yosys
# lists them as one flat wire, so a bit number is split into element and bit.
UNPACKED = {("lfb_buffer_port_copy", "flight"): (1, 4)}


def unit_of(path):
    head = path.split(".")[0]
    for prefix, name in UNITS:
        if head == prefix:
            return name
    return "register bank"


def kind_of(module, variable):
    name = variable.split(".")[-1]
    if module == "lfb_coeff_bank_copy" and name == "stored":
        return "coefficient word"
    if module == "lfb_register_bank_state" and name == "config_state":
        return "configuration"
    if name.endswith("_seen") or name in ("seen", "pointers_seen", "reads_seen") or "registered_repair" in variable:
        return "repair register"
    if module in ("tmr_sync_copy", "reset_sync_copy") or name.endswith("chain") or name == "lock_taps":
        return "synchronizer"
    if module in ("async_fifo_pointer_copy", "lfb_gray_pointer_copy") or "pointer" in name:
        return "FIFO pointer"
    counters = ("tmr_counter_copy", "tmr_gray_total_copy", "lfb_power_on_copy")
    if module in counters or name in ("count", "count_gray", "divider", "quiet_count", "quiet", "silence"):
        return "counter"
    if module in ("lfb_mute_copy", "tmr_flag_copy", "secded_ram_check"):
        return "mute and flags"
    if name == "state" or name.endswith("_state") or name == "progress":
        return "state machine"
    return "control register"


def load(path):
    with open(path) as handle:
        return json.load(handle)


def local_names(module):
    """Public net names of every bit of a module: bit -> [(net, position, width)]."""
    names = {}
    for net_name, net in module["netnames"].items():
        if net_name.startswith("$"):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((net_name, position, len(net["bits"])))
    return names


def walk(modules, name, path, visit, outer=None):
    """Visits every instance below name. resolve() gives the highest named net of a bit in the instance."""
    module = modules[name]
    names = local_names(module)
    outer = outer or {}

    def resolve(bit):
        if not isinstance(bit, int):
            return None
        if bit in outer:
            return outer[bit]
        candidates = sorted(names.get(bit, []), key=lambda candidate: (len(candidate[0]), candidate[0]))
        if not candidates:
            return None
        net, position, width = candidates[0]
        return ".".join(path + [net]) + ("" if width == 1 else f"[{position}]")

    visit(name, path, module, names, resolve)
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in modules:
            continue
        inner = {}
        for port, info in modules[cell["type"]]["ports"].items():
            for position, bit in enumerate(info["bits"]):
                connection = cell["connections"].get(port, [])
                if isinstance(bit, int) and position < len(connection):
                    net = resolve(connection[position])
                    if net is not None:
                        inner[bit] = net
        walk(modules, cell["type"], path + [cell_name], visit, inner)


def population(rtl_json):
    """Every flop bit inside a copy instance and every bit of every RAM."""
    modules = load(rtl_json)["modules"]
    variables = collections.OrderedDict()
    selfcheck = collections.OrderedDict()
    rams = []
    unnamed = []
    clocks = []
    unclocked = []

    def clock_index(resolve, cell, where):
        net = resolve(cell["connections"]["CLK"][0])
        if net is None:
            unclocked.append(where)
            return -1
        edge = "posedge" if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) else "negedge"
        if (net, edge) not in clocks:
            clocks.append((net, edge))
        return clocks.index((net, edge))

    def visit(module_name, path, module, names, resolve):
        base = module_name.split("$")[0]
        in_copy = any(COPY.fullmatch(part) for part in path)
        hier = ".".join(path)
        for memory, info in module.get("memories", {}).items():
            for pattern, ram_name in RAMS:
                if pattern.search(hier):
                    columns = RAM_COLUMNS.get(ram_name, range(info["width"]))
                    write_clocks = sorted({clock_index(resolve, cell, f"{hier}.{cell_name}")
                                           for cell_name, cell in module["cells"].items()
                                           if cell["type"].startswith("$memwr")
                                           and cell["parameters"].get("MEMID", "").lstrip("\\") == memory.lstrip("\\")
                                           and int(cell["parameters"].get("CLK_ENABLE", "1"), 2)})
                    rams.append({"ram": ram_name, "path": hier + "." + memory.lstrip("\\"),
                                 "words": info["size"], "width": info["width"], "columns": list(columns),
                                 "clocks": write_clocks})
        for cell_name, cell in module["cells"].items():
            if cell["type"] not in FLOP_TYPES:
                continue
            if not in_copy:
                for bit in cell["connections"]["Q"]:
                    for variable, position, width in names.get(bit, []):
                        if f"{hier}.{variable}".lstrip(".") in SELFCHECK:
                            entry = selfcheck.setdefault(variable, {
                                "path": f"{hier}.{variable}", "module": base, "width": width, "bits": [],
                                "clocks": [], "unit": unit_of(hier), "kind": "datapath register", "copy": "-"})
                            entry["bits"].append(position)
                            entry["clocks"].append(clock_index(resolve, cell, f"{hier}.{cell_name}"))
                continue
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int):
                    continue
                candidates = names.get(bit, [])
                if len(candidates) != 1:
                    unnamed.append((hier, cell_name, [c[0] for c in candidates]))
                    continue
                variable, position, width = candidates[0]
                key = hier + "." + variable
                entry = variables.setdefault(key, {
                    "path": key, "module": base, "width": width, "bits": [], "clocks": [],
                    "unit": unit_of(hier), "kind": kind_of(base, variable),
                    "copy": next(p for p in reversed(path) if COPY.fullmatch(p))[-1].upper()})
                entry["bits"].append(position)
                entry["clocks"].append(clock_index(resolve, cell, f"{hier}.{cell_name}"))

    walk(modules, "lfb_top", [], visit)
    if unnamed:
        for hier, cell, candidates in unnamed[:20]:
            print(f"error: flop {hier}.{cell} maps to {candidates or 'no variable'}", file=sys.stderr)
        raise SystemExit(f"error: {len(unnamed)} protected flop bits do not map to exactly one RTL variable")
    if unclocked:
        for where in unclocked[:20]:
            print(f"error: clock of {where} has no named net", file=sys.stderr)
        raise SystemExit(f"error: {len(unclocked)} flops or RAM write ports have a clock without a name")
    if len(clocks) > 31:
        raise SystemExit(f"error: {len(clocks)} clock edges, the upset list holds at most 31")
    missing = set(SELFCHECK) - {entry["path"] for entry in selfcheck.values()}
    if missing:
        raise SystemExit(f"error: self-check registers not found: {', '.join(sorted(missing))}")
    unmatched = sorted(name for _, name in RAMS if name not in {ram["ram"] for ram in rams})
    if unmatched:
        raise SystemExit(f"error: no RAM found for {', '.join(unmatched)}")
    # A bit that two flop cells drive, or that has two clocks, keeps its first clock.
    for entry in list(variables.values()) + list(selfcheck.values()):
        clock_of = {}
        for position, clock in zip(entry["bits"], entry["clocks"]):
            clock_of.setdefault(position, clock)
        entry["bits"] = sorted(clock_of)
        entry["clocks"] = [clock_of[position] for position in entry["bits"]]
    clock_list = [{"net": net, "edge": edge} for net, edge in clocks]
    return (list(variables.values()), sorted(rams, key=lambda ram: ram["path"]), list(selfcheck.values()),
            clock_list)


def netlist_flops(netlist_json):
    """TRELLIS_FF count of every kept copy in the synthesized netlist, kept modules inside it included."""
    modules = load(netlist_json)["modules"]
    counts = collections.Counter()
    for name, module in modules.items():
        if "$lfb_top." not in name:
            continue
        parts = name.split("$lfb_top.", 1)[1].split(".")
        while parts and not COPY.fullmatch(parts[-1]):
            parts.pop()
        if parts:
            counts[".".join(parts)] += sum(1 for cell in module["cells"].values() if cell["type"] == "TRELLIS_FF")
    return counts


def sv_path(path):
    return "tb.dut." + path


def element(entry):
    """The SystemVerilog target of one flip and its width."""
    unpacked = UNPACKED.get((entry["module"], entry["path"].rsplit(".", 1)[1]))
    if unpacked is None:
        return sv_path(entry["path"]), entry["width"]
    first, count = unpacked
    width = entry["width"] // count
    return f"{sv_path(entry['path'])}[{first} + position / {width}]", width


def bit_of(entry):
    unpacked = UNPACKED.get((entry["module"], entry["path"].rsplit(".", 1)[1]))
    if unpacked is None:
        return "position"
    return f"position % {entry['width'] // unpacked[1]}"


def write_hooks(variables, rams, clocks, name):
    lines = ["// Generated by tools/upset_campaign.py from the elaborated RTL", ""]
    lines.append(f"localparam int CLOCKS = {len(clocks)};")
    lines.append("realtime clock_last[CLOCKS];")
    lines.append("realtime clock_period[CLOCKS];")
    lines.append("longint  clock_edges[CLOCKS];")
    lines.append("")
    for index, clock in enumerate(clocks):
        lines.append(f"always @({clock['edge']} {sv_path(clock['net'])}) begin")
        lines.append(f"  clock_period[{index}] = $realtime - clock_last[{index}];")
        lines.append(f"  clock_last[{index}] = $realtime;")
        lines.append(f"  clock_edges[{index}]++;")
        lines.append("end")
    lines.append("")
    lines.append("function automatic bit flip_flop(input int variable, input int position);")
    lines.append("  case (variable)")
    for index, entry in enumerate(variables):
        target, width = element(entry)
        lines.append(f"    {index}: {target} = {width}'({target}) ^ ({width}'(1) << {bit_of(entry)});")
    lines += ["    default: return 0;", "  endcase", "  return 1;", "endfunction", ""]
    lines.append("function automatic int read_flop(input int variable, input int position);")
    lines.append("  case (variable)")
    for index, entry in enumerate(variables):
        target, width = element(entry)
        lines.append(f"    {index}: return int'(({width}'({target}) >> {bit_of(entry)}) & 1);")
    lines += ["    default: return -1;", "  endcase", "endfunction", ""]
    lines.append("function automatic bit flip_ram(input int ram, input int word, input int position);")
    lines.append("  case (ram)")
    for index, ram in enumerate(rams):
        target = sv_path(ram["path"])
        lines.append(f"    {index}: {target}[word] ^= {ram['width']}'(1) << position;")
    lines += ["    default: return 0;", "  endcase", "  return 1;", "endfunction", ""]
    lines.append("function automatic int read_ram(input int ram, input int word, input int position);")
    lines.append("  case (ram)")
    for index, ram in enumerate(rams):
        target = sv_path(ram["path"])
        lines.append(f"    {index}: return int'(({target}[word] >> position) & 1);")
    lines += ["    default: return -1;", "  endcase", "endfunction"]
    text = "\n".join(lines) + "\n"
    # an unchanged file keeps its date, so the testbench is not rebuilt
    if os.path.exists(name):
        with open(name) as handle:
            if handle.read() == text:
                return
    with open(name, "w") as handle:
        handle.write(text)


def population_tables(variables, rams, netlist):
    """Rows of the population tables: per copy instance, per unit and kind, per RAM."""
    per_unit = collections.Counter()
    per_kind = collections.Counter()
    per_copy = collections.Counter()
    per_instance = collections.Counter()
    for entry in variables:
        bits = len(entry["bits"])
        per_unit[entry["unit"]] += bits
        per_kind[entry["kind"]] += bits
        per_copy[entry["copy"]] += bits
        per_instance[entry["path"].rsplit(".", 1)[0]] += bits
    # a variable in a generate block inside a copy sits one level deeper
    per_copy_instance = collections.Counter()
    for instance, bits in per_instance.items():
        parts = instance.split(".")
        while parts and not COPY.fullmatch(parts[-1]):
            parts.pop()
        per_copy_instance[".".join(parts)] += bits
    per_ram = collections.Counter()
    for ram in rams:
        per_ram[ram["ram"]] += ram["words"] * len(ram["columns"])
    compared = None
    if netlist is not None:
        compared = []
        for instance in sorted(set(per_copy_instance) | set(netlist)):
            compared.append((instance, per_copy_instance.get(instance, 0), netlist.get(instance, 0)))
    return per_unit, per_kind, per_copy, per_ram, compared


def command_population(arguments):
    variables, rams, selfcheck, clocks = population(arguments.rtl)
    netlist = netlist_flops(arguments.netlist) if arguments.netlist and os.path.exists(arguments.netlist) else None
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "population.json"), "w") as handle:
        json.dump({"variables": variables, "rams": rams, "selfcheck": selfcheck, "clocks": clocks,
                   "netlist": dict(netlist) if netlist is not None else None}, handle, indent=1)
    write_hooks(variables + selfcheck, rams, clocks, os.path.join(arguments.out, "upset_hooks.svh"))
    flops = sum(len(entry["bits"]) for entry in variables)
    ram_bits = sum(ram["words"] * len(ram["columns"]) for ram in rams)
    print(f"population: {flops} protected flop bits in {len(variables)} variables, "
          f"{ram_bits} RAM bits in {len(rams)} RAMs, {len(clocks)} clock edges")
    if netlist is None:
        print("population: no synthesized netlist given, copies not compared with it")


def select(variables, patterns):
    """Pattern of every selected variable by index. A pattern matches the RTL path or the module name."""
    selected = {}
    bits = collections.Counter()
    for index, entry in enumerate(variables):
        for pattern in patterns:
            if fnmatch.fnmatchcase(entry["path"], pattern) or fnmatch.fnmatchcase(entry["module"], pattern):
                selected[index] = pattern
                bits[pattern] += len(entry["bits"])
                break
    for pattern in patterns:
        print(f"selection: {bits[pattern]:>6} flop bits  {pattern}")
    total = sum(bits.values())
    flops = sum(len(entry["bits"]) for entry in variables)
    print(f"selection: {total} of {flops} protected flop bits in {len(selected)} variables", flush=True)

    # A pattern that selects nothing is a typing error or a renamed instance, and
    # the run would otherwise pass without ever touching that unit.
    empty = [pattern for pattern in patterns if bits[pattern] == 0]
    if empty:
        raise SystemExit(f"error: no protected flop bit matches {', '.join(empty)}")
    return selected


def draw(variables, rams, count, seed, window_turns, first=0, only=None, every_flop=False, selected=None):
    """Upsets uniform over every population bit and over the window in time."""
    rng = random.Random(seed)
    chosen = re.compile(only) if only else None
    flop_bits = [(first + index, bit) for index, entry in enumerate(variables) for bit in entry["bits"]
                 if (chosen is None or chosen.search(entry["path"])) and (selected is None or index in selected)]
    # one upset on every flop bit, each at its own random time
    if every_flop:
        if not flop_bits:
            raise SystemExit("error: no protected flop bit to upset")
        upsets = []
        for number, (variable, bit) in enumerate(flop_bits):
            time_ps = (rng.randrange(window_turns * TURN_PS // CYCLE_PS) * CYCLE_PS
                       + rng.randrange(100, CYCLE_PS - 100))
            upsets.append((number, time_ps, 0, variable, 0, bit))
        upsets.sort(key=lambda upset: (upset[1], upset[0]))
        return upsets
    ram_sizes = [ram["words"] * len(ram["columns"]) if chosen is None or chosen.search(ram["path"]) else 0
                 for ram in rams]
    if not flop_bits and not sum(ram_sizes):
        raise SystemExit("error: nothing to draw from")
    total = len(flop_bits) + sum(ram_sizes)
    upsets = []
    for number in range(count):
        pick = rng.randrange(total)
        time_ps = rng.randrange(window_turns * TURN_PS // CYCLE_PS) * CYCLE_PS + rng.randrange(100, CYCLE_PS - 100)
        if pick < len(flop_bits):
            variable, bit = flop_bits[pick]
            upsets.append((number, time_ps, 0, variable, 0, bit))
            continue
        pick -= len(flop_bits)
        for index, size in enumerate(ram_sizes):
            if pick < size:
                columns = rams[index]["columns"]
                word, column = divmod(pick, len(columns))
                upsets.append((number, time_ps, 1, index, word, columns[column]))
                break
            pick -= size
    upsets.sort(key=lambda upset: (upset[1], upset[0]))
    return upsets


def clock_mask(upset, variables, rams):
    """Clock edges that can overwrite the upset bit: the flop's own clock, or every write clock of the RAM."""
    _, _, kind, target, _, bit = upset
    if kind == 0:
        entry = variables[target]
        return 1 << entry["clocks"][entry["bits"].index(bit)]
    mask = 0
    for clock in rams[target]["clocks"]:
        mask |= 1 << clock
    return mask


def describe(upset, variables, rams):
    number, time_ps, kind, target, word, bit = upset
    if kind == 0:
        entry = variables[target]
        return f"{entry['path']}[{bit}]", entry["unit"], entry["kind"]
    ram = rams[target]
    return f"{ram['path']}[{word}][{bit}]", "RAM", "RAM word bit, " + ram["ram"]


def command_run(arguments):
    with open(arguments.population) as handle:
        data = json.load(handle)
    variables, rams = data["variables"], data["rams"]
    os.makedirs(arguments.out, exist_ok=True)
    arguments.selected = select(variables, arguments.select) if arguments.select else None
    upsets = draw(variables, [] if arguments.flops_only or arguments.every_flop else rams, arguments.count,
                  arguments.seed, arguments.window_turns, only=arguments.only, every_flop=arguments.every_flop,
                  selected=arguments.selected)
    if arguments.every_flop:
        arguments.count = len(upsets)
    # The self-check upsets are numbered after the drawn ones and use their own seed.
    for upset in draw(data["selfcheck"], [], arguments.selfcheck, arguments.seed + 1000, arguments.window_turns,
                      len(variables)):
        upsets.append((upset[0] + arguments.count,) + upset[1:])
    upsets.sort(key=lambda upset: (upset[1], upset[0]))
    list_name = os.path.join(arguments.out, "upsets.txt")
    described = variables + data["selfcheck"]
    with open(list_name, "w") as handle:
        for upset in upsets:
            handle.write(" ".join(str(value) for value in upset) + f" {clock_mask(upset, described, rams)}\n")
    results_name = os.path.join(arguments.out, "results.txt")
    if os.path.exists(results_name):
        os.remove(results_name)

    command = [arguments.binary, f"+case={arguments.case}", f"+campaign_dir={arguments.out}",
               f"+campaign_list={list_name}", f"+campaign_jobs={arguments.jobs}",
               f"+campaign_window_turns={arguments.window_turns}", f"+campaign_run_turns={arguments.run_turns}",
               f"+campaign_child_seconds={arguments.child_seconds}"]
    print("campaign: " + " ".join(command), flush=True)
    start = time.time()
    log_name = os.path.join(arguments.out, "campaign.log")
    with open(log_name, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.limit).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    with open(log_name) as log:
        log_text = log.read()
    write_record(arguments, data, upsets, results_name, log_text, status, seconds)


def write_record(arguments, data, upsets, results_name, log_text, status, seconds):
    variables, rams = data["variables"], data["rams"]
    described = variables + data["selfcheck"]
    netlist = collections.Counter(data["netlist"]) if data["netlist"] is not None else None
    per_unit, per_kind, per_copy, per_ram, compared = population_tables(variables, rams, netlist)
    results = {}
    if os.path.exists(results_name):
        with open(results_name) as handle:
            for line in handle:
                fields = line.split()
                results[int(fields[0])] = fields[1:]
    by_number = {upset[0]: upset for upset in upsets}

    drawn_unit = collections.Counter()
    drawn_kind = collections.Counter()
    drawn_clock = collections.Counter()
    per_pattern = collections.defaultdict(collections.Counter)
    shifts = []
    verdicts = collections.Counter()
    changed = []
    broken = []
    selfcheck = collections.Counter()
    selfcheck_missed = []
    for number, upset in sorted(by_number.items()):
        name, unit, kind = describe(upset, described, rams)
        if number >= arguments.count:
            verdict = results.get(number, ["missing"])
            selfcheck[verdict[0]] += 1
            if verdict[0] != "changed":
                selfcheck_missed.append((upset, name, verdict))
            continue
        drawn_unit[unit] += 1
        drawn_kind[kind] += 1
        for clock in range(len(data["clocks"])):
            if clock_mask(upset, described, rams) >> clock & 1:
                drawn_clock[clock] += 1
        verdict = results.get(number, ["missing"])
        verdicts[verdict[0]] += 1
        if arguments.selected is not None:
            per_pattern[arguments.selected[upset[3]]][verdict[0]] += 1
        if len(verdict) > 5 and int(verdict[5]) >= 0:
            shifts.append(int(verdict[5]))
        if verdict[0] == "changed":
            changed.append((upset, name, verdict))
        elif verdict[0] != "same":
            broken.append((upset, name, verdict))

    golden_pass = re.search(r"^PASS ", log_text, re.M) is not None
    campaign_done = re.search(r"^CAMPAIGN done", log_text, re.M) is not None
    lines = []
    out = lines.append
    out(f"upsets drawn          {arguments.count}{' from the flops alone' if arguments.flops_only else ''}"
        f"{', one on every flop bit' if arguments.every_flop else ''}"
        f"{' of the selection' if arguments.selected is not None else ''}"
        f"{' matching ' + arguments.only if arguments.only else ''} "
        f"(seed {arguments.seed}, window {arguments.window_turns} turns, "
        f"{arguments.run_turns} turns after each upset, {arguments.jobs} jobs)")
    out(f"wall time             {seconds:.0f} s, simulator exit {status}")
    out(f"upset-free run        {'matches the model (PASS)' if golden_pass else 'did not pass its own case'}")
    out("")
    out("population (bits)")
    flops = sum(len(entry["bits"]) for entry in variables)
    out(f"  protected flops     {flops} ({', '.join(f'copy {c} {per_copy[c]}' for c in 'ABC')})")
    for ram, bits in sorted(per_ram.items()):
        out(f"  RAM {ram:<18}{bits}")
    out("")
    out(f"{'unit':<22}{'flop bits':>10}{'drawn':>8}")
    for unit in sorted(per_unit):
        out(f"{unit:<22}{per_unit[unit]:>10}{drawn_unit[unit]:>8}")
    out(f"{'RAM':<22}{sum(per_ram.values()):>10}{drawn_unit['RAM']:>8}")
    out("")
    out(f"{'kind':<36}{'bits':>8}{'drawn':>8}")
    for kind in sorted(per_kind):
        out(f"{kind:<36}{per_kind[kind]:>8}{drawn_kind[kind]:>8}")
    for ram in sorted(per_ram):
        kind = "RAM word bit, " + ram
        out(f"{kind:<36}{per_ram[ram]:>8}{drawn_kind[kind]:>8}")
    out("")
    per_clock = collections.Counter()
    for entry in variables:
        per_clock.update(entry["clocks"])
    out(f"{'clock edge':<36}{'flop bits':>10}{'drawn':>8}")
    for index, clock in enumerate(data["clocks"]):
        out(f"{clock['edge'] + ' ' + clock['net']:<36}{per_clock[index]:>10}{drawn_clock[index]:>8}")
    if arguments.selected is not None:
        out("")
        out(f"{'selected by':<44}{'upsets':>8}{'same':>8}{'changed':>9}{'other':>7}")
        for pattern in arguments.select:
            counts = per_pattern[pattern]
            total = sum(counts.values())
            other = total - counts["same"] - counts["changed"]
            out(f"{pattern:<44}{total:>8}{counts['same']:>8}{counts['changed']:>9}{other:>7}")
    moved = [shift for shift in shifts if shift > 0]
    out(f"flips moved clear of a clock edge: {len(moved)} of {len(shifts)}"
        f"{f', largest move {max(moved)} ps' if moved else ''}")
    if compared is not None:
        out("")
        out(f"{'copy instance':<60}{'RTL':>6}{'netlist':>9}")
        for instance, rtl_bits, netlist_bits in compared:
            out(f"{instance:<60}{rtl_bits:>6}{netlist_bits:>9}")
    out("")
    out("verdicts             " + ", ".join(f"{name} {count}" for name, count in sorted(verdicts.items())))
    for upset, name, verdict in changed:
        out(f"CHANGED upset {upset[0]} {name} at {upset[1] / 1e6:.6f} us: {verdict[2]} samples differ, "
            f"first {verdict[1]} slots after the upset (got {int(verdict[3]) & 0x7fff:#06x}, "
            f"expected {int(verdict[4]) & 0x7fff:#06x})")
    for upset, name, verdict in broken:
        out(f"NO VERDICT upset {upset[0]} {name} at {upset[1] / 1e6:.6f} us: {' '.join(verdict)}")

    for upset, name, verdict in selfcheck_missed:
        out(f"SELF-CHECK MISSED upset {upset[0]} {name} at {upset[1] / 1e6:.6f} us: {' '.join(verdict)}")
    out("")
    selfcheck_failed = bool(selfcheck_missed) or arguments.selfcheck == 0
    out(f"{'FAIL' if selfcheck_failed else 'PASS'} self-check: {selfcheck['changed']} of {arguments.selfcheck} "
        f"upsets in {', '.join(SELFCHECK)} changed samples")
    failed = bool(changed or broken or not golden_pass or not campaign_done or status != 0 or selfcheck_failed)
    out(f"{'FAIL' if failed else 'PASS'} upset campaign: {verdicts['same']} of {arguments.count} upsets changed no "
        f"sample, {len(changed)} changed samples, {len(broken)} gave no verdict")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "record.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    raise SystemExit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("population")
    prepare.add_argument("--rtl", required=True, help="Yosys JSON of the elaborated RTL after proc")
    prepare.add_argument("--netlist", help="synthesized netlist, for the per-copy comparison")
    prepare.add_argument("--out", required=True)
    run = commands.add_parser("run")
    run.add_argument("--population", required=True)
    run.add_argument("--binary", required=True)
    run.add_argument("--case", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--count", type=int, required=True)
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--window-turns", type=int, default=20)
    run.add_argument("--run-turns", type=int, default=3)
    run.add_argument("--jobs", type=int, default=2)
    run.add_argument("--child-seconds", type=int, default=300)
    run.add_argument("--limit", type=int, default=14400, help="wall-clock limit of the whole run in seconds")
    run.add_argument("--flops-only", action="store_true", help="draw from the protected flops alone")
    run.add_argument("--every-flop", action="store_true",
                     help="one upset on every protected flop bit instead of a draw (--count is ignored)")
    run.add_argument("--only", help="draw only from flops and RAMs whose path matches this expression")
    run.add_argument("--select", nargs="+", metavar="PATTERN",
                     help="with --every-flop, only flop bits whose RTL path or module name matches one of these "
                          "shell-style patterns (register_bank.copy_?.*, secded_ram_check)")
    run.add_argument("--selfcheck", type=int, default=10,
                     help="upsets in datapath registers outside the copies, each of which must change a sample")
    arguments = parser.parse_args()
    if arguments.command == "population":
        command_population(arguments)
    else:
        if arguments.jobs > 8:
            parser.error("--jobs is at most 8")
        if arguments.select and not arguments.every_flop:
            parser.error("--select needs --every-flop")
        command_run(arguments)


if __name__ == "__main__":
    main()
