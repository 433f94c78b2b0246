Run 6: trees without the double-spacing rule, first routed block
================================================================

Flow of commit fc2a880 with the filler fix of the next commit, in
``build/flow`` at 8 threads and 14 for routing. Placement, scan and repair
are run 5's; only the tree's routing rule changed. The first routing of this
run routed clean and then stopped in fill (``DPL-0050 No fillers found for
RVTN``: only LVT fillers were listed), so the stage now lists the fillers of
every Vt and writes the database before fill.

What the tools said::

    [INFO DRT-0199]   Number of violations = 16317.   (pass 0, 4 min 47 s)
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations left by the router
    timing: func  slow setup   -122.9 ps  tns    -6405.6 ps  hold   -37.7 ps
    timing: func  fast setup    169.7 ps  tns        0.0 ps  hold   -53.9 ps
    timing: shift fast setup   4593.0 ps  tns        0.0 ps  hold   -38.5 ps
    scan: 16 chains of 399 to 400 flops, 2 lockup latches
    SIGNOFF FAIL keelung_bpu (not signed off): 22 passed; failed: gatesim, size, equiv, slack, clocks, electrical, sdc

Detailed routing took 22 minutes against run 5's two and a half hours
without finishing, because the 56 gated trees no longer start with
double-spaced roots. The whole sign-off run passed routing, LVS, DRC, IR,
power, crossings, structure, bench, coverage and mutants; its misses are in
``signoff/pending`` and ``runs/r06_signoff_summary.txt``. Setup and hold miss
after routing because repair ran on placement estimates only: no repair on
the routed database has been run. gatesim, equiv and size could not read the
synthesized netlist, which was missing from the build while they ran; that
was not investigated. The own checks (``make checks``) on the final netlist
and the views stage were started with the sign-off run and their results were
not read.
