Keelung-BPU plan
================

Keelung-BPU is the fetch predictor of one core of a 64-core server chip. Every
cycle it gives the instruction cache a pointer to the next 32-byte fetch block,
read from a line predictor in a single cycle. A tournament direction predictor
looks up the same block a few cycles later, picks the first branch predicted
taken, and overrides the pointer when it disagrees. A branch-info queue keeps
what each block was predicted with, so that execute can check its branches
against it and retire can train the tables. The block is one flat level in
ASAP7 at 900 MHz (1.111 ns), with eleven 128x64 register-file macros.

The ports and their protocol are in *Keelung-BPU interface*. TAP, ring, BIST,
resets and clock crossings are in *Keelung-BPU test and control*.

Pipeline
--------

Each block passes through four stages. Cycle numbers are for a pointer taken
in cycle 0 whose way is known and whose return comes in cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - cycle
     - work
   * - F0
     - 0
     - The pointer register holds block k and drives the cache. The four
       line-predictor macros latched k's row at the same edge. Way select,
       bank select and the redirect mux choose k's successor, which goes
       straight into the pointer register and the macros' read address. The
       local-history macros are addressed from the pointer register. The
       global history H from before block k travels on with the pointer.
   * - F1
     - 1
     - k's local history is out of its macro. The local-counter index (a
       fold of the history) and the global and chooser index (H hashed with
       ``sf``) address the counter macros.
   * - F2
     - 2
     - The counters of all eight slots are out of their macros and are kept
       with the block. The cache returns k in this cycle, and the return is
       registered.
   * - F3
     - 3
     - The predecode and entry slot mask the eight predictions, the first
       taken slot is found, and the result is compared with the successor
       pointer. The allocation is registered at the queue (the entry itself is
       written from that register one cycle later), the speculative local
       history is written, and the decode output and any override are
       registered. The override is on the port in cycle 5.

A block's F3 is the cycle after both its F2 and its registered return, so a
late return holds the block (and the blocks behind it) after F2, in a buffer
of four block records. A block whose pointer had no way starts F1 only when
its way is known (see "Wayless pointers").

The loop presents a pointer only while fewer than four blocks are in flight
(taken, not yet through F3) and the queue has a free entry for every block in
flight and for the new one. Both counts come from registers, so neither is on
the loop's critical path. Both are counted in the cycle in which the
successor is chosen: the blocks in flight at its start, with the pointer on
the port counted as taken and a block at F3 in that cycle as gone. A successor
that a limit holds back is chosen in that cycle and waits in the pointer
register, and later writes to its block's row do not change it.

Next-fetch loop
---------------

The one-cycle loop runs from the line-predictor macros' clock to their read
address: the macro's read data (16 bits for each of four ways in each of four
banks), way select with the F0 pointer's way, bank select with its set bits
1:0, the redirect mux, the BIST input mux of each macro wrapper, and the macro
read address and pointer register. The redirect mux chooses, in this order:

#. retire flush redirect,
#. execute redirect,
#. bad-way redirect,
#. override,
#. hold (``ic_stall`` in this cycle; the pointer stays, and its row is read
   again, so a write during the stall is seen),
#. idle (wayless wait, a line-predictor row being read again, the in-flight
   or queue limit, not ready),
#. the line predictor's next pointer: predicted if the selected entry is
   valid and the ring has not turned the line predictor off, sequential
   otherwise.

Every source but the last comes from a register beside the mux. Redirect
pointers carry the full block address, set ``ic_ptr_restart``, and have no
way. A redirect pointer also waits off the port while no queue entry is free,
and goes out once a commit frees one. The redirect's entry slot (target bits 4:2) is kept with the block.

A sequential pointer names ``sf`` + 1 of the block before it. From fetch block
0 to 1 of one line it keeps the block's way; into a new line it has no way.

Wayless pointers
^^^^^^^^^^^^^^^^

After a pointer without a way the loop presents nothing: it keeps the
pointer's row on the line-predictor read address, so the row is read again
every cycle, until the block's return is registered. In that cycle it selects
the way from the returned ``ic_rsp_way`` and presents the successor in the
next cycle. With a return in cycle 2 the successor is on the port in cycle 4,
after three idle cycles. The block's local-history read is addressed in the
same cycle, so its F1 is cycle 4 and its F3 cycle 6.

These bubbles occur only after redirects and on code that the line predictor
has not learned, because commit training fills every entry that is fetched.

Line-predictor row read again
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A write never reaches a macro row in the cycle it is read, because the macro's
result is then undefined. Line-predictor writes are not delayed for the loop.
Instead the loop compares, from registers, the row that the macros latched at
the last edge with the row written at that edge. On a match it treats the row
as not read: the port is idle in the next cycle and the row is read again.

Macros
------

All eleven are ``fakeregfile_128x64`` (one read port, one write port, 128 rows
of 64 bits, masked write), each behind a wrapper with the BIST input mux. Read
data appears after the rising edge that latched the address.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 36

   * - instances
     - count
     - contents
     - index
   * - ``u_lp_bank0..3``
     - 4
     - 2,048 pointers, four ways of 16 bits to a row
     - bank ``set[1:0]``, row ``{set[7:2], fb}``, field ``way``
   * - ``u_lht0..1``
     - 2
     - 1,024 local histories of 16 bits, four to a row
     - ``i = {set, fb, way[0]}``: macro ``i[9]``, row ``i[6:0]``, field
       ``i[8:7]``
   * - ``u_lct``
     - 1
     - 4,096 local counters, groups of eight 2-bit counters, four groups to
       a row
     - ``l = fold(local history)``: row ``l[6:0]``, group ``l[8:7]``
   * - ``u_gct0..1``
     - 2
     - 8,192 global counters, groups of eight
     - ``g = hash(H, sf)``: macro ``g[9]``, row ``g[6:0]``, group ``g[8:7]``
   * - ``u_cht0..1``
     - 2
     - 8,192 chooser counters, groups of eight
     - same as the global counters

Field ``f`` of a row is bits ``16f+15 .. 16f``. Slot ``s`` of a counter group
is bits ``2s+1 .. 2s`` of the group. A line-predictor pointer field is:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - content
   * - 8:0
     - next ``sf``
   * - 10:9
     - next way
   * - 11
     - valid
   * - 13:12
     - hysteresis
   * - 15:14
     - zero

The index functions are:

* ``fold(h) = h[8:0] ^ {2'b00, h[15:9]}``
* ``hash(H, sf) = H[9:0] ^ {H[15:10], 4'b0000} ^ {1'b0, sf}``

Every read of a group reads both macros of a pair with the same row and picks
one after, so the macro select is off the address path.

After every core reset, and at the end of BIST, all rows of all eleven macros
are zero: the line predictor is empty, every counter is 0, and every local
history is 0. The clear pass that does this after reset takes 128 cycles (see
*Keelung-BPU test and control*), and ``rt_ready`` rises after it.

Macro timing
^^^^^^^^^^^^

The kit has a typical view of the macro only: read data 218 ps after
``rclk``, and 50 ps of setup and hold on every input. We scale it to SS and FF
as the kit's own cells scale (``make views``). For each reference cell, every
entry of its delay and transition tables at SS and at FF is divided by the
same entry at TT, and the median of those ratios is taken. The macro gets the
largest median at SS and the smallest at FF. The reference cells include the
kit's SRAM-threshold cells, since a register-file array is built of such
devices, and they scale furthest.

.. list-table:: Median delay ratio to TT (``build/views/macro_scale.txt``)
   :header-rows: 1
   :widths: 40 30 30

   * - reference cell
     - SS
     - FF
   * - BUFx2, SRAM threshold
     - 1.501
     - 0.703
   * - DFFHQNx1, SRAM threshold
     - 1.553
     - 0.685
   * - BUFx2, LVT
     - 1.392
     - 0.756
   * - NAND2xp5, RVT
     - 1.398
     - 0.736
   * - DFFHQNx1, LVT
     - 1.432
     - 0.739
   * - DFFHQNx1, SLVT
     - 1.387
     - 0.767

So the SS view reads in 339 ps (x1.553, transitions x1.660) and the FF view
in 149 ps (x0.685, transitions x0.666). Setup and hold scale by the same
factor at SS, and setup at FF. The hold requirement at FF is not reduced,
because the kit's flop hold tables cross zero and do not scale as one figure.
Every check then gets 5% more for OCV, and the constraints derate the macro's
delays by 5% like the cells', so a read at SS is timed at 356 ps and its
setup at 82 ps. Every figure through a macro rests on this scaled typical
view and is an estimate.

Direction lookup
----------------

Slot ``s`` of block k is predicted from its local counter ``L``, global
counter ``G`` and chooser ``C``:

* local prediction ``L[1]``, global prediction ``G[1]``;
* the chooser picks global when ``C[1]`` is set; the ring can force local
  (mode 1) or global (mode 2) for every slot, and mode 3 chooses as mode 0;
* slot ``s`` is predicted taken when predecode bit ``s`` is set, ``s`` is at
  or after the entry slot, and the chosen prediction is taken.

The exit is the first slot predicted taken, or none. The successor pointer is
then checked:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - successor pointer
     - lookup
     - result
   * - predicted, ``sf`` not k's ``sf`` + 1
     - taken at ``s``
     - agree; exit taken at ``s``, decode mask bit ``s``
   * - predicted, ``sf`` not k's ``sf`` + 1
     - none
     - override: redirect to block ``k + 1`` (address of k plus 32, entry
       slot 0); exit not taken
   * - sequential, or predicted with ``sf`` equal to k's ``sf`` + 1
     - taken at ``s``
     - the pointer stands and resolution corrects it; exit not taken
   * - sequential, or predicted with ``sf`` equal to k's ``sf`` + 1
     - none
     - agree; exit not taken

The predictor has no target buffer, so an override only turns a predicted
taken exit into the sequential block. A taken exit's predicted target is the
line predictor's next ``sf``.

An override drops every block after k, restores the global history from k's
copy with a zero bit, and is on the port two cycles after F3.

Global history
--------------

The global history is 16 bits, one bit for each block on the fetch path. The
bit of block k is 1 when k's successor is not its sequential block (``sf`` + 1).
It is shifted in at F0, when the successor is chosen. The value from before
the shift, H, travels with the pointer. That one value is hashed at F1, kept
as the queue entry's checkpoint, hashed again at commit, and used for repair.

.. list-table:: Repair
   :header-rows: 1
   :widths: 30 70

   * - event
     - new history
   * - override of block k
     - ``{H_k[14:0], 0}``
   * - bad-way redirect after block k
     - ``{H_k[14:0], 0}``
   * - execute redirect on entry E
     - ``{E.history[14:0], b}``, where ``b`` is 1 when the branch was taken
       and the target's ``sf`` is not E's ``sf`` + 1
   * - retire flush
     - ``{last.history[14:0], b}`` from the last committed block, where ``b``
       is 1 when the flush target's ``sf`` is not ``last``'s ``sf`` + 1; zero
       when nothing has committed since reset

Local history
-------------

Each block (set, fetch block and way bit 0) has a 16-bit local history, with
the same bit per block instance as the global history. It is read at F1 and
written speculatively at F3 with the bit of the exit that fetch followed. A
block that is read while an older block with the same index is still between
F1 and its write, or has its write held, takes that block's new history
instead of the macro's (bypass), so a one-block loop sees every instance. An
execute redirect writes the mispredicted block's history back as
``{E.local[14:0], b}``. No dropped block writes that entry after the repair.
Whether a block dropped in its F3 cycle writes its own speculative history is
free. Other wrong-path histories are not repaired.

Branch-info queue
-----------------

``BIQ_ENTRIES`` entries (32 to 56, set to 56) of 64 payload bits in flops,
written at F3 and read by the two resolution ports and by commit. Each entry
is clocked through its own clock gate, enabled only by its write. Entries are
allocated in a circle from the tail and freed at the head by commit; an
execute redirect on entry E moves the tail to E + 1, and a retire flush
empties the queue.

.. list-table:: Payload
   :header-rows: 1
   :widths: 12 30 58

   * - bits
     - field
     - use
   * - 10:0
     - block ``{sf, way}``
     - table indices, training, redirect history bit
   * - 19:11
     - predicted next ``sf``
     - line predictor's next ``sf`` (k's ``sf`` + 1 when its entry was
       invalid); the target check and training
   * - 23:20
     - predicted exit ``{taken, slot}``
     - the direction check
   * - 39:24
     - global history H
     - repair, and the global index at commit
   * - 55:40
     - local history before the block
     - the local index at commit, and local repair
   * - 61:56
     - exit slot's counters ``{C, G, L}``
     - update at commit
   * - 63:62
     - line-predictor hysteresis at F0
     - training (zero when the entry was invalid)

A status array beside it holds, per entry: mispredicted, actual exit
``{taken, slot}``, the actual exit slot's counters re-read after a mispredict
(6 bits), and exit dropped (set by a bad-way return). Status is cleared when
the entry is allocated.

Resolution
----------

A resolution of slot ``s`` with outcome ``t`` and target ``T`` on an
allocated entry E is checked against E's predicted exit ``(p, ps)``, taken as
not taken when E's exit was dropped:

* ``t`` = 1: correct when ``p`` and ``ps`` = ``s`` and ``T[13:5]`` equals the
  predicted next ``sf``; otherwise a mispredict.
* ``t`` = 0: a mispredict when ``p`` and ``ps`` = ``s``; otherwise correct.

A mispredict sets E's status (mispredicted, actual exit ``(t, s)``), moves the
tail to E + 1, drops every block in flight, repairs global and local history,
raises ``ex_mispredict_valid``, and redirects fetch to ``T`` with entry slot
``T[4:2]``. When the actual exit is taken at a slot other than the predicted
exit, the three counter groups of E are read again from indices rebuilt from
E's payload, and slot ``s``'s counters are kept in the status array for
commit. The read is made two cycles after the resolution arrives, in the
cycle in which the redirect mux takes the redirect, when no lookup needs the
counter macros. A commit of E as early as the cycle after the resolution
still trains with these counters, because the training stage takes them
straight from the read when they arrive in its cycle. A retire flush sent in
the cycle after the resolution cancels the read. If E commits in that same
cycle, the training of slot ``s`` starts from the counters in E's status,
which are zero unless an earlier re-read of E left others there.

A not-taken mispredict at ``ps`` ends E at that slot. The redirect fetches the
rest of the same block as a new block with entry slot ``ps + 1``, which gets
an entry of its own.

Update at commit
----------------

The commit of entry E finds E's actual exit: the status exit when E
mispredicted, otherwise the predicted exit (not taken when dropped). Then:

* Counters. When the actual exit is taken at the predicted exit slot, or the
  predicted exit was taken and turned out not taken (a dropped exit counts
  as not taken), that slot is trained with the payload's counters. When the actual exit is taken at another slot,
  that slot is trained with the re-read counters. A block that falls through
  as predicted trains nothing. Training moves ``L`` and ``G`` one step toward
  the outcome, saturating at 0 and 3, and, when ``L[1]`` and ``G[1]`` differ,
  moves ``C`` one step toward the one that was right. ``L`` and ``G`` are
  written by masked write at ``fold(E.local)`` and ``hash(E.history, E.sf)``
  whenever a slot is trained, and ``C`` whenever ``L[1]`` and ``G[1]``
  differ, even where the step saturates.
* Line predictor. E is the successor of the block committed before it
  (``last``), and its block ``{sf, way}`` trains ``last``'s pointer. When
  ``last``'s predicted next ``sf`` matches E's ``sf``, the pointer is written
  with E's ``sf`` and way, valid, and hysteresis one higher (at most 3). When
  it does not match and ``last``'s hysteresis is above 0, only the hysteresis
  is written, one lower. When it does not match and the hysteresis is 0 (an
  invalid entry included), the pointer is replaced by E's block with
  hysteresis 1. No training is done when ``last`` ended not taken and E is the
  same block (the rest of a block after a not-taken mispredict), or when a
  retire flush without the refetch cause came between them.
* After a retire flush with the refetch cause, the first commit (the flush
  target's block) replaces ``last``'s pointer with its own ``sf`` and way,
  valid, hysteresis 1, whatever the hysteresis was. When several retire
  flushes come before a commit, the last one decides.
* ``last`` becomes E, and the head moves on.

So a pointer is replaced only after its hysteresis runs down, and fall-through
code is learned like taken exits. A wrong way with the right ``sf`` shows up
in the block address that the core receives, and the core's refetch flush
then rewrites ``last``'s pointer without hysteresis, from the flush target's
block and the way that the cache returned for it.

Bad way
-------

A return with ``ic_rsp_badway`` answers a predicted pointer to block j that
followed block k. The pointer had a way, so j's record passes F1 and F2 like
any block and reaches F3 in the cycle after the return, where it allocates
nothing. At that F3 the predictor:

#. clears the valid bit of k's line-predictor pointer (k is the last
   allocated entry; a bad way that meets a redirect is dropped with the
   block, and whether k's pointer is still cleared then is free);
#. sets exit dropped in k's status, so k's predicted taken exit counts as not
   taken from then on (a resolution in the cycle of this F3 already sees the
   exit dropped, and a commit in that cycle trains as if it were not);
#. redirects fetch to the instruction after k's exit slot ``ps``: k's address
   with entry slot ``ps + 1``, or block ``k + 1`` with entry slot 0 when
   ``ps`` is 7 or k's exit is not taken;
#. restores the global history as for an override of k.

Decode has already been told that k ends at ``ps``, and the redirect delivers
the rest of k as a new block. If k's branch at ``ps`` is in fact taken, its
resolution is now a mispredict and fetch is redirected to the target.

Block k may have committed before j returns, for instance when the cache
stalled j's pointer or missed on j for longer than k took to retire. Steps
1, 3 and 4 are still made, but no entry is marked, since k's entry has been
freed. When k's exit was predicted taken, that exit has retired, so the
redirect's block is off the committed path. It is looked up and allocated as
usual, and the core discards it with a retire flush with the refetch cause,
as for any block that does not follow the last committed block. The next
commit then rewrites k's pointer.

Reset and ready
---------------

The core reset (``rst_n``) clears every register of the predictor. The clear
pass then writes zero to every macro row, and ``rt_ready`` rises. Until the
first retire flush the pointer port is idle. BIST does the same: the predictor
is held in reset while it runs, and restarts with a retire flush. The other
resets are in *Keelung-BPU test and control*.

Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - path
     - cycles
   * - pointer taken to its return (cache)
     - 2 or more
   * - return to ``dec_valid``, pointer with a way
     - 2
   * - return to ``dec_valid``, wayless pointer
     - 5
   * - bad-way return to the redirect pointer on the port
     - 3
   * - successor pointer to its override on the port
     - 4 (limit 5)
   * - resolution to ``ex_mispredict_valid``
     - 2
   * - resolution to redirect pointer on the port
     - 3
   * - flush to redirect pointer on the port
     - 3
   * - wayless pointer taken to successor on the port (return in 2)
     - 4

The redirect latencies hold when a queue entry is free.

Size
----

Trial synthesis of the full design (run ``r01_trial_placement``) gave 25,897
placed cells with 40 queue entries, about half of the 50,000 that the
requirements estimated. The queue is the largest unit, so ``BIQ_ENTRIES`` is
set to 56, the largest accepted size. That gives 31,875 cells after synthesis
and 30,884 placed (run ``r02_placement_56``), of which the back end is about
two thirds. The planned size is therefore about 31,000 placed cells, and the
design is not padded to reach the estimate.

Floorplan
---------

The outline is an L: a 1.6:1 rectangle with its top-right quarter removed for
the cache tag array. The floorplan stage sizes it from the synthesized cell
area and the macros so that they fill 54% of the L's core area:

* cells 4,544 um2 and macros 11 x 8.36 x 33.6 = 3,090 um2, so the L's core
  needs (4,544 + 3,090) / 0.54 = 14,137 um2;
* the L's area is three quarters of the rectangle, 0.75 x 1.6 h x h, which
  gives h = 111.24 um and w = 177.55 um after rounding to the row and site
  grid, and a notch of 88.78 x 55.62 um.

The notch has a placement blockage and a routing obstruction on every layer,
and no rows, straps or bumps. Placement adds scan flops, taps and buffers, so
the placed utilization is higher (57.9% in run ``r02_placement_56``).

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 25 75

   * - macros
     - place
   * - ``u_lp_bank0..3``
     - a 2 x 2 cluster by the vertical notch edge, its right column's back
       5.4 um from it, straddling the
       corner's row, pins facing a 12 um channel between the columns that
       holds way select, the redirect mux and the pointer register; raised
       10 um so that about 28 um of rows stay beneath it for the traffic
       between the legs (run ``r04_back_half_56``)
   * - ``u_lht0..1``
     - in the upright just left of the cluster, pins toward it, 10 um
       channels
   * - ``u_gct0..1``, ``u_cht0..1``, ``u_lct``
     - one row under the horizontal notch edge, global and chooser nearest the
       corner; each pair face to face around a shared 11 um pin channel,
       since its write buffer drives the same write data and mask nets to
       both macros, and the local counters facing right toward the leg's open
       end (the row takes 78 um of the 88.8 um edge from the corner, with a
       12 um corner channel and 10.8 um right of the local counters' pins)

The macro's pins are all on its left edge (M4), so R0 faces left and MY faces
right. Pins lie by interface: the pointer outputs on the vertical notch edge
beside the cluster, ``clk``, ``rst_n`` and the cache returns on the horizontal
notch edge by the inner corner, execute, retire and scan on the bottom (far
long) edge, and decode, ring and TAP on the left (short) edge. Signals use M1
to M7.

The cluster's right column stands with its back 5.4 um from the vertical
notch edge, so that the strip between them keeps 2.3 um of rows for the
pointer outputs' buffers and tracks from the upright down into the corner
channel. The counters' tops stand 1.19 um under the horizontal notch edge.
With the column 1.09 um from the edge (runs r10 to r19) the strip had no
rows. The buffers of the outputs beside the corner then sat in the corner
channel, and their wires met the cache returns' wires at the strip's mouth.
Run ``r19_counter_pairs``'s last route left 12 of its 19 markers there and
the other 7 along ``u_gct0``'s back edge, across the corner channel. Run
``r20_notch_strip`` with the wider strip routed to 0 markers in 11 passes.
Its rounds before the last, with 5 passes each, left 18 to 78 markers, and
the last round, which routes every net again, left 0.

Clocks
------

``clk`` enters on the horizontal notch edge next to the inner corner, close
to the L's centroid. The macros' clock pins are planned early against the
flops: their inputs need 50 ps of hold, and the early clock saves most of the
hold buffers there while costing the flop-to-macro paths the same time. The
tree stage aims each macro at 30 ps ahead of the flops' mean arrival, and once
routed the macros must stand between 10 and 65 ps ahead at SS (the reason for
the range is given below). The early clock also keeps the line-predictor
macros, which capture paths from ``ic_stall``, inside the 5% window that
sign-off allows registers on port paths. ``ring_clk`` and
``tck`` have small trees of their own by the short edge.

The tree builder would balance the macros against the flops, so the clock
tree stage takes the macro clock pins off ``clk`` first and gives them a
branch of their own once the tree is built: a BUFx12 on the clock port's net
beside the port, a BUFx12 for each half of the macros at the middle of that
half, a BUFx8 at each macro, and BUFx2 delay buffers in front of it until the
macro is about 30 ps ahead of the flops' mean arrival at the slow corner.
Run ``r06_routed`` tapped register-tree nets for the macros instead, and the
extra load on one half of the register tree, unseen by the builder, put flops
of that half up to 100 ps after the other half once routed.

The delay buffers are placed on placement estimates, which price every clock
wire at M5. The register tree's leaves are routed mostly on M2 to M4, though,
because the router keeps only clock nets that drive no register on M4 and up.
In run ``r09_eco`` the macros were 28 to 42 ps ahead of the flops on the
estimate and 44 to 63 ps ahead once routed. The stage therefore runs a trial
global route after the tree is built and measures how much later the flops'
mean arrival is there (about 21 ps) and how much later each macro's clock pin
is (+8 to +44 ps on run 10's placement), and aims each macro at 30 ps ahead of
the flops with both steps.

Run ``r10_release`` used the flops' step alone, and its routed macros at SS
were 26.9 ps ahead of the flops to 14.6 ps behind them. Adding each macro's
own step to that run's predictions gives its routed offsets within about
2 ps for the two extremes (``u_lp_bank1`` +16.7 predicted, +14.6 routed;
``u_lht0`` -28.6 and -26.9). On the same placement the stage with both steps
predicts -25.5 to -37.2 ps; the delay buffers come in steps of about 12 ps.

Run ``r11_release`` built the tree that way and its macros landed at -59.6
(``u_lp_bank1``) to -12.7 ps (``u_lp_bank2``) at SS, a wider spread than run
10's. The trial route's +43.6 ps step for ``u_lp_bank1``, which took all but
one of its delay buffers away, did not recur in the detailed routes, and each
round on extracted parasitics routes the macro branch again with every other
net. One trial global route does not predict a single branch's routed delay;
the agreement found on run 10's two extreme macros was not enough evidence.

The plan first asked for about 30 ps at every macro, and two aims (the flops'
step alone in run 10, each macro's own step in run 11) missed it. It now gives
the routed macros the range of 10 to 65 ps ahead at SS, because what the lead
is for holds over that whole range: in run 11 the macro inputs needed 6 hold
buffers in all, setup from the flops into the macros passed at sign-off with
the lead counted against it, and the ``ic_stall`` paths stayed inside the port
window. The stage still aims at 30 ps, near the middle of the range. Aiming on
a route that is kept (the macro branch routed once and frozen, or its delay
buffers set after the last round) was not tried.

The builder gives a gated queue tree three levels over the whole queue and
no sink clustering (the clustering options apply to the large trees only),
so a leaf of such a tree covers a fixed region of about 27 x 25 um. In run
``r09_eco`` leaves near the queue's centre ran 90 um of wire, mostly on M2
and M3, and their flops saw 70 ps of clock slew at the typical corner
against the limit of 60. After the builder, the stage splits every leaf
whose sinks span more than 60 um of half-perimeter, or more than 40 um with
eight or more sinks, into two buffers of the same size, each at the middle of
the half of the sinks on its side (284 of 650 leaves on the placed block).
Leaves of the register tree are clustered at most 30 um across: in run
``r06_routed`` a queue leaf spanning 63 um gave its clock pins 81 ps of slew.

The split rule leaves a leaf whole below 60 um of half-perimeter (40 um with
eight or more sinks), and every round on extracted parasitics routes the
clock leaves again with all other nets. In run ``r11_release`` one such leaf
(``g_entry[23]``, a BUFx12 and six flops 35 um apart, 49.9 um with its
driver) came out of the last round with 110 um of wire, 36 um of it on M3,
and two of its pins read 70.6 ps at TT; in run 10 the same leaf had 89 um and
the worst pin anywhere read 54.6 ps.

Stage ``12_clock`` therefore splits, on the routed block, every leaf whose
register pins read over 55 ps at TT on the flow's own extraction: a twin of
the driver goes on the parent net, at the middle of the farther half of the
sinks, and every net is routed again from its guide. Routing only the three
changed nets again, as a detailed route among the wires of the others, broke
the connectivity of hundreds of untouched nets and stood at about two million
markers after its first pass (tried on run 11's database). On that database
the stage took the worst register pin from 70.6 to 52.0 ps at TT, and hold at
FF under the flow's constraints from +3.3 to -1.4 ps. The round that
follows (``12_clock_hold``, then repairing hold only) added 31 buffers and left hold at +3.6 ps and the
worst pin at 53.9 ps. The 5 ps between the stage's threshold and the limit is
for that last reroute, which moved the worst pin by 1.9 ps there. The split
rule in the tree stage is unchanged: a tighter one (for instance 40 um
whatever the sink count) needs a build from the tree stage on, which was not
run.

Run ``r12_release`` is the first build with both stages. The clock stage
split the same leaf (three of its six flops went to the twin), the worst
register pin read 52.0 ps after it and 53.9 ps at TT in sign-off after the
hold round, with no router marker, setup +15.0 ps at SS and hold +3.6 ps at
FF. At SS, which sign-off does not judge, two flops of ``g_entry[24]`` read
62.5 ps and the macros' clock pins 66.9 to 67.9 ps; each macro's BUFx8 drives
both its clock pins. Neither was worked on.

Every queue entry is clocked through its own ICG, whose test enable is
``scan_en`` or ``test_mode``. Each entry's bits spread over the whole queue,
so all 56 gates sit together at the queue's centre, and their trees start
there. The trees are built without the router's double-spacing rule, which
made that spot the last to route in run ``r05_leaf_scan_route``. The register that feeds the entries stays on the
free clock, so no gated register samples another gated register.

Power grid
----------

M1 and M2 rails, straps on M5 (10.8 um pitch), M6 (5.4 um) and M7, and an
M8 and M9 mesh under the bumps. Denser M5 and M6 straps crowded the macro
channels in global routing (run ``r03_back_half_40``). The M8 and M9 straps
are 2 um wide, the deck's maximum, with the 1 um spacing that wide metal
needs, so each net has a 2 um strap every 6 um on both layers.
Bumps are a 50 um checkerboard of VDD and VSS over the L and never over the
notch, the first one 25 um in from the lower left corner. The power grid
stage writes their feed points (every M9 strap under a 16 um pad, every
4 um) to ``signoff/keelung_bpu_bumps.toml``, which sign-off reads.

The block is small for a 50 um bump pitch: each net gets three bumps, and
one VSS bump sits on the right edge with half its pad outside the block.
With 1.6 um straps on an 8 um pitch, an estimate on the placed block (run
``r04_back_half_56``, 30.7 mW) dropped 3.9% on VDD and 4.9% on VSS. The
wider straps bring the same estimate to 2.1% and 3.2% (run
``r05_leaf_scan_route``). The worst VSS points are the counter-row macros,
50 um from the nearest VSS bumps. Moving the bump grid by 12 or 13 um in
either direction, or swapping the nets, only moves the worst point (3.2% to
5.4% on the worse net), so the bump origin stays.

Power and IR drop
-----------------

The requirement is a static drop of at most 3% on each rail at 1.25 times
the power of a taken-branch-dense loop that reads and writes every macro in
every cycle, with each macro counted at 1.5 mW. Sign-off measures power on
the final netlist at the typical corner (0.7 V) in functional mode, with the
activity of the ``test=workload`` run over its trained window: the 2,000
cycles between the bench's ``trained_from_ns`` and ``trained_to_ns`` (2,093
to 4,317 ns). That activity comes from a simulation without delays, so
glitches are left out. The register-file view carries no internal or leakage
power, and each macro adds a fixed 1.5 mW whether it is accessed or not. The
drop is then solved for each rail with every instance drawing its power as a
current at 0.7 V, fed at the bump points of the power grid stage (40 on VDD,
30 on VSS). The solution is linear in the currents, so the drop at 1.25
times the power is 1.25 times the drop. The locked limit of 2.4% (3% / 1.25)
is judged at the workload's own power, so it stands for the requirement only
as far as the workload reaches the power of that loop.

.. list-table:: Static drop in the sign-off of run ``r20_notch_strip`` (26.55 mW)
   :header-rows: 1
   :widths: 12 30 22 22 14

   * - rail
     - drop at the workload's power
     - at 1.25 times
     - worst point
     - limit
   * - VDD
     - 1.81% (12.7 mV)
     - 2.26%
     - (168.0, 52.7)
     - 3%
   * - VSS
     - 1.94% (13.6 mV)
     - 2.42%
     - (116.5, 52.9)
     - 3%

Of the 26.55 mW, the macros count 16.50 mW (11 x 1.5 mW) and the cells
10.04 mW (``make macro-ir``). The worst points lie under the counter row,
at the clock buffers of ``u_lct`` and ``u_gct1``. In run ``r09_eco`` the
drop was 1.52% and 1.79%, with the worst VSS point at the root buffer of the
register clock tree beside the inner corner.

The workload does not access every macro in every cycle.
``scripts/macro_activity.py`` runs it on the RTL in Verilator, traces the
macro wrappers, and counts the rising clock edges in the trained window at
which each enable is high. Its counts agree within one cycle with the
enables' duty in the sign-off's activity of the final netlist.

.. list-table:: Macro accesses in the trained window of ``test=workload`` (2,000 cycles)
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - macro
     - read cycles
     - reads
     - write cycles
     - writes
   * - ``u_lp_bank0``
     - 2,000
     - 100%
     - 625
     - 31.2%
   * - ``u_lp_bank1``
     - 2,000
     - 100%
     - 250
     - 12.5%
   * - ``u_lp_bank2``
     - 2,000
     - 100%
     - 500
     - 25.0%
   * - ``u_lp_bank3``
     - 2,000
     - 100%
     - 625
     - 31.2%
   * - ``u_lht0``
     - 1,250
     - 62.5%
     - 1,250
     - 62.5%
   * - ``u_lht1``
     - 750
     - 37.5%
     - 750
     - 37.5%
   * - ``u_lct``
     - 2,000
     - 100%
     - 0
     - 0%
   * - ``u_gct0``
     - 2,000
     - 100%
     - 2,000
     - 100%
   * - ``u_gct1``
     - 2,000
     - 100%
     - 0
     - 0%
   * - ``u_cht0``
     - 2,000
     - 100%
     - 2,000
     - 100%
   * - ``u_cht1``
     - 2,000
     - 100%
     - 0
     - 0%
   * - all eleven
     - 20,000
     - 90.9%
     - 8,000
     - 36.4%

Because the macros already count their full 1.5 mW, what the workload
misses is only the logic that the missing accesses would switch. We measure
it with ``scripts/macro_ir.tcl``, which repeats the power and drop on run
``r20_notch_strip``'s database with the sign-off's typical parasitics and workload
activity, then raises the activity in two steps. In the first, every macro
address, data and mask net toggles half the cycles, as random data would, and
every enable is held high. In the second, every cell in the fan-in of those
pins, back to and including the registers that launch them (3,315 cells),
toggles at the same rate. On the workload's own activity the script gives
26.54 mW and 1.81% and 1.94%, against the sign-off's 26.55 mW and 1.81% and
1.94%.

.. list-table:: Power and static drop at raised macro activity (run ``r20_notch_strip``)
   :header-rows: 1
   :widths: 28 12 12 12 18 18

   * - activity
     - power (mW)
     - VDD
     - VSS
     - VDD at 1.25 times
     - VSS at 1.25 times
   * - workload
     - 26.54
     - 1.81%
     - 1.94%
     - 2.26%
     - 2.43%
   * - macro input nets at full activity
     - 27.35
     - 1.88%
     - 1.99%
     - 2.35%
     - 2.49%
   * - input cones at full activity
     - 28.68
     - 1.95%
     - 2.19%
     - 2.44%
     - 2.74%

The full-activity loop therefore draws about 2.1 mW (8%) more than the
workload, and at 1.25 times its power the drop is 2.44% on VDD and 2.74% on
VSS, within the 3% limit. Its drop also stays under the locked 2.4% at its
own power. With the workload's distribution of current, VSS would reach 3%
at 1.25 times the power only at 32.9 mW, which needs the logic's 10.0 mW to
grow by about 60%.

These figures rest on estimates. The 1.5 mW per macro is the requirement's
figure, since the kit's register file has no power model. The full-activity
power is forced activity, not a simulation of such a loop, because the bench
has no such run. Half the bits toggling in every cycle is more than a
counter update switches, while logic outside the input cones keeps the
workload's activity. The kit gives M8 and M9 no sheet resistance, so we take
M7's (0.401 ohm per square), which reproduces the sign-off's figures within
0.01 points. The bumps are ideal supplies, so the package and the chip's own
bump network are not in these figures.

Scan
----

Every flop on ``clk`` and ``ring_clk`` becomes a scan flop (6,390 in run
``r02_placement_56``), except the reset synchronizers, which keep their
asynchronous resets. The 67 ``tck`` flops stay out of the chains. Sixteen
chains of 399 or 400 flops are stitched by placement in strips from
``scan_in`` on the bottom edge to ``scan_out`` beside it, turning back at the
notch. The chains are stitched after the clock tree is built, and within a
strip the flops of one tree leaf follow each other, because a shift path
between two leaves needs hold buffers at the fast corner. Leaves under the
queue's clock gates spread over about 34 um, so the grouping only works
inside a strip: in run ``r05_leaf_scan_route`` the chains change leaf 2,993
times, and 844 hold buffers sit on scan inputs, against 1,631 when the
chains were stitched before the tree. A DLLx1 lockup latch, clocked by the launching clock, sits at every
change of clock in a chain. The ``ring_clk`` flops sit in the middle of one chain, so that
chain crosses to ``ring_clk`` and back, with a latch each way. At 100 MHz a chain loads in 4 us.

Timing repair and routing
-------------------------

Setup is repaired on placement estimates after the tree and the scan
chains. Hold is repaired later, on wires closer to the final ones, at the
slow and fast corners together under the flow's constraints, which leave
``scan_en`` and ``test_mode`` free so that shift paths get their hold repair:

1. after global routing, on the global route's parasitics, with setup,
   followed by an incremental global route of the changed nets;
2. after detailed routing, on extracted parasitics (stage ``12_eco``),
   first hold under the shift constraints, the only ones that time ``clk``
   and ``ring_clk`` as one clock, then setup and hold under the flow's. Each
   round destroys every signal wire, routes again from the guides with 5
   passes of the detailed router and fills; a round that finds nothing to
   repair writes the database as it is;
3. after those rounds, clock leaves whose register pins read over 55 ps at
   TT are split on the routed block and every net is routed again with 5
   passes (stage ``12_clock``), and a last round under the flow's
   constraints repairs setup and hold and routes every net with 20 passes
   (``12_clock_hold``), whether or not it found anything to repair;
4. on that routed block, while setup at SS is under 5 ps, every logic cell
   on the worst path moves one threshold down, RVT to LVT or LVT to SLVT
   (``12_vt_eco``). The kit's flavors of a cell share its outline and pins,
   so nothing is routed again and the last round's extraction stands; the
   stage stops if hold at FF falls below zero.

The rounds before the last one stop at 5 passes because each round routes
every net again, so their markers never reach the final database; in run
``r19_counter_pairs`` the first 5 passes of the detailed route took 12 of
its 57 minutes. A second setup round before the clock stage was dropped
after its router stopped with ``DRT-0206`` in that run (the run's record).

Setup on the global route keeps a margin of 30 ps: in run ``r10_release`` it
reached -0.1 ps there and -79.3 ps once routed and extracted. In run
``r11_release`` the repair reached +30 ps on the global route on every
endpoint but one, the enable of ``g_entry[15]``'s clock gate (-15.8 ps). The rounds on
extracted parasitics repair setup by sizing and Vt swaps only, with a margin of
20 ps. A net whose pins a repair changes loses its extracted parasitics, and
with no estimate behind them it counts as a bare pin load (EST-0027): in run
``r10_release`` the rounds also swapped pins and buffered, their own view of
the worst path read +33 ps where the routed block read -1.5 ps, and two nets
of that path had no wire in the view. Placement estimates behind the extracted
ones replaced the extraction of every resized cell's nets too (up to 30% less
capacitance), and estimates from a global route of the routed block stopped
the electrical repair (RSZ-0074). Sizing keeps every net: on run 10's input to
its last round it took the worst slack from -43.5 to +19.7 ps, in a view that
only the reroute moves. Electrical repair runs before and after the sizing;
the buffers that it and the hold repair add are the only nets without
parasitics in the round.

Run ``r11_release`` read -21.1 ps after the first detailed route (run 10:
-79.3 ps), -6.7 ps after the first flow round and +16.6 ps after the last
(sign-off +16.9 ps), with no router marker in any round. The first flow
round's view had read +20.7 ps: its first electrical repair had buffered a
long net of the worst path (``wire9413``), and the nets on either side of
that buffer carried no parasitics, 48 ps that the view did not see (a probe
repeated the round's repair on its input). The electrical repair before the
sizing therefore still opens holes in the view; moving it after the sizing
was not tried.

Placement estimates price the clock leaves at M5, and in run ``r09_eco`` the
1,329 hold buffers of a placement round were followed by 1,536 more on the
global route, where the register skews had moved. Of the global-route round's
buffers, 1,317 sat on paths that met hold at sign-off without them
(``make hold-classes``). The global route put input ports' data 25 ps early
and four macros' clocks 77 ps late at the fast corner, while the extracted
hold slack of shift paths lay within 4.3 ps of it for 99% of them. The
global-route round therefore repairs hold between registers only, with a
margin of 6 ps, and leaves ports and macro inputs to the rounds on extracted
parasitics.

Placement estimates also miss the long nets that the router puts partly on
M2 and M3: run ``r06_routed``, repaired on estimates only, lost 120 ps of
setup and 55 ps of hold once extracted. A detailed route of the changed nets
alone, among the wires of the rest, went wrong on this block (1.7 million
markers four fifths into its first pass on run 6's database), so the rounds
on extracted parasitics route all signal nets again, which takes about as
long as the first detailed route. Every stage reads the SDC after its
parasitics (or, on placement estimates, before them, since the estimate
gives clock nets their own resistance only once the clocks exist), because
the port budgets count from the register nearest the mean clock arrival.

Signals route on M2 to M7 and clock nets on M4 to M7; M8 and M9 carry only
the power mesh. Global routing keeps half of M2's tracks and a third of M3's
for pin access (run ``r05_leaf_scan_route``).

Table-freeze ECO
----------------

Release 1.2 adds a frozen-table mode (chooser code 3) as an ECO on release
1.1's routed database. The current design does not have the mode, and the
ECO's patches and scripts stay in the tree outside its build, to be run at
commit b1dea31.
The RTL, bench and model of release 1.1 stay as they are, so that ``make
signoff`` still rebuilds that database. The change lives in four patches under
``eco/`` (model and cases, RTL, bench, and the bench's run list), and ``make
eco-src`` applies them to a copy under ``build/eco/src``. The RTL patch
decodes ``mode[2:1] == 3`` once at the mode register and stops the functional
write causes where they are made: the commit's training stage (counters,
pointers, hysteresis and the refetch rewrite), the bad-way clear, the local
history's entry into its row buffer (speculative write and repair), and the
F1 compare with blocks in flight. It adds no register, so the clock tree and
the scan chains stay as they are.

No tool computes a functional patch, so ``scripts/eco_diff.py`` finds one.
Both netlists come from the same synthesis, which maps without ABC, and most
logic comes out with the same structure. The script names every net by a hash
of its cone back to registers, macros, ports and constants (buffers, drive
strength, threshold voltage and the order of interchangeable pins aside), and
by its values under 16,384 random patterns of those leaves. A register,
macro or port pin changes when its hash differs and ABC's ``cec`` does not
prove the two cones equal; values only sort out the plain differences
first. Each changed pin is then traced back through both cones together: a
frozen cell in the same place and of the same kind is kept and gets only
the inputs that differ (a rewire), unless one of its loads must keep the old
function; a patched net is served by a frozen net of the same structure, or
of the same values once ``cec`` proves the two equal; other logic is copied
from the patched netlist. The script applies the edits to the frozen netlist
in memory and stops unless every register, macro and port pin then matches
the patched netlist, by values and by ``cec`` wherever the structures
differ. Up to run r14 the script took equal values on the patterns as
equal functions wherever the patterns set and cleared a function often
enough. Of the 116 registers on which run r14's ECO failed its equivalence
check, 84 had inputs whose values matched on every pattern, so the script
took them as unchanged without a proof; ``cec`` proves all 84 different
(the other 32 changed by their values, and their new logic reused frozen
nets matched the same way).

``flow/stages/eco_freeze.tcl`` applies the edits to the final database by
name, removes the cells that drove only logic that the patch replaced,
places each new cell at the middle of the cells that it joins, and
legalizes with every other cell locked, so no start cell moves. A new load
of an input port joins the output of the port's input buffer, the same
signal, not the port's own net. The stage then repairs setup (with a 50 ps
margin) and hold on the changed nets alone, every other cell and net being
dont_touch and no buffer removed. Its view has the start's extraction for
every net that the ECO leaves as it was, and placement estimates for the new
nets and for the start nets that gained a load or a driver
(``flow/stages/eco_spef.py`` merges the two into one SPEF a corner).
OpenSTA's ``read_spef`` drops the estimates of every net that the file does
not name, so up to run r15's first make run the new nets were timed with
no wire at all: the repair's view read +15 ps, and the routed block -162 ps
(r14's first repair also kept the changed start nets on their old wires). The
copied logic comes from synthesis without any buffering, and one select of
the 128 row-buffer bits was 317 ps late without this repair. The kit's
Liberty has no cell footprints, so the repair may widen a start cell; such a
cell keeps its new size where it fits in place (inside its row, clear of
every other start cell, macro and hard blockage) and otherwise goes back to
its own, and a second round without size-up repairs what that undoes (in
r15's second make run every widened cell went back, and the worst path then
ran through a start INVx1 driving 37 fF). The new cells keep two placement
passes: eight (r16's third try) packed them so that a whole route still had
1,125 markers in its late passes, against 2 with two in run r15. Only the
changed nets then lose their wires, and the
detailed router routes them among the kept wires of every other net, which
stay ROUTED so that its search and repair may rip up a neighbour. With the
other nets FIXED, or only those near the changes free, and the pin access
made again, the router had stopped in every trial on a reconnected
row-buffer pin without an access point (``DRT-1231``) or on a port net that
lost its pin (``DRT-0206``); every net was then routed again from its guide
(runs r13 and r14; ``ECO_ROUTE=all`` still does that). Where the router
now stops on a pin without an access point (in r16's first try, the D pin of
a reconnected row-buffer flop whose neighbours had not changed), the nets of
every cell within a micron and two rows of that pin lose their wires too and
the route runs again, up to three times, before every signal net is routed
again, from a new global route with the release's reserves. Port nets keep
their wires: a freed port net was not connected to its port again
(``DRT-0206``, r16's second try). The nets that the router's last markers
name, port nets left out, lose their wires and are routed again, up to
three times. The ECO's incremental global route has every track (a whole route on such
guides left 993 markers in r16's second try, hence the reserves there): with the
release's reserves (M2 0.5, M3 0.35, M4 0.2, M5 0.1) the guides of new nets
detoured around the crowded region of the changes, and in r15's second make
run a new net between cells 45 um apart routed with 196 um of wire. Two
repair rounds follow, each on the extraction of the route before it: when
setup or hold misses, a round repairs the changed nets on that extraction
and routes the nets that it changed the same way. A repair cannot see
detours, since every net that it touches is estimated again from
placement: r15's one round read -13 ps in its view and -231 ps once routed.
Estimating from the incremental global route instead stopped the repair on a
start net whose stored guide reached one of its three pins (``RSZ-0074``).
Each extraction runs in a session of
its own (``flow/stages/eco_extract.tcl``), since extraction rewrites the
wires in memory and drops the router's patches (the release's own rounds
write their database before extracting for that reason). On release 1.1's
final database with the wires of two nets removed, the detailed router's
first pass met 4 markers; after an extraction in the same session it met
828,467 by a third of that pass, and a trial of this stage that extracted in
the session of its edits found 8,231 untouched nets broken.
``signoff/keelung_bpu_freeze.toml`` signs the result off with the same
limits and a ``[frozen]`` table against release 1.1's final database
(run r15's second make run: SIGNOFF FAIL on slack, electrical, routing and
nets rerouted; run r16 in ``runs/r16_release_1_2.rst``).
