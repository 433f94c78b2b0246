Runs
====

One row per run that decided something. Figures are at the SS corner with
5% OCV; a dash means the stage was not reached. Each run has a record beside
this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - ``r01_trial_placement``
     - 236ce7d
     - global placement, 40 entries
     - -138.3
     - -39,461
     - +20.1
     - -
     - -
     - 4,101
     - 25,897
   * - ``r02_placement_56``
     - 4434377
     - legal placement, 56 entries
     - -43.0
     - -1,075
     - +19.5
     - -
     - -
     - 5,026
     - 30,884
   * - ``r03_back_half_40``
     - 9d61b55
     - detailed route stopped, 40 entries
     - -0.0 (after repair)
     - -0.0
     - +14.2 SS, +4.9 FF
     - 341 at 0.25 adjustment; 0 at 0.10
     - 22,930 after pass 0
     - 4,447
     - 28,598
   * - ``r04_back_half_56``
     - 4752eeb
     - detailed route stopped, 56 entries
     - -19.9 placed; +3.3 after repair
     - -84 placed; 0 after repair
     - +11.7 SS, +3.9 FF after repair
     - 0
     - 19,936 after pass 0
     - 5,430
     - 34,391
   * - ``r05_leaf_scan_route``
     - 95225f1
     - detailed route stopped in pass 7
     - -0.4 after repair (estimated)
     - -0.4
     - +8.1 SS, +5.0 FF after repair
     - 0
     - 35 after pass 6
     - 5,365
     - 33,514
   * - ``r06_routed``
     - fc2a880
     - routed, filled, GDS; whole sign-off run
     - -122.9 (extracted)
     - -6,406
     - -37.7 SS, -53.9 FF (extracted)
     - 0
     - 0 router markers; DRC and LVS pass
     - 5,365
     - 33,514
   * - ``r07_route_repair``
     - e53f900
     - routed and filled; repair on the global route, none on extracted parasitics
     - -69.8 (extracted)
     - -1,234
     - +2.7 FF (func); -18.3 FF (shift)
     - 0
     - 2 router markers
     - 5,436
     - 34,919
   * - ``r08_eco_trial``
     - e53f900
     - repair on extracted parasitics (flow round); whole sign-off run
     - -15.0 (sign-off)
     - -128 (sign-off)
     - -18.3 FF (shift, sign-off)
     - 0
     - 1 router marker; sign-off routing, DRC and LVS fail (patches dropped)
     - 5,438
     - 34,929
   * - ``r09_eco``
     - this record's commit
     - routed, repaired on extracted parasitics, filled, GDS, views; whole sign-off run
     - +3.9 (sign-off)
     - 0
     - +5.1 FF (sign-off, all modes)
     - 0
     - 0 router markers; DRC and LVS pass
     - 5,441
     - 34,954
   * - ``r10_release``
     - f7055df, carried to a188b8b
     - release build from a clean clone: routed, two flow rounds on extracted parasitics, GDS, views, hand-off; whole sign-off run
     - -1.5 (sign-off)
     - -1.5 (sign-off)
     - +3.6 FF (sign-off, all modes)
     - 0
     - 4 router markers (2 shorts); sign-off DRC passes, routing and LVS open
     - 5,463
     - 34,632
   * - ``r11_release``
     - 5eb41b6 (first attempt at 3752333 stopped in detailed routing)
     - release build from a clean clone in one make invocation: routed, three rounds on extracted parasitics sizing cells only, GDS, views, hand-off; whole sign-off run, SIGNOFF FAIL on clock slew (70.6 ps at TT on 2 pins)
     - +16.9 (sign-off)
     - 0
     - +3.3 FF (sign-off, all modes)
     - 0
     - 0 router markers; DRC, routing and LVS pass
     - 5,458
     - 34,565
   * - ``r12_release``
     - 4d2cc92
     - release build from a clean clone in one make invocation: as run 11, then a clock leaf split on the routed block and a hold-only round; GDS, views, hand-off; whole sign-off run, SIGNOFF PASS
     - +15.0 (sign-off)
     - 0
     - +3.6 FF (sign-off, all modes)
     - 0
     - 0 router markers; DRC, routing and LVS pass
     - 5,461
     - 34,597
   * - ``r12_handoff_1_1_1``
     - 8cef91c on run 12's database
     - hand-off again with early timing models (release 1.1.1); views, hand-off folder and the integrator's checks only
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
   * - ``r13_eco_trials``
     - e210dcd to 720acda on run 12's database
     - release 1.2's table-freeze ECO: logic difference, fourteen trials of the ECO stage (seven in a second session, on the incremental route and extraction), two make runs; sign-off's frozen, slack and goals checks on the second
     - -41.1 (sign-off, SS)
     - -160.0 (flow view)
     - +4.1 FF (sign-off)
     - not reported (incremental global route)
     - 2 router markers; DRC and LVS not run
     - not measured
     - 34,854 (34,597 + 379 - 122)
   * - ``r14_signoff_1_2``
     - fe12d02 (flow, stopped at 12_eco), 45cde7a (flow), 720acda (``make signoff``)
     - clean clone: release 1.1 again (stages, sign-off, own checks, hand-off as run 12, SIGNOFF PASS, record 18 of 18), then the ECO in two phases and its sign-off, SIGNOFF FAIL (gatesim, equiv, rtl, power, ir fail; slack, goals open)
     - release +15.0; ECO -42.1 (sign-off, SS)
     - ECO -357.0 (flow view)
     - ECO +3.2 FF (sign-off)
     - not reported
     - ECO 0 router markers; DRC, routing and LVS pass
     - ECO 5,488
     - ECO 34,861 (34,597 + 386 - 122)
   * - ``r15_eco_make_runs``
     - b56c160 and 621dce2 (``make signoff`` on run r14's release build)
     - release 1.1's sign-off again (SIGNOFF PASS), then the ECO twice with the proved patch: every net routed again (stopped in the second phase), then the incremental route in both phases; the second ECO's sign-off SIGNOFF FAIL (slack, electrical, routing, goals); reports lost with the machine
     - ECO -231.4 (flow extraction, SS; sign-off's slack check failed)
     - ECO -4,704.7 (flow extraction)
     - ECO +1.2 FF (flow extraction)
     - not reported
     - ECO 2 router markers, 1 M2 spacing at sign-off
     - not recorded
     - 34,831 (34,597 + 933 - 699)
   * - ``r16_release_1_2``
     - 902e7c1 (``make signoff``, release part), b1c9e2d (``make eco-flow``, third try)
     - clean clone on a replaced machine: release 1.1 again (stages, sign-off, own checks, hand-off; every figure as run 12, SIGNOFF PASS); the ECO's first route stopped on a pin without access (DRT-1231) in three tries; then every net from a new global route, 1,105 markers at pass 13 when the run was left; no ECO sign-off
     - release +15.0 (sign-off)
     - release 0
     - release +3.6 FF (sign-off)
     - 0 (release)
     - release 0 router markers; DRC, routing and LVS pass
     - release 5,461
     - release 34,597
   * - ``r17_route_overflow``
     - 6573cf3 (``make signoff``)
     - clean clone with the ring mend and the macro's scaled corner views: placed and clocked; global route stopped with 337 overflow on M4 and M6 around the lower leg's counter macros
     - +0.7 (placement estimate after the tree, SS)
     - 0
     - -46.3 (before hold repair)
     - 337
     - -
     - 5,049 (placed)
     - 31,029 (placed)
   * - ``r18_route``
     - e5aafdd (``make signoff``)
     - run r17 with 10% on M4: global route without overflow (46 extra iterations); detailed route at 177 markers after pass 13 when recorded
     - -88.7 (global route after repair, SS)
     - -5,818
     - -14.1 (global route after repair)
     - 0
     - 177 router markers (pass 13)
     - -
     - -
   * - ``r19_counter_pairs``
     - a1b2064 to 11_route, dd947c0 and 9164a4c for the rounds, 605d6ae for the Vt swaps on (``make signoff``, resumed in its build)
     - clean clone with the counter pairs face to face: global route without overflow (25 extra iterations), setup +26.3 ps after its repair; routed, rounds on extracted parasitics, Vt swaps, final database; sign-off: timing met, routing and LVS open (SIGNOFF FAIL on the stale setup row, then removed); views stopped on the early model's check
     - +5.156 (sign-off; -0.061 before the Vt swaps)
     - 0
     - +0.555 (sign-off)
     - 0
     - 19 router markers at the inner corner; 9 shorts (LVS)
     - 5,594
     - 31,909 (synthesis)
   * - ``r20_notch_strip``
     - 6127865 to the final database, 1fcc327 and bd876b9 for ``make signoff`` in its build
     - clean clone with the line predictor's right column 5.4 um from the notch edge: global route without overflow (13 extra iterations), routed to 0 markers in 11 passes, rounds, final database; views with the new timing models; SIGNOFF PASS (29 passed) once the stale routing and LVS rows were removed; own checks, hand-off and its checks passed
     - +18.31 (sign-off)
     - 0
     - +1.481 (sign-off)
     - 0
     - 0 router markers; DRC and LVS passed
     - 5,471
     - 31,909 (synthesis)
   * - ``r21`` (in ``r20_notch_strip``)
     - 79f018f (one ``make signoff`` from a clean clone)
     - repeat of run r20: same stage figures, same netlist and DEF, SIGNOFF PASS, own checks and hand-off passed
     - +18.31 (sign-off)
     - 0
     - +1.481 (sign-off)
     - 0
     - 0 router markers; DRC and LVS passed
     - 5,471
     - 31,909 (synthesis)
   * - ``r22_bench``
     - 5c5cad9 (``make signoff`` from a clean clone, stopped by hand in the last clock round)
     - release 1.3's design with the current bench: every flow figure equal to run r20's through the last clock round; gate-level simulation of the current bench passed on its synthesized netlist; no final database, sign-off or hand-off
     - +20.6 (last round)
     - 0
     - +15.6 (last round)
     - 0
     - 0 router markers after the last round (as run r20)
     - -
     - 31,909 (synthesis)
