"""Clock-to-output arcs of keelung_bpu's timing models, from the delays that the views stage timed.

    python3 scripts/output_arcs.py late|early TOOL.lib ARRIVALS.tsv OUT.lib

TOOL.lib is write_timing_model's model of one corner. ARRIVALS.tsv, written in the same session, holds for
every output, clock, clock edge and output transition the earliest and latest clock-to-output delay and slew
at each load of the model's tables, set on the port. The model's tables count the output pin's capacitance
(the block's own wire) into their load, so a port load X is read at X plus that capacitance.
"""

import bisect
import csv
import re
import sys

# write_timing_model lumps the output wire into the pin's capacitance and leaves its resistance out, so its
# arcs come out early at large loads (run r19 at SS: up to 9 ps at 46 fF and 17 ps at 92 fF on the pointer
# outputs, whose wires are longest). Each arc is moved by its own difference to the timed path, held constant
# beyond the timed loads. A tool's arc more than 1 ps after the latest path, or more than 50 ps before it,
# means the two count from different edges or corners.
TOOL_LATER = 1.0
TOOL_EARLIER = 50.0

EDGES = {"rising_edge": "^", "falling_edge": "v"}
TABLE = re.compile(r'((cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\(")([^"]+)("\);)')


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            key = (row["port"], row["clock"], row["edge"], row["transition"], row["path"])
            arrivals.setdefault(key, {})[float(row["load"])] = (float(row["delay"]), float(row["slew"]))
    if not arrivals:
        raise SystemExit(f"output_arcs: {path} holds no arrivals")
    return arrivals


def lookup(loads, values, load):
    """Linear interpolation in a one-dimensional table, and extrapolation from its end segments."""
    index = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    return values[index - 1] + (load - low) / (high - low) * (values[index] - values[index - 1])


def held(points, load):
    """Interpolation between the timed loads, held at the end values beyond them."""
    loads = sorted(points)
    if load <= loads[0]:
        return points[loads[0]]
    if load >= loads[-1]:
        return points[loads[-1]]
    return lookup(loads, [points[value] for value in loads], load)


def output_group(kind, port, capacitance, group, arrivals, figures):
    """One output timing group with its delay and transition tables moved onto the timed paths."""
    related = re.search(r'related_pin : "(\w+)";', group).group(1)
    timing_type = re.search(r"timing_type : (\w+);", group).group(1)
    if timing_type not in EDGES:
        raise SystemExit(f"output_arcs: output {port} has a {timing_type} arc, which this script does not handle")
    edge = EDGES[timing_type]

    def table(match):
        name, loads, values = match.group(2), match.group(3), match.group(4)
        transition = "rise" if "rise" in name else "fall"
        late_key = (port, related, edge, transition, "max")
        early_key = (port, related, edge, transition, "min")
        if late_key not in arrivals or early_key not in arrivals:
            raise SystemExit(f"output_arcs: no measured {transition} arrival at {port} from {related} {edge}")
        loads = [float(value) for value in loads.split(",")]
        values = [float(value) for value in values.split(",")]
        if any(round(load, 5) not in {round(timed, 5) for timed in arrivals[late_key]} for load in loads):
            raise SystemExit(f"output_arcs: {port} was not timed at every load of its {name} table")
        field = 0 if name.startswith("cell_") else 1

        # Difference of each timed path to the tool's arc at the same total load
        late_offset, early_offset = {}, {}
        for load in arrivals[late_key]:
            tool = lookup(loads, values, load + capacitance)
            late = arrivals[late_key][load][field]
            early = arrivals[early_key][load][field]
            if field == 0:
                if tool - late > TOOL_LATER or late - tool > TOOL_EARLIER:
                    raise SystemExit(f"output_arcs: {port} {name} from {related} {edge} at {load} fF: latest path "
                                     f"{late:.2f} ps, tool's model {tool:.2f} ps")
                if early > late:
                    raise SystemExit(f"output_arcs: {port} {name} from {related} {edge} at {load} fF: earliest path "
                                     f"{early:.2f} ps after the latest {late:.2f} ps")
            late_offset[load] = late - tool
            early_offset[load] = early - tool
        if field == 0:
            figures.append(max(late_offset.values()))

        offsets = late_offset if kind == "late" else early_offset
        new = []
        for load, tool in zip(loads, values):
            offset = held(offsets, load - capacitance)
            new.append(tool + max(offset, 0.0) if kind == "late" else tool + min(offset, 0.0))
        return match.group(1) + ",".join(f"{value:.5f}" for value in new) + match.group(5)

    changed, count = TABLE.subn(table, group)
    if count != 4:
        raise SystemExit(f"output_arcs: output {port} has {count} delay and transition tables in an arc, not 4")
    return changed


def main(arguments):
    if len(arguments) != 4 or arguments[0] not in ("late", "early"):
        print(__doc__)
        return 2
    kind, tool_path, arrivals_path, out_path = arguments
    with open(tool_path) as file:
        text = file.read()
    arrivals = read_arrivals(arrivals_path)

    name = re.match(r"library \((\w+)\) \{", text)
    if not name:
        raise SystemExit(f"output_arcs: {tool_path} does not start with a library group")
    library = name.group(1) + ("_early" if kind == "early" else "")
    use = "latest paths, for setup (read_liberty -max)" if kind == "late" else "earliest paths, for hold (read_liberty -min)"
    text = text.replace(name.group(0), f"/* Written by scripts/output_arcs.py from write_timing_model's {name.group(1)}: "
                        f"clock-to-output arcs of the {use} */\nlibrary ({library}) {{", 1)

    figures = []
    outputs = 0

    def pin(match):
        nonlocal outputs
        body = match.group(0)
        if "direction : output;" not in body:
            return body
        outputs += 1
        capacitance = re.search(r"\n\s*capacitance : ([\d.]+);", body)
        if not capacitance:
            raise SystemExit(f"output_arcs: output {match.group(1)} has no pin capacitance")
        return re.sub(r"      timing\(\) \{\n.*?\n      \}\n",
                      lambda group: output_group(kind, match.group(1), float(capacitance.group(1)), group.group(0), arrivals,
                                                 figures), body, flags=re.S)

    text = re.sub(r'    pin\("([^"]+)"\) \{\n.*?\n    \}\n', pin, text, flags=re.S)
    measured = {key[0] for key in arrivals}
    if not outputs or not figures:
        raise SystemExit(f"output_arcs: {tool_path} has no output arcs")
    if len(measured) != outputs:
        raise SystemExit(f"output_arcs: {len(measured)} outputs timed against {outputs} in the model")
    with open(out_path, "w") as file:
        file.write(text)
    print(f"output_arcs: {library}: {outputs} outputs, {len(figures)} delay tables, latest paths after the tool's arcs "
          f"by at most {min(figures):.1f} to {max(figures):.1f} ps a table")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
