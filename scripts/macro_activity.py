"""Reads and writes of each register-file macro over the workload's trained window, from an RTL run in Verilator.

    python3 scripts/macro_activity.py [--work DIR] [--activity ACTIVITY.tcl] [--vcd RUN.vcd --log RUN.log]
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["u_lp_bank0", "u_lp_bank1", "u_lp_bank2", "u_lp_bank3", "u_lht0", "u_lht1",
          "u_lct", "u_gct0", "u_gct1", "u_cht0", "u_cht1"]
ENABLES = {"read_enable": "ren_in", "write_enable": "wen_in"}
BUSES = ["read_address", "write_address", "write_data", "write_mask"]
SCOPE = "keelung_bpu_tb.dut"

# The RTL instantiates the kit's clock gate, whose model is a UDP that Verilator cannot read.
CELL_MODELS = """\
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

DUMP = """\
module macro_activity_dump;
  string path;
  initial begin
    if (!$value$plusargs("macro_vcd=%s", path)) path = "macros.vcd";
    $dumpfile(path);
    $dumpvars;
  end
endmodule
"""


def fail(message):
    print(f"macro_activity: {message}")
    print("macro_activity: FAIL")
    sys.exit(1)


def power_settings():
    """The [power] table of the sign-off configuration and the files that it includes."""
    with open(os.path.join(ROOT, "signoff/keelung_bpu.toml"), "rb") as file:
        config = tomllib.load(file)
    power = dict(config.get("power", {}))
    for name in config.get("include", []):
        with open(os.path.join(ROOT, name), "rb") as file:
            power.update(tomllib.load(file).get("power", {}))
    for key in ("workload", "from_ns", "to_ns"):
        if key not in power:
            fail(f"signoff/keelung_bpu.toml and its includes have no [power] {key}")
    return power


def simulate(work, workload):
    """Builds the bench on the RTL with a trace of the macro wrappers only, and runs the workload."""
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    with open(os.path.join(ROOT, "design.json")) as file:
        design = json.load(file)
    os.makedirs(work, exist_ok=True)

    cells = os.path.join(work, "cells.sv")
    dump = os.path.join(work, "dump.sv")
    config = os.path.join(work, "trace.vlt")
    with open(cells, "w") as file:
        file.write(CELL_MODELS)
    with open(dump, "w") as file:
        file.write(DUMP)
    with open(config, "w") as file:
        file.write("`verilator_config\ntracing_off -scope \"*\"\n")
        for macro in MACROS:
            file.write(f"tracing_on -scope \"{SCOPE}.{macro}\" -levels 1\n")

    sources = [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    build_log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "--trace", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", "-j", "3",
               config, cells, os.path.join(ROOT, "models/fakeregfile_128x64.sv"), *sources, dump]
    with open(build_log, "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"Verilator could not build the bench (see {build_log})")

    vcd = os.path.join(work, "workload.vcd")
    log_path = os.path.join(work, "workload.log")
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = [f"+{word.lstrip('+')}" for word in workload.split()]
    with open(log_path, "w") as log:
        subprocess.run([os.path.join(work, "obj", "bench"), "+verilator+seed+1", *plusargs,
                        f"+period_ns={period_ns}", f"+macro_vcd={vcd}"],
                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    return vcd, log_path


def figures(log_path, names):
    with open(log_path) as file:
        text = file.read()
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail(f"the workload did not pass (see {log_path})")
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    values = []
    for name in names:
        if isinstance(name, (int, float)):
            values.append(float(name))
        elif name in found:
            values.append(float(found[name]))
        else:
            fail(f"the run prints no FIGURE {name} (see {log_path})")
    return values


def read_header(file):
    """Identifier codes of the clock, enables and buses of each macro wrapper."""
    signals = {}
    scope = []
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            path = ".".join(scope)
            for macro in MACROS:
                if path == f"{SCOPE}.{macro}" and words[4] in ["clk", *ENABLES, *BUSES]:
                    signals.setdefault(words[3], []).append((macro, words[4]))
        elif words[0] == "$enddefinitions":
            return signals
    fail("the waveform has no $enddefinitions")


def count(vcd, from_ns, to_ns):
    """Rising clock edges in [from_ns, to_ns), with the enables as they stood before each edge."""
    with open(vcd) as file:
        signals = read_header(file)
        present = {(macro, name) for entries in signals.values() for macro, name in entries}
        for macro in MACROS:
            for name in ["clk", *ENABLES]:
                if (macro, name) not in present:
                    fail(f"the waveform has no {SCOPE}.{macro}.{name}")
        clock = next(code for code, entries in signals.items() if (MACROS[0], "clk") in entries)

        values = {}
        result = {macro: {"reads": 0, "writes": 0, **{bus: 0 for bus in BUSES}} for macro in MACROS}
        edges = []
        last_ps = 0

        def settle(time_ps, changes):
            in_window = from_ns * 1000 <= time_ps < to_ns * 1000
            if changes.get(clock) == "1" and values.get(clock) == "0" and in_window:
                edges.append(time_ps)
                for code, entries in signals.items():
                    for macro, name in entries:
                        if name in ENABLES and values.get(code) == "1":
                            result[macro]["reads" if name == "read_enable" else "writes"] += 1
            for code, value in changes.items():
                if in_window and code in values:
                    old = values[code]
                    toggles = sum(a != b for a, b in zip(old.rjust(len(value), "0"), value.rjust(len(old), "0")))
                    for macro, name in signals[code]:
                        if name in BUSES:
                            result[macro][name] += toggles
                values[code] = value

        time_ps = 0
        changes = {}
        for line in file:
            if line.startswith("#"):
                settle(time_ps, changes)
                changes = {}
                time_ps = int(line[1:])
                last_ps = time_ps
            elif line[0] in "01xz" and line[1:].strip() in signals:
                changes[line[1:].strip()] = line[0]
            elif line[0] == "b":
                value, code = line[1:].split()
                if code in signals:
                    changes[code] = value
        settle(time_ps, changes)

    if to_ns * 1000 > last_ps or from_ns >= to_ns:
        fail(f"window {from_ns:g} to {to_ns:g} ns is not inside the run, which ends at {last_ps / 1000:g} ns")
    if len(edges) < 2:
        fail(f"no clock edges between {from_ns:g} and {to_ns:g} ns")
    period_ns = (edges[-1] - edges[0]) / (len(edges) - 1) / 1000
    expected = round((to_ns - from_ns) / period_ns)
    if abs(len(edges) - expected) > 1:
        fail(f"{len(edges)} clock edges in the window, {expected} expected at {period_ns:.4f} ns")
    return len(edges), period_ns, result


def compare_activity(path, cycles, result):
    """Cycles that the sign-off's netlist activity implies, from each enable pin's duty over the same window."""
    duties = {}
    with open(path) as file:
        for line in file:
            match = re.match(r'set "::so::activity\((\w+)\.u_macro\.(\w+)\)" \{(\S+) (\S+)\}', line)
            if match:
                duties[(match.group(1), match.group(2))] = float(match.group(4))
    misses = []
    for macro in MACROS:
        for name, pin in ENABLES.items():
            if (macro, pin) not in duties:
                fail(f"{path} has no activity for {macro}.u_macro.{pin}")
            implied = duties[(macro, pin)] * cycles
            counted = result[macro]["reads" if name == "read_enable" else "writes"]
            if abs(implied - counted) > 1:
                misses.append(f"{macro}.{pin}: {counted} cycles counted, {implied:.1f} from the netlist's duty")
    for miss in misses:
        print(f"macro_activity: {miss}")
    if misses:
        fail(f"{len(misses)} enables disagree with {path}")
    print(f"macro_activity: every enable agrees within one cycle with {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/macro_activity"))
    parser.add_argument("--vcd", help="an existing waveform of the macro wrappers, instead of a new run")
    parser.add_argument("--log", help="the bench's log of that run, with its FIGURE lines")
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"),
                        help="times in place of the [power] figures of the sign-off configuration")
    parser.add_argument("--activity", help="the sign-off's activity file of the same workload, to compare with")
    arguments = parser.parse_args()

    power = power_settings()
    if arguments.vcd or arguments.log:
        if not (arguments.vcd and arguments.log):
            fail("--vcd and --log go together")
        vcd, log_path = arguments.vcd, arguments.log
    else:
        vcd, log_path = simulate(os.path.abspath(arguments.work), power["workload"])
    for path in (vcd, log_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    from_ns, to_ns = figures(log_path, arguments.window or [power["from_ns"], power["to_ns"]])

    cycles, period_ns, result = count(vcd, from_ns, to_ns)
    print(f"macro_activity: {power['workload']}, {cycles} cycles of {period_ns:.3f} ns from {from_ns:g} to {to_ns:g} ns")
    print(f"{'macro':<12} {'reads':>6} {'read %':>7} {'writes':>6} {'write %':>7}"
          f" {'raddr/cyc':>9} {'waddr/cyc':>9} {'wdata/cyc':>9} {'wmask/cyc':>9}")
    for macro in MACROS:
        counts = result[macro]
        print(f"{macro:<12} {counts['reads']:>6} {100 * counts['reads'] / cycles:>7.1f}"
              f" {counts['writes']:>6} {100 * counts['writes'] / cycles:>7.1f}"
              + "".join(f" {counts[bus] / cycles:>9.2f}" for bus in BUSES))
    reads = sum(result[macro]["reads"] for macro in MACROS)
    writes = sum(result[macro]["writes"] for macro in MACROS)
    full = cycles * len(MACROS)
    print(f"{'all':<12} {reads:>6} {100 * reads / full:>7.1f} {writes:>6} {100 * writes / full:>7.1f}")

    if arguments.activity:
        compare_activity(arguments.activity, cycles, result)
    print("macro_activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
