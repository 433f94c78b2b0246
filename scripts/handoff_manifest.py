"""Manifest of the keelung_bpu hand-off folder: every file, what wrote it, its size and sha256.

    python3 scripts/handoff_manifest.py HANDOFF_DIR
"""

import hashlib
import os
import re
import sys

MANIFEST = "keelung_bpu_manifest.tsv"
WRITERS = [
    (r"keelung_bpu\.gds", "flow/stages/finish.tcl: routed and filled layout of the final database"),
    (r"keelung_bpu\.v", "flow/stages/finish.tcl: final netlist without fill and tap cells"),
    (r"keelung_bpu\.lef", "flow/stages/views.tcl (abstract): abstract of the L with M8 and M9 supply pins"),
    (r"keelung_bpu_func_(slow|typical|fast)\.lib", "scripts/output_arcs.py: write_timing_model's model in func mode (flow/stages/views.tcl, one OpenROAD session per corner) with the later of its clock-to-output arcs and the latest timed paths, for setup"),
    (r"keelung_bpu_func_(slow|typical|fast)_early\.lib", "scripts/output_arcs.py: the same model with the earliest clock-to-output paths that flow/stages/views.tcl (timing) timed, for hold"),
    (r"keelung_bpu_(slow|typical|fast)\.spef", "flow/stages/views.tcl (timing): extract_parasitics with the kit's rules"),
    (r"keelung_bpu_(func|shift|bist)\.sdc", "flow/stages/views.tcl (constraints): flow/sdc by mode with the clocks propagated"),
    (r"model/keelung_bpu_func\.sdc", "flow/stages/views.tcl (constraints): the func constraints that the models were written under"),
    (r"power/keelung_bpu_bumps\.toml", "flow/stages/pdn.tcl: bump feed points, equal to the copy that sign-off read"),
    (r"power/keelung_bpu_power\.json", "scripts/handoff_power_map.py: bumps, feed points and straps per net"),
    (r"test/keelung_bpu_(scan|tap|bist)\.json", "scripts/handoff_test_description.py: test description from the final netlist"),
    (r"sim/keelung_bpu_cells\.v", "scripts/cell_models.py: simulation models of the netlist's cells from the kit"),
    (r"sim/fakeregfile_128x64\.sv", "models/fakeregfile_128x64.sv: simulation model of the register-file macro"),
    (r"doc/(integration|test)\.rst", "doc/: integration notes and test description in prose"),
]


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        return 2
    folder = arguments[0]
    rows = []
    unknown = []
    for directory, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(directory, name), folder)
            if path == MANIFEST:
                continue
            writer = next((text for pattern, text in WRITERS if re.fullmatch(pattern, path)), None)
            if writer is None:
                unknown.append(path)
                continue
            digest = hashlib.sha256()
            with open(os.path.join(folder, path), "rb") as file:
                for block in iter(lambda: file.read(1 << 20), b""):
                    digest.update(block)
            rows.append((path, os.path.getsize(os.path.join(folder, path)), writer, digest.hexdigest()))
    if unknown:
        print(f"handoff_manifest: no writer known for {', '.join(sorted(unknown))}")
        print("handoff_manifest: FAIL")
        return 1
    missing = [pattern for pattern, _ in WRITERS if not any(re.fullmatch(pattern, row[0]) for row in rows)]
    if missing:
        print(f"handoff_manifest: the folder has no file for {', '.join(missing)}")
        print("handoff_manifest: FAIL")
        return 1
    with open(os.path.join(folder, MANIFEST), "w") as file:
        file.write("# Written by scripts/handoff_manifest.py: every file of the hand-off folder\n")
        file.write("file\tbytes\twritten by\tsha256\n")
        for row in sorted(rows):
            file.write("\t".join(str(value) for value in row) + "\n")
    print(f"handoff_manifest: {len(rows)} files listed in {MANIFEST}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
