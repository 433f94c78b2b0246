"""One-line faults of the RTL that the bench must catch, each built into its own copy of the RTL.

    python3 scripts/fault_probes.py [--probes FILE] [--work DIR] [--jobs N]

The probes file (tests/fault_probes.toml) lists each fault: the file, the exact text of the line before and after
the edit, the bench runs (plusargs) that must fail on it, and a regular expression that the BENCH FAIL line must
match, so that the run fails for the reason that the probe names. The bench of design.json is first built on the
unchanged RTL and must pass those same runs. Each fault is then built in a copy of rtl/ under the work folder and
run with the first clock's period and +verilator+seed+1, as sign-off runs the bench.

The script fails when the old text does not occur exactly once in its file, when a build fails, when a run of the
unchanged RTL does not pass, and when a run of a fault passes, ends without a BENCH line, fails for another reason
or runs past its time limit. It prints one line per fault and run, and fault_probes: PASS or FAIL last.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from macro_activity import CELL_MODELS  # noqa: E402

RUN_SECONDS = 120


def fail(message):
    print(f"fault_probes: {message}")
    print("fault_probes: FAIL")
    sys.exit(1)


def read_probes(path):
    with open(path, "rb") as file:
        faults = tomllib.load(file).get("fault", [])
    if not faults:
        fail(f"{path} lists no [[fault]]")
    for fault in faults:
        for key in ("name", "file", "old", "new", "runs", "expect"):
            if key not in fault:
                fail(f"{path}: fault {fault.get('name', '?')} has no {key}")
        if not fault["runs"]:
            fail(f"{path}: fault {fault['name']} names no run")
    return faults


def make_copy(work, fault):
    """A copy of rtl/ with the fault's one-line edit, or the unchanged RTL when fault is None."""
    name = "rtl" if fault is None else fault["name"]
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    if fault is not None:
        if not fault["file"].startswith("rtl/"):
            fail(f"fault {name}: {fault['file']} is not under rtl/")
        path = os.path.join(folder, fault["file"])
        if not os.path.isfile(path):
            fail(f"fault {name}: {fault['file']} does not exist")
        with open(path) as file:
            text = file.read()
        found = text.count(fault["old"])
        if found != 1:
            fail(f"fault {name}: the old text occurs {found} times in {fault['file']}, not once")
        with open(path, "w") as file:
            file.write(text.replace(fault["old"], fault["new"]))
    return name, folder


def build(design, folder):
    cells = os.path.join(folder, "cells.sv")
    with open(cells, "w") as file:
        file.write(CELL_MODELS)
    sources = [os.path.join(folder, path) if path.startswith("rtl/") else os.path.join(ROOT, path)
               for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    obj = os.path.join(folder, "obj")
    verilate = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale",
                design["bench"].get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
                "--prefix", "Vbench", "--Mdir", obj, "-o", "bench", "--output-groups", "4",
                "--output-split-cfuncs", "1000", cells, os.path.join(ROOT, "models/fakeregfile_128x64.sv"),
                *sources, *bench]
    # The bench's test process is one long function, which takes minutes to optimise; without
    # optimisation the build takes under a minute and the workload run a few seconds.
    compile_ = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O0", "OPT_GLOBAL=-O0",
                "OPT_SLOW=-O0", "OBJCACHE="]
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        for command in (verilate, compile_):
            if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return False, log_path
    return True, log_path


def run(design, folder, plusargs):
    """The last BENCH line of one run, or why there is none."""
    period_ns = design["clocks"][0]["period_ns"]
    words = [f"+{word.lstrip('+')}" for word in plusargs.split()]
    log_path = os.path.join(folder, "run_" + re.sub(r"[^\w=]+", "_", plusargs.strip("+")) + ".log")
    try:
        with open(log_path, "w") as log:
            subprocess.run([os.path.join(folder, "obj", "bench"), "+verilator+seed+1", *words,
                            f"+period_ns={period_ns}"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                           timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {RUN_SECONDS} s ({log_path})"
    with open(log_path) as file:
        lines = [line.strip() for line in file if line.startswith("BENCH ")]
    if not lines:
        return None, f"no BENCH line ({log_path})"
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    return (failures[0] if failures else lines[-1]), log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--probes", default=os.path.join(ROOT, "tests/fault_probes.toml"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/fault_probes"))
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    faults = read_probes(arguments.probes)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    copies = [make_copy(work, None)] + [make_copy(work, fault) for fault in faults]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda copy: build(design, copy[1]), copies))
    for (name, _), (built, log_path) in zip(copies, results):
        if not built:
            fail(f"{name}: Verilator could not build the bench (see {log_path})")

    failed = False
    base = copies[0][1]
    runs = sorted({plusargs for fault in faults for plusargs in fault["runs"]})
    for plusargs in runs:
        line, where = run(design, base, plusargs)
        if line != "BENCH PASS":
            print(f"fault_probes: the unchanged RTL does not pass {plusargs}: {line or where}")
            failed = True
        else:
            print(f"fault_probes: unchanged RTL passes {plusargs}")
    for fault, (name, folder) in zip(faults, copies[1:]):
        for plusargs in fault["runs"]:
            line, where = run(design, folder, plusargs)
            if line is None:
                print(f"fault_probes: {name} on {plusargs}: {where}")
                failed = True
            elif not line.startswith("BENCH FAIL"):
                print(f"fault_probes: {name} survived {plusargs} ({where})")
                failed = True
            elif not re.search(fault["expect"], line):
                print(f"fault_probes: {name} on {plusargs} failed for another reason: {line}")
                failed = True
            else:
                print(f"fault_probes: {name} caught by {plusargs}: {line}")
    print("fault_probes: FAIL" if failed else "fault_probes: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
