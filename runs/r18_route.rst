Run 18: the current design with M4's lower reserve, routed globally
===================================================================

``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh clone of
commit e5aafdd, with ``build/`` linked to an empty folder under
``/var/cache``. It is run r17 with one change, M4 keeping 10% of its tracks
in every global route instead of 20% (``flow/stages/route_layers.tcl``). The
run started at 22:34 UTC. When this record was committed it was in pass 14
of the detailed route of stage ``11_route`` (at most 20 passes), and nothing
after that stage had run.

What the tools said::

    place: 31029 cells, 5049.1 um2 of cells, 98.1 um2 of taps, 3089.9 um2 of macros
    place: utilization over the L 58.0% of 14194.0 um2
    cts: 389 of 651 leaves split in two
    cts: u_gct0.u_macro/rclk      +112.6 ps from estimate to the global route   (run r17: +199.5 ps)
    cts: u_lp_bank1.u_macro/rclk  +113.4 ps from estimate to the global route   (run r17: +198.9 ps)
    repair: after        slow setup      1.1 ps  tns        0.0 ps  hold   -46.3 ps
    M4              353819        175925           49.72%             0 /  0 /  0
    M6              356541        145815           40.90%             0 /  0 /  0
    Total          1988600        761368           38.29%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:12:35          (46 extra iterations)
    route: global       slow setup   -283.2 ps  tns   -33539.3 ps  hold   -93.7 ps
    route: repaired     slow setup    -88.7 ps  tns    -5818.3 ps  hold   -14.1 ps
    route: 75 cells from electrical repair, 2005 from timing repair on the global route
    [INFO DRT-0199]   Number of violations = 19922.    (initial pass)
    [INFO DRT-0199]   Number of violations = 978.      (pass 3)
    [INFO DRT-0199]   Number of violations = 407.      (pass 8)
    [INFO DRT-0199]   Number of violations = 184.      (pass 12)
    [INFO DRT-0199]   Number of violations = 177.      (pass 13)

Global routing now ends without overflow, but only after 46 extra
iterations, so the block has little room left. Setup on the global route's
parasitics is far worse than on placement estimates (-283.2 ps against
+1.1 ps; run r11 read +0.3 and -43.5 ps), and the repair there stopped at
-88.7 ps with ``RSZ-0062`` on ``u_lct.u_macro/wen_in``. The macro reads are
timed at 356 ps at SS now, against 240 ps in run r12, so every wire that the
router detours on a macro path shows directly.

The detailed router's markers after pass 8 (``route_drc.rpt-8.rpt``): 261 of
the 407 on M6 (170 shorts, 115 end-of-line keep-outs among all layers), and
399 of them at x = 100 to 130 um and y = 0 to 60 um, mostly over the
global counter pair (x = 99.7 to 117.5 um, y = 20.8 to 54.4 um). The pair stands back to back (``u_gct0`` R0 with its pins on the left
edge, ``u_gct1`` MY with its pins on the right), and in this placement 177
connections of ``u_gct0`` go to cells right of it and 200 of ``u_gct1`` to
cells left of it. Each of those crosses the pair, and over the macros only M6
runs horizontally. The chooser pair shows the same pattern (106 and 188
crossings). This was read off the database with a by-hand script and not
acted on in this session.

After pass 12 (``route_drc.rpt-12.rpt``) 184 markers were left, 130 on M6
and 182 in that same region. Passes 12 and 13 took about 25 and 10 minutes.

The placed block is in ``runs/keelung_bpu_r18_placed.png``, a copy of the
picture that the placement stage writes (``flow/stages/image.py``).

Not run in this build: everything after ``11_route`` (the rounds on
extracted parasitics, the clock leaf split, the final database, the views,
sign-off, the own scripts and the hand-off).
