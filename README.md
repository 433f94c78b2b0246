# Keelung-BPU

Keelung-BPU is the fetch predictor of one core of a 64-core server chip: a
line predictor that steers the instruction cache one 32-byte block per cycle,
a tournament direction predictor (local, global and chooser tables) that
checks and overrides it, and a 56-entry branch-info queue that lets execute
resolve and retire train. It is one flat block in ASAP7 at 900 MHz with eleven
128x64 register-file macros in an L-shaped outline, with full scan, March C-
BIST over every macro and an IEEE 1149.1 TAP.

The current design is **signed off** by run r20
(`runs/r20_notch_strip.rst`), release 1.3. In a clean clone, `make views
flow-final` at 6127865, with the line predictor's right column 5.4 um from
the notch edge, built the layout, and `make signoff` at bd876b9 in the same
build (no stage ran again) gave SIGNOFF PASS with 29 checks passed; its
views, own checks, hand-off and the integrator's checks passed too. One
`make signoff` from a clean clone of 79f018f (run r21, in the same record)
repeated every figure. Setup is met by
+18.31 ps at SS and hold by +1.481 ps, with every macro read timed at its SS
scaling (an estimate, since the scaled view rests on the kit's typical one).
The router left no marker, and DRC and LVS passed.

The bench has grown since release 1.3 (commit 5c5cad9: the workload run's
queue-wrap part, bad ways kept in their record, and the pair loop; the
fault probes). The RTL, constraints and flow are unchanged. The current
bench passes sign-off's bench, coverage and mutant checks and gate-level
simulation on the synthesized netlist, but no whole sign-off has run with it:
run r22 (`runs/r22_bench.rst`) matched run r20's figures through the last
clock round (+20.6 ps, 0 markers) and was stopped there, before the final
database.

Release 1.1 (run r12) was signed off with the register-file macro timed from
the kit's typical view under a 10% derate at every corner. The kit's own
cells are about 1.4 to 1.55 times slower at SS than at TT, so that sign-off
timed each macro read at SS about 115 ps early, and its setup figure (+15.0
ps) does not hold for the design. The constraints now time the macro with
views scaled as the kit scales (the plan's Macro timing section). The RTL
mends the ring's first capture after a ring reset (commit b4f80c4), and the
documents close the gaps of a review of release 1.2.

Run r19 (`runs/r19_counter_pairs.rst`), with the column 1.09 um from the
notch edge, kept 19 router markers at the inner corner. Runs r17 and r18
(`runs/r17_route_overflow.rst`, `runs/r18_route.rst`) stopped in routing
with the counter pairs back to back.

**RTL freeze**: `rtl/` was frozen at commit 36321b1 and changed once since,
in `bpu_ring` at b4f80c4 (the ring-reset capture).

![Routed block, run r20 (current design, signed off; written by flow/stages/image.py in the final stage)](runs/keelung_bpu_r20_routed.png)

Run r20's placed block is in `runs/keelung_bpu_r20_placed.png`, run r19's
in `runs/keelung_bpu_r19_placed.png` and `runs/keelung_bpu_r19_routed.png`,
release 1.1's routed block (run r12) in `runs/keelung_bpu_routed.png`.

## Targets and results

Outline: 177.552 x 111.240 um with a notch of 88.776 x 55.620 um at the upper
right, from (88.776, 55.620); die 19,751 um2, core of the L 14,194 um2.
Figures are from run r20 (`runs/r20_notch_strip.rst`), the current design,
unless the row names another run. Every timing figure through a
macro rests on its scaled typical view and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock `clk` at SS, 5% OCV, 30 ps setup uncertainty | 1.111 ns | met: +18.31 ps at SS (sign-off), macro read at its SS scaling (estimate) | r20 |
| hold, 8 ps uncertainty | met at SS, TT and FF | +1.481 ps (sign-off, worst of all modes and corners) | r20 |
| clock slew at the clock pins of registers | at most 60 ps at TT (sign-off) | 40.3 ps at TT (sign-off); `make clock-slew` reads 46.6 ps at TT with the macros' pins, 0 over 60, and at SS 67.6 ps on `u_lht0`'s clock pin with 22 pins over 60, not judged by sign-off | r20 |
| macro clock | 10 to 65 ps ahead of the flops at SS, aimed at 30 (plan, corrected from about 30 ps) | met: 26.4 (`u_gct1`) to 43.3 ps (`u_cht0`) ahead at SS in func | r20, `make clock-slew` |
| throughput of the sustained workload | 1000 fetch blocks per kcycle | 1000 | bench `+test=workload` |
| queue entries | 32 to 56, planned 40 | 56 (largest accepted, see below) | r01, r02 |
| placed cells | about 50,000 (estimate) | 30,910 placed; planned size corrected to about 31,000 | r20 |
| utilization over the L | 54% at RTL freeze | 58.0% placed | r20 |
| scan | 16 chains within one flop, lockup latch at each clock change | 16 chains of 399 and 400 flops, 2 lockup latches, 94 flops left out (`tck` and reset synchronizers); shift simulation through all chains (`make checks`, see below) | r20 |
| SLVT share | at most 35% of cells | 9.5% (`scripts/vt_mix.py`) | r20 |
| BIST through the TAP | pass within 5,000 core cycles | done 882 core cycles after the start, all 11 pass (`scripts/bist_tap.sh`, on the netlist and from the hand-off folder) | r20 |
| static IR drop | 3% per rail at 1.25 times the power of a loop that reads and writes every macro each cycle | sign-off's IR check passed, VDD 1.81%, VSS 1.94% at the workload's power; with the macros' input cones at full activity 2.44% and 2.74% at 1.25 times (`make macro-ir`, estimate) | r20 |
| power of the sustained workload | in the limits | 26.55 mW (macros counted at 1.5 mW each) | r20 |
| mutants caught | sign-off's draw | 30 of 30, 20 of 20 in control logic (one more judged equivalent) | r20 (sign-off) |

Trial synthesis gave half the estimated cell count, so the queue uses the
largest size the specification accepts, and the plan states the corrected
size. The design is not padded.

Clock slew by mode and corner, macro offsets, hold buffers by class and the
static drop of release 1.1 are tabled in run r12's record.

## Releases

Release 1.3 is commit a0cdcd7 with the database of run r20, and is **signed
off**: `make signoff` in run r20's build gave SIGNOFF PASS (29 checks
passed) and exited 0 with the views, own checks, hand-off and integrator's
checks, and `signoff run --release -j 8` on the same checkout and database
afterwards gave SIGNOFF PASS with 30 checks passed (the record check
compared the figures with `runs/signoff.csv`). Against release 1.1 it has
the ring-reset capture mended in the RTL, the macro timed from views scaled
as the kit scales, the counter pairs face to face, a 5.4 um strip of rows
beside the notch, and timing models whose clock-to-output arcs follow the
timed paths. Left as they are, none judged by sign-off: at SS 22 clock pins
read over 60 ps of slew (67.6 ps on `u_lht0`'s), and the clock network's
own pins reach 97.2 ps at SS and 76.1 ps at TT (`make clock-slew`).

Release 1.0 was commit cbbfb09 with the database of run r10 (setup -1.5 ps,
4 router markers, one pin 1 ps over the Liberty slew limit), not signed off.
Run r11 at 5eb41b6 closed setup, routing, DRC and LVS and failed on clock
slew alone.

Release 1.1 is commit 4d2cc92, built by run r12, and is **signed off**:
`make signoff` from a clean clone gave SIGNOFF PASS, and `signoff run
--release -j 8` on the same checkout and database afterwards gave SIGNOFF PASS
with 30 checks passed (the record check compared the figures with
`runs/signoff.csv` as it stood at that commit; the file now holds run r20's
figures).

- Closed since run r11: clock slew (53.9 ps at TT, 70.6 before), by a leaf
  split on the routed block and a hold-only round after it.
- Left as they are, none judged by sign-off: at SS two flops read 62.5 ps of
  clock slew and the macros' clock pins 67.9 ps; the split leaves' second
  buffers see up to 123 ps at their inputs at TT. The macros land 12.8 to 59.7
  ps ahead of the flops at SS, inside the plan's corrected range of 10 to 65
  ps but not at its aim of 30 (plan, Clocks).

Release 1.1.1 is commit 8cef91c on release 1.1's database (run r12) and its
sign-off run: the design, its flow and its sign-off record are unchanged. Its
hand-off adds an early timing model per corner for hold at the parent, and
its notes (`doc/integration.rst`, `doc/test.rst`, `doc/verification.rst`)
give run r12's figures. `make handoff` and the integrator's checks passed on
it, with output hold from the early models within 1.1 ps of the block at SS,
TT and FF, where the late model alone read up to 17.4 ps high at SS
(`runs/r12_handoff_1_1_1.rst`).

Release 1.2 (table-freeze mode, chooser code 3, as an ECO on release 1.1's
routed database) is **not signed off**. Its ECO edits release 1.1's database,
which the current layout replaces, so its patches and scripts (`eco/`,
`flow/eco.mk`, `flow/eco_block.mk`, `flow/stages/eco_freeze.tcl`,
`eco_extract.tcl`, `eco_finish.tcl`, `eco_spef.py`, `eco_image.py`,
`scripts/eco_diff.py`, `scripts/eco_design.py` and
`signoff/keelung_bpu_freeze*.toml`) stay in the tree outside the build and
CI. They run at commit b1dea31 (`make eco-src eco-function eco-flow
eco-signoff` there). The current design does not have the table-freeze
mode, and its chooser code 3 is a second code for tournament. Release 1.2's
latest whole sign-off is run r15's second make run at 621dce2
(`runs/r15_eco_make_runs.rst`; its reports went with the replaced machine,
and the figures are those read off them):

- `signoff/keelung_bpu_freeze.toml`: SIGNOFF FAIL. Frozen (ports, pins, pin
  order, outline, clock tree, placement: 933 cells added, 699 removed, none
  moved), equivalence, rtl, gate-level simulation, power (26.79 mW), IR
  (1.76%), DRC, LVS, bench, coverage and mutants pass: the ECO's layout is
  the patched design since `scripts/eco_diff.py` proves its edits with
  ABC's `cec` (run r14's equivalence failure is closed). Setup misses by
  231.4 ps at SS, 57 pins on new cells are over the slew limit at SS and one
  output over its load limit, one M2 spacing marker remains, and 2,880 nets
  were routed again against the goal of 1,630. The cause of the first three:
  the new nets routed at about three times their half-perimeter around the
  crowded region of the changes, and the repair, which estimates every net
  that it touches from placement, could not see it. The floorplan check on
  the ECO's final database reads 61.0% utilization against its band of 53 to
  61%, a band that its own comment sets for placed databases.
- The four misses stand in `signoff/pending` with these figures.

Run r16 (`runs/r16_release_1_2.rst`) built release 1.1 again from a clean
clone, with figures equal to run r12's and SIGNOFF PASS, and then the ECO
with the stage's changes since run r15 (new cells settled in eight passes,
widened start cells kept where they fit, every track free to the
incremental global route, marker nets routed again, two repair rounds on
extractions). Its first route stopped on a reconnected flop pin without an
access point (`DRT-1231`) in each of three tries, and the retry around that
pin on a port net that the router did not connect again (`DRT-0206`), so
the stage fell back to routing every net. That whole route still had 1,105
markers in its thirteenth pass, where run r15's with two placement passes
ended with 2, and it was still running when this was committed, so run r16
has no ECO sign-off. cf372c3 returns to two placement passes; the stage as
committed has not been run as a whole. What stays open: the ECO's slack,
electrical, routing and nets-rerouted goal (`signoff/pending`), the
floorplan check's utilization on the ECO, the pin-access stop of the
incremental route, and the release 1.2 hand-off notes, which still give
release 1.1's figures.

`make handoff` writes the integrator's folder (`build/flow/handoff`): GDS,
abstract with the L on an OVERLAP layer, func-mode Liberty at SS, TT and FF
(a late model for setup and an early one for hold at each corner), netlist, SPEF per corner, SDC by mode, bump and power map, and the test
description of the chains, the TAP and BIST, each listed with its writer and
sha256 in `keelung_bpu_manifest.tsv`. `doc/integration.rst` and
`doc/test.rst` describe it. `make signoff` rebuilds the release from a clean
checkout. Run r20 did it in two steps in one clone (`make views flow-final`
at 6127865, then `make signoff` at bd876b9, which made no stage again since
no stage's input had changed). Run r21 then ran one `make signoff` from a
clean clone of 79f018f (the same stage inputs) in 2 h 6 min beside other
jobs: the same figures, netlist and DEF, SIGNOFF PASS, and exit 0.

## Status of the checks

`make ci` (what CI runs) passed from a clean clone of 5c5cad9 with an empty
HOME in 16 min 8 s, beside run r22's flow.

- `signoff run signoff/keelung_bpu.toml --only lock,design,bench,coverage,mutants`:
  all bench runs pass, coverage is 100% of the RTL's lines and branches, and
  every mutant of the draw is caught (`doc/verification.rst`).
- `make fault-probes`: each of three one-line RTL faults (the bad-way drop's
  entry at the queue's wrap, the local-history bypass from the record two
  older, a bad way kept in its record) makes the workload run fail for its
  named reason; `make fault-probes-bad` sees an
  edit of a comment survive (`doc/verification.rst`, Fault probes).
- The flow through legal placement, which fails on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected
  supply; each of these was provoked once.
- `signoff run --early` on the placed database.
- `scripts/check_floorplan.py` on the placed database (utilization over the
  L, notch keep-out, pin sides, macro orientation, routing layers).

On the current bench (`runs/r22_bench.rst`): `signoff run --only
lock,design,bench,coverage,mutants` passed (mutants 30 of 30 and 20 of 20),
`signoff run --only gatesim` passed all 12 runs from four starts on run r22's
synthesized netlist and could not run on the final netlist (none yet, so the
check reads ERROR), and `+test=workload` passed `+seed=1` to `+seed=64`.

Outside CI, on run r20's final database (the current design), in its build
(`runs/r20_notch_strip.rst`), with the bench before 5c5cad9:

- `make signoff` at bd876b9: views, `signoff run --record -j 8` (SIGNOFF
  PASS, `runs/r20_signoff_summary.txt`, figures in `runs/signoff.csv`), `make
  -k flow-check flow-scan-check checks checks-bad` and the hand-off with
  `handoff-place`, `handoff-test`, `handoff-lib-check` and their `-bad`
  targets, all passed (exit 0). The timing models read within 0.1 ps of the
  block on every port group at SS, TT and FF.
- Afterwards: `signoff run --release -j 8` (SIGNOFF PASS, 30 passed), `make
  clock-slew`, `make hold-classes` (1,458 hold buffers), `make macro-ir` and
  `make macro-activity` (which passed once its reading of the configuration
  was mended in 28beb00).

Release 1.1's build (run r12), all in one `make signoff`, with the macro's
old model:

- `signoff run --record -j 8` on the final database: SIGNOFF PASS
  (`runs/r12_signoff_summary.txt`, written by `scripts/signoff_summary.py`
  from the run's report; figures in `runs/signoff.csv`).
- `make checks` and `make checks-bad` on the final netlist: scan shift
  through all 16 chains (2,570 bits over 559 shift cycles), four-state on the
  RTL and the netlist, SLVT share 8.5%, BIST through the TAP done in 882 core
  cycles; each fails on its bad input, and so do the scan and floorplan
  checks.
- `make handoff` and the integrator's checks on the folder: placement around
  the tag-array stand-in (108 cache pins face it), scan shift and BIST from
  the folder alone with a planted stuck bit reported on `u_gct1`, and the
  timing models within 2 ps of the block at SS, TT and FF (output hold within
  20 ps above it); each `-bad` target failed as planted. Release 1.1.1 ran
  the hand-off again on the same database with early models, and output hold
  then came within 2 ps as well (`runs/r12_handoff_1_1_1.rst`).
- After the run, on its database: `signoff run --release -j 8` (SIGNOFF
  PASS), `make hold-classes` and `make clock-slew`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang` and its ABC
(`yosys-abc`, for the ECO's equivalence proofs at b1dea31), Verilator 5,
KLayout, GNU make, patch and Python 3. `.ci/run` checks for them and installs make, patch
and Python from Debian where missing.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks, fault probes, flow to placement, early sign-off, floorplan check |
| `make views` | the register-file macro's views at SS, TT and FF, scaled from the kit's typical view (`scripts/macro_views.py`, factors in `build/views/macro_scale.txt`) |
| `make function` | lock, design, bench, coverage and mutants through `signoff` |
| `make fault-probes fault-probes-bad` | the one-line RTL faults of `tests/fault_probes.toml`, each built into its own RTL copy, where each named bench run must fail for the named reason; the `-bad` target gives the script an edit of a comment, which it must report as a survivor |
| `make flow-place` | ORFS synthesis, then our floorplan, macro, pin, grid, scan-swap and placement stages |
| `make flow-cts flow-stitch flow-repair flow-route flow-eco flow-clock flow-final` | clock trees, scan chains, repair, routing with repair on the global route, repair on extracted parasitics and routing again, clock leaf split and last round on the routed block, Vt swaps on the worst setup paths, final database and GDS |
| `make flow-views` | hand-off views: abstract, late and early Liberty (SS, TT, FF) and SPEF per corner, SDC by mode, netlist, GDS |
| `make handoff` | the integrator's folder with its manifest (`doc/integration.rst`) |
| `make handoff-place handoff-test handoff-lib-check` | the integrator's checks on that folder: placement around a tag-array stand-in, scan and BIST from the folder alone, models against the block; each `-bad` target must fail |
| `make signoff` | everything to GDS and views, then `signoff run --record`, the floorplan and scan checks, `make checks`, `make checks-bad`, the fault probes, the hand-off and its checks (outside CI) |
| `make clock-slew hold-classes macro-activity macro-ir` | reports on a finished run: clock slew and macro offsets by mode and corner, hold buffers by class, the workload's macro accesses, drop at full macro activity |
| `make checks` | our own scripts on the final layout (scan shift, four-state, BIST through the TAP, SLVT share) |
| `make checks-bad` | each own script, the scan check and the floorplan check on a bad input, where each must fail |
| `make cases` | regenerates the bench's expected results from the Python model |

`build/` holds every result; each stage reruns when its inputs' content
changes.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `keelung_bpu` |
| `eco/` | release 1.2's patches to the RTL, bench, model and run list (run at commit b1dea31) |
| `models/` | simulation models of the register-file macro and the clock gate |
| `tb/` | the self-checking top-level bench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `flow/` | ORFS configuration, constraints by mode (`flow/sdc/`), our Tcl stages |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface, test and control, design review |
| `runs/` | run table, run records, layout picture |
| `scripts/` | floorplan and scan checks, own checks, hand-off and reports |
| `tests/` | the integrator's placement check and the inputs that the project writes for its checks |
