Run 20: a strip of rows beside the notch
========================================

``make views flow-final FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh
clone at commit 6127865, with ``build/`` linked to an empty folder under
``/var/cache``, started at 07:14 UTC. It is run r19 with one change: the line
predictor's right column stands with its back 5.4 um from the vertical notch
edge instead of 1.09 um (``flow/stages/macros.tcl``), so that the strip
between them has 2.3 um of rows. The whole cluster and the local-history
pair moved 4.3 um to the left with it, and the corner channel between
``u_lp_bank3`` and ``u_gct0`` grew from 12 to 16.3 um.

Run r19's last route had left 19 markers, all at the inner corner. Twelve
lay in the mouth of the 1.09 um strip, where the wires of the pointer outputs
beside the corner (``ic_ptr_addr[5..13]``, whose buffers had found no rows
in the strip and sat in the corner channel) crossed the cache returns' wires
on their way to the cluster. The other seven lay along ``u_gct0``'s back
edge, on the far side of the same channel.

The make then ran ``make signoff`` twice in the same build, which made no
stage again: at 1fcc327 (new timing models, see below), which gave SIGNOFF
FAIL only on the routing and LVS rows of ``signoff/pending``, since nothing
failed under them any more, and at bd876b9, with both rows removed.

What the tools said::

    place: 30910 cells, 5033.6 um2 of cells, 108.0 um2 of taps, 3089.9 um2 of macros
    place: utilization over the L 58.0% of 14194.0 um2
    cts: 243 of 650 leaves split in two                                 (run r19: 368 of 649)
    cts: u_lp_bank1.u_macro/rclk  +34.6 ps from estimate to the global route   (run r19: +71.7 ps)
    repair: after        slow setup      6.8 ps  tns        0.0 ps  hold   -57.5 ps
    [INFO GRT-0303] Global routing runtime = 00:01:29       (13 extra iterations, 0 overflow; run r19: 25, 4:34)
    route: global       slow setup    -67.0 ps  tns    -2637.9 ps  hold   -46.6 ps   (run r19: -157.8 ps)
    route: repaired     slow setup      4.5 ps  tns        0.0 ps  hold    17.0 ps
    [INFO DRT-0199]   Number of violations = 16041.   (initial pass)
    [INFO DRT-0199]   Number of violations = 133.     (pass 4)
    [INFO DRT-0199]   Number of violations = 0.       (pass 11)
    timing: func  slow setup    -71.8 ps  tns     -552.0 ps  hold   -19.1 ps      (11_route, extracted)
    eco: 24 violations left by the router                     (12_eco_shift, 5 passes)
    eco: after flow   slow setup    -18.6 ps  tns      -22.3 ps  hold    16.3 ps
    eco: 78 violations left by the router                     (12_eco, 5 passes)
    clock_eco: worst register clock slew 61.4 ps at TT, 1 leaves over 55 ps
    clock_eco: worst register clock slew 46.6 ps at TT, 0 leaves over 55 ps
    clock_eco: 18 violations left by the router               (12_clock, 5 passes)
    eco: 21 new cells, 7 resized or moved, 59 nets changed    (12_clock_hold, setup and hold)
    eco: 0 violations left by the router                      (20 passes allowed)
    eco: after flow   slow setup     20.6 ps  tns        0.0 ps  hold    15.6 ps
    eco: after flow   fast setup    197.8 ps  tns        0.0 ps  hold     1.5 ps
    vt_eco: 0 cells swapped                                    (setup 18.5 ps, above its 5 ps margin)

The flow took 81 minutes from synthesis to the final database, against
about three and a half hours for run r19: the detailed route ended in 11
passes at 0 markers (19 minutes for the stage), and the last round's route
reached 0 as well.

.. list-table::
   :header-rows: 1

   * - figure
     - run r19
     - run r20
   * - global route, extra iterations
     - 25
     - 13
   * - setup on the global route, before its repair (ps)
     - -157.8
     - -67.0
   * - router markers, first route
     - 14 after 20 passes
     - 0 after 11 passes
   * - setup on the first extraction (ps)
     - -76.2
     - -71.8
   * - router markers, last round
     - 19
     - 0
   * - setup and hold in sign-off (ps)
     - +5.156 and +0.555, after 11 Vt swaps
     - +18.31 and +1.481, no Vt swap
   * - sign-off
     - routing and LVS open
     - SIGNOFF PASS

Sign-off, by ``make signoff`` at bd876b9 (``signoff run
signoff/keelung_bpu.toml --record -j 8``; excerpt in
``runs/r20_signoff_summary.txt``, figures in ``runs/signoff.csv``)::

    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        63 of 63 items passed
    SIGNOFF PASS keelung_bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=5471.4 ... power_mw=26.548 period_ns=1.111 setup_slack_ns=0.01831
             hold_slack_ns=0.001481 ...

The first ``make signoff`` (1fcc327) read the same results and gave SIGNOFF
FAIL, with the routing and LVS checks failing only as "nothing fails under
the pending row: remove the row". Clock slew at the registers is 40.3 ps at
TT (sign-off's figure).

Views and hand-off. The views stage used the timing models of 1fcc327
(``scripts/output_arcs.py``, *Keelung-BPU integration notes*, Timing
models)::

    output_arcs: keelung_bpu_func_slow: 96 outputs, 192 delay tables, latest paths after the tool's arcs by at most 5.3 to 11.9 ps a table
    views: clock to ic_ptr_valid at 10 fF 468.4 ps slow, 333.7 ps typical, 257.5 ps fast
    views: earliest clock to ic_ptr_valid at 10 fF 435.9 ps slow, 313.9 ps typical, 244.1 ps fast
    handoff_lib_compare: slow: cache_out     setup       15.0      15.0        -0.0
    handoff_lib_compare: slow: cache_out     hold       347.3     347.4         0.0
    handoff_lib_compare: slow: PASS
    handoff_lib_compare: typical: PASS
    handoff_lib_compare: fast: PASS

Both ``make signoff`` runs went through the views, the sign-off command, the
own checks (``flow-check``, ``flow-scan-check``, ``checks``, ``checks-bad``)
and the hand-off with its checks (``handoff``, ``handoff-place``,
``handoff-test``, ``handoff-lib-check`` and their ``-bad`` targets). The
second exited 0. Own checks: floorplan targets met (58.0%), 16 chains of 399
to 400 flops with 2 lockup latches, scan shift of 2,570 bits over 559
cycles, four-state on RTL and netlist, SLVT share 9.5%, BIST through the TAP
done 882 core cycles after the start with all 11 macros passing. Hand-off:
108 cache pins face the tag-array stand-in, scan shift and BIST from the
folder alone, both timing models within 0.1 ps of the block on every port
group at SS, TT and FF, and every ``-bad`` case failing as planted.

The timing models were first tried on a copy of run r19's final database
(``make flow-views handoff handoff-lib-check handoff-lib-check-bad`` in a
scratch build). With ``write_timing_model``'s arcs as the late model, the
cache outputs read 1.3 ps optimistic for setup at 10 fF. A first draft of
the script, which read each table's load as the load on the port and left
out the pin's own capacitance, as ``scripts/early_model.py`` had, made the
late model 4.8 ps pessimistic for setup and the early model 5.0 ps
optimistic for hold on the cache outputs; it was not committed. With
``scripts/output_arcs.py`` as committed both came within 0.1 ps.

After the second ``make signoff``, in the same build and checkout:

- ``signoff run signoff/keelung_bpu.toml --release -j 8`` at a0cdcd7
  (``runs/signoff.csv`` of this run committed): SIGNOFF PASS, 30 passed,
  the record check comparing the figures with that file.
- ``make clock-slew``: at TT the worst register clock pin reads 46.6 ps
  (``u_gct1``'s write clock, 0 over 60), at SS 67.6 ps (``u_lht0``'s write
  clock, 22 pins over 60), not judged by sign-off. The clock network's own
  pins reach 97.2 ps at SS (``clkbuf_0_clk/A``) and 76.1 ps at TT. The
  macros stand 26.4 to 43.3 ps ahead of the flops' mean arrival at SS in
  func, inside the plan's 10 to 65 ps (run r19: 66.3 ahead to 1.8 behind).
- ``make hold-classes``: 1,458 hold buffers of 34,222 logic cells.
- ``make macro-ir``: at 1.25 times the power, 2.26% (VDD) and 2.43% (VSS)
  with the workload, 2.35% and 2.49% with the macro inputs at full
  activity, 2.44% and 2.74% with their input cones as well.
- ``make macro-activity`` stopped at first on a missing ``[power]``
  workload: since the sign-off configuration was split into included files
  (e210dcd), the script had read only the top file. With 28beb00 it passed:
  every macro enable agrees within one cycle with sign-off's activity.
- ``scripts/macro_crossings.tcl`` on the placed database: 244 connections
  cross a macro (run r19: 292), 142 of them at ``u_lht1``, mostly write
  data.

Repeat from a clean clone (run r21)
-----------------------------------

``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh clone of
79f018f (the same stage inputs as 6127865 and a0cdcd7), started at 09:56
UTC, ran every stage, the views, the sign-off command, the own checks and the
hand-off with its checks in one make, and exited 0 at 12:02, partly beside
CI and the checks above. Every stage figure matched run r20's, the final
netlist and DEF are byte for byte the same (the GDS differs only in its
header's dates), sign-off gave SIGNOFF PASS with the same figures, and
``--record`` left ``runs/signoff.csv`` unchanged.
