#!/usr/bin/env python3
"""Run-time corner views of the register-file macro.

The kit gives the macro one view, at the typical corner (read 218 ps after
rclk, setup and hold 50 ps). This script derives how the kit's own cells
scale between corners and writes one view per corner from the typical one:

  factors   For each reference cell below, every entry of its delay tables
            (cell_rise, cell_fall) and of its transition tables at SS and at
            FF is divided by the same entry at TT, and the median of those
            ratios is taken. The SS factor is the largest median among the
            reference cells, the FF factor the smallest, for delays and for
            transitions separately. The reference cells are the kit's
            SRAM-threshold cells, as the macro's array is built of such
            devices, and the logic cells that the block uses most.
  SS view   delays and transitions times the SS factors; setup and hold
            checks times the SS delay factor.
  FF view   delays and transitions times the FF factors; setup checks times
            the FF delay factor; hold checks stay at the typical value (the
            kit's flop hold tables cross zero and do not scale as one
            figure, so the macro's hold requirement is not reduced).
  TT view   the kit's tables.
  OCV       every check in every view times 1.05 (the requirements' 5% OCV;
            the constraints derate the macro's delays by 5% like the cells').

Each view also drops the internal power groups and sets leakage to zero,
because the specification counts each macro at exactly 1.5 mW (added by the
sign-off limits). The library is named fakeregfile_128x64_<corner> so that
several corners can be loaded in one session; the cell keeps its name.

usage: macro_views.py NLDM_DIR OUT_DIR
writes OUT_DIR/fakeregfile_128x64_{SS,TT,FF}.lib and OUT_DIR/macro_scale.txt
"""
import glob
import gzip
import os
import re
import statistics
import sys

MACRO = "fakeregfile_128x64"
OCV_CHECK = 1.05
REFERENCES = [
    ("INVBUF", "SRAM", "BUFx2_ASAP7_75t_SRAM"),
    ("SEQ", "SRAM", "DFFHQNx1_ASAP7_75t_SRAM"),
    ("INVBUF", "LVT", "BUFx2_ASAP7_75t_L"),
    ("SIMPLE", "RVT", "NAND2xp5_ASAP7_75t_R"),
    ("SEQ", "LVT", "DFFHQNx1_ASAP7_75t_L"),
    ("SEQ", "SLVT", "DFFHQNx1_ASAP7_75t_SL"),
]
KINDS = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "transition", "fall_transition": "transition"}


def read_text(path):
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as stream:
        return stream.read()


def group_end(text, start):
    """Index just past the brace that closes the group whose body starts at start."""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise SystemExit(f"macro_views: unbalanced braces after offset {start}")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def kit_file(nldm, group, vt, corner):
    """The kit's library of a group, threshold and corner (the release that the flow reads)."""
    names = sorted(p for p in glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
                   if "_250407" not in p)
    if not names:
        raise SystemExit(f"macro_views: no {group} {vt} {corner} library in {nldm}")
    return names[0]


def cell_tables(text, cell):
    """(kind, values) of every delay and transition table of a cell, in file order."""
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not match:
        raise SystemExit(f"macro_views: cell {cell} not found")
    body = text[match.end():group_end(text, match.end())]
    tables = []
    for table in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\([^)]*\)\s*\{", body):
        inner = body[table.end():group_end(body, table.end())]
        values = re.search(r"values\s*\((.*?)\)\s*;", inner, re.S)
        if not values:
            raise SystemExit(f"macro_views: {cell} {table.group(1)} table without values")
        numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values.group(1))]
        tables.append((KINDS[table.group(1)], numbers))
    if not tables:
        raise SystemExit(f"macro_views: {cell} has no delay tables")
    return tables


def factors(nldm, report):
    """Median SS/TT and FF/TT ratios per reference cell and kind; returns the chosen factors."""
    medians = {}
    for group, vt, cell in REFERENCES:
        tables = {corner: cell_tables(read_text(kit_file(nldm, group, vt, corner)), cell) for corner in ("TT", "SS", "FF")}
        for corner in ("SS", "FF"):
            if len(tables[corner]) != len(tables["TT"]):
                raise SystemExit(f"macro_views: {cell} has {len(tables[corner])} tables at {corner}, {len(tables['TT'])} at TT")
            for kind in ("delay", "transition"):
                ratios = []
                for (kind_tt, typical), (kind_c, other) in zip(tables["TT"], tables[corner]):
                    if kind_tt != kind_c or len(typical) != len(other):
                        raise SystemExit(f"macro_views: {cell} tables differ in form between TT and {corner}")
                    if kind_tt == kind:
                        ratios += [b / a for a, b in zip(typical, other) if a > 0]
                if not ratios:
                    raise SystemExit(f"macro_views: {cell} has no {kind} entries")
                medians[(cell, corner, kind)] = statistics.median(ratios)
                report.append(f"{cell:26s} {kind:10s} {corner}/TT median {medians[(cell, corner, kind)]:.3f} "
                              f"range {min(ratios):.3f} to {max(ratios):.3f} over {len(ratios)} entries")
    chosen = {}
    for kind in ("delay", "transition"):
        chosen[("SS", kind)] = max(medians[(c, "SS", kind)] for _, _, c in REFERENCES)
        chosen[("FF", kind)] = min(medians[(c, "FF", kind)] for _, _, c in REFERENCES)
    return chosen


def scale_values(body, factor):
    """Multiply every number of every values(...) statement in body by factor."""
    def one(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda n: f"{float(n.group(0)) * factor:.4f}", match.group(1))
        return f"values ({numbers})"
    scaled, count = re.subn(r"values\s*\((.*?)\)", one, body, flags=re.S)
    if not count:
        raise SystemExit("macro_views: a table without values")
    return scaled


def scale_view(text, delay, transition, setup, hold):
    """Scale the macro's delay, transition and check tables; returns text and a count per kind."""
    out = []
    position = 0
    counts = {"delay": 0, "transition": 0, "setup": 0, "hold": 0}
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if timing.start() < position:
            continue
        end = group_end(text, timing.end())
        body = text[timing.end():end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
        kind = kind.group(1) if kind else "combinational"
        out.append(text[position:timing.end()])

        def table(match):
            name = match.group(1)
            inner_end = group_end(body, match.end())
            if name in ("cell_rise", "cell_fall"):
                factor, key = delay, "delay"
            elif name in ("rise_transition", "fall_transition"):
                factor, key = transition, "transition"
            elif kind.startswith("setup"):
                factor, key = setup, "setup"
            elif kind.startswith("hold"):
                factor, key = hold, "hold"
            else:
                raise SystemExit(f"macro_views: unexpected {name} in a {kind} arc")
            counts[key] += 1
            return match.group(0) + scale_values(body[match.end():inner_end], factor)

        pattern = re.compile(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                             r"\s*\([^)]*\)\s*\{")
        pieces = []
        cursor = 0
        for match in pattern.finditer(body):
            inner_end = group_end(body, match.end())
            pieces.append(body[cursor:match.start()])
            pieces.append(table(match))
            cursor = inner_end
        pieces.append(body[cursor:])
        out.append("".join(pieces))
        position = end
    out.append(text[position:])
    return "".join(out), counts


def strip_groups(text, name):
    """Remove every group 'name(...) { ... }' with its nested braces; returns text and count."""
    out = []
    position = 0
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out), removed
        start = text.rfind("\n", 0, match.start()) + 1
        index = group_end(text, match.end())
        out.append(text[position:start])
        position = text.find("\n", index) + 1 or len(text)
        removed += 1


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    nldm, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    report = []
    chosen = factors(nldm, report)
    kit = read_text(os.path.join(nldm, f"{MACRO}.lib"))
    kit, removed = strip_groups(kit, "internal_power")
    kit, leaks = re.subn(r"(?m)^([ \t]*)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", r"\1cell_leakage_power : 0.0 ;", kit)
    if removed == 0 or leaks != 1:
        raise SystemExit(f"macro_views: unexpected view: {removed} internal_power groups, {leaks} leakage lines")
    plan = {
        "TT": (1.0, 1.0, OCV_CHECK, OCV_CHECK),
        "SS": (chosen[("SS", "delay")], chosen[("SS", "transition")],
               chosen[("SS", "delay")] * OCV_CHECK, chosen[("SS", "delay")] * OCV_CHECK),
        "FF": (chosen[("FF", "delay")], chosen[("FF", "transition")], chosen[("FF", "delay")] * OCV_CHECK, OCV_CHECK),
    }
    report.append("")
    for corner, (delay, transition, setup, hold) in plan.items():
        text, counts = scale_view(kit, delay, transition, setup, hold)
        if counts["delay"] == 0 or counts["setup"] == 0 or counts["hold"] == 0:
            raise SystemExit(f"macro_views: {corner} view scaled no {[k for k, v in counts.items() if v == 0]} tables")
        text, renamed = re.subn(r"library\s*\(\s*%s\s*\)" % MACRO, f"library ({MACRO}_{corner})", text, count=1)
        if renamed != 1:
            raise SystemExit("macro_views: library name not found")
        path = os.path.join(out_dir, f"{MACRO}_{corner}.lib")
        with open(path, "w") as stream:
            stream.write(f"/* Generated by scripts/macro_views.py from the kit's typical view: {corner} corner, delays x{delay:.3f}, "
                         f"transitions x{transition:.3f}, setup x{setup:.3f}, hold x{hold:.3f}; "
                         "no internal or leakage power. */\n")
            stream.write(text)
        line = (f"{corner}: delay x{delay:.3f} transition x{transition:.3f} setup x{setup:.3f} hold x{hold:.3f} "
                f"({counts['delay']} delay, {counts['transition']} transition, {counts['setup']} setup, "
                f"{counts['hold']} hold tables)")
        report.append(line)
        print(f"macro_views: {line}")
    with open(os.path.join(out_dir, "macro_scale.txt"), "w") as stream:
        stream.write("# Generated by scripts/macro_views.py: corner factors of the register-file macro's view\n")
        stream.write("\n".join(report) + "\n")


main()
