Run 7: macro branch from the port, port buffers, repair on the global route
===========================================================================

Flow of commit e53f900 up to routing (``make flow-final``, 8 threads, 14 for
routing), from placement on, because the constraints had changed. The
finish stage of that commit read the routed database straight, so run 7
ends with a GDS of the routed block without any repair on extracted
parasitics.

What changed against run 6 and why:

- Run 6 hung the macros' clock buffers on register-tree nets after the tree
  builder had balanced the tree. Six of them sat on ``clknet_1_1_0_clk_regs``
  (222 um of wire, ten loads), and once routed the flops under that half
  arrived up to 100 ps after the other half: the worst setup path
  (``alloc_held`` to ``lht_repair_index[0]``) launched at 385 ps and captured
  at 282 ps. The macros now have a branch of their own from the clock port.
- A placement-buffered net (``place5230``) reached its loads 120 um away, and
  its wire delay grew from 57 ps estimated to 90 ps extracted. Routing now
  repairs on the global route's parasitics before detailed routing.
- 54 ports met logic without a buffer (electrical check): ``buffer_ports``
  in the tree stage, and the stitch stage puts a buffer at each ``scan_in``.
- A queue clock leaf spanning 63 um gave 81 ps of clock slew at the typical
  corner: leaf clusters at most 30 um across.

What the tools said::

    cts: clk flops' mean arrival 273.6 ps at the slow corner
    cts: u_gct0.u_macro/rclk on clkbuf_macro_u_gct0_u_macro_clk 245.6 ps, -28.1 ps against the flops
    cts: u_gct1.u_macro/rclk on clkbuf_macro_u_gct1_u_macro_clk 231.7 ps, -41.9 ps against the flops
    repair: after  slow setup      0.7 ps  tns        0.0 ps  hold    11.0 ps
    repair: 2 cells from setup repair, 1329 hold buffers
    route: global   slow setup    -30.4 ps  tns     -630.6 ps  hold    -2.9 ps
    route: global   fast setup    190.5 ps  tns        0.0 ps  hold   -28.8 ps
    route: repaired slow setup    -44.0 ps  tns      -81.6 ps  hold    20.2 ps
    route: repaired fast setup    190.5 ps  tns        0.0 ps  hold     0.6 ps
    route: 22 cells from electrical repair, 1536 from timing repair on the global route
    [INFO DRT-0199]   Number of violations = 17103.   (pass 0)
    [INFO DRT-0199]   Number of violations = 2.       (pass 12)
    route: 2 violations left by the router
    timing: func  slow setup    -69.8 ps  tns    -1233.6 ps  hold    17.7 ps
    timing: func  fast setup    183.7 ps  tns        0.0 ps  hold     2.7 ps
    timing: shift fast setup   4557.1 ps  tns        0.0 ps  hold   -18.3 ps

Routed setup at SS went from -122.9 ps (run 6) to -69.8 ps and its TNS from
-6,406 to -1,234 ps; functional hold at FF from -53.9 to +2.7 ps. The repair
on the global route fixed its own view of hold, but added 1,536 cells (most
of them hold buffers) and left -44 ps of setup on that view, which became
-70 ps once extracted. The shift miss (-18.3 ps at FF) is the ring's mode
request into the core's synchronizer, which only the shift constraints time.
Detailed routing ended at pass 12 with two markers over the ``u_gct0`` macro
(an M6 short and a V5 cut spacing), so this database was not taken to
sign-off; the repair on extracted parasitics (runs 8 and 9) routes it again.

The timing views in this record come from ``flow/stages/mode_timing.tcl``,
which reads the SDC before the parasitics, so its port budgets count from
the register nearest the mean arrival on ideal wires. Sign-off reads them on
extracted wires; the two differed by 8 ps on one port path in run 8.
