#!/usr/bin/env python3
"""Fail on nextpnr-ecp5 log lines that mean a constraint was dropped or a clock missed its target."""

import argparse
import re
import sys

DROPPED = [
    re.compile(r"does not exist in design, ignoring clock constraint"),
    re.compile(r"ignoring unsupported LPF command"),
    re.compile(r"^ERROR:"),
]
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
ROUTED = re.compile(r"^Info: Routing complete\.")
# nextpnr prints this heading only when a hold check fails, so a routed log
# without it has no hold violation
HOLD = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock '[^']+'|path '[^']+' -> '[^']+')")


def read_log(path, routed=False):
    """Return (problems, final fmax lines) of one log."""
    problems, fmax = [], {}
    routed_at, holds, hold_paths = None, 0, []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        return ["cannot read %s: %s" % (path, error)], {}
    for number, line in enumerate(lines):
        if ROUTED.search(line):
            routed_at = number
        match = HOLD.search(line)
        if match:
            holds = int(match.group(1))
        match = HOLD_PATH.search(line)
        if match:
            hold_paths.append(match.group(1))
        for pattern in DROPPED:
            if pattern.search(line):
                problems.append(line.strip())
        match = FMAX.search(line)
        if match:
            clock, achieved, verdict, target = match.groups()
            fmax[clock] = (float(achieved), verdict, float(target))
    for clock, (achieved, verdict, target) in fmax.items():
        if verdict != "PASS":
            problems.append("clock %s reaches %.2f MHz, target %.2f MHz" % (clock, achieved, target))
    if routed:
        after = [line for line in lines[routed_at:] if FMAX.search(line)] if routed_at is not None else []
        if routed_at is None:
            problems.append("routing did not complete")
        elif not after:
            problems.append("no timing report after routing")
        elif holds:
            problems.append("%d hold violations (%s)" % (holds, ", ".join(sorted(set(hold_paths))) or "unnamed"))
        else:
            print("check_pnr_log: %s: no hold violation reported after routing" % path)
    return problems, fmax


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--routed", action="store_true",
                        help="the log must end a completed route, with its timing report and no hold violation")
    parser.add_argument("--summary", action="store_true",
                        help="seed table; passes when the first log and at least one other pass")
    args = parser.parse_args()

    results = []
    for path in args.logs:
        problems, fmax = read_log(path, args.routed)
        if args.summary and not fmax and not problems:
            problems = ["no timing report in %s" % path]
        results.append((path, problems, fmax))

    if not args.summary:
        path, problems, _ = results[0]
        for problem in problems:
            print("check_pnr_log: %s: %s" % (path, problem))
        return 1 if problems else 0

    clocks = sorted({clock for _, _, fmax in results for clock in fmax})
    print("| Log | Result | " + " | ".join(clocks) + " |")
    print("|---|---|" + "---|" * len(clocks))
    for path, problems, fmax in results:
        cells = ["%.1f" % fmax[clock][0] if clock in fmax else "-" for clock in clocks]
        print("| %s | %s | %s |" % (path, "FAIL" if problems else "PASS", " | ".join(cells)))
    for path, problems, _ in results:
        for problem in problems:
            print("check_pnr_log: %s: %s" % (path, problem))
    committed = not results[0][1]
    others = sum(1 for _, problems, _ in results[1:] if not problems)
    return 0 if committed and others >= 1 else 1


if __name__ == "__main__":
    sys.exit(main())
