Run 13: table-freeze ECO on run 12's database (release 1.2, in progress)
=========================================================================

The frozen-table mode of release 1.2 is made as an ECO on release 1.1's final
database (run r12). These trials ran ``flow/stages/eco_freeze.tcl`` by hand
on that database, each with 12 or 14 threads and its own output folder, while
the stage was being written. The last run went through ``make eco-flow`` in
a clone whose ``build/`` is run r12's build folder (see the end).

Logic difference
----------------

``scripts/eco_diff.py`` compared release 1.1's synthesis (31,723 cells) with
the patched copy's (31,915 cells; one decode and four gates in the RTL, and
the mapper's own choices everywhere else)::

    eco_diff: 184 register and macro pins change function, 361 new cells, 161 frozen cells rewired,
      23 pins reconnected; frozen 31723 cells, patched 31915; ABC proved 44 restructured pins equal and 0 different

The 184 pins are the row buffer of the local history (its 128 data bits,
addresses, fields, valid and macro bits, since the write enable into it
changed), the line-predictor write registers of the back end (training and
bad-way clear), the commit's busy bit and one address bit of the local
counter table's read (the F1 bypass). Before the script kept frozen cells in
place, it copied 803 cells for the same pins; matching cells without their
drive strength, threshold voltage and pin order took that to 781, and tracing
both cones together from each changed pin (rewire) to 361 new cells and 161
rewired ones. The script checks its own edits: the frozen netlist with them
equals the patched netlist at every register, macro and port pin, by 16,384
random patterns and, for 44 rarely-toggling functions, by ABC's ``cec``.
That check has not been seen to fail on a bad input yet.

The patch is much larger than the RTL change, because synthesis restructures
the logic around each gated enable differently in the two runs, and the
script only reuses frozen logic of the same structure or, for often-toggling
functions, the same values.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - trial
     - patch
     - route
     - result
   * - 1
     - an own trial gate on the local history's valid (689 new cells)
     - changed nets
     - ``DRT-0206``: two untouched port nets (``ic_ptr_addr[7]``, ``[13]``)
       lost their pins; 657 markers after four passes
   * - 2
     - the RTL patch, 803 new cells (no rewire)
     - all nets
     - stopped at pass 9 with 390 markers, not converging
   * - 3
     - 361 new cells, 161 rewired
     - changed nets
     - ``DRT-1231``: no access point to a reconnected row-buffer pin
   * - 4
     - the same
     - changed and neighbouring nets
     - ``DRT-0206`` on ``ic_ptr_addr[10]``, ``[12]``, ``[13]`` (also with
       port nets kept out of the neighbours)
   * - 5
     - the same
     - all nets
     - 2 markers, 0 start cells moved; setup -317.3 ps at SS (no repair: a
       select of the 128 row-buffer bits), hold +2.9 ps at FF
   * - 6
     - the same, repaired on placement estimates with start cells fixed
     - all nets
     - 2 markers; setup -129.9 ps, hold +4.0 ps
   * - 7
     - the same, repaired on the start's extracted wires, 50 ps margin
     - all nets
     - 5 markers; the placement check failed on one start cell that the
       repair had grown in place

Through make
------------

``make eco-flow FLOW_THREADS=14 FLOW_ROUTE_THREADS=14`` in a clone at
ff4bfa8 whose ``build/`` is run r12's build folder: make rebuilt only the
ECO (the release's stamps held), in 22 minutes. The stage log::

    eco_freeze: before       slow setup     15.0 ps  tns        0.0 ps  hold     6.6 ps
    eco_freeze: before       fast setup    194.2 ps  tns        0.0 ps  hold     3.6 ps
    eco_freeze: 361 cells and 245 pins from the patch
    eco_freeze: 122 cells removed that drove nothing any more
    eco_freeze: edited       slow setup    -35.9 ps  tns     -209.8 ps  hold   -11.0 ps
    eco_freeze: restored     slow setup     15.0 ps  tns        0.0 ps  hold     6.6 ps
    eco_freeze: 2 start cells back to their own size
    eco_freeze: 2 violations left by the router, 0 start cells moved
    eco_freeze: after        slow setup   -341.9 ps  tns   -19082.4 ps  hold     7.9 ps
    eco_freeze: after        fast setup    195.4 ps  tns        0.0 ps  hold     3.6 ps

The "before" line equals run r12's sign-off (+15.0 ps at SS, +3.6 ps at FF).
The repair saw the new nets without wires, and once routed the ECO missed
setup by 341.9 ps at SS under the flow's constraints (hold met).

At 832c57f the repair estimates the new nets from their placement and keeps
the start's nets on their extraction. The same make target, 23 minutes::

    eco_freeze: edited       slow setup    -35.9 ps  tns     -209.8 ps  hold   -11.0 ps
    eco_freeze: repaired     slow setup    -44.7 ps  tns     -165.6 ps  hold     6.6 ps
    eco_freeze: 3 start cells back to their own size
    eco_freeze: 2 violations left by the router, 0 start cells moved
    eco_freeze: after        slow setup    -41.5 ps  tns     -160.0 ps  hold     6.6 ps
    eco_freeze: after        fast setup    186.5 ps  tns        0.0 ps  hold     4.1 ps

The worst endpoints are the line-predictor banks' read enables (``ren_in``,
-41.5 ps on ``u_lp_bank1``, -17.9 to -23.5 ps on the other three) and
``redirect_history[0]`` (-21.6 ps). The repair's view after it put three
widened start cells back (the "restored" lines) is not to be trusted: a
master swap drops the extraction of the nets on that cell, and that view
read +15.0 ps where the routed block reads -41.5 ps.

``signoff run signoff/keelung_bpu_freeze.toml --only frozen,rebuilt -v`` on
that database::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    pass placement: 0 changes
    fail listed: 1 frozen.except names that match no change: FILLER*
    figures: cells_added=368 cells_removed=122 cells_resized=15 cells_moved=0 nets_rerouted=20537

Every kept property holds. The fill needs no entry, so the removed list no
longer names it. 20,537 nets were routed differently, against the 632 that
the edits change, because every signal net was routed again.

On the database of the run at 832c57f, ``signoff run
signoff/keelung_bpu_freeze.toml --only frozen,slack,goals -j 8 -v``
(clone pulled to d15ffa4, so the removed-cell list without the fill)::

    PASS  frozen       7 of 7 items passed
    figures: cells_added=379 cells_removed=122 cells_resized=8 cells_moved=0 nets_rerouted=20028
      setup_slack_func_SS_ns=-0.041068 setup_slack_func_TT_ns=0.12597 setup_slack_func_FF_ns=0.18735
      hold_slack_func_FF_ns=0.004084 setup_slack_bist_SS_ns=-0.041068 hold_slack_ns=0.004084

.. list-table:: Goals of the ECO against the run at 832c57f
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - goal
     - measured
     - verdict
   * - cells_added
     - at most 400
     - 379
     - pass
   * - cells_removed
     - at most 122
     - 122
     - pass
   * - cells_moved
     - 0
     - 0
     - pass
   * - nets_rerouted
     - at most 700
     - 20,028
     - fail, open in ``signoff/pending``

Slack is open (setup -41.1 ps at SS, the same in bist; hold +4.1 ps at FF),
and the goals check also errs in such a partial run on the two goals of the
locked limits that need the bench and the layout checks.

Not run on an ECO database: the rest of sign-off (slack, equivalence,
gate-level simulation, DRC, LVS, IR and the others), the views, the own
scripts and the hand-off. Release 1.2 is not signed off.

Trials of the second session
----------------------------

The run at 832c57f missed setup on the line-predictor banks' ``ren_in``
(-41.5 ps) because the patch joined two new cells to the ``ic_stall`` port's
own net: its load went from 2.8 to 22.8 fF and its delay from 11.3 to
67.2 ps at SS, ahead of the input buffer that the flow had put there
(``input7255``). In release 1.1 the same endpoint met with +28.0 ps. The
other misses (``redirect_history[0]`` -21.6 ps, ``lht_repair_index[0]``
-6.9 ps) ran through start cells whose nets a new cell had joined, on wires
that the repair had only estimated: a start ``NOR2x1`` loaded with 25.8 fF
showed 415 ps of slew once routed. The stage now joins new loads of an
input port to the buffer's output, and repairs a second time on the routed
block's extraction (``ECO_PHASE=post``).

Incremental route, each trial by hand on run r12's database:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - what
     - result
   * - 8
     - release 1.1's final database, wires of 7 nets removed, detailed route
       with the others kept (4 threads)
     - 6 markers in the first pass, 0 after the second; with every other
       net marked FIXED the same, and only 5 of the 7 nets differed after
       (every net compared by wire length and shape count)
   * - 9
     - the ECO's edits, then the changed nets routed among the others, in
       the session that had extracted the start block
     - 820,701 markers by a third of the first pass and 2.1 million at its
       end, with or without the others FIXED and with ``global_connect``;
       8,231 untouched nets were reported broken (pins not reached)
   * - 10
     - release 1.1's final database, extracted, then the wires of 2 nets
       removed and routed in the same session
     - 828,467 markers by a third of the first pass: extraction in the
       session breaks the kept wires; the stage now extracts in sessions of
       its own (``flow/stages/eco_extract.tcl``)
   * - 11
     - ``make eco-flow`` at 914aa2e (6 and 6 threads): extraction apart, the
       651 changed nets routed, every other net FIXED
     - 2,099 markers after the first pass, 209 after the second, then
       ``DRT-1231``: no access point for ``row_data[104]``'s D pin, a
       reconnected row-buffer pin
   * - 12
     - the same with the 6,980 nets whose pins span a box within 1 um of a
       changed cell left free to be ripped up (17e02e8), then with the pin
       access made again before the router (4f3aa1c; 6 and 8 threads)
     - ``DRT-1231`` on the same pin in the third pass, both times; the stage
       then routes every signal net again from its guide
   * - 13
     - the run of trial 12 went on: every net routed again in the session
       whose router had stopped, then the second phase
     - 158 markers left; setup -94.9 ps at SS on the routed extraction
       (``redirect_history[0]``, through new logic), which the second
       repair took to +11.3 ps in its own view; routing its 9 changed nets
       among the others went from 234 markers to 6, then stopped on
       ``DRT-0206``: the port net ``ic_ptr_addr[13]``, free to be ripped up
       near the changes, lost its pin
   * - 14
     - ``make eco-flow`` at 0196258, second phase at b4d0b08 (6 and 8
       threads): first phase routes every net; second phase routes its 9
       changed nets with port nets fixed and the first route's markers
       free to be ripped up
     - first phase: 2 markers, setup -94.6 ps at SS on the routed
       extraction (``redirect_history[0]``: the start ``NOR2x1`` ``_32799_``
       drives 36.6 fF with 581 ps of slew, loaded by the new
       ``eco_freeze_1``), hold +4.0 ps at FF; second repair +11.3 ps in
       its own view; its route stopped on ``DRT-0206`` (``ic_ptr_addr[5]``
       lost its pin although fixed), so the stage now routes every net in
       its second phase too

Run r14 (``runs/r14_signoff_1_2.rst``) ran the whole ECO sign-off for the
first time. ``signoff run signoff/keelung_bpu_freeze.toml --only equiv -j
4`` on the database of the make run at 832c57f (above) fails on the same
130 points as run r14's ECO: the ECO's netlist has never been the patched
design.
