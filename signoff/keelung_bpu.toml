# Sign-off configuration of keelung_bpu, one flat level
include = ["signoff/keelung_bpu.limits.toml", "signoff/keelung_bpu_bumps.toml", "signoff/keelung_bpu_checks.toml"]
design = "design.json"
patience = 4

# The flow's build folder; another one with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/orfs/results/asap7/keelung_bpu/base/1_2_yosys.v"
odb = "$flow/db/final.odb"
gds = "$flow/db/final.gds"

