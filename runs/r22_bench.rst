Run 22: the current bench on release 1.3's design
==================================================

Commit 5c5cad9 adds three parts to the bench's workload run (the queue wrap,
bad ways kept in their record in the one-block loop, and the pair loop;
``doc/verification.rst``) and the fault probes. The RTL, the constraints and
the flow are those of release 1.3 (run r20), so every stage input is the
same.

Function checks on the current bench
------------------------------------

On this machine, in ``/work/main`` at 5c5cad9 (and the documents after it):

- ``signoff run signoff/keelung_bpu.toml --only lock,design,bench,coverage,mutants -j 8``:
  all pass. The 12 bench runs pass, coverage is 100%, and the mutant draw is
  caught 30 of 30 over all modules and 20 of 20 in control logic (one more
  judged equivalent). The 12 runs take 3.2 s of simulation together.
- ``make fault-probes``: the three faults of ``tests/fault_probes.toml`` each
  fail the workload run for their named reason, and the unchanged RTL passes
  it; ``make fault-probes-bad``: the comment-only edit survives, as planted.
- ``+test=workload`` with ``+seed=1`` to ``+seed=64`` on a Verilator build
  of the RTL: every seed passed. The local-history loop read at most 18
  mispredicts (limit 20), the pair loop at most 10, the queue-wrap part at
  least 30 late bad ways on each of entries 55 and 0 (at least 20 needed),
  and the one-block loop at least 31 bad ways kept in their record (at least
  10 needed) and at least 188 bad ways (at least 50 needed).
- ``make ci`` from a clean clone of 5c5cad9 with an empty HOME passed in 16
  min 8 s, beside the flow below.

Gate-level simulation and the flow
----------------------------------

``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh clone of
5c5cad9 started at 21:37 UTC. This machine ran the flow about half as fast
as run r20's: global and detailed routing took 41 minutes (r20: 19) and each
extraction round about 26 minutes. Every figure that it printed matched run
r20's::

    place: 30910 cells, 5033.6 um2 of cells, 108.0 um2 of taps, 3089.9 um2 of macros
    place: utilization over the L 58.0% of 14194.0 um2
    cts: 243 of 650 leaves split in two
    route: global       slow setup    -67.0 ps  tns    -2637.9 ps  hold   -46.6 ps
    route: repaired     slow setup      4.5 ps  tns        0.0 ps  hold    17.0 ps
    route: 0 violations left by the router
    eco: 24 violations left by the router                (shift round)
    eco: 78 violations left by the router                (flow round)
    eco: after flow   slow setup    -18.6 ps  tns      -22.3 ps  hold    16.3 ps
    clock_eco: 18 violations left by the router         (clock round)
    clock_eco: worst register clock slew 46.6 ps at TT, 0 leaves over 55 ps
    eco: 0 violations left by the router                (last round, 12_clock_hold)
    eco: after flow   slow setup     20.6 ps  tns        0.0 ps  hold    15.6 ps

``signoff run signoff/keelung_bpu.toml --only gatesim -D flow=/work/rel22/build/flow -j 4``
on that build's synthesized netlist, with the current bench: all 12 runs
passed from three random starts and from all ones. In each of the four
workload runs the queue-wrap part gave 31 late bad ways on entry 55 and 31
on entry 0, the one-block loop kept 37 bad ways in their record, and the
local-history and pair loops read no mispredict. The final netlist's half
of the check could not run, since the build had no final database yet
(``error final/build``), so the check as a whole reads ERROR.

The run was stopped by hand at 00:42 UTC, so that this record could land
within the session: it was writing the slew report of the last round
(``12_clock_hold``) after that round's route, so make deleted that
database. The Vt step, the final database, the views, the sign-off command,
the own checks and the hand-off did not run.

So the current bench has passed the sign-off command's function checks and
gate-level simulation on the synthesized netlist, but not gate-level
simulation on the final netlist, and no whole sign-off has run with it.
Release 1.3's SIGNOFF PASS (run r20) was made with the bench before
5c5cad9.
