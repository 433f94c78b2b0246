# Keelung-BPU

Keelung-BPU is the fetch predictor of one core of a 64-core server chip: a
line predictor that steers the instruction cache one 32-byte block per cycle,
a tournament direction predictor (local, global and chooser tables) that
checks and overrides it, and a 56-entry branch-info queue that lets execute
resolve and retire train. It is one flat block in ASAP7 at 900 MHz with eleven
128x64 register-file macros in an L-shaped outline, with full scan, March C-
BIST over every macro and an IEEE 1149.1 TAP.

The design is **not signed off**, and the RTL is not frozen. Run r06 gave the
first routed, filled GDS (0 router markers) and a whole `signoff run`: routing,
LVS, DRC, IR drop, power and crossings pass; setup (-122.9 ps at SS) and hold
(-53.9 ps at FF) miss after routing, since no repair on the routed database
has been run yet. Every miss is in `signoff/pending`.

![Routed block, run r06](runs/keelung_bpu_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` at SS, 5% OCV, 30 ps setup uncertainty | 1.111 ns | -0.4 ps after tree and repair, estimated parasitics; -19.9 ps at legal placement | `runs/r05_leaf_scan_route.rst`, `runs/r04_back_half_56.rst` |
| hold, 8 ps uncertainty | met at SS and FF | +8.1 ps SS, +5.0 ps FF in func and bist, +5.1 ps FF in shift, after repair, estimated parasitics | r05 |
| throughput of the sustained workload | 1000 fetch blocks per kcycle | 1000 | bench `+test=workload` |
| queue entries | 32 to 56, planned 40 | 56 (largest accepted, see below) | r01, r02 |
| placed cells | about 50,000 (estimate) | 30,431 placed, 33,514 after tree and repair; planned size corrected to about 31,000 | r04, r05 |
| utilization over the L | 54% at RTL freeze | 53.8% at synthesis, 57.5% placed, 60.3% after repair | r05 |
| scan | 16 chains within one flop, lockup latch at each clock change | 16 chains of 399 and 400 flops, 2 lockup latches, 94 flops left out (`tck` and reset synchronizers) | r05 (`scripts/check_scan.py`) |
| macro clock | about 30 ps ahead of the flops | 27 to 40 ps ahead at SS | r05 |
| SLVT share | at most 35% of cells | 8.3% after repair (`scripts/vt_mix.py`) | r05's repaired netlist |
| BIST through the TAP | pass within 5,000 core cycles | done 882 core cycles after the start, all 11 pass (`scripts/bist_tap.sh` on the repaired netlist) | r05 |
| static IR drop | 2.4% at the workload's power | estimate 2.1% VDD, 3.2% VSS at 30.7 mW; VSS not met | r05 |
| setup and hold with extracted parasitics, all modes | met | setup -122.9 ps SS, hold -53.9 ps FF; not met | r06 |

Trial synthesis gave half the estimated cell count, so the queue uses the
largest size the specification accepts, and the plan states the corrected
size. The design is not padded.

## Status of the checks

`make ci` (what CI runs) passes from a clean clone in about 15 minutes:

- `signoff run signoff/keelung_bpu.toml --only lock,design,bench,coverage,mutants`:
  all twelve bench runs pass, coverage is 100% of the RTL's lines and
  branches, and 28 of 30 mutants (17 of 20 in control logic) are caught. The
  survivors and why no test catches them yet are in `doc/verification.rst`.
- The flow through legal placement, which fails on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected
  supply; each of these was provoked once.
- `signoff run --early` on the placed database.
- `scripts/check_floorplan.py` on the placed database (utilization over the
  L, notch keep-out, pin sides, macro orientation, routing layers, scan once
  stitched); it was seen to fail on `tests/cases/check_floorplan_bad.def`.

Outside CI, with the repaired (unrouted) database of run r05 standing in for
the final one, `signoff run` passed structure, crossings (9 of 9), equivalence
(6 of 6), RTL match, gate-level simulation (24 of 24), size, placement and
macros. Its grid check failed on the hold buffers' supply pins, which the
routing stage connects, and the timing checks could not run without routed
wires. Our own scripts (`make checks`: scan shift through all 16 chains,
four-state simulation in Icarus, BIST through the TAP, SLVT share) pass on
that database and fail on their bad inputs (`make checks-bad`). Timing with
extracted parasitics, power, IR drop, DRC and LVS have not been run on a
routed block. `make signoff` (build to GDS and views, then the command and
every own script) exists but has not been run end to end.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
KLayout, GNU make and Python 3. `.ci/run` checks for them and installs make
and Python from Debian where missing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, flow to placement, early sign-off, floorplan check |
| `make function` | lock, design, bench and mutants through `signoff` |
| `make flow-place` | ORFS synthesis, then our floorplan, macro, pin, grid, scan-swap and placement stages |
| `make flow-cts flow-stitch flow-repair flow-route flow-final` | clock trees, scan chains, repair, routing and fill, final database and GDS |
| `make flow-views` | hand-off views: abstract, Liberty and SPEF per corner, SDC by mode, netlist, GDS |
| `make signoff` | everything to GDS and views, then `signoff run` and `make checks` (outside CI) |
| `make checks` | our own scripts on the final layout (scan shift, four-state, BIST through the TAP, SLVT share) |
| `make cases` | regenerates the bench's expected results from the Python model |

`build/` holds every result; each stage reruns when its inputs' content
changes.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `keelung_bpu` |
| `models/` | simulation models of the register-file macro and the clock gate |
| `tb/` | the self-checking top-level bench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode (`flow/sdc/`), our Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, test and control, design review |
| `runs/` | run table, run records, layout picture |
| `scripts/` | floorplan and scan checks |
