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

The README of release 1.1 gave these tables of this run; they moved here with release 1.3.

Clock slew and macro offset by mode and corner
----------------------------------------------

``make clock-slew`` on run r12 reads the sign-off's extracted parasitics of each
corner. Sign-off judges the slew at TT only. The register column counts the
clock pins of flops, latches, clock gates and the macros.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - register and macro clock pins, worst
     - pins over 60 ps
     - other clock-network pins, worst
     - macros against the flops' mean
   * - func, bist
     - SS
     - 67.9 ps (``u_cht0`` rclk; flops: 62.5 ps, ``g_entry[24]``)
     - 24 (22 macro pins, 2 flops)
     - 131.2 ps
     - -59.7 to -12.8 ps
   * - func, bist
     - TT
     - 53.9 ps (``g_entry[24]`` queue leaf)
     - 0
     - 123.1 ps
     - -46.0 to -12.3 ps
   * - func, bist
     - FF
     - 50.3 ps (``g_entry[53]`` queue leaf)
     - 0
     - 120.8 ps
     - -38.9 to -12.8 ps
   * - shift
     - SS
     - 67.9 ps
     - 24
     - 131.2 ps
     - -67.2 to -20.3 ps
   * - shift
     - TT
     - 53.9 ps
     - 0
     - 123.1 ps
     - -54.5 to -20.7 ps
   * - shift
     - FF
     - 50.3 ps
     - 0
     - 120.8 ps
     - -47.7 to -21.6 ps


Run 9 had 70.4 ps at TT on the flops of one queue leaf. Run 10's tree stage
splits long leaves (284 of 650) and read 54.6 ps at TT. In run 11 the last
round on extracted parasitics routed one leaf that the split rule leaves
whole (a BUFx12 and six flops 35 um apart) with 110 um of wire, and two of its
pins read 70.6 ps. Run 12 splits such leaves once more on the routed block
(stage ``12_clock``, over 55 ps at TT on the flow's extraction), routes again,
and repairs hold once more (``12_clock_hold``); the worst pin then reads 53.9
ps. At SS, which sign-off does not judge, two flops and the macros' clock
pins are over 60 ps, so the room at SS that was asked for is not there. The
other pins of the clock network did not improve: the split leaves' second
buffers hang on the parent nets, and their inputs see up to 123 ps at TT
(sign-off limits only the register clock pins; Liberty's limit is 320 ps).
In shift the gated flops carry no clock in the timer, so the flops' mean
differs.

Hold buffers by class
---------------------

``make hold-classes`` attributes every hold buffer to the round that inserted
it and to the kind of path it sits on.

.. list-table::
   :header-rows: 1

   * - class
     - r09: placement
     - r09: global route
     - r09: extracted
     - r09 total
     - r10: global route
     - r10: extracted (3 rounds)
     - r10 total
     - r11: global route
     - r11: extracted (3 rounds)
     - r11 total
     - r12: global route
     - r12: extracted (3 rounds)
     - r12: after the clock split
     - r12 total
   * - scan link between leaves
     - 829
     - 1,071
     - 5
     - 1,905
     - 1,491
     - 174
     - 1,665
     - 1,465
     - 187
     - 1,652
     - 1,465
     - 187
     - 20
     - 1,672
   * - scan link within a leaf
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``scan_in`` port to first flop
     - 70
     - 24
     - 0
     - 94
     - 0
     - 67
     - 67
     - 0
     - 66
     - 66
     - 0
     - 66
     - 2
     - 68
   * - functional input port
     - 430
     - 402
     - 0
     - 832
     - 0
     - 521
     - 521
     - 0
     - 462
     - 462
     - 0
     - 462
     - 9
     - 471
   * - macro input
     - 0
     - 39
     - 0
     - 39
     - 0
     - 1
     - 1
     - 0
     - 6
     - 6
     - 0
     - 6
     - 0
     - 6
   * - ``clk`` and ``ring_clk`` crossing
     - 1
     - 0
     - 3
     - 4
     - 0
     - 3
     - 3
     - 0
     - 2
     - 2
     - 0
     - 2
     - 0
     - 2
   * - total
     - 1,330
     - 1,536
     - 8
     - 2,874
     - 1,491
     - 766
     - 2,257
     - 1,465
     - 723
     - 2,188
     - 1,465
     - 723
     - 31
     - 2,219


On this machine run 12 repeated run 11 up to its last round on extracted
parasitics; the hold-only round after the clock split added 31 buffers.
Run 11 repairs hold as run 10 does; its three rounds on extracted parasitics
added 723 buffers (run 10: 766).
Run 9 repaired hold on placement estimates, which price the clock leaves at
M5, and again on the global route, where 1,317 of that round's buffers sat
on paths that met hold at sign-off without them. Run 10 repairs hold first on
the global route, between registers only and with a 6 ps margin (99% of scan
paths lay within 4.3 ps of their extracted slack), and leaves ports and macro
inputs, where the global route was biased by 25 and 77 ps, to the rounds on
extracted parasitics. The scan links between leaves remain the largest
class: the queue's gated trees share little of their clock path, so the 5%
derate is not credited back on those hops. Ordering each chain's leaves from
the latest clock to the earliest was tried on the placed block of run 10
(first trial, not committed) and lengthened the global route by 11%, so it
was left out. Input ports keep a minimum input delay of 0 at the mean clock
arrival, while their capture registers sit on the ungated tree about 40 ps
later at the fast corner.

Static IR drop
--------------

Sign-off's static drop at the workload's power (26.7 mW in run r12, each
macro counted at 1.5 mW) is 1.52% on VDD and 1.73% on VSS, so 1.90% and 2.17%
at 1.25 times that power, against 3% (runs r10 and r11: 1.52%, and 1.71% and
1.73%). The workload
reads the macros in 90.9% of its cycles and writes them in 36.4% (``make
macro-activity``, table in the plan's Power and IR drop section), not every
macro every cycle. The macros already count their full 1.5 mW, so what it
misses is the logic that the missing accesses would switch: with every macro
input and its fan-in cone toggling at half rate, run r09's block draws 28.7
mW and drops 2.02% and 2.33% at 1.25 times (``make macro-ir``, an estimate with
forced activity).
