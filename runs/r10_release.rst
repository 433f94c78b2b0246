Run 10: release build from a clean checkout
============================================

``make signoff FLOW_THREADS=8 FLOW_ROUTE_THREADS=12`` in a fresh clone of
commit f7055df, with ``build/`` linked to an empty folder under
``/var/cache``: ORFS synthesis, our stages to the final database, the views,
``signoff run --record -j 8`` and the own scripts. Synthesis and placement came
out exactly as in run 9 on this machine (30,431 placed cells, 57.5% of the L).

What changed against run 9 and why:

- Clock slew. The builder gives each queue gate a three-level tree without
  sink clustering, and the router keeps only clock nets that drive no
  register on M4 and up, so leaves near the queue centre ran 90 um of M2 and
  M3. The tree stage now splits every leaf whose sinks span more than 60 um of
  half-perimeter, or more than 40 um with eight or more sinks, into two
  buffers at the halves' centroids.
- Macro offset. The macro root drives two group buffers instead of eleven
  macro buffers over 190 um, and the macros are aimed 30 ps ahead of the flops
  plus the flops' step from the placement estimate to a trial global route.
- Hold buffers. No hold repair on placement estimates, and no separate shift
  round there. The global-route round repairs hold between registers only,
  with a 6 ps margin; ports and macro inputs go to the rounds on extracted
  parasitics.
- Stage constraints. ``route.tcl`` and ``mode_timing.tcl`` read the SDC after
  the parasitics; ``report_corners`` is defined once.

What the tools said::

    cts: 284 of 650 leaves split in two
    cts: flops' mean arrival 281.8 ps estimated, +20.7 ps on the global route
    repair: after        slow setup      1.3 ps  tns        0.0 ps  hold   -57.2 ps
    route: global       slow setup    -63.8 ps  tns     -215.9 ps  hold   -70.3 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    route: repaired     fast setup    186.0 ps  tns        0.0 ps  hold   -37.4 ps
    route: 0 violations left by the router
    eco: before shift fast setup   4585.5 ps  tns        0.0 ps  hold   -42.5 ps
    eco: 481 new cells, 186 resized or moved, 1020 nets changed
    eco: 5 violations left by the router
    eco: before flow  slow setup    -83.5 ps  tns    -1902.8 ps  hold   -40.6 ps
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
        final |       0 |     125 |        1 |      1 |     3 |    +0.0% |   20.352 | ...
    eco: 6 violations left by the router
    eco: after flow   slow setup    -43.5 ps  tns     -555.4 ps  hold    11.8 ps

The flow round's setup repair reached +20.4 ps in its own view and -43.5 ps
once routed and extracted. The worst path (``resolve_select[26]`` to
``lht_repair_index[0]``) runs through buffers whose nets the round's own
electrical repair had just made and which had no parasitics (EST-0027). The
build was stopped there and a second flow round, stage ``12_eco_last``, was
added (commit a188b8b). Stopping ``make`` inside the recipe of ``12_eco.odb``
made it delete that file, so the flow round was run again by hand with the
recipe's own command on ``12_eco_shift.odb``; it gave the same lines as
before, to the tenth of a ps. The clone was then brought to the new commit,
which changes no stage script before ``12_eco_last``, and ``make`` continued
from the stamps::

    eco: before flow  slow setup    -43.5 ps  tns     -555.4 ps  hold    11.8 ps
    eco: 49 new cells, 120 resized or moved, 424 nets changed
    eco: 4 violations left by the router
    eco: after flow   slow setup     -1.5 ps  tns       -1.5 ps  hold    12.0 ps
    eco: after flow   fast setup    195.5 ps  tns        0.0 ps  hold     3.6 ps
    timing: shift fast setup   4579.3 ps  tns        0.0 ps  hold     9.0 ps
    scan: 16 chains of 399 to 400 flops, 2 lockup latches
    scan: pass

Sign-off (``signoff run --record -j 8``, summary in
``runs/r10_signoff_summary.txt``)::

    OPEN  slack        setup -1.5 ps at SS in func and bist, 1 of 14,498 endpoints
    PASS  clocks       33 of 33 items (clock slew 54.6 ps at TT; run 9: 70.4 ps)
    FAIL  electrical   _41789_/B 321 ps against 320 at SS
    OPEN  routing      2 shorts (M3, M6) and 1 spacing marker by the notch corner
    OPEN  lvs          the same 2 shorts
    FAIL  drc          nothing failed under its pending row
    SIGNOFF FAIL keelung_bpu (not signed off): 24 passed

The second flow round brought setup from -43.5 to -1.5 ps, but its router
left 4 markers, all within 2 um of the notch's inner corner, where the clock
port and the cache-interface pins meet the macro obstructions. The electrical
miss is a net that the round's own electrical repair made, and the pending
list did not name it when the run started; the drc row named the router's
markers, which sign-off's DRC deck did not flag. Both rows have since been
corrected.

The sign-off ran on the clone at f94cced, whose bench catches all 30 mutants
of the draw (20 of 20 in control logic). Own scripts and the hand-off, run
beside the sign-off: ``make checks
checks-bad`` pass (scan shift through all 16 chains, four-state, SLVT share
8.6%, BIST through the TAP in 882 core cycles), and ``make handoff`` with
every integrator check and its bad input passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - setup at SS (sign-off)
     - +3.9 ps
     - -1.5 ps
   * - hold at FF (sign-off)
     - +5.1 ps
     - +3.6 ps
   * - clock slew at TT, register pins
     - 70.4 ps
     - 54.6 ps
   * - macros against the flops at SS
     - -62.9 to -43.6 ps
     - -26.9 to +14.6 ps
   * - hold buffers
     - 2,874
     - 2,257
   * - cells
     - 34,954
     - 34,632
   * - cell area
     - 5,440.7 um2
     - 5,462.6 um2
   * - wire
     - 413,670 um
     - 409,020 um
   * - power of the workload
     - 26.6 mW
     - 26.7 mW
   * - static drop VDD / VSS
     - 1.52% / 1.79%
     - 1.52% / 1.71%
   * - router markers
     - 0
     - 4

Not done in this run: the macros were aimed with the flops' step only, and
landed up to 15 ps behind the flops; each macro's own step on the trial route
would have predicted its routed offset within 10 ps (plan, Clocks). The
split leaves' second buffers see up to 112 ps of input slew at TT. The
ordering of scan leaves by clock arrival was tried on the placed block and
left out (11% more global-route wire). Whether a third flow round or fewer
markers by the notch corner would close setup and routing was not tried.
