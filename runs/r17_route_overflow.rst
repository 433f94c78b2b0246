Run 17: the ring mend and the scaled macro views, stopped at global route
=========================================================================

``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh clone of
commit 6573cf3 (the ring's capture mend of b4f80c4, the macro's corner views,
the documents), with ``build/`` linked to an empty folder under
``/var/cache``. It stopped in stage ``11_route`` after 47 minutes, and the
stages up to it are the record here.

What the tools said::

    31920 7.58E+03 cells                      (synthesis; 31723 at b1dea31 on this machine)
    place: 31029 cells, 5049.1 um2 of cells, 98.1 um2 of taps, 3089.9 um2 of macros
    place: utilization over the L 58.0% of 14194.0 um2
    cts: 389 of 651 leaves split in two      (run 10: 284 of 650)
    cts: u_gct0.u_macro/rclk      +199.5 ps from estimate to the global route
    cts: u_lp_bank1.u_macro/rclk  +198.9 ps from estimate to the global route   (run 11: +43.6 ps)
    [WARNING GRT-0115] Global routing finished with congestion.   (the tree stage's trial route)
    repair: before       slow setup   -182.9 ps  tns    -6300.1 ps  hold   -46.3 ps
    repair: after        slow setup      0.7 ps  tns        0.0 ps  hold   -46.3 ps
    M4              317892        167830           52.79%             2 /  1 / 139
    M5              380413        125995           33.12%             1 /  3 / 37
    M6              356541        155649           43.66%             2 /  0 / 147
    M7              362284         28907            7.98%             1 /  0 / 14
    Total          1952673        775426           39.71%             6 /  4 / 337
    [ERROR GRT-0116] Global routing finished with congestion.

Setup closed on placement estimates at SS with the macro's scaled view
(read timed at 356 ps): the placed block read -35.8 ps before the tree, on
``u_lht1`` to the local-counter buffer's slot write, and the repair after the
tree reached +0.7 ps.

Global routing overflowed by 337, nearly all on the horizontal layers M4 and
M6, at x = 106 to 117 um and y = 7 to 50 um: beside and over ``u_gct1``, and
in the strip under the lower leg's counter macros. The congestion report
names the queue's gated clock nets, their gates' enables and ``u_gct1``'s
read data there. The queue's 56 clock gates sit together at the centroid of
their registers (x = 90 um, y = 30 um here, left of ``u_gct0``; 23 gates and
26 tree roots in one 5 x 5 um bin), so each gated tree crosses the macro pair
to reach its flops on the right. The macros block M1 to M4, so over them only
M6 runs horizontally.

What was checked to find the cause:

- The macro views are not the cause. The same netlist placed and clocked with
  the kit's typical macro view and the old 1.10/0.90 derate (a by-hand copy,
  not committed) gave 31,026 placed cells, 393 split leaves, and the same
  macro clock detours (+176 ps on ``u_gct0`` and ``u_lp_bank1``).
- The netlist changed. Synthesis of b1dea31 on this machine gives 31,723
  cells, and of b4f80c4, whose RTL differs only in ``bpu_ring``, 31,920,
  with 804 more OAI22x1 and 698 fewer OA22x2 among some thousand changed
  cells. ABC maps the flat design as a whole, so a small RTL change moves
  the mapping everywhere, and with it placement and the queue's leaves.
- Routability-driven global placement (a by-hand trial) inflated nothing
  (``GPL-1012`` 0.00%), so it was not pursued.
- A global route of this run's ``10_repair`` database with M4 keeping 10% of
  its tracks instead of 20%, the other reserves unchanged, ended with no
  overflow in 6 min 19 s (M4 49.8%, M6 40.8%, 527,483 um of wire).

Fix for the next run (e5aafdd): M4's reserve in ``flow/stages/route_layers.tcl``
goes from 20% to 10%. M4 carries no cell pins, so its reserve only moved
wires up, and beside the macros there is no other horizontal layer below M6.
