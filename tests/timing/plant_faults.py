#!/usr/bin/env python3
"""Build the timing testbench once per planted fault and require its case to fail."""
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests/cases/timing/planted_faults.txt"
LIBRARY = ["rtl/lib/lfb_pkg.sv", "rtl/lib/vote3.sv", "rtl/lib/tmr_sync.sv", "rtl/lib/reset_sync.sv"]
TIMING = ["lfb_timing_pkg.sv", "lfb_rf_monitor.sv", "lfb_reference_switch.sv",
          "lfb_timing_control.sv", "lfb_acquire.sv", "lfb_labels.sv", "lfb_mute.sv", "lfb_timing.sv"]


def run_fault(build, index, row):
    case, name, text, replacement = row
    work = build / f"fault_{index}"
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for source in TIMING:
        shutil.copy(ROOT / "rtl/timing" / source, work / "rtl" / source)
    target = work / "rtl" / name
    original = target.read_text()
    if original.count(text) != 1:
        return f"fault {index} ({case}): text found {original.count(text)} times in {name}"
    target.write_text(original.replace(text, replacement))

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1",
               "-Wno-lint", "-Wno-style", "--top-module", "tb_timing",
               "-Mdir", str(work / "obj"), "-o", "../tb_timing",
               str(ROOT / "rtl/timing/lfb_timing.vlt")]
    command += [str(ROOT / source) for source in LIBRARY]
    command += [str(work / "rtl" / source) for source in TIMING]
    command += [str(ROOT / "tests/timing/tb_timing.sv")]
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        return f"fault {index} ({case}): does not build"
    try:
        run = subprocess.run([str(work / "tb_timing"), f"+test={case}"],
                             capture_output=True, text=True, timeout=600)
        passed = run.returncode == 0 and f"PASS {case} " in run.stdout
    except subprocess.TimeoutExpired:
        passed = False
    if passed:
        return f"MISSED fault {index}: {case} passes with {name} changed"
    return f"caught fault {index}: {case} fails with {name} changed"


def main():
    build = ROOT / "build/timing/planted"
    rows = []
    for number, line in enumerate(TABLE.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4:
            sys.exit(f"{TABLE.name}:{number}: expected four fields")
        rows.append(fields)
    if not rows:
        sys.exit("no planted faults in the table")

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(8, os.cpu_count() or 1)) as pool:
        results = list(pool.map(lambda item: run_fault(build, *item), enumerate(rows)))
    for line in results:
        print(line)
    caught = sum(line.startswith("caught") for line in results)
    print(f"planted faults: {caught} of {len(rows)} caught")
    return 0 if caught == len(rows) else 1


if __name__ == "__main__":
    sys.exit(main())
