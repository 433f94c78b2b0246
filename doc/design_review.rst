Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Every fault below was shown with a failing
case, and the plan was fixed. The last column names the bench run (``+test=``
of ``keelung_bpu_tb``) or flow run that covers the fix; "open" means that the
covering run does not exist or does not pass yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A redirect carries no way, so way select has nothing to choose with,
       every later pointer is sequential, and the line predictor never
       predicts again. Fall-through blocks are never trained.
     - high
     - After a wayless pointer the loop idles until the return gives the
       way, then selects the re-read row with it. Fetch block 0 to 1 keeps
       the way. Commit training writes every fetched block's pointer,
       fall-through included.
     - ``mix`` (cold start, each redirect kind, fall-through code, against
       the model), the bubble-length assertion in every run, ``workload``
       (1000 blocks per kcycle after training)
   * - R2
     - The global index at lookup used the history after the block's own
       shift, while the checkpoint held the one before it, so commit wrote
       another index.
     - high
     - The history from before the shift travels with the pointer and
       serves lookup, checkpoint, update and repair.
     - ``global`` (model against RTL on a pattern only the global table
       learns)
   * - R3
     - With branches in slots 2 and 5 and slot 5 predicted, slot 2 turning
       taken has no stored counters to train at commit.
     - high
     - The actual exit slot's counters are read again while the redirect
       waits for its way and kept in the status array.
     - ``mix`` (two branches in one block, the earlier turning taken,
       against the model)
   * - R4
     - With three entries free and three blocks in F0 to F2 a fourth pointer
       was let in and overwrote the head entry. A held pointer was fetched
       again every cycle.
     - high
     - A pointer is issued only while the free entries outnumber the blocks
       in flight. The port has an idle state.
     - ``queue`` (fills 56 entries, then one pointer per freed entry, with
       the assertion that no valid entry is overwritten)
   * - R5
     - A late macro clock raised the macros' hold need to 118 ps and put the
       line-predictor macros outside the port-register window.
     - high
     - Macro clock pins about 30 ps early against the flops.
     - clock tree stage of run ``r07_route_repair``: macros 28 to 42 ps
       ahead of the flops' mean arrival at SS on estimates; once routed (run
       ``r08_eco_trial``) 44 to 63 ps ahead at SS and 34 to 44 ps at FF, more
       than planned
   * - R6
     - Seven macros and four channels did not fit under the 95 um notch edge.
     - high
     - Local-history macros in the upright beside the line-predictor
       cluster; five counter macros in about 72 um.
     - floorplan run, ``scripts/check_floorplan.py``
   * - R7
     - Scan crossings had a lockup latch in one direction only, and ``tck``
       flops were in chains that shift never clocks.
     - high
     - Every ``tck`` flop is unscanned. A lockup latch at every clock change
       in a chain, both ways. The ``ring_clk`` flops end one chain.
     - ``scripts/check_scan.py`` on every stitched and final database (16
       chains, 2 lockup latches); ``scripts/scan_shift.py`` through all 16
       chains of the final netlist (``make checks``)
   * - R8
     - A reset of one domain alone looked like a BIST start edge, and a ring
       reset alone changed the core's mode bits.
     - medium
     - BIST start is a level request with acknowledge, started on a rising
       synchronized level only. Mode bits are taken on a ring update while
       the predictor is idle.
     - ``resets``, ``reset_sweep``
   * - R9
     - A line moved to another way keeps its pointer's set and fetch block,
       so it is strengthened forever and every pass ends in a flush.
     - high
     - The retire flush carries a refetch cause, and the last committed
       block's pointer is rewritten without hysteresis.
     - ``move``
   * - R10
     - The power view still counted 0.13 mW of macro leakage.
     - medium
     - The run-time power view drops internal and leakage power; the limits
       add 1.5 mW per macro.
     - power check of the whole sign-off runs ``r06_routed`` (27.9 mW) and
       ``r08_eco_trial`` (26.6 mW)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A redirect into slot 3 of a block looks the whole block up again, so a
       taken branch in slot 2 cuts off slots 3 to 7 and no resolution ever
       corrects it.
     - high
     - Every block has an entry slot (target bits 4:2 after a redirect, 0
       after a sequential step, returned by the cache for a predicted
       pointer). Slots before it are masked.
     - ``mix`` (a taken branch into the middle of a block)
   * - S2
     - The cache return had no valid signal, so a miss was taken as a
       returned block.
     - high
     - ``ic_rsp_valid``. Lookup completion, queue allocation and the way
       wait follow the return, and a restart drops earlier returns.
     - ``random``, ``conflicts`` (late returns, stalls, restarts that drop
       returns)
   * - S3
     - Line-predictor valid bits are random at power-up, and a predicted
       pointer to an empty way hangs fetch.
     - high
     - A clear pass zeroes every macro after reset. A bad-way return clears
       the pointer and refetches after the previous block's exit.
     - ``move`` (bad way after an invalidation), ``bist`` (BIST in
       mid-traffic leaves every macro zero); gate-level runs from a random
       state open
   * - S4
     - It was not defined which blocks commit, so entries could leak or be
       freed twice.
     - high
     - Exactly one in-order commit per allocated entry, branch or not.
     - ``queue``, and the commit check of every run
