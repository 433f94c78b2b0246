Keelung-BPU interface
=====================

Keelung-BPU sits beside the instruction cache of one core. It drives one
fetch pointer per cycle to the cache, tells decode which queue entry and exit
slot each delivered block has, takes branch resolutions from execute and
commits from retire, and is controlled through a register ring and a JTAG TAP.
This document gives what is seen at the ports, fully enough to verify the
block from. The pipeline behind the ports is in *Keelung-BPU plan*, and
the TAP, ring, BIST and reset details are in *Keelung-BPU test and control*.

All ``ic_``, ``ex``, ``rt_`` and ``dec_`` ports are synchronous to the rising
edge of ``clk``. Every input is registered on entry, except ``ic_stall``, and
every output leaves a register.

Terms
-----

Fetch block
   An aligned 32-byte block of eight 4-byte instructions, named by address
   bits 47:5. Its slots are numbered 0 to 7 by address bits 4:2.

Set, fetch block, way
   The cache is 64 KB, 4-way, with 64-byte lines. A block lies in set
   ``addr[13:6]``, fetch block ``addr[5]``, and one of four ways. ``sf`` below
   means the 9-bit value ``addr[13:5]``.

Entry slot
   The first slot of a block that is on the fetch path: target bits 4:2 after
   a redirect, 0 after a sequential step, and what the cache returns for a
   predicted pointer. Slots below it are ignored by the lookup.

Tag
   ``{entry index[5:0], slot[2:0]}``. The entry index names a branch-info
   queue entry (0 to ``BIQ_ENTRIES`` - 1).

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 20 8 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - control ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 
     - 1
     - IEEE 1149.1 test access port (see *Keelung-BPU test and control*)
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_out``
     - 
     - 1
     - control ring on ``ring_clk`` (see *Keelung-BPU test and control*)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, stitched after synthesis
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode (clock gates open)

.. list-table:: Instruction cache
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``ic_ptr_valid``
     - out
     - 1
     - a pointer is on the port
   * - ``ic_ptr_kind``
     - out
     - 2
     - 0 predicted, 1 sequential, 2 redirect (3 is never driven)
   * - ``ic_ptr_addr``
     - out
     - 43
     - address bits 47:5. Predicted: ``sf`` in bits 13:5, upper bits zero.
       Sequential: the ``sf`` the predictor expects, upper bits zero.
       Redirect: the full block address.
   * - ``ic_ptr_way``
     - out
     - 2
     - way of a predicted pointer, and of a sequential step from fetch
       block 0 to 1 of one line; zero otherwise
   * - ``ic_ptr_restart``
     - out
     - 1
     - drop every block still in flight from earlier pointers (set on every
       redirect pointer, and only there)
   * - ``ic_stall``
     - in
     - 1
     - the pointer on the port is not taken in this cycle
   * - ``ic_rsp_valid``
     - in
     - 1
     - the cache returns the next block in pointer order
   * - ``ic_rsp_badway``
     - in
     - 1
     - with ``ic_rsp_valid``: a predicted pointer named a way that does not
       hold the block, and nothing was delivered
   * - ``ic_rsp_addr``
     - in
     - 43
     - address bits 47:5 of the returned block
   * - ``ic_rsp_way``
     - in
     - 2
     - way that holds the returned block
   * - ``ic_rsp_predecode``
     - in
     - 8
     - bit ``s`` is set when slot ``s`` holds a branch
   * - ``ic_rsp_entry``
     - in
     - 3
     - entry slot of the block, read for predicted pointers only

.. list-table:: Execute, retire and decode
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``ex0_valid``, ``ex1_valid``
     - in
     - 1
     - a branch resolves on this port
   * - ``ex0_tag``, ``ex1_tag``
     - in
     - 9
     - its tag (entry and slot)
   * - ``ex0_taken``, ``ex1_taken``
     - in
     - 1
     - the branch was taken
   * - ``ex0_target``, ``ex1_target``
     - in
     - 48
     - address of the next instruction on the correct path: the branch
       target if taken, the fall-through address otherwise. Bits 1:0 are
       zero and not used.
   * - ``ex_mispredict_valid``
     - out
     - 1
     - a resolution was found mispredicted; fetch is redirected
   * - ``ex_mispredict_tag``
     - out
     - 9
     - tag of that branch
   * - ``rt_commit_valid``
     - in
     - 1
     - the oldest block retires
   * - ``rt_commit_tag``
     - in
     - 6
     - its entry index, which must be the oldest allocated entry
   * - ``rt_flush_valid``
     - in
     - 1
     - retire flush: every block in flight and every queue entry is
       dropped, and fetch restarts at the target
   * - ``rt_flush_target``
     - in
     - 48
     - restart address. Bits 1:0 are zero and not used.
   * - ``rt_flush_refetch``
     - in
     - 1
     - with the flush: the core received a block other than the one that
       followed the last committed block (wrong way or tag)
   * - ``rt_ready``
     - out
     - 1
     - the predictor accepts a flush; low in reset, in the clear pass after
       reset, and during BIST
   * - ``dec_valid``
     - out
     - 1
     - a block was delivered and has a queue entry
   * - ``dec_tag``
     - out
     - 9
     - ``{entry index, entry slot}`` of that block
   * - ``dec_taken_mask``
     - out
     - 8
     - one-hot predicted taken exit slot, zero when the block is predicted
       to fall through

Instruction cache port
----------------------

Pointers
^^^^^^^^

A pointer is taken in a cycle where ``ic_ptr_valid`` is high and ``ic_stall``
is low. A stalled pointer stays on the port unchanged until it is taken, or
until the predictor replaces it with a redirect pointer (``ic_ptr_restart``
high). A replaced pointer was never taken, and the cache gives no return for
it. With ``ic_ptr_valid`` low the port is idle and ``ic_stall`` is ignored.

The three kinds are:

* Predicted: the line predictor names the next block by ``sf`` and way. The
  cache fetches that way of that set without a tag compare.
* Sequential: the next block after the last block the cache returned. The
  cache finds the way itself, except for a step from fetch block 0 to 1 of one
  line, where ``ic_ptr_way`` holds it.
* Redirect: a full address. The cache searches the set.

The predictor presents at most four pointers that are taken and not yet
returned, so the cache needs no more than four return buffers.

Returns
^^^^^^^

The cache returns every taken pointer exactly once and in order, with
``ic_rsp_valid`` high, no earlier than two cycles after the cycle in which it
was taken, except pointers dropped by a restart. A restart pointer drops every
earlier pointer that has not returned by the cycle in which the restart
pointer is taken; the cache gives no return for those, and the predictor
ignores none of the returns it does get. A miss simply delays the return.

A return with ``ic_rsp_badway`` set answers a predicted pointer whose way does
not hold the block (an empty way after reset or after an invalidation, or a
line that moved). It delivers nothing. The predictor then clears the line
predictor entry that produced the pointer, marks the previous block's
predicted exit as not taken, and redirects fetch to the instruction after that
exit (see the plan, "Bad way"). That block may already have committed, and
the redirect then delivers blocks off the committed path.

Timing of one block
^^^^^^^^^^^^^^^^^^^

For a pointer taken in cycle 0 that returns in cycle 2, with its way known:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - seen at the ports
   * - 0
     - pointer to block k taken
   * - 1
     - the successor pointer is on the port
   * - 2
     - block k returns
   * - 4
     - ``dec_valid`` for block k
   * - 5
     - an override of the successor, if the lookup disagrees, is on the port
       (four cycles after the pointer it checks)

A pointer without a way (redirect, or a sequential step into a new line) is
followed by idle cycles until its return gives the way. With a return in cycle
2, the successor is on the port in cycle 4, and the block's own lookup starts
only then, so its ``dec_valid`` comes in cycle 7, five cycles after the
return. A later return moves everything after it by the same number of
cycles. Each time a line-predictor row has to be read again (see "Requests
that meet"), the port idles for one more cycle and the block's decode output
comes one cycle later, so a block whose pointer was stalled while commits
wrote its row can see several such cycles.

Execute port
------------

A resolution names a branch by its tag and gives the outcome and the address
of the next instruction on the correct path. The core sends one resolution
for every branch that executes on the fetch path, in any order. A resolution
is checked against the block's predicted exit: it is correct when the branch
was predicted taken and is taken to a target whose ``sf`` equals the
predicted next block, or when a branch other than the predicted exit is not
taken. Otherwise it is a mispredict: the predictor asserts
``ex_mispredict_valid`` with the tag two cycles after the resolution, drops
every younger block, and puts a redirect pointer to the target on the port
one cycle later.

A resolution is ignored when its entry is not allocated, when it names a slot
after an earlier mispredicted slot of the same entry (wrong path), or when it
arrives in or after the cycle in which its entry commits. From the cycle after
``ex_mispredict_valid`` the core sends no resolution for a branch younger than
the mispredicted one.

Retire port
-----------

Every allocated entry is committed exactly once, in allocation order, when the
last instruction of its block on the fetch path retires, whether or not the
block holds a branch. ``rt_commit_tag`` must name the oldest allocated entry.
The predictor always commits its oldest entry and does not read the tag, so a
commit with any other tag is a protocol error. A commit with no entry
allocated is ignored. A commit may come as early as the cycle after the last
resolution of its entry.
The commit frees the entry and updates the tables (see the plan, "Update").
A commit in cycle c writes its counters and the line-predictor pointer at the
end of cycle c + 3, a counter write later while it waits in its buffer. A
bad-way clear is written at the end of the cycle after the bad way's F3.

A retire flush drops every allocated entry and every block in flight, restores
the global history from the last committed block, and redirects fetch to the
target. With ``rt_flush_refetch`` the line-predictor pointer of the last
committed block is rewritten, at the next commit, to name the target's block
with the way that the cache returned for it, whatever its hysteresis. After
reset, and after BIST, fetch starts only with a retire flush once
``rt_ready`` is high; the predictor ignores every other input of these ports
until then.

Decode port
-----------

``dec_valid`` is high for one cycle for each delivered block, in fetch order,
two cycles after the block's return for a block whose pointer had a way (cycle
4 in the example above), and five cycles after it for a wayless block. Repeated
line-predictor row reads delay it further, as "Timing of one block" says. Blocks younger than a mispredicted branch are dropped with it, and
their decode outputs can still appear up to the cycle of
``ex_mispredict_valid``. The core squashes them as it squashes every younger
instruction. Likewise, a block that reaches decode in the two cycles after
``rt_flush_valid`` was dropped by the flush and must be discarded. Decode attaches ``{entry index, slot}`` to each branch it sends to
execute. The taken mask shows where the predictor expects the block to be
left. A block that was overridden or that falls through has a zero mask.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - both resolution ports name one entry in one cycle
     - The lower slot is taken first. If it mispredicts, the other is on the
       wrong path and is ignored. If both name the same slot, port 0 is used
       and port 1 is ignored.
   * - both resolution ports mispredict on different entries
     - The older entry (nearer the queue head) wins; the younger one is on
       the wrong path and is ignored.
   * - a mispredict on an entry that already mispredicted at a later slot
     - The new, earlier slot wins: a second redirect, history and status
       follow it.
   * - resolution and commit of one entry in one cycle
     - The commit is performed and the resolution is ignored.
   * - a commit in the cycle after a mispredicting resolution of its entry
     - Both are performed: the entry trains and frees, the mispredict is
       still reported, fetch is redirected and every younger entry is
       dropped. A taken exit at another slot trains with its re-read
       counters (see the plan, "Resolution").
   * - a flush with a commit in one cycle
     - The commit is performed first, then the flush, which restores history
       from that commit.
   * - a flush with a resolution in one cycle
     - The resolution is ignored.
   * - override, execute redirect and flush in one cycle
     - Priority is retire flush, then execute redirect, then bad-way
       redirect, then override. The losers are dropped, since the winner
       drops every younger block.
   * - a redirect while the cache stalls
     - The redirect pointer replaces the stalled pointer on the port, with
       ``ic_ptr_restart`` set. The replaced pointer is never taken.
   * - a read and a write of one macro row in one cycle
     - Never reaches a macro. Every counter write enters its table's
       two-entry buffer, and the buffer writes its entries in order, the
       oldest in the first cycle after its arrival in which no lookup or
       re-read reads its row, so the read sees the value from before the
       write. A commit whose counter write arrives while two writes wait and
       the oldest is held loses the update (the prediction tables only). A
       line-predictor write to a row that the loop
       is about to read goes ahead, and that bank's read is skipped. When the
       next pointer needs that bank, the port is idle for one cycle and the
       row is read again.
   * - two line-predictor writes in one cycle
     - Writes to different banks both go ahead. In one bank, the refetch
       rewrite wins over the bad-way clear, which wins over commit training,
       and the loser is dropped.
   * - queue full, and one entry free
     - A pointer is presented only if the free entries outnumber the blocks
       in flight, so no valid entry is ever overwritten. With one entry free
       and one block in flight the port is idle. A redirect pointer also
       waits off the port while no queue entry is free, and goes out once a
       commit frees one. The redirect latencies hold when an entry is free.
   * - BIST start while the predictor runs
     - BIST takes the macros at once. The predictor drops every entry and
       every block in flight and holds ``rt_ready`` low. BIST leaves every
       macro zero, and fetch restarts with a retire flush once ``rt_ready``
       rises. The cache must drop blocks in flight when ``rt_ready`` falls.
   * - a return in the cycle a restart pointer is taken
     - The cache sends no return for an earlier pointer in that cycle.
