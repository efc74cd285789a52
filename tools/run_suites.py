#!/usr/bin/env python3
"""Run make targets side by side, keep each log, and add up their results.

A target that prints a line 'N passed, M failed' contributes those counts.
A stage without such a line counts as one check, passed if make succeeded.
A target that succeeds while its last count line reports failures, or that
fails while reporting none, is counted as failed.

A failing check listed in tests/known_misses.txt stays in the suite and is
reported as a known miss. A target passes with known misses only when every
one of its failures is listed, and a listed check that passes fails the run,
so the list cannot go stale."""
import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

COUNT_LINE = re.compile(r"^(?:[\w-]+:\s*)?(\d+) passed, (\d+) failed")
RESULT_LINE = re.compile(r"^\s*(PASS|FAIL|pass)\s+(.+?)(?:\s+\(.*)?$")
KNOWN_MISSES = "tests/known_misses.txt"


def known_misses(path):
    misses = {}
    if not os.path.exists(path):
        return misses
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"run_suites: {path}: unparsed line: {line.rstrip()}")
        misses.setdefault(fields[0], set()).add(" ".join(fields[1].split()))
    return misses


def sort_failures(target, output, failed, misses):
    """Known misses among the failures, and listed checks that passed."""
    listed = misses.get(target, set())
    failing, passing = set(), set()
    for line in output.splitlines():
        match = RESULT_LINE.match(line)
        if not match:
            continue
        name = " ".join(match.group(2).split())
        (failing if match.group(1) == "FAIL" else passing).add(name)
    known = failing & listed
    unlisted = failing - listed
    return known, unlisted, passing & listed


def group_alive(group):
    try:
        os.killpg(group, 0)
        return True
    except ProcessLookupError:
        return False
    except PermissionError:
        return True


def stop_group(process):
    """Terminate the suite's process group, then kill what is left after 10 s."""
    for sig, wait in ((signal.SIGTERM, 10.0), (signal.SIGKILL, 5.0)):
        try:
            os.killpg(process.pid, sig)
        except ProcessLookupError:
            return
        limit = time.time() + wait
        # make itself is reaped here, or as a zombie it would keep the group alive
        while time.time() < limit and (process.poll() is None or group_alive(process.pid)):
            time.sleep(0.2)
        if not group_alive(process.pid):
            return


def run(target, log_dir, timeout, misses, directory):
    log_path = os.path.join(log_dir, f"{target}.log")
    started = time.time()
    # Each suite runs in a session of its own, so that a time-out stops every
    # process it started (compilers, simulators, their children), not only make.
    process = subprocess.Popen(["make", "--no-print-directory", "-C", directory, target], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        stop_group(process)
        output, _ = process.communicate()
        output = (output or "") + f"\nrun_suites: {target} timed out after {timeout} s\n"
        code = -1
    finally:
        # a suite that ended with processes still running in its group
        left = group_alive(process.pid)
        if left:
            stop_group(process)
    open(log_path, "w").write(output)
    counts = [COUNT_LINE.match(line.strip()) for line in output.splitlines()]
    counts = [m for m in counts if m]
    elapsed = time.time() - started
    if counts:
        passed, failed = int(counts[-1].group(1)), int(counts[-1].group(2))
        if code != 0 and failed == 0:
            failed = 1
        if code == 0 and failed:
            code = 1
    else:
        passed, failed = (1, 0) if code == 0 else (0, 1)
    known, unlisted, passing = sort_failures(target, output, failed, misses)
    if passing:
        open(log_path, "a").write("".join(f"run_suites: listed as a known miss but passed: {name}\n"
                                          for name in sorted(passing)))
        failed += len(passing)
        known = set()
    elif known and not unlisted and failed == len(known):
        failed, code = 0, 0
    else:
        known = set()
    return target, passed, failed, len(known), code, elapsed, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", nargs="+")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--logs", default="build/results")
    parser.add_argument("--directory", default=".", help="where make runs (the checks of this script)")
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)

    misses = known_misses(KNOWN_MISSES)
    total_passed = total_failed = total_known = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run, t, arguments.logs, arguments.timeout, misses, arguments.directory)
                   for t in arguments.targets]
        for future in concurrent.futures.as_completed(futures):
            target, passed, failed, known, code, elapsed, log_path = future.result()
            state = ("ok" if not known else "known") if code == 0 and failed == 0 else "FAILED"
            print(f"{state:6} {target:24} {passed:6} passed {failed:4} failed {known:3} known misses "
                  f"{elapsed:7.0f} s  {log_path}", flush=True)
            if state != "ok":
                tail = open(log_path).read().splitlines()[-15:]
                for line in tail:
                    print(f"       | {line}")
            total_passed += passed
            total_failed += failed
            total_known += known
    print(f"{total_passed} passed, {total_failed} failed, {total_known} known misses")
    return 0 if total_failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
