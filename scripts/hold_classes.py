"""Hold buffers of a routed keelung_bpu by path class and by the repair round that inserted them.

    openroad -no_init -python -exit scripts/hold_classes.py --logs LOGS [--buffers FILE.tsv] FINAL.odb \
        9_stitch.odb 10_repair.odb 11_route.odb 12_eco_shift.odb 12_eco.odb 12_clock.odb 12_clock_hold.odb

Exits 1 when the databases are not the stages in flow order, when a hold buffer has a cell that the repair
rounds do not use, or when a buffer cannot be classified.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ["9_stitch", "10_repair", "11_route", "12_eco_shift", "12_eco", "12_clock", "12_clock_hold"]
ROUNDS = [
    ("repair", "10_repair", "repair.tcl"),
    ("shift_hold", "10_repair", "shift_hold.tcl"),
    ("route", "11_route", "route.tcl"),
    ("eco_shift", "12_eco_shift", "eco.tcl shift"),
    ("eco_flow", "12_eco", "eco.tcl flow"),
    ("clock", "12_clock", "clock_eco.tcl"),
    ("clock_hold", "12_clock_hold", "eco.tcl flow, last"),
]
CLASSES = [
    ("scan_between_leaves", "scan link between leaves"),
    ("scan_within_leaf", "scan link within a leaf"),
    ("scan_in_port", "scan_in port to first flop"),
    ("input_port", "functional input port"),
    ("output_port", "output port"),
    ("macro_input", "macro input"),
    ("clock_crossing", "clk and ring_clk crossing"),
    ("register", "functional flop to flop"),
]

# The repair rounds insert BUFx2 at RVT; the last round's setup repair may swap its Vt.
HOLD_CELLS = {"BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL"}
HOLD_NAME = re.compile(r"hold(\d+)$")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
SEQUENTIAL = re.compile(r"(DFF|SDF|DLL|DHL|ICG)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

# Ports without a hold check in any mode: resets, and the test inputs (false path or constant).
UNTIMED_PORTS = re.compile(r"(rst_n|ring_rst_n|trst_n|scan_en|test_mode)$")
CONE_LEVELS = 8


class Failure(Exception):
    pass


def open_block(path):
    from openroad import Design, Tech

    if not os.path.isfile(path):
        raise Failure(f"{path}: no such database")
    # The design keeps no reference to its technology, so both go back to the caller.
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None or block.getName() != "keelung_bpu":
        raise Failure(f"{path}: not a keelung_bpu database")
    return (tech, design), block


def hold_buffers(block, path):
    found = {}
    for inst in block.getInsts():
        match = HOLD_NAME.match(inst.getName())
        if not match:
            continue
        master = inst.getMaster().getName()
        if master not in HOLD_CELLS:
            raise Failure(f"{path}: hold buffer {inst.getName()} is a {master}, which no repair round inserts")
        found[inst.getName()] = int(match.group(1))
    return found


def log_count(path, pattern):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such log")
    with open(path) as file:
        counts = [int(match.group(1)) for match in re.finditer(pattern, file.read(), re.M)]
    if len(counts) != 1:
        raise Failure(f"{path}: expected one line matching '{pattern}', found {len(counts)}")
    return counts[0]


def stage_of(path):
    return re.sub(r"\.odb$", "", os.path.basename(path))


def attribute(final_path, stage_paths, logs):
    """Round that inserted each hold buffer of the final database, from the stages' instance sets."""
    names = [stage_of(path) for path in stage_paths]
    # Up to run 9 the flow had no second flow round, and up to run 11 no clock split with its hold round.
    if names not in (STAGES, STAGES[:-2], STAGES[:-3]):
        raise Failure(f"stage databases are {' '.join(names) or 'none'}, expected {' '.join(STAGES)} in that order")

    stage_sets = []
    for path in stage_paths:
        handles, block = open_block(path)
        stage_sets.append(hold_buffers(block, path))
    if stage_sets[0]:
        raise Failure(f"{stage_paths[0]} already holds {len(stage_sets[0])} hold buffers before any repair")

    handles, block = open_block(final_path)
    final = hold_buffers(block, final_path)

    first = {}
    for name in final:
        present = [name in stage for stage in stage_sets]
        if not present[-1]:
            raise Failure(f"{name} is in {final_path} but not in {stage_paths[-1]}")
        index = present.index(True)
        if not all(present[index:]):
            gap = names[present.index(False, index)]
            raise Failure(f"{name} appears in {names[index]}, is missing from {gap} and is back later: stage order broken")
        first[name] = names[index]

    # 10_repair holds two rounds. The resizer numbers new instances from one counter kept in the database,
    # so the shift round's buffers are the highest-numbered of that stage; the logs give the split.
    repair_new = sorted((number, name) for name, number in final.items() if first[name] == "10_repair")
    # Up to run 9 the stage repaired hold twice; later it repairs setup only.
    shift_log = os.path.join(logs, "10_shift_hold.log")
    if os.path.exists(shift_log):
        repair_count = log_count(os.path.join(logs, "10_repair.log"), r"^repair: \d+ cells from setup repair, (\d+) hold buffers")
        shift_count = log_count(shift_log, r"^shift: (\d+) hold buffers")
    else:
        log_count(os.path.join(logs, "10_repair.log"), r"^repair: (\d+) cells from setup repair$")
        repair_count = shift_count = 0
    if repair_count + shift_count != len(repair_new):
        raise Failure(f"10_repair adds {len(repair_new)} hold buffers, its logs report {repair_count} + {shift_count}")

    rounds = {}
    for name, stage in first.items():
        rounds[name] = {"10_repair": "repair", "11_route": "route", "12_eco_shift": "eco_shift", "12_eco": "eco_flow",
                        "12_clock": "clock", "12_clock_hold": "clock_hold"}[stage]
    for _, name in repair_new[repair_count:]:
        rounds[name] = "shift_hold"

    # Later rounds number their buffers above earlier ones.
    order = [key for key, _, _ in ROUNDS]
    ranges = defaultdict(list)
    for name, key in rounds.items():
        ranges[key].append(final[name])
    previous = None
    for key in order:
        if not ranges[key]:
            continue
        if previous is not None and min(ranges[key]) < max(ranges[previous]):
            raise Failure(f"round {key} numbers buffers below round {previous}: stage order broken")
        previous = key
    return handles, block, rounds


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        return bterm
    return None


def is_buffer(inst):
    master = inst.getMaster()
    return not master.isBlock() and BUFFER.match(master.getName()) is not None


def is_port(term):
    return not hasattr(term, "getInst")


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0] if len(outputs) == 1 else None


def source(net):
    """Driver behind a net, through buffers and inverters."""
    for _ in range(64):
        term = driver(net)
        if term is None or is_port(term) or not is_buffer(term.getInst()):
            return term
        net = term.getInst().findITerm("A").getNet()
    return None


def sinks(net, seen):
    """Loads behind a net, through buffers and inverters."""
    found = list(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if not is_buffer(inst):
            found.append(iterm)
        elif inst.getName() not in seen:
            seen.add(inst.getName())
            output = output_of(inst)
            if output is not None:
                found.extend(sinks(output.getNet(), seen))
    return found


def clock_root(iterm):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        term = driver(net)
        if term is None or is_port(term):
            return ""
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def start_points(term):
    """Input ports and register clocks within a few levels of logic ahead of a cell output."""
    ports, clocks = set(), set()
    frontier, seen = [term], set()
    for _ in range(CONE_LEVELS):
        following = []
        for current in frontier:
            if current is None:
                continue
            if is_port(current):
                if not UNTIMED_PORTS.match(re.sub(r"\[\d+\]$", "", current.getName())):
                    ports.add(current.getName())
                continue
            inst = current.getInst()
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                clock = inst.findITerm("CLK")
                if clock is not None:
                    clocks.add(clock_root(clock))
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isInputSignal() and net is not None:
                    following.append(source(net))
        frontier = following
    return ports, clocks


def end_points(loads):
    """Macro pins, output ports and register inputs within a few levels of logic behind a set of loads."""
    ends = []
    frontier, seen = list(loads), set()
    for _ in range(CONE_LEVELS):
        following = []
        for load in frontier:
            if is_port(load):
                ends.append(load)
                continue
            inst = load.getInst()
            master = inst.getMaster()
            if master.isBlock() or SEQUENTIAL.match(master.getName()):
                ends.append(load)
                continue
            if inst.getName() in seen:
                continue
            seen.add(inst.getName())
            output = output_of(inst)
            if output is not None:
                following.extend(sinks(output.getNet(), seen))
        frontier = following
    return ends


def leaf(inst):
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None:
        raise Failure(f"scan element {inst.getName()} has no clock net")
    return clock.getNet().getName()


def classify(inst):
    """Class of the path through one hold buffer, from its driver and its loads."""
    output = output_of(inst)
    if inst.findITerm("A").getNet() is None or output is None:
        raise Failure(f"{inst.getName()} is not connected on both sides")
    origin = source(inst.findITerm("A").getNet())
    loads = sinks(output.getNet(), set())
    if origin is None or not loads:
        raise Failure(f"{inst.getName()} has no driver or no load")

    if is_port(origin):
        return "scan_in_port" if origin.getName().startswith("scan_in") else "input_port"
    ends = end_points(loads)
    if any(not is_port(end) and end.getInst().getMaster().isBlock() for end in ends):
        return "macro_input"
    if any(is_port(end) for end in ends):
        return "output_port"

    origin_inst = origin.getInst()
    scan_loads = [load for load in loads if load.getMTerm().getName() == "SI"]
    if len(scan_loads) == len(loads) and SEQUENTIAL.match(origin_inst.getMaster().getName()):
        leaves = {leaf(load.getInst()) for load in scan_loads}
        return "scan_within_leaf" if leaves == {leaf(origin_inst)} else "scan_between_leaves"

    ports, clocks = start_points(origin)
    if ports:
        return "input_port"
    load_clocks = set()
    for load in loads:
        clock = load.getInst().findITerm("CLK")
        if clock is not None:
            load_clocks.add(clock_root(clock))
    if {"clk", "ring_clk"} <= clocks | load_clocks:
        return "clock_crossing"
    return "register"


def table(counts):
    keys = [key for key, _, _ in ROUNDS]
    width = max(len(label) for _, label in CLASSES)
    for key, stage, script in ROUNDS:
        print(f"hold_classes: round {key:<10} {script:<16} first in {stage}.odb")
    print("class".ljust(width) + "".join(key.rjust(12) for key in keys) + "total".rjust(8))
    totals = [0] * len(keys)
    for key, label in CLASSES:
        row = [counts[(key, stage_round)] for stage_round in keys]
        totals = [total + value for total, value in zip(totals, row)]
        print(label.ljust(width) + "".join(str(value).rjust(12) for value in row) + str(sum(row)).rjust(8))
    print("total".ljust(width) + "".join(str(value).rjust(12) for value in totals) + str(sum(totals)).rjust(8))


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", required=True, help="the run's log folder")
    parser.add_argument("--buffers", help="write each hold buffer's round and class to this file")
    parser.add_argument("final")
    parser.add_argument("stages", nargs="*")
    options = parser.parse_args(arguments)

    try:
        handles, block, rounds = attribute(options.final, options.stages, options.logs)
        counts = Counter()
        classes = {}
        for name, stage_round in sorted(rounds.items()):
            classes[name] = classify(block.findInst(name))
            counts[(classes[name], stage_round)] += 1
    except Failure as failure:
        print(f"hold_classes: FAIL {failure}")
        return 1

    cells = sum(not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName()) for inst in block.getInsts())
    if options.buffers:
        with open(options.buffers, "w") as file:
            for name in sorted(rounds, key=lambda name: int(HOLD_NAME.match(name).group(1))):
                file.write(f"{name}\t{rounds[name]}\t{classes[name]}\n")
    print(f"hold_classes: {len(rounds)} hold buffers of {cells} logic cells in {options.final}")
    table(counts)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
