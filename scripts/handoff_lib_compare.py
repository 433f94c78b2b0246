"""Timing models of keelung_bpu against the block's own timing at one corner, from handoff_lib_check.tcl results.

    python3 scripts/handoff_lib_compare.py CORNER BLOCK.txt MODEL.txt MODEL.lib

MODEL.txt is timed with the late model for setup and the early model for hold; MODEL.lib is the late model,
whose clock tree path arcs are compared.
"""

import re
import sys

# Tolerance (ps) for every port group, clock and check. Hold on outputs comes from the early model.
TOLERANCE = 2.0


def read_results(path):
    groups, clocks = {}, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "group":
                groups[words[1]] = {words[2]: words[3], words[4]: words[5]}
            elif words[0] == "clock":
                clocks[words[1]] = {"min": float(words[3]), "max": float(words[5])}
    return groups, clocks


def model_clocks(path):
    """Rise values of each clock pin's min and max clock tree path arcs that keep the edge."""
    with open(path) as file:
        text = file.read()
    clocks = {}
    for name, body in re.findall(r'pin\("(\w+)"\) \{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
        for kind, value in re.findall(r"timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)", body):
            clocks.setdefault(name, {})[kind] = float(value)
    return clocks


def main(arguments):
    if len(arguments) != 4:
        print(__doc__)
        return 2
    corner, block_path, model_path, library = arguments
    block_groups, block_clocks = read_results(block_path)
    model_groups, _ = read_results(model_path)
    clocks = model_clocks(library)
    failures = 0
    if not block_groups or set(block_groups) != set(model_groups):
        print(f"handoff_lib_compare: {corner}: the two sides timed different port groups")
        failures += 1

    print(f"handoff_lib_compare: {corner}: {'group':13s} {'check':6s} {'block':>9s} {'model':>9s} {'model-block':>11s}")
    for group in sorted(block_groups):
        for check in ("setup", "hold"):
            block, model = block_groups[group].get(check), model_groups.get(group, {}).get(check)
            if block == "none" and model == "none":
                continue
            if "none" in (block, model) or model is None:
                print(f"handoff_lib_compare: {corner}: {group} {check}: block {block}, model {model}: FAIL")
                failures += 1
                continue
            difference = float(model) - float(block)
            good = abs(difference) <= TOLERANCE
            failures += not good
            print(f"handoff_lib_compare: {corner}: {group:13s} {check:6s} {float(block):9.1f} {float(model):9.1f} "
                  f"{difference:11.1f}{'' if good else '  FAIL'}")
    for clock, block in sorted(block_clocks.items()):
        for kind in ("min", "max"):
            model = clocks.get(clock, {}).get(kind)
            if model is None:
                print(f"handoff_lib_compare: {corner}: the model has no {kind} clock tree path on {clock}: FAIL")
                failures += 1
                continue
            good = abs(model - block[kind]) <= TOLERANCE
            failures += not good
            print(f"handoff_lib_compare: {corner}: {clock + ' ' + kind:20s} {block[kind]:9.1f} {model:9.1f} "
                  f"{model - block[kind]:11.1f}{'' if good else '  FAIL'}")
    if failures:
        print(f"handoff_lib_compare: {corner}: {failures} differences over tolerance")
        print(f"handoff_lib_compare: {corner}: FAIL")
        return 1
    print(f"handoff_lib_compare: {corner}: models within {TOLERANCE:.0f} ps of the block")
    print(f"handoff_lib_compare: {corner}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
