Run 11: release build from a clean checkout
============================================

``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh clone of
commit 5eb41b6, with ``build/`` linked to an empty folder under
``/var/cache``: ORFS synthesis, our stages to the final database, the views,
``signoff run --record -j 8``, the own scripts and the hand-off with its
checks, as one make invocation that ran to its end in 2 h 26 min (exit status 1, from the
sign-off verdict). Synthesis and placement
came out exactly as in runs 9 and 10 on this machine (30,431 placed cells, 57.5% of the L).

A first attempt at commit 3752333 also closed M1 to M3 over the strips
between the macros and the notch edges. Its first detailed route stood at
about 100 markers from pass 6 to pass 11 (64 at the notch corner, 36 by
``u_gct0``'s pin edge) and was stopped; commit 5eb41b6 opened the strips
again, and the build was started anew from an empty folder.

What changed against run 10 and why:

- Rounds on extracted parasitics repair setup by sizing and Vt swaps only.
  In run 10 the last round's pin swaps left two nets of the worst path with
  no parasitics (EST-0027); its view read +33 ps there and the routed block
  -1.5 ps. Electrical repair runs before and after the sizing.
- Global-route setup repair keeps 30 ps of margin (run 10: -0.1 ps there,
  -79.3 ps once extracted).
- Detailed routing runs up to 20 passes (run 10's rounds stopped at pass 12
  with 4 to 6 markers).
- Each macro is aimed 30 ps ahead of the flops with its own step from the
  estimate to the trial global route as well as the flops' step.

What the tools said::

    cts: flops' mean arrival 281.8 ps estimated, +20.7 ps on the global route
    cts: u_lp_bank1.u_macro/rclk  +43.6 ps from estimate to the global route
    cts: 1 delay buffers ahead of clkbuf_macro_u_lp_bank1_u_macro, aimed at 229.0 ps estimated
    cts: u_lp_bank1.u_macro/rclk  on clkbuf_macro_u_lp_bank1_u_macro_clk 223.4 ps, -58.5 ps against the flops, -35.6 ps once routed
    repair: after        slow setup      0.3 ps  tns        0.0 ps  hold   -57.2 ps
    route: global       slow setup    -43.5 ps  tns     -377.0 ps  hold   -66.3 ps
    route: repaired     slow setup    -15.8 ps  tns      -15.8 ps  hold   -17.0 ps
    route: 0 violations left by the router          (pass 18)
    timing: func  slow setup    -21.1 ps  tns      -57.6 ps  hold   -32.4 ps   (11_route, extracted)
    eco: after shift  fast setup   4588.6 ps  tns        0.0 ps  hold     6.7 ps
    eco: before flow  slow setup    -36.0 ps  tns      -73.3 ps  hold   -45.0 ps
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
        final | ... |   20.720 | ... | u_core.u_backend.redirect_addr\[5\]$_DFF_P_
    eco: 0 violations left by the router
    eco: after flow   slow setup     -6.7 ps  tns       -6.7 ps  hold     7.9 ps
        final | ... |   20.714 | ... | u_core.u_backend.resolve_select\[103\]$_DFF
    eco: 18 new cells, 15 resized or moved, 66 nets changed
    eco: 0 violations left by the router
    eco: after flow   slow setup     16.6 ps  tns        0.0 ps  hold     7.2 ps
    eco: after flow   fast setup    194.5 ps  tns        0.0 ps  hold     3.3 ps

The first flow round's own view read +20.7 ps and the routed block -6.7 ps on
``redirect_addr[5]``. A probe that repeated the round's repair on its input
showed why: the round's first electrical repair had put a buffer
(``wire9413``) into a long net of that path, and the two nets on either side
of it had no parasitics in the view, 48 ps of wire and buffer delay that the
view did not see. Sizing alone made no such net. The last round, whose view
also read +20.7 ps, came out at +16.6 ps.

Sign-off (``signoff run --record -j 8``, summary in
``runs/r11_signoff_summary.txt``, written by ``scripts/signoff_summary.py``)::

    PASS  slack        63 of 63 items (setup +16.9 ps at SS, hold +3.3 ps at FF)
    PASS  electrical   19 of 19 items
    PASS  routing      6 of 6 items, 0 router markers
    PASS  lvs          7 of 7 items
    PASS  drc          3 of 3 items
    FAIL  clocks       30 of 33 items: clock slew 70.6 ps at TT (at most 60) on
                       2 of 6,486 register clock pins, one queue leaf
    SIGNOFF FAIL keelung_bpu (not signed off): 28 passed; failed: clocks

The failing leaf (``g_entry[23]``'s ``clknet_3_4_0``) is a BUFx12 driving six
flops 35 um apart, a half-perimeter of 49.9 um with the driver: under the tree
stage's split rule (60 um, or 40 um with eight or more sinks). Every round on
extracted parasitics routes the clock leaves again with the rest, and this
leaf came out with 110 um of wire, 36 um of it on M3; in run 10 the same leaf
had 89 um and the worst pin read 54.6 ps. Sign-off's pending list was empty
when the run started (its rows were run 10's), so the verdict is FAIL, not
OPEN.

Own scripts and the hand-off, in the same make invocation after the sign-off:
``make checks checks-bad`` pass (scan shift through all 16 chains, 2,570 bits
over 559 shift cycles; four-state on the RTL and the netlist; SLVT share 8.5%;
BIST through the TAP done 882 core cycles after the start, all 11 macros
pass), each bad input fails, and ``make handoff`` with ``handoff-place``,
``handoff-test`` and ``handoff-lib-check`` passes (models within 2 ps of the
block at SS, TT and FF, output hold within 20 ps above it), each ``-bad``
target failing as planted.

After the run, on its database: ``make hold-classes`` and ``make clock-slew``
(tables in the README). A stage that splits such leaves on the routed block
was written and tried on this run's ``12_eco_last.odb`` outside the build;
the plan's Clocks section gives its result.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - setup at SS (sign-off)
     - -1.5 ps
     - +16.9 ps
   * - hold at FF (sign-off)
     - +3.6 ps
     - +3.3 ps
   * - setup after the first detailed route (extracted)
     - -79.3 ps
     - -21.1 ps
   * - clock slew at TT, register pins
     - 54.6 ps
     - 70.6 ps (2 pins over 60)
   * - macros against the flops at SS
     - -26.9 to +14.6 ps
     - -59.6 to -12.7 ps
   * - hold buffers
     - 2,257
     - 2,188
   * - cells
     - 34,632
     - 34,565
   * - cell area
     - 5,462.6 um2
     - 5,458.2 um2
   * - wire
     - 409,020 um
     - 409,610 um
   * - power of the workload
     - 26.7 mW
     - 26.7 mW
   * - static drop VDD / VSS
     - 1.52% / 1.71%
     - 1.52% / 1.73%
   * - router markers
     - 4
     - 0

The macros missed the aim: the trial global route predicted -25.5 to -37.2 ps
once routed, and they landed at -59.6 (``u_lp_bank1``) to -12.7 ps
(``u_lp_bank2``) at SS. The trial route's +43.6 ps step for ``u_lp_bank1``
did not recur in the detailed routes.
