Run 9: repair on extracted parasitics, setup and hold met at every corner
=========================================================================

Stage ``12_eco`` as committed with this record (12 threads), on run 7's
routed database, then the final stage, the views (``make flow-views``), the
own checks on the final netlist (``make checks checks-bad``) and a whole
``signoff run --record`` (``build/runs/r09_signoff_record.log``).

What changed against run 8 and why:

- The database is written before the closing extraction, which drops the
  router's patches (run 8: routing, DRC and LVS failed on that).
- The SDC is read after the parasitics, so that its port budgets count from
  the register nearest the mean arrival on extracted wires, as sign-off does
  (run 8: -7.2 ps in the stage, -15.0 ps in sign-off).
- Setup is repaired with 20 ps of margin, since routing every net again
  moved run 8's slack by 7 ps; electrical repair keeps 10 ps of slew margin.
- The shift round (hold only) comes first and the flow's round last.

What the tools said::

    eco: before shift fast setup   4568.0 ps  tns        0.0 ps  hold   -18.3 ps
    [INFO RSZ-0032] Inserted 7 hold buffers.
    eco: 0 violations left by the router
    eco: after  shift fast setup   4566.5 ps  tns        0.0 ps  hold    10.3 ps
    eco: before flow  slow setup    -81.3 ps  tns    -1607.0 ps  hold    18.8 ps
    [INFO RSZ-0038] Inserted 25 buffers in 25 nets.
    [INFO RSZ-0051] Resized 142 instances: 44 up, 0 up match, 0 down, 98 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 0 violations left by the router
    eco: after  flow  slow setup      3.9 ps  tns        0.0 ps  hold    18.4 ps
    eco: after  flow  fast setup    189.3 ps  tns        0.0 ps  hold     5.1 ps
    timing: shift fast setup   4567.4 ps  tns        0.0 ps  hold    10.5 ps
    scan: 16 chains of 399 to 400 flops, 2 lockup latches
    scan: pass

Sign-off (``signoff run --record``)::

    slack: setup +3.9 ps at SS, hold +5.1 ps at FF, in func, shift and bist
    clocks: clock slew 70.4 ps at TT on 11 pins of the g_entry[53] queue leaf (limit 60)
    power 26.6 mW; routing, DRC, LVS, IR drop, electrical, sdc, constrained,
    exceptions, crossings, structure, equivalence, gate-level simulation,
    bench, coverage and mutants pass

The only miss is the clock slew, listed in ``signoff/pending``: the leaf's
13 flops spread over 18 x 32 um and its 94 um of wire run mostly on M2 and
M3. It needs the tree stage again (smaller or tighter leaves, or the leaf
nets on M4 and up), which this run did not do.

Own checks on the final netlist (``build/runs/r09_checks.log``): scan shift
through all 16 chains (2,570 bits over 559 shift cycles), four-state on the
RTL and on the netlist (no unknown control output after reset), SLVT share
8.2% of 34,954 logic cells, BIST through the TAP done 882 core cycles after
the start with all 11 macros passing. Each of them, and the scan and
floorplan checks, failed on its bad input (``make checks-bad``).

Figures: 34,954 cells (2,874 of them hold buffers from the four repair
rounds), 5,440.7 um2 of cells, utilization over the L 60.8% (cells, taps and
macros over 14,194 um2), wire 413,670 um.

The SDC's ``func`` and ``bist`` branch for ``scan_out`` changed after the
flow stages of this run had finished (a zero output delay and a one-period
bound in place of a false path, which had matched no path). The stages read
only the flow and shift constraints, which that change leaves as they were,
so the stage stamps in ``build/flow/stamps`` were refreshed by hand instead
of placing and routing again; sign-off and the views read the new file. A
clean build runs every stage with it. CI on that commit then failed in
``signoff run --early``: on the placed block the chains are not stitched,
``scan_out`` is tied low, and the bound matched no path (``exceptions``). The
bound now applies only once lockup latches exist; ``make early`` passes
(``build/runs/r09_early.log``) and ``signoff run --only
sdc,constrained,exceptions`` on the final block passes again
(``build/runs/r09_sdc.log``), with the same effective constraints as the
recorded run.
