"""Early timing model of keelung_bpu: the late model with each clock-to-output arc taken from the earliest path.

    python3 scripts/early_model.py LATE.lib ARRIVALS.tsv EARLY.lib

ARRIVALS.tsv is written by the views stage in the same session as LATE.lib: for every output, clock, clock
edge and output transition, the earliest and latest clock-to-output delay and slew at each load of the
model's tables. An early arc is the earliest delay, or the late arc where that is lower.
"""

import csv
import re
import sys

# The late model's arcs must match the latest timed delays, which shows that both sides count from the same
# edge. write_timing_model's tables differ from the timed path by up to 0.6 ps, and at the smallest load by up
# to 4 ps (run r12, SS), so that load is held to a looser bound.
ARC_MATCH = 1.0
SMALLEST_LOAD_MATCH = 5.0

EDGES = {"rising_edge": "^", "falling_edge": "v"}
TABLE = re.compile(r'((cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\(")([^"]+)("\);)')


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["port"], row["clock"], row["edge"], row["transition"], row["path"])
            arrivals.setdefault(key, {})[round(float(row["load"]), 5)] = (float(row["delay"]), float(row["slew"]))
    if not arrivals:
        raise SystemExit(f"early_model: {path} holds no arrivals")
    return arrivals


def early_group(port, group, arrivals, figures):
    """One output timing group with its delay and transition tables taken from the earliest path."""
    related = re.search(r'related_pin : "(\w+)";', group).group(1)
    kind = re.search(r"timing_type : (\w+);", group).group(1)
    if kind not in EDGES:
        raise SystemExit(f"early_model: output {port} has a {kind} arc, which this script does not handle")
    edge = EDGES[kind]

    def table(match):
        name, loads, values = match.group(2), match.group(3), match.group(4)
        transition = "rise" if "rise" in name else "fall"
        late_key = (port, related, edge, transition, "max")
        early_key = (port, related, edge, transition, "min")
        if late_key not in arrivals or early_key not in arrivals:
            raise SystemExit(f"early_model: no measured {transition} arrival at {port} from {related} {edge}")
        loads = [round(float(value), 5) for value in loads.split(",")]
        values = [float(value) for value in values.split(",")]
        if any(load not in arrivals[late_key] or load not in arrivals[early_key] for load in loads):
            raise SystemExit(f"early_model: {port} was not timed at every load of its {name} table")
        if name.startswith("cell_"):
            for position, (load, value) in enumerate(zip(loads, values)):
                bound = SMALLEST_LOAD_MATCH if position == 0 else ARC_MATCH
                if abs(arrivals[late_key][load][0] - value) > bound:
                    raise SystemExit(f"early_model: {port} {name} from {related} {edge} at {load} fF: latest path "
                                     f"{arrivals[late_key][load][0]:.2f} ps, model {value:.2f} ps")
            early = [min(value, arrivals[early_key][load][0]) for load, value in zip(loads, values)]
            figures.append(max(late - first for late, first in zip(values, early)))
        else:
            early = [arrivals[early_key][load][1] for load in loads]
        return match.group(1) + ",".join(f"{value:.5f}" for value in early) + match.group(5)

    changed, count = TABLE.subn(table, group)
    if count != 4:
        raise SystemExit(f"early_model: output {port} has {count} delay and transition tables in an arc, not 4")
    return changed


def main(arguments):
    if len(arguments) != 3:
        print(__doc__)
        return 2
    late_path, arrivals_path, early_path = arguments
    with open(late_path) as file:
        text = file.read()
    arrivals = read_arrivals(arrivals_path)

    name = re.match(r"library \((\w+)\) \{", text)
    if not name:
        raise SystemExit(f"early_model: {late_path} does not start with a library group")
    early_name = name.group(1) + "_early"
    text = text.replace(name.group(0), f"/* Written by scripts/early_model.py from {name.group(1)}: clock-to-output "
                        f"arcs of the earliest paths, for hold (read_liberty -min) */\nlibrary ({early_name}) {{", 1)

    figures = []
    outputs = 0

    def pin(match):
        nonlocal outputs
        body = match.group(0)
        if "direction : output;" not in body:
            return body
        outputs += 1
        return re.sub(r"      timing\(\) \{\n.*?\n      \}\n", lambda group: early_group(match.group(1), group.group(0), arrivals, figures),
                      body, flags=re.S)

    text, pins = re.subn(r'    pin\("([^"]+)"\) \{\n.*?\n    \}\n', pin, text, flags=re.S)
    measured = {key[0] for key in arrivals}
    if not outputs or not figures:
        raise SystemExit(f"early_model: {late_path} has no output arcs")
    with open(early_path, "w") as file:
        file.write(text)
    print(f"early_model: {early_name}: {outputs} outputs, {len(figures)} delay tables, earliest below latest by "
          f"{min(figures):.1f} to {max(figures):.1f} ps, {len(measured)} outputs measured")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
