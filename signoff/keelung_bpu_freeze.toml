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
