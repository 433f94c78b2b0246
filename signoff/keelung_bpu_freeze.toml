# Sign-off configuration of the table-freeze ECO of keelung_bpu (release 1.2), made on release 1.1's routed
# database; the design is the frozen RTL with the patches under eco/ (make eco-src)
include = ["signoff/keelung_bpu.limits.toml", "signoff/keelung_bpu_bumps.toml", "signoff/keelung_bpu_checks.toml",
    "signoff/keelung_bpu_freeze_removed.toml"]
design = "build/eco/design.json"
patience = 4

[vars]
flow = "build/eco/flow"

[files]
synth = "$flow/orfs/results/asap7/keelung_bpu/base/1_2_yosys.v"
odb = "$flow/db/final.odb"
gds = "$flow/db/final.gds"

# The ECO starts from release 1.1's final database, and only new cells are placed.
[frozen]
start = "build/flow/db/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The removed cells come from the ECO stage, and the committed list must match the built one.
[[rebuilt]]
committed = "signoff/keelung_bpu_freeze_removed.toml"
built = "$flow/keelung_bpu_freeze_removed.toml"

# Goals of the ECO, from the size of the logic difference (scripts/eco_diff.py on release 1.1's synthesis and
# the patched one: 361 new cells, 122 cells that drove only replaced logic, 632 nets that the edits change):
# the new cells and up to a tenth more for repair, exactly the replaced cells, no start cell moved, and the
# changed nets with a tenth more
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 122

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
