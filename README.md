# Keelung-BPU

Keelung-BPU is the fetch predictor of one core of a 64-core server chip: a
line predictor that steers the instruction cache one 32-byte block per cycle,
a tournament direction predictor (local, global and chooser tables) that
checks and overrides it, and a 56-entry branch-info queue that lets execute
resolve and retire train. It is one flat block in ASAP7 at 900 MHz with eleven
128x64 register-file macros in an L-shaped outline, with full scan, March C-
BIST over every macro and an IEEE 1149.1 TAP.

The design is **not signed off**: the last whole `signoff run` (run r09)
ends SIGNOFF OPEN, with one miss on the pending list. Setup (+3.9 ps at SS)
and hold (+5.1 ps at FF) are met in every mode with extracted parasitics, and
routing, DRC, LVS, IR drop, power, crossings, equivalence and gate-level
simulation pass. The miss: clock slew 70.4 ps at the typical corner, against
60, on 11 clock pins of one queue clock leaf (`signoff/pending`).

**RTL freeze**: `rtl/` is frozen at commit 36321b1, its last change. Changes
after it are to the flow, constraints, scripts, documents and the simulation
model of the register-file macro (commit 0d3a272), none to the RTL.

![Routed block, run r09](runs/keelung_bpu_routed.png)

## Targets and results

Outline: 177.552 x 111.240 um with a notch of 88.776 x 55.620 um at the upper
right, from (88.776, 55.620); die 19,751 um2, core of the L 14,194 um2.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` at SS, 5% OCV, 30 ps setup uncertainty | 1.111 ns | +3.9 ps, extracted, all modes (sign-off) | `runs/r09_eco.rst` |
| hold, 8 ps uncertainty | met at SS, TT and FF | +5.1 ps at FF, extracted, all modes (sign-off) | r09 |
| throughput of the sustained workload | 1000 fetch blocks per kcycle | 1000 | bench `+test=workload`, sign-off of r09 |
| queue entries | 32 to 56, planned 40 | 56 (largest accepted, see below) | r01, r02 |
| placed cells | about 50,000 (estimate) | 30,431 placed; 34,954 in the final layout, 2,874 of them hold buffers; planned size corrected to about 31,000 | r04, r09 |
| utilization over the L | 54% at RTL freeze | 53.8% at synthesis, 57.5% placed, 60.8% final | r05, r09 |
| scan | 16 chains within one flop, lockup latch at each clock change | 16 chains of 399 and 400 flops, 2 lockup latches, 94 flops left out (`tck` and reset synchronizers); shift simulation through all chains passes | r09 (`scripts/check_scan.py`, `scripts/scan_shift.py`) |
| macro clock | about 30 ps ahead of the flops | 28 to 42 ps at SS on estimates; 44 to 63 ps at SS once routed | r07, r08 |
| clock slew | at most 60 ps at TT | 70.4 ps on 11 pins of one queue leaf; **not met** | r09 |
| SLVT share | at most 35% of cells | 8.2% (`scripts/vt_mix.py`) | r09's final netlist |
| BIST through the TAP | pass within 5,000 core cycles | done 882 core cycles after the start, all 11 pass (`scripts/bist_tap.sh`) | r09's final netlist |
| static IR drop | 2.4% at the workload's power | passes in sign-off with the bump feed points | r09 |
| power of the sustained workload | in the limits | 26.6 mW (macros counted at 1.5 mW each) | r09 |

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
  L, notch keep-out, pin sides, macro orientation, routing layers).

Outside CI, on run r09 (`runs/r09_eco.rst`):

- The whole `signoff run --record`: 28 checks pass; clocks is open on the
  clock slew above; frozen, antenna, levels and faults have nothing to judge.
  Its figures are in `runs/signoff.csv` (written by `--record`), its summary
  in `runs/r09_signoff_summary.txt`.
- `make checks` on the final netlist: scan shift through all 16 chains,
  four-state simulation in Icarus on the RTL and the netlist, SLVT share,
  BIST through the TAP. `make checks-bad` sees each of them, the scan check
  and the floorplan check fail on a bad input.
- `make flow-views`: abstract, Liberty and SPEF per corner (each in a session
  of its own), SDC by mode, netlist and GDS, read back together.
- `make signoff` (every result from a clean checkout, then the command and
  every own script) has its parts run one by one on this build, not as one
  target from a clean checkout.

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
| `make flow-cts flow-stitch flow-repair flow-route flow-eco flow-final` | clock trees, scan chains, repair, routing with repair on the global route, repair on extracted parasitics and routing again, final database and GDS |
| `make flow-views` | hand-off views: abstract, Liberty and SPEF per corner, SDC by mode, netlist, GDS |
| `make signoff` | everything to GDS and views, then `signoff run`, the floorplan and scan checks, `make checks` and `make checks-bad` (outside CI) |
| `make checks` | our own scripts on the final layout (scan shift, four-state, BIST through the TAP, SLVT share) |
| `make checks-bad` | each own script, the scan check and the floorplan check on a bad input, where each must fail |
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
