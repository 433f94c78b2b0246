Run 5: scan stitched on the tree, wider power mesh, detailed routing
====================================================================

Flow of commits a7e5abf and 95225f1 in ``build/flow``, 8 threads up to repair
and 14 for routing. Placement is run 4's, exactly: the changes start at the
power mesh's top layers, which placement does not see. The run decided the
order of the back half (tree, then scan, then repair), the M8 and M9 straps
and the global-route reserves, and it is the first to get through most of
detailed routing; it ended without a routed database.

Cause and fix
-------------

Run 4 stitched the chains on the placed block, before the tree existed, so
neighbouring flops in a chain often sat on different tree leaves, and 1,631
of its 2,280 hold buffers went on scan inputs. The chains are now stitched
after the tree, and inside each strip the flops of one leaf follow each other.
Leaves under the queue's clock gates spread over about 34 um (median bounding
half-perimeter of 789 leaves), so a leaf cannot be kept whole in a strip; the
chains still change leaf 3,058 times. Scan-input hold buffers fell to 844,
and all hold buffers to 1,434.

The first try of this order failed sign-off's crossings check on the stand-in
database: the ring chain ended on a ``ring_clk`` flop that drove
``scan_out[0]``, which is timed against ``clk``, and a synchronizer's first
stage drove a lockup latch. The ring flops now sit between the two halves of
their chain, with a lockup latch each way, and a first stage is swapped away
from a clock change. Structure and crossings then passed (9 of 9 items). That
first routing attempt was stopped in its second pass; its pass 0 matched the
one below.

The macros' clock buffers were hung on the tree net nearest the target,
which left them -45 to +8 ps against the flops in run 4. The stage now takes a
net that is early enough and adds BUFx2 delay buffers: -27 to -40 ps.

Run 4's global route left M2 and M3 at 54% and 47% of their derated capacity
and M5 and M7 below 20%, and detailed routing spent its time on M2
end-of-line markers. M2 and M3 now keep half and a third of their tracks.

What the tools said::

    cts: u_lp_bank0.u_macro/rclk  on clkbuf_macro_u_lp_bank0_u_macro_clk 234.0 ps, -40.4 ps against the flops
    cts: u_lp_bank1.u_macro/rclk  on clkbuf_macro_u_lp_bank1_u_macro_clk 247.5 ps, -26.8 ps against the flops
    scan: 6390 flops in 16 chains of 399 to 400, 2 lockup latches, 94 flops unscanned
    repair: after  slow setup     -0.4 ps  tns       -0.4 ps  hold     8.1 ps
    repair: after  fast setup    170.4 ps  tns        0.0 ps  hold     5.0 ps
    shift: after  fast hold     5.1 ps
    M2              193517        111824           57.79%             0 /  0 /  0
    M7              362284         19992            5.52%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:08:42
    [INFO DRT-0199]   Number of violations = 18470.    (pass 0, 19 min)
    [INFO DRT-0199]   Number of violations = 3750.     (pass 1, 31 min)
    [INFO DRT-0199]   Number of violations = 3543.     (pass 2, 20 min)
    [INFO DRT-0199]   Number of violations = 312.      (pass 3, 16 min)
    [INFO DRT-0199]   Number of violations = 85.       (pass 4, 15 min)
    [INFO DRT-0199]   Number of violations = 45.       (pass 5, 22 min)
    35 markers after pass 6 (marker report), pass 7 stopped

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - hold buffers (on scan inputs)
     - 2,280 (1,631)
     - 1,434 (844)
   * - cells after repair
     - 34,391
     - 33,514
   * - utilization over the L after repair
     - 60.7%
     - 60.3%
   * - setup SS / hold SS / hold FF after repair, estimated (ps)
     - +3.3 / +11.7 / +3.9
     - -0.4 / +8.1 / +5.0
   * - macros against the flops at SS (ps)
     - -45 to +8
     - -40 to -27
   * - global route: M2 / M5 / M7 demand, wire
     - 132k / 71k / 7k, 468 mm
     - 112k / 110k / 20k, 495 mm
   * - detailed route, pass 0
     - 19,936 markers, 27 min at 7 threads
     - 18,470 markers, 19 min at 14 threads
   * - static IR estimate on the placed block, VDD / VSS
     - 3.9% / 4.9%
     - 2.1% / 3.2%

The IR figures are OpenROAD's analysis of the placed block at 0.2 activity,
30.7 mW with the macros at 1.5 mW each, fed at the bump points that sign-off
gets. Trying other bump origins (12 or 13 um off in x or y, or VDD and VSS
swapped) on the same block gave 3.2% to 5.4% on the worse net, so the origin
stays. The worst VSS points are the counter-row macros.

Where the last markers were
---------------------------

The router writes its markers after every pass (``-drc_report_iter_step 1``).
After pass 6, 19 of the 35 markers lay within 1.5 um of (85, 13) and most of
the rest between (90, 20) and (110, 40). Nearly all name the root nets of
the queue's gated clocks, ``clknet_0_..._g_entry[N].gated_clk``, which carry
the tree builder's double-spacing rule. All 56 queue clock gates sit in a 6 x 5 um patch at (69 to 75, 32 to 37).
That is where placement puts them: each gate stands at the centroid of its
64 registers, and because every entry's bits are spread over the whole queue,
the centroids coincide. Moving each gate to its registers' centroid before
the tree, tried in a rerun of the tree stage, moved none of them. So 56
wide-spaced root nets leave one spot and cross the queue's flops. From pass 4 on, each pass kept only one or two threads
busy for 15 to 22 minutes on those tiles::

    pass 6: [INFO DRT-0195] Start 6th guides tiles iteration.
    Short M5 85.4880 13.5730 net:clknet_0_u_core.u_backend.u_payload.g_entry\[8\].gated_clk
                             net:clknet_0_u_core.u_backend.u_payload.g_entry\[30\].gated_clk
    Lef58EolKeepOut M4 85.5250 13.4880 net:clknet_0_u_core.u_backend.u_payload.g_entry\[29\].gated_clk net:net6313

The run was stopped in pass 7 with 35 markers left, so it wrote no routed
database. Run 6 builds the trees without the double-spacing rule
(``-apply_ndr none``) and bounds the router at 12 passes, so that a database
is always written.

Left open
---------

The setup slack after repair is -0.4 ps at SS with estimated parasitics.
Static IR on VSS is over the 2.4% limit in the estimate.
