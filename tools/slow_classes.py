#!/usr/bin/env python3
"""Move Verilator's generated C++ files that hold a very long function from
the fast class list to the slow one, so that make compiles them with
OPT_SLOW (no optimization) instead of OPT_FAST.

The testbenches' case interpreters become single coroutines of 100,000 to
240,000 lines, because Verilator inlines every task that touches a module
variable. With optimization, g++ took some 40 minutes on the longest of
them; without, about two minutes. That code runs once per case command, so
it costs little simulation time.

usage: slow_classes.py CLASSES_MK [--lines N]

CLASSES_MK is the PREFIX_classes.mk that Verilator wrote next to the .cpp
files. The script fails if the file or a listed .cpp is missing or if the
fast list cannot be found, and prints each class it moved.
"""
import argparse
import os
import re
import sys

FUNCTION_START = re.compile(r"^[A-Za-z_][\w:<>,\s\*&]*\([^;]*\)\s*\{\s*$")


def longest_function(path):
    """Line count of the longest top-level function body in a generated file."""
    longest = 0
    start = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle):
            if FUNCTION_START.match(line):
                start = number
            elif line.startswith("}") and start is not None:
                longest = max(longest, number - start)
                start = None
    return longest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("classes_mk")
    parser.add_argument("--lines", type=int, default=20000,
                        help="a function longer than this moves its file to the slow list")
    args = parser.parse_args()

    if not os.path.isfile(args.classes_mk):
        sys.exit(f"slow_classes: {args.classes_mk} not found")
    directory = os.path.dirname(os.path.abspath(args.classes_mk))
    with open(args.classes_mk) as handle:
        text = handle.read()

    block = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:  \S+ \\\n)*)", text, re.M)
    slow = re.search(r"^VM_CLASSES_SLOW \+= \\\n", text, re.M)
    if block is None or slow is None:
        sys.exit(f"slow_classes: no VM_CLASSES_FAST or VM_CLASSES_SLOW list in {args.classes_mk}")

    keep, move = [], []
    for entry in re.findall(r"^  (\S+) \\$", block.group(1), re.M):
        source = os.path.join(directory, entry + ".cpp")
        if not os.path.isfile(source):
            sys.exit(f"slow_classes: {source} is listed but missing")
        lines = longest_function(source)
        (move if lines > args.lines else keep).append(entry)
        if lines > args.lines:
            print(f"slow_classes: {entry} has a function of {lines} lines, compiled without optimization")

    if not move:
        print("slow_classes: no function above the limit, lists unchanged")
        return
    fast_text = "VM_CLASSES_FAST += \\\n" + "".join(f"  {entry} \\\n" for entry in keep)
    text = text[:block.start()] + fast_text + text[block.end():]
    slow = re.search(r"^VM_CLASSES_SLOW \+= \\\n", text, re.M)
    text = text[:slow.end()] + "".join(f"  {entry} \\\n" for entry in move) + text[slow.end():]
    with open(args.classes_mk, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
