"""Design description of the patched copy, with its sources named from the project's root.

    python3 scripts/eco_design.py COPY/design.json COPY > DESIGN.json
"""

import json
import sys


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        return 2
    path, copy = arguments
    with open(path) as file:
        design = json.load(file)
    design["files"] = [f"{copy}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
    design["bench"]["data"] = [f"{copy}/{name}" for name in design["bench"]["data"]]
    design["model"] = f"{copy}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
