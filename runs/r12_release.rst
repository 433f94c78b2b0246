Run 12: release build from a clean checkout, signed off
=======================================================

``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=14`` in a fresh clone of
commit 4d2cc92, with ``build/`` linked to an empty folder under
``/var/cache``: ORFS synthesis, our stages to the final database, the views,
``signoff run --record -j 8``, the own scripts and the hand-off with its
checks, as one make invocation that ran to its end in 2 h 35 min with exit
status 0. On this machine, at the same thread counts and with unchanged
inputs, synthesis, placement and every stage up to ``12_eco_last`` gave the
same figures as run 11 (the placed database is byte for byte the same). That
was seen here only. A rebuild on another machine may differ from the rounds
on extracted parasitics on, and is held to the record check's tolerance (the
main figures within 2% of ``runs/signoff.csv``), not to equal figures.

What changed against run 11 and why:

- Run 11 failed sign-off on clock slew alone: 70.6 ps at TT on two flops of
  the ``g_entry[23]`` queue leaf, which the last round on extracted
  parasitics had routed with 110 um of wire. Stage ``12_clock``
  (``flow/stages/clock_eco.tcl``) now splits, on the routed block, each leaf
  whose register pins read over 55 ps at TT, and routes every net again.
- That reroute moved hold at FF to -1.4 ps, so stage ``12_clock_hold`` runs
  ``eco.tcl`` once more under the flow's constraints with hold repair only
  (margin 5 ps), and reads the worst clock slew on its extraction.
- ``signoff/pending`` was emptied before the run.

Both stages had been run by hand on run 11's database (commit e04f0dc), and a
sign-off run on that database by hand failed only on the pending row itself.

What the tools said::

    eco: after flow   slow setup     16.6 ps  tns        0.0 ps  hold     7.2 ps   (12_eco_last)
    eco: after flow   fast setup    194.5 ps  tns        0.0 ps  hold     3.3 ps
    clock_eco: worst register clock slew 70.6 ps at TT, 1 leaves over 55 ps
    clock_eco: clknet_3_4_0_u_core.u_backend.u_payload.g_entry\[23\].gated_clk split, 3 of 6 sinks to clkbuf_3_4_0_u_core.u_backend.u_payload.g_entry\[23\].gated_clk_far
    clock_eco: 0 violations left by the router
    clock_eco: worst register clock slew 52.0 ps at TT, 0 leaves over 55 ps
    timing: func  fast setup    189.3 ps  tns        0.0 ps  hold    -1.4 ps   (12_clock)
    eco: 31 new cells, 0 resized or moved, 62 nets changed
    eco: 0 violations left by the router
    eco: after flow   slow setup     15.0 ps  tns        0.0 ps  hold     6.6 ps   (12_clock_hold)
    eco: after flow   fast setup    193.8 ps  tns        0.0 ps  hold     3.6 ps
    clock_slew: func  TT sequential worst  53.9 ps over 6564 pins, 0 over 60 ps, at u_core.u_backend.u_payload.g_entry\[24\].value\[30\]$_DFF_P_/CLK

Sign-off (``signoff run --record -j 8``, summary in
``runs/r12_signoff_summary.txt``, written by ``scripts/signoff_summary.py``)::

    PASS  slack        63 of 63 items (setup +15.0 ps at SS, hold +3.6 ps at FF)
    PASS  clocks       33 of 33 items (clock slew 53.9 ps at TT, 0 of 6,486 pins over 60)
    PASS  routing      6 of 6 items, 0 router markers
    PASS  ir           2 of 2 items (VDD 1.521%, VSS 1.732%, at most 2.4)
    SIGNOFF PASS keelung_bpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

After the make invocation, ``signoff run --release -j 8`` on the same
checkout and database (its own ``--out``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS keelung_bpu: 30 passed; not applicable: frozen, antenna, levels, faults

Own scripts and the hand-off, in the same make invocation after the sign-off:
``make checks checks-bad`` pass (scan shift through all 16 chains, 2,570 bits
over 559 shift cycles; four-state on the RTL and the netlist; SLVT share 8.5%;
BIST through the TAP done 882 core cycles after the start, all 11 macros
pass), each bad input fails, and ``make handoff`` with ``handoff-place``,
``handoff-test`` and ``handoff-lib-check`` passes, each ``-bad`` target
failing as planted.

After the run, on its database: ``make hold-classes`` and ``make clock-slew``
(tables in the README). ``make clock-slew`` reads 67.9 ps at SS on the
macros' clock pins (22 pins from 66.9 to 67.9 ps) and 62.5 ps on two flops of
``g_entry[24]``; sign-off judges TT only, where the worst pin of any register
or macro reads 53.9 ps. The 81 inputs of clock buffers over 60 ps at TT (up to
123.1 ps, the split leaves' second buffers) are as in run 11; sign-off limits
register clock pins, and Liberty's limit there is 320 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - verdict
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS
   * - clock slew at TT, register pins
     - 70.6 ps (2 pins over 60)
     - 53.9 ps
   * - setup at SS (sign-off)
     - +16.9 ps
     - +15.0 ps
   * - hold at FF (sign-off)
     - +3.3 ps
     - +3.6 ps
   * - macros against the flops at SS
     - -59.6 to -12.7 ps
     - -59.7 to -12.8 ps
   * - hold buffers
     - 2,188
     - 2,219
   * - cells
     - 34,565
     - 34,597
   * - cell area
     - 5,458.2 um2
     - 5,460.7 um2
   * - wire
     - 409,610 um
     - 409,556 um
   * - power of the workload
     - 26.7 mW
     - 26.7 mW
   * - static drop VDD / VSS
     - 1.52% / 1.73%
     - 1.52% / 1.73%
   * - router markers
     - 0
     - 0

Not run in this build: ``make macro-activity`` and ``make macro-ir`` (the RTL
and the bench are those of runs 10 and 11; their figures stand from those runs).
