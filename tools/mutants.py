#!/usr/bin/env python3
"""Planted faults: draw rows into the committed table, or run every row.

draw: picks lines at random (fixed seed per row) from the design, constraint
and flow files, and for each picks a fault from the fixed operator list.
Rows are only ever appended.
run: applies each row to a copy of the tree and requires its check to fail."""
import argparse
import concurrent.futures
import csv
import difflib
import os
import random
import re
import shutil
import signal
import subprocess
import threading
import sys

TABLE = "tests/mutants/table.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status", "note"]

# fixed operator list: name -> (pattern, replacement function)
def _plus_one(match):
    return str(int(match.group(0)) + 1)

OPERATORS = {
    "equal-to-unequal": (r"==", lambda m: "!="),
    "unequal-to-equal": (r"!=", lambda m: "=="),
    "and-to-or": (r"&&", lambda m: "||"),
    "or-to-and": (r"\|\|", lambda m: "&&"),
    "plus-to-minus": (r"(?<=\s)\+(?=\s)", lambda m: "-"),
    "minus-to-plus": (r"(?<=\s)-(?=\s)", lambda m: "+"),
    "less-to-greater": (r"(?<![<=])<(?![<=])", lambda m: ">"),
    "constant-plus-one": (r"(?<![\w'.])\d+(?![\w'.])", _plus_one),
    "drop-negation": (r"!(?!=)", lambda m: ""),
    "invert-bitwise": (r"~", lambda m: ""),
    "frequency-down": (r'(FREQUENCY (?:PORT|NET) "[^"]+" )(\d+(?:\.\d+)?)',
                       lambda m: m.group(1) + str(round(float(m.group(2)) * 0.9, 3))),
    "site-next": (r"(?<=SITE \")([A-Z]+)(\d+)(?=\")", lambda m: m.group(1) + str(int(m.group(2)) + 1)),
    "iotype-swap": (r"IO_TYPE=LVDS\b", lambda m: "IO_TYPE=LVCMOS25"),
}

# files a row may be drawn from, and the check that must catch a fault there
SOURCES = [
    ("rtl/lib/", ".sv", "test-lib"),
    ("rtl/timing/", ".sv", "test-timing"),
    ("rtl/frontend/", ".sv", "test-datapath"),
    ("rtl/filter/", ".sv", "test-datapath"),
    ("rtl/equalizer/", ".sv", "test-datapath"),
    ("rtl/synth/", ".sv", "test-datapath"),
    ("rtl/eth/", ".sv", "test-eth"),
    ("rtl/regs/", ".sv", "test-eth"),
    ("rtl/record/lfb_post_mortem.sv", "", "test-record"),
    ("rtl/record/lfb_recorder.sv", "", "test-recorder"),
    ("rtl/record/lfb_recorder_control.sv", "", "test-recorder"),
    ("rtl/record/lfb_recorder_fifo.sv", "", "test-recorder"),
    ("rtl/record/lfb_recorder_writer.sv", "", "test-recorder"),
    ("rtl/record/lfb_sdram.sv", "", "test-recorder"),
    ("rtl/record/lfb_sdram_pkg.sv", "", "test-recorder"),
    ("constraints/lfb.lpf", "", "check-constraints-table"),
]


# declarations and parameter defaults mostly give equivalent faults, so rows
# are drawn from statements only
DECLARATION = re.compile(r"^(parameter|localparam|input|output|inout|logic|wire|reg|typedef)\b|#\(")


def applicable(line):
    stripped = line.strip()
    if not stripped or stripped.startswith(("//", "#", "*", "/*")):
        return []
    if DECLARATION.search(stripped):
        return []
    return [name for name, (pattern, _) in OPERATORS.items() if re.search(pattern, line)]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def candidate_files(prefix, suffix):
    if os.path.isfile(prefix):
        return [prefix]
    found = []
    for root, _, names in os.walk(prefix):
        found.extend(os.path.join(root, n) for n in names if n.endswith(suffix))
    return sorted(found)


def draw(count, seed, source_filter):
    rows = read_table()
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    generator = random.Random(seed)
    sources = [s for s in SOURCES if source_filter is None or s[0].startswith(source_filter)]
    for _ in range(count):
        for _attempt in range(200):
            prefix, suffix, check = generator.choice(sources)
            files = candidate_files(prefix, suffix)
            if not files:
                continue
            path = generator.choice(files)
            lines = open(path).read().splitlines()
            indices = [i for i, line in enumerate(lines) if applicable(line)]
            if not indices:
                continue
            index = generator.choice(indices)
            operator = generator.choice(applicable(lines[index]))
            rows.append({"id": str(next_id), "file": path, "anchor": lines[index].strip(),
                         "operator": operator, "check": check, "status": "active",
                         "note": f"drawn with seed {seed}"})
            next_id += 1
            break
        else:
            sys.exit("mutants: could not draw a row")
    write_table(rows)


def locate(lines, anchor):
    stripped = [line.strip() for line in lines]
    if anchor in stripped:
        return stripped.index(anchor), "exact"
    # the line was moved or rewritten: follow it to its closest match
    best = difflib.get_close_matches(anchor, stripped, n=1, cutoff=0.75)
    if best:
        return stripped.index(best[0]), "followed"
    return None, "lost"


# a failed case as the suites print it ("FAIL name ..." or "checker: FAIL, ...")
FAILED_CASE = re.compile(r"^\s*FAIL\b|: FAIL\b")


def check_until_caught(tree, check, limit=1800):
    """Run the check in the mutated tree. The first failed case catches the
    mutant, so the rest of the suite is stopped there. Returns the output and
    the exit code, 1 when stopped on a failed case, None on the time limit."""
    process = subprocess.Popen(["make", "--no-print-directory", "-C", tree, check], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    timer = threading.Timer(limit, lambda: os.killpg(process.pid, signal.SIGKILL))
    timer.start()
    lines, caught = [], False
    try:
        for line in process.stdout:
            lines.append(line)
            if FAILED_CASE.match(line):
                caught = True
                break
    finally:
        timed_out = not timer.is_alive() and not caught
        timer.cancel()
        if caught or process.poll() is None:
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        process.stdout.close()
        code = process.wait()
    if caught:
        lines.append("mutants: stopped at the first failed case\n")
        return "".join(lines), 1
    if timed_out:
        return "".join(lines) + "timed out\n", None
    return "".join(lines), code


def run_row(row, jobs_dir):
    tree = os.path.join(jobs_dir, f"mutant_{row['id']}")
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(".", tree, ignore=shutil.ignore_patterns("build", ".git"), symlinks=True)
    os.makedirs(os.path.join(tree, "build"), exist_ok=True)
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return False, f"FAIL mutant {row['id']}: file {row['file']} is gone"
    lines = open(path).read().split("\n")
    index, how = locate(lines, row["anchor"])
    if index is None:
        return False, f"FAIL mutant {row['id']}: line no longer found in {row['file']}"
    pattern, replace = OPERATORS[row["operator"]]
    changed, hits = re.subn(pattern, replace, lines[index], count=1)
    if hits == 0 or changed == lines[index]:
        return False, f"FAIL mutant {row['id']}: operator {row['operator']} does not apply to the line"
    lines[index] = changed
    open(path, "w").write("\n".join(lines))
    label = f"mutant {row['id']} ({row['operator']} in {row['file']}, line {index + 1}, {how})"
    output, code = check_until_caught(tree, row["check"])
    open(os.path.join(jobs_dir, f"mutant_{row['id']}.log"), "w").write(output)
    shutil.rmtree(tree, ignore_errors=True)
    if code is None:
        return False, f"FAIL {label}: {row['check']} timed out"
    if code != 0:
        return True, f"PASS {label} caught by {row['check']}"
    return False, f"FAIL {label} not caught by {row['check']}"


def run(selected, jobs_dir, jobs):
    rows = [r for r in read_table() if r["status"] == "active" and (not selected or r["id"] in selected)]
    if not rows:
        print("mutants: FAIL: no active row in the table")
        return 1
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for ok, message in pool.map(lambda row: run_row(row, jobs_dir), rows):
            print(message, flush=True)
            caught += ok
            missed += not ok
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--source", default=None)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--dir", default="build/mutants")
    run_parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.source)
        return 0
    os.makedirs(arguments.dir, exist_ok=True)
    return run(set(arguments.ids), os.path.abspath(arguments.dir), arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
