Run 8: first repair on extracted parasitics
===========================================

Stage ``12_eco`` of commit e53f900 on run 7's routed database, 14 threads:
setup and hold under the flow's constraints, then hold under shift's. Its
database was finished in a folder of its own (``build/r08flow``) and read by
a whole ``signoff run`` there (``build/signoff/r08``).

Trials on run 6's database came first. A detailed route of only the 2,071
changed nets among the wires of the rest had 791,344 markers 30% into its
first pass and 1,756,432 at 80%, with or without the guides of the
unchanged nets. Why was not found. The stage therefore destroys every signal wire
and routes all nets again from the guides, which takes as long as the first
detailed route (17 to 20 minutes at 12 to 14 threads).

What the tools said::

    eco: before flow  slow setup    -69.8 ps  tns    -1233.6 ps  hold    17.7 ps
    [INFO RSZ-0051] Resized 46 instances: 11 up, 0 up match, 0 down, 35 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 10 new cells, 37 resized or moved, 119 nets changed
    [INFO DRT-0199]   Number of violations = 16973.   (pass 0)
    eco: 1 violations left by the router
    eco: after  flow  slow setup     -7.2 ps  tns      -28.0 ps  hold    18.1 ps
    eco: after  flow  fast setup    193.9 ps  tns        0.0 ps  hold     4.2 ps

The repair reached +0.2 ps on the old wires, and routing every net again
moved it to -7.2 ps. The shift round then stopped with ``STA-0341
incomplete command at end of file`` after routing, because the stage's
script was edited while that session was reading it; it wrote no database.

Sign-off on the flow round's database (``build/runs/r08_signoff.log``)::

    SIGNOFF FAIL keelung_bpu (not signed off): 20 passed; failed: routing, drc, lvs, sdc,
    constrained, exceptions, record; open: slack, clocks, electrical

- routing, drc, lvs: thousands of corner-spacing, end-of-line and via
  enclosure markers and three wire pieces missing from the GDS, with the
  note ``no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it``. The stage wrote its database after its
  closing extraction. Fixed in the next commit: the database is written
  first.
- slack: setup -15.0 ps at SS (``ic_stall`` to ``u_lp_bank2`` read enable, 21
  endpoints), where the stage's own view said -7.2 ps. The stage read its SDC
  before the parasitics, so the port budgets counted from the register
  nearest the mean arrival on ideal wires. Fixed in the next commit. Once
  routed, the macros' clock pins are 44 to 63 ps ahead of the flops' mean
  arrival (299 ps) at SS and 34 to 44 ps ahead at FF (extracted, measured
  with ``mean_clock_arrival``), against 28 to 42 ps at SS on the tree
  stage's estimates.
- hold in shift: -18.3 ps at FF on the ring's mode request into the core's
  synchronizer (the shift round did not finish).
- clocks: port-register skew passes; clock slew 69.8 ps at TT on 12 pins of a
  queue leaf (``g_entry[53]``, 13 flops over 18 x 32 um, 94 um of wire, most
  of it on M2 and M3), against 60.
- electrical: 4 pins at 0.3208 ns against 0.32 at SS; the port buffers pass.
- constrained and exceptions: outside shift ``scan_out`` had a false path and
  no output delay, so the false path matched no path and the output counted
  as unconstrained.
- sdc: passes (its pending row is left over).
- power 26.6 mW, IR drop, crossings, structure, equivalence, gate-level
  simulation (24 of 24), bench, coverage and mutants pass.
