Run 14: release 1.1 again from a clean clone, then the table-freeze ECO and its sign-off
========================================================================================

A clone of main at fe12d02 with an empty ``build/`` (a link to a folder of
its own under ``/var/cache``) ran ``make views flow-final flow-views
FLOW_THREADS=12 FLOW_ROUTE_THREADS=14``, as run r12 did.

It stopped at release 1.1's first repair round (``12_eco.odb``): the
ECO's makefile (``flow/eco.mk``, since e210dcd) defined ``ECO_RUN`` for its
own OpenROAD command and so replaced the round's command of
``flow/back.mk``, which then ran OpenROAD without its script. A clean build
of release 1.1 at any commit from e210dcd to fe12d02 fails there; run r12
was built at 4d2cc92, before it. 45cde7a renamed the ECO's variable
(``FREEZE_RUN``), and the same command in the same clone went on from the
round, the stamps of the stages before it holding (their inputs are release
1.1's files, unchanged). ``make signoff FLOW_THREADS=12
FLOW_ROUTE_THREADS=14`` at 720acda in that clone then ran release 1.1's
sign-off, own checks and hand-off, the ECO and the ECO's sign-off. So the
build is not one make invocation at one commit; every commit between them
changes only the ECO's files, documents and records.

Release 1.1
-----------

Every stage of the release repeated run r12's figures, for example::

    timing: func  slow setup    -21.1 ps  tns      -57.6 ps  hold   -32.4 ps   (11_route, as r12)
    route: 0 violations left by the router
    eco: after flow   slow setup     15.0 ps  tns        0.0 ps  hold     6.6 ps   (12_clock_hold, as r12)
    eco: after flow   fast setup    193.8 ps  tns        0.0 ps  hold     3.6 ps

``signoff run signoff/keelung_bpu.toml --record -j 8`` (in ``make
signoff``)::

    SIGNOFF PASS keelung_bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote its 16 figures to ``runs/signoff.csv``, and the file came out
unchanged: every figure equals run r12's. ``signoff run
signoff/keelung_bpu.toml --release -j 6`` on the same checkout and
database afterwards::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS keelung_bpu: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks and the hand-off passed as in run r12: scan shift through
all 16 chains (2,570 bits over 559 shift cycles), four-state on RTL and
netlist (0 unknown samples), SLVT share 8.5% against 35%, BIST through the
TAP (all 11 macros pass, done 882 core cycles after the start), each
``-bad`` case failing as planted, ``handoff-place``, ``handoff-test`` and
``handoff-lib-check``.
``runs/r14_signoff_summary.txt`` is the excerpt of that sign-off run; it
equals run r12's line for line but for the RTL simulation's run time.

The table-freeze ECO (release 1.2)
----------------------------------

``make signoff`` then ran ``make eco-flow eco-signoff``: the patched
synthesis (31,915 cells), ``scripts/eco_diff.py`` (the same 184 changed
pins, 361 new cells, 161 rewired, 23 reconnected as in run r13), the
extraction of release 1.1's database in its own session, and the two
phases of ``flow/stages/eco_freeze.tcl`` (logs under
``build/eco/flow/logs``)::

    eco_freeze: before       slow setup     15.0 ps  tns        0.0 ps  hold     6.6 ps
    eco_freeze: 361 cells and 245 pins from the patch
    eco_freeze: 122 cells removed that drove nothing any more
    eco_freeze: edited       slow setup    -35.9 ps  tns     -209.8 ps  hold     6.6 ps
    eco_freeze: edited repaired slow setup     15.0 ps  tns        0.0 ps  hold     6.6 ps
    eco_freeze: edited: 5 start cells back to their own size
    eco_freeze: routed: 35476 nets to route, 0 near them that may be ripped up, 0 fixed
    eco_freeze: routed: 2 violations left by the router
    eco_freeze: routed       slow setup    -94.6 ps  tns     -518.7 ps  hold     6.0 ps   (own session)
    eco_freeze: post-route repaired slow setup     11.3 ps  tns        0.0 ps  hold     6.0 ps
    eco_freeze: post-route: 2 start cells back to their own size
    eco_freeze: post-route: 35482 nets to route, 0 near them that may be ripped up, 0 fixed
    eco_freeze: 0 violations left by the router, 0 start cells moved
    eco_freeze: 386 cells added
    eco_freeze: after        slow setup    -42.1 ps  tns     -357.0 ps  hold     5.1 ps   (own session)
    eco_freeze: after        fast setup    185.9 ps  tns        0.0 ps  hold     3.2 ps

The worst path of the changed logic went from +15.0 ps (the start, whose
worst path is elsewhere) to -94.6 ps after the first route and -42.1 ps
after the second: the first repair read a start net that gained a new load
on its old extraction (the start's SPEF is read over every estimate, the
changed start nets' too), so a start ``NOR2x1`` came out driving 36.6 fF
with 581 ps of slew. The second repair, on the routed extraction, read
+11.3 ps after its sizing and buffers (6 buffers on 3 nets, 2 cells sized
up); after it put 2 widened start cells back and every net was routed
again, the block read -42.1 ps on ``lht_repair_index[0]``, through a start
``OR3x1`` driving 19.6 fF. The hold repairs added no buffer in either phase
(5 and 14 endpoints within their 5 ps margin, none below zero); hold is
+5.1 ps at SS and +3.2 ps at FF.

``signoff run signoff/keelung_bpu_freeze.toml --record -j 8`` (excerpt in
``runs/r14_freeze_signoff_summary.txt``)::

    PASS  frozen       7 of 7 items passed   (ports, pins, pin order, outline, clock tree, placement; 122 listed removals)
    FAIL  gatesim      23 of 24 items passed (final/test=workload: 220 mispredicts in the trained local-history loop)
    FAIL  equiv        4 of 6 items passed   (116 registers, 7 u_lct inputs differ from the patched synthesis)
    FAIL  rtl          4 of 6 items passed
    ERROR power, ir    the activity run is that failing workload
    OPEN  slack        setup -42.1 ps at SS in func and bist
    OPEN  goals        nets_rerouted 20,269 against 700; cells_added 386 (400), cells_removed 122 (122), cells_moved 0
    SIGNOFF FAIL keelung_bpu_freeze (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir; open: slack, goals

DRC, LVS, routing, electrical, clocks, crossings, structure, bench,
coverage and mutants pass. The equivalence failure is the finding of this
run: the ECO's layout is not the patched design. The patched synthesis
passes all twelve netlist runs (``synth/``), and ``scripts/eco_diff.py``
checks its own edits against it, but the final netlist fails the workload
and differs at the local counter table's write buffer, the line predictor's
training registers and u_lct's address and write-enable inputs. ``signoff
run --only equiv`` on the ECO database of 832c57f (run r13) lists the same
130 points, so the fault came with the first version of the ECO.

Its cause is in ``scripts/eco_diff.py``. A probe run by hand (not
committed) loaded both synthesized netlists with the script's own reader
and, for each of the 116 registers that the equivalence check lists,
compared structure, values on the script's 16,384 patterns, and ABC's
``cec``: 32 registers' inputs differ in their values (the script changed
them, but their new logic reused frozen nets matched by values alone), and
84 have equal values on every pattern, which the script took as unchanged
without a proof; ``cec`` proves all 84 different. The script now asks
``cec`` wherever structures differ, both to call a pin unchanged and to
reuse a frozen net found by its values, and in its final check. The ECO
has not been run again with it in this run. Run by hand on the same two
netlists (15 minutes, against 2 before)::

    eco_diff: 298 register and macro pins change function, 799 new cells, 311 frozen cells rewired,
      42 pins reconnected; frozen 31723 cells, patched 31915; ABC proved 1888 restructured pins equal
      and 114 different, 101 frozen nets fit for reuse by their values and 242 not

The ECO's goals (at most 400 cells added, 122 removed, 700 nets rerouted)
were derived from the old difference of 361 new cells and no longer fit
this one; they are left as they are until a run of the ECO uses it.

That patch through the first phase of the stage up to placement, by hand
(``ECO_PHASE=edit ECO_ROUTE=none``, 8 threads, on this run's release
database and its extraction)::

    eco_freeze: 799 cells and 497 pins from the patch
    eco_freeze: 699 cells removed that drove nothing any more
    eco_freeze: edited       slow setup    -81.9 ps  tns     -364.8 ps  hold     6.6 ps
    eco_freeze: edited repaired slow setup    -38.6 ps  tns     -216.7 ps  hold     6.6 ps
    eco_freeze: edited: 6 start cells back to their own size

``signoff run --only equiv`` with a copy of the ECO's configuration whose
``flow`` folder held that placed database as ``final.odb`` next to the same
patched synthesis::

    PASS  equiv        6 of 6 items passed, 28 s

So the edits, once the script proves what it matches, make the patched
design. Routing, the second repair and the rest of sign-off have not been
run on it. ``make eco-diff-bad`` with the changed script (dfee000, in the
same clone) failed as planted, 13 minutes.

``+test=freeze`` passes on the faulty netlist: the freeze bench cannot see
a training path that is broken outside code 3.

The block's own scripts on the ECO's netlist pass: scan shift through all
16 chains (2,570 bits over 559 shift cycles), four-state (0 unknown
samples), SLVT share 8.9% against 35%, BIST through the TAP (all 11 macros,
done 882 core cycles after the start). ``make handoff`` wrote the release
1.2 folder (``build/eco/flow/handoff``, 25 files), and ``handoff-place``,
``handoff-test`` and ``handoff-lib-check`` (model against block at SS, TT
and FF) pass on it. ``make eco-diff-bad`` failed as planted
(``u_commit.busy``'s D left on its frozen net: "the edited netlist differs
from the patched one"). The floorplan check, run on the ECO's final
database, read 89.1% utilization (fill counted) and then stopped on a
routed net (``dbWire.getBBox`` returns an optional that the script cannot
read); on the placed ECO database it reads 61.1% against the floorplan's
53 to 61% and stops the same way. ``eco-signoff`` now runs it on the placed
database; the script's stop on routed wires is not fixed.

``runs/keelung_bpu_eco_r14.png`` (``flow/stages/eco_image.py``) shows the
386 added cells in red over the region of 161 x 90 um that holds them: most
sit by the local history tables at the left of the L, a few by the line
predictor and the counter row. The script was seen to fail on a list that
names a cell the DEF lacks.

Release 1.2 is not signed off. Its misses stand in ``signoff/pending``.
