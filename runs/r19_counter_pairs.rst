Run 19: the counter pairs face to face
======================================

``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh clone with
``build/`` linked to an empty folder under ``/var/cache``, started at 01:23
UTC at commit a1b2064. It is run r18 with one change: each counter pair
stands face to face around a shared 11 um pin channel (``u_gct0`` and
``u_cht0`` MY, ``u_gct1`` and ``u_cht1`` R0, ``u_lct`` MY toward the leg's
open end; ``flow/stages/macros.tcl``), where run r18 had them back to back
with their pins on the far sides.

The rounds on extracted parasitics were changed while the run stood at them,
and the make was started again in the same build each time, so that only
the stages whose inputs changed ran again:

- a1b2064: synthesis to ``11_route``.
- dd947c0: ``12_eco_shift`` and ``12_eco``. Every round before the last one
  routes with 5 detailed-router passes instead of 20, since each round
  destroys every wire and routes again, and the last one routes with 20.
- 6d79420: a second setup round before the clock leaf split
  (``12_eco_last``), which stopped, see below.
- 9164a4c: ``12_clock`` onward. The second setup round is gone, the last
  round (``12_clock_hold``) repairs setup and hold, and the router's retry
  is out again.
- 605d6ae: the Vt swaps (``12_vt_eco``), the final database, the views, the
  sign-off command and the own checks, all by ``make signoff``.

Between dd947c0 and 9164a4c ``flow/stages/eco.tcl`` changed only in the
step that destroys every wire and calls the router (moved into
``flow/stages/route_again.tcl``, with the same commands in the same order),
and 6d79420's retry acted only when the router stopped with an error, which
``12_eco_shift`` and ``12_eco`` did not. So ``12_eco`` was not made again:
its stamp was written by hand from the new inputs (``make
build/flow/stamps/eco.sha``, then the database touched), and that
equivalence is an argument, not a rerun. A clean build at 9164a4c runs
those two rounds again from the same inputs.

What the tools said, up to the route::

    place: 30974 cells, 5046.9 um2 of cells, 98.1 um2 of taps, 3089.9 um2 of macros
    place: utilization over the L 58.0% of 14194.0 um2
    cts: 368 of 649 leaves split in two                      (run r18: 389 of 651)
    cts: u_gct0.u_macro/rclk      +38.1 ps from estimate to the global route   (run r18: +112.6 ps)
    cts: u_lp_bank1.u_macro/rclk  +71.7 ps from estimate to the global route   (run r18: +113.4 ps)
    repair: after        slow setup      0.6 ps  tns        0.0 ps  hold   -63.5 ps
    M4              353445        172864           48.91%             0 /  0 /  0
    M6              356541        139697           39.18%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:04:34         (25 extra iterations; run r18: 46, 12:35)
    route: global       slow setup   -157.8 ps  tns    -6274.2 ps  hold   -69.4 ps   (run r18: -283.2 ps)
    route: repaired     slow setup     26.3 ps  tns        0.0 ps  hold     4.1 ps   (run r18: -88.7 ps)
    route: repaired     fast setup    181.9 ps  tns        0.0 ps  hold   -13.9 ps
    [INFO DRT-0199]   Number of violations = 17499.   (initial pass)
    [INFO DRT-0199]   Number of violations = 111.     (pass 4)
    [INFO DRT-0199]   Number of violations = 14.      (pass 19, the last)
    route: 14 violations left by the router
    timing: func  slow setup    -76.2 ps  tns    -3892.6 ps  hold   -18.9 ps     (11_route, extracted)
    timing: func  fast setup    172.4 ps  tns        0.0 ps  hold   -30.5 ps
    timing: shift slow setup   4388.2 ps  tns        0.0 ps  hold   -49.4 ps

``scripts/macro_crossings.tcl`` counts the connections whose cells lie
beyond a macro's far edge from its pins. On run r18's placement it read 888,
671 of them at the four counter macros (150 to 200 each, mostly write masks
and read data); on this run's placement 292, 59 of them at the counters. The
rest are at the local-history pair (``u_lht1`` 178, mostly write data),
which was left as it was.

The detailed route of ``11_route`` took 57 minutes: its first 5 passes 12
minutes (17,499 markers to 111), the other 15 about 45 (to 14). The 14
markers sit at the inner corner: M4 spacing on ``u_lp_bank3``'s back edge
(x = 87.6 um) and M6 shorts by ``u_gct0``'s back edge (x = 99.7 um), both
sides of the 12 um corner channel.

Rounds on extracted parasitics::

    eco: before shift slow setup   4388.2 ps  tns        0.0 ps  hold   -49.4 ps
    eco: 383 new cells, 0 resized or moved, 749 nets changed
    eco: 141 violations left by the router                    (5 passes)
    eco: after shift  fast setup   4605.9 ps  tns        0.0 ps  hold      7.3 ps
    eco: before flow  slow setup    -62.9 ps  tns    -2764.2 ps  hold   -81.0 ps
    eco: 304 new cells, 132 resized or moved, 913 nets changed
    eco: 77 violations left by the router                     (5 passes)
    eco: after flow   slow setup     -4.4 ps  tns       -4.4 ps  hold     7.0 ps
    eco: after flow   fast setup    158.7 ps  tns        0.0 ps  hold     2.2 ps

The second setup round (6d79420, ``12_eco_last``: 38 new cells, 18 resized)
stopped in pass 1 of its detailed route::

    Error: ic_ptr_addr[5] 1 pin not visited #guides = 9
    Error: checkConnectivity break, net ic_ptr_addr[5]
    [ERROR DRT-0206] checkConnectivity error.

The net is the port ``ic_ptr_addr[5]``, whose M4 pin (x = 88.376 to 88.776
um, y = 57.967 um) ends on the notch's vertical edge just above the inner
corner; its route came in on M3, jogged up to M5 and down to the pin with a
via whose M4 enclosure reaches 8 nm past the pin's end into the notch. The
round had not changed the net or its buffer (``output6998``, same cell and
place before and after the repair, read with a probe copy of the stage with
the port nets set dont_touch, which gave the same counts and the same first
pass). The retry of 6d79420, in the same session with every wire destroyed
and a new global route (8.5 min, no overflow), routed to 4,393 markers after
5 passes, with setup at -145.1 ps, where the other rounds reached 77 to 141
markers. The make was stopped there, and 9164a4c dropped the round.

From the clock leaf split on (9164a4c)::

    clock_eco: worst register clock slew 56.5 ps at TT, 1 leaves over 55 ps
    clock_eco: 170 violations left by the router              (5 passes)
    timing: func  slow setup     -7.0 ps  tns       -7.0 ps  hold     6.9 ps
    timing: func  fast setup    155.9 ps  tns        0.0 ps  hold    -2.2 ps
    eco: 55 new cells, 20 resized or moved, 158 nets changed  (12_clock_hold, setup and hold)
    eco: 19 violations left by the router                     (20 passes)
    eco: after flow   slow setup     -0.1 ps  tns       -0.1 ps  hold     7.1 ps
    eco: after flow   fast setup    173.5 ps  tns        0.0 ps  hold     0.6 ps
    clock_slew: func  TT sequential worst  52.7 ps over 6564 pins, 0 over 60 ps

The 19 markers of the last route all lie at the inner corner: 12 in the
1.09 um slot between ``u_lp_bank3``'s back (x = 87.686 um) and the notch's
vertical edge (x = 88.776 um) at y = 53 to 57 um, where the cache pins
beside the corner come down into the block (M2 spacing to the notch's
obstruction, M4 spacing to the macro, M5 and M6 shorts, two cut-spacing
markers), and 7 along ``u_gct0``'s back edge (x = 99.7 to 100.3 um, y = 28
to 35 um; M4 and M6 shorts, two of them to VDD). Run r18's markers sat over
the counter pair instead. The slot and the pins beside it are the next thing
to change in the floorplan; no run has tried it.

``make signoff`` then stopped at the views: ``scripts/early_model.py``
requires the latest clock-to-output delay of the block to lie within 5 ps of
the late model at the smallest load, and read::

    early_model: ic_ptr_addr[11] cell_rise from clk ^ at 1.44 fF: latest path 508.21 ps, model 502.67 ps

``write_timing_model``'s late arcs were up to 3.7 ps optimistic at 1.44 fF in
run r12; here 5.5 ps. The check stands as it is, so the early models, the
hand-off folder and its checks were not written. The Makefile's ``signoff``
target then ran the sign-off command only after the views, so the sign-off
and own checks below were run by hand; the target now runs the views, the
sign-off command and the own checks each whatever the others gave.

Sign-off, by hand in the same build with the target's command line
(``signoff run signoff/keelung_bpu.toml --record -j 8 --out
build/signoff/full``, excerpt in ``runs/r19_signoff_summary.txt``, figures
in ``runs/signoff.csv``)::

    OPEN  slack        61 of 63 items passed
            fail setup/func/SS: -6.1e-05 ns (at least 0), u_core.u_backend.head_select[54]$_SDFFE_PP0P_/QN
            to u_core.u_backend.u_commit.train_slot[1]$_DFFE_PP_/D; 1 of 14498 endpoints miss
    OPEN  routing      4 of 14 items passed        (10 rule markers and 9 shorts at the inner corner)
    FAIL  lvs          6 of 7 items passed         (the same 9 shorts)
    SIGNOFF FAIL keelung_bpu (not signed off): 26 passed; failed: lvs; open: routing, slack;
    not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them DRC, IR (2.24%), power (26.76 mW),
electrical, clocks, equivalence, gate-level simulation (24 runs), bench,
coverage and mutants. Hold is met at +0.555 ps. Setup misses by 0.061 ps on
one endpoint, with every macro read timed at its SS scaling.

The own checks (``make -k flow-check flow-scan-check checks checks-bad
FLOW_THREADS=4``, by hand in the same build) passed: floorplan targets met,
16 chains of 399 to 400 flops with 2 lockup latches, scan shift of 2,570
bits over 559 cycles, four-state on RTL and netlist, SLVT share 9.6%, BIST
through the TAP done 882 core cycles after the start with all 11 macros
passing, and each ``-bad`` case failing as planted. ``make clock-slew`` on
the sign-off's parasitics: at TT the worst register clock pin reads 52.7 ps
(0 over 60, which sign-off judges); at SS 68.5 ps on ``u_lp_bank1``'s clock
pin and 22 pins over 60. The macros stand 66.3 ps ahead of the flops' mean
arrival (``u_lp_bank1``) to 1.8 ps behind it (``u_lp_bank0``) at SS in func,
outside the plan's 10 to 65 ps ahead; sign-off does not judge it, and its
clocks and slack checks passed on these arrivals apart from the one setup
endpoint above.

Not run in this build: the hand-off views after the early model's check, the
hand-off folder and its checks, ``make hold-classes``, ``make
macro-activity``, ``make macro-ir``, and ``signoff run --release``.

A mend of the 19 markers on the routed block was tried by hand after the
sign-off, with a probe script outside the flow: the wires of the 23 nets
that the markers name and of the nets on cells within 2 um of a marker
destroyed, and the detailed router run among the wires of all other nets.
Its first two tries stopped in pass 0 on scan-enable pins without an access
point (``DRT-1231`` on the SE pins of ``head_select[55]`` and
``g_entry[55].value[38]``, nets it had not touched); with those nets' wires
destroyed as well, the third try went from 305 markers to 38 in four passes
and stayed at 38 in the fifth, against the 19 it started from, so it was
stopped and nothing of it entered the flow.

Vt swaps on the routed block (605d6ae, stage ``12_vt_eco``, made by ``make
signoff`` in the same build, which then ran the final stage, the views, the
sign-off command and the own checks)::

    vt_eco: before       slow setup     -0.1 ps  tns       -0.1 ps  hold     7.1 ps
    vt_eco: _51784_ AOI21x1_ASAP7_75t_R to AOI21x1_ASAP7_75t_L
    ...                                                       (11 cells, one Vt step each)
    vt_eco: after        slow setup      5.2 ps  tns        0.0 ps  hold     7.1 ps
    vt_eco: after        fast setup    174.3 ps  tns        0.0 ps  hold     0.6 ps
    timing: shift fast setup   4609.8 ps  tns        0.0 ps  hold     7.2 ps

The kit's flavors of a cell share its outline and pins, so nothing was
routed again. The views stopped on the same early model check as before.
Sign-off (``runs/r19_signoff_summary.txt`` is this run's excerpt, and
``runs/signoff.csv`` its figures)::

    FAIL  slack        63 of 64 items passed
            fail pending/*: nothing fails under the pending row keelung_bpu:slack: remove the row
    OPEN  routing      4 of 14 items passed
    OPEN  lvs          6 of 7 items passed
    SIGNOFF FAIL keelung_bpu (not signed off): 26 passed; failed: slack; open: routing, lvs
    figures: ... setup_slack_ns=0.005156 hold_slack_ns=0.000555 ... power_mw=26.759 ...

Setup is met at +5.156 ps at SS, hold at +0.555 ps. The setup row of
``signoff/pending`` was then removed, so the same results read SIGNOFF OPEN
(routing and LVS pending): not signed off.
