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

Review of the frozen-table change
---------------------------------

The frozen-table mode of release 1.2 (chooser code 3), which the current
design does not have, was reviewed by a reviewer who had no part in it,
working from the requirements, the changed chapters and the reference model
with the change. F8 and F9 concern release 1.1 behaviour that the review met
on the way. They were found and not fixed, since the RTL gives a defined
outcome, and the chapters now state it. The cases named ``freeze_*`` are the
model's cases for code 3, which the ECO's bench run ``+test=freeze`` compares
exactly, after its own timed part. On release 1.1's RTL all three fail soon
after the switch into code 3 (blocks 413, 53 and 207), as they must; with the
ECO's RTL patch they pass (*Keelung-BPU verification*, section Frozen
tables).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A one-block loop A to A in code 3, A taken in cycles 0 and 1. The
       second instance is at F1 while the first is before its F3, so the
       compare with in-flight blocks forwards the first instance's new
       history. The chapter only ruled out the row buffer, so an RTL that
       gates only the buffer fill still predicts from ``L[fold(h')]``.
     - medium
     - In code 3 both bypass sources are off, the compare with blocks
       between F1 and F3 and the row buffer, and F1 reads the macro.
       Release 1.2's plan carries the code-3 exception in "Local history"
       and "Bad way".
     - bench run ``+test=freeze``: the loop back to back and spaced out
       must give one outcome (the bench cannot see whether the two counters
       really differ)
   * - F2
     - Ring bit 4 defined idle so that it could read 1 while the core is
       held, which would load a mode during BIST. A request during the
       129-cycle clear pass had no stated outcome.
     - medium
     - None needed in the RTL. The core's idle register is cleared by the
       core's ``rst`` (reset, clear pass, BIST), so no mode is loaded while
       the core is held, and a waiting request loads at the second edge
       after ``hold`` falls, before the first flush acts. Bit 4 and "Mode
       transfer" now say so. The frozen mode keeps its contents either way,
       since BIST and the clear pass write as before.
     - bench run ``+test=freeze``: code 3 written during BIST and during the
       clear pass loads after the hold, with nothing predicted
   * - F3
     - For 1 to 3, 3 to 1, 2 to 3 and 3 to 2, blocks taken in the load cycle
       and the cycle before were said to use the tournament chooser "as both
       codes use it", which is false.
     - low
     - They are looked up, written and committed under the new code,
       because the chooser and every write take the core's mode register at
       their stage. Only their successors follow the old bit 0.
     - open: the bench sees no load cycle, so no run checks it
   * - F4
     - No case ran code 3. The model changes mode only after a commit
       (switch) or with a non-refetch flush (move).
     - medium
     - ``freeze_mix`` (mix frozen at commit 400 with a lag of 8, moved out
       to code 0 at 800), ``freeze_move`` (frozen from commit 50, a line
       moved at 60 and a way emptied at 90, moved out at 130),
       ``freeze_global`` (frozen from commit 200 with a lag of 5). A case
       changes the mode only with fetch held and the queue empty, and leaves
       code 3 only with a flush. Leaving code 3 without a flush, and a load
       between a refetch flush and the next commit, cannot be put in a case,
       so no row of "Requests that meet a transfer" is compared against the
       model.
     - ``freeze_mix``, ``freeze_move``, ``freeze_global``; of that table's
       rows, bench run ``+test=freeze`` covers a transfer with commits
       pending, and the rest stay open
   * - F5
     - A pointer stalled on the port while the row buffer holds a write to
       its local-history row: whether it keeps the write, and the transfer,
       waiting was not stated.
     - low
     - Stated from the RTL. The stalled pointer requests its row every
       cycle, but while ``ic_stall`` is high the read gives way to the
       write, so the buffer drains and the mode loads with the pointer on
       the port.
     - the stall cases of ``random`` and ``conflicts`` (code 0); with a
       transfer, open
   * - F6
     - The bad-way clear was said to follow the code at "the block's F3",
       which names k, not the bad-way return.
     - low
     - The cause is the F3 of the bad-way return, the cycle after
       ``ic_rsp_valid``, where that return allocates nothing. The plan's
       "Bad way" gives that cycle.
     - ``freeze_move`` (a bad way in code 3)
   * - F7
     - The interface did not say that a code-3 commit clears the refetch
       cause, nor that the code at the commit decides, not the code at the
       flush.
     - low
     - Both stated under "Retire port" and "Frozen tables" in release 1.2's
       interface.
     - ``freeze_move`` (one refetch flush on each visit of the moved line)
   * - F8
     - A commit in the cycle after a taken mispredict at another slot seemed
       to train before the re-read, which was said to come "while the
       redirect waits for its way".
     - low (release 1.1)
     - No fault. The re-read comes two cycles after the resolution, and the
       training stage takes its counters straight from the read. A retire
       flush sent with that commit cancels the read, and the slot then
       trains from the status array's counters (zero unless an earlier
       re-read left others). The plan's "Resolution" now states both.
     - ``random`` and ``conflicts`` reach the commit (mispredicts reported
       after their entry committed) but check no counter value; open
   * - F9
     - A bad way whose block k has already committed, because the pointer
       after k was stalled or missed, redirects into the rest of k, which
       the plan did not cover.
     - low (release 1.1)
     - No fault. The pointer is cleared, no entry is marked, and the
       redirect's block is off the committed path when k's exit was taken,
       so the core discards it with a refetch flush. The plan's "Bad way"
       now states it.
     - ``move`` and ``freeze_move`` (in drained operation every bad way meets
       a committed k), ``random``
   * - F10
     - Worked without fault: entry to and exit from code 3 at an override,
       an execute mispredict on either port, a retire flush with and
       without refetch, a bad way; a counter or line-predictor write waiting
       at the transfer; the pointer rewrite after a refetch flush in both
       directions; the status array, counter re-read and exit dropped in
       code 3; repeated bad ways in code 3; BIST in code 3 and ``111``; core
       and ring resets while frozen; the first commit after leaving.
     - none
     - none needed
     - ``freeze_mix``: no table changes from commit 401 to 808 and the first
       at 809, and 408 code-3 lookups over 134 distinct inputs with one
       outcome each; ``freeze_move``: 14 refetch flushes against 2 for the
       same program in code 0
