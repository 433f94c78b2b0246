Verification
============

The top-level bench (``tb/keelung_bpu_tb.sv``) is written from this
specification, apart from the RTL. It puts a reacting cache and core around
``keelung_bpu``: the cache answers pointers two or more
cycles later, stalls, misses, returns bad ways and drops returns after a
restart; the core follows a program of fetch blocks, resolves branches on both
execute ports in any order, commits one entry per block and sends retire
flushes. TAP and ring drivers run on their own clocks. Every cycle the bench
checks the port protocol and the latencies of the plan, that the fetched path
is the program's path once every mispredict is corrected, that each
``ex_mispredict`` is real, and that no valid queue entry is overwritten.

A bad-way redirect is expected three cycles after the return, plus one cycle
for each idle cycle after the bad-way pointer was taken, because a
line-predictor row read again holds that block back just as it holds a
decode. In a one-block loop the commits can write the loop's own row in many
cycles in a row, and the bad-way redirect then comes later than the core
would resolve the dropped exit. The exit counts as dropped only once the
predictor has acted on the bad way, so in that loop the core holds the
resolution until the redirect has been seen.

The reference model (``model/bpu_model.py``) runs the same programs in
drained mode, where the core commits each block before the cache takes the
next pointer, so every lookup sees every earlier update. In that mode it
gives each block's expected pointer, decode mask, override, mispredict and
bad way. ``model/gen_cases.py`` writes the programs and the expected results
into ``tests/cases/``, and the bench compares them exactly.

The ``mix`` and ``global`` cases switch, after a set commit, to another
chooser mode and to a commit lag. The core then keeps its last few resolved
blocks uncommitted and commits the oldest one once everything has settled,
before the next pointer is taken. Lookups and counter re-reads then miss
those commits, several entries hold re-read counters at once, and a commit
trains from counters that a later commit may already have changed. The order
of every step is still fixed, so the model gives each result exactly. It
writes the chooser only when the chooser moves, as the plan says, which only
shows under a lag.

The ``mix`` case has a third part. After commit 800 the core commits every
held block, and a retire flush moves fetch to a ring of three blocks that
the first 800 commits never reach. It runs global only with a lag of eight
until commit 1000. In each ring block a branch in slot 5 alternates taken
and not taken, and it goes where the block's slot 7 exit goes, so the path
and the global history never change and each slot keeps one counter in each
table. So slot 5 is predicted taken with a global counter of 2 and then
falls through, at times in the third block after a redirect, and entries
held by the lag re-read their counters in turn, with the counters of
different blocks.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - what it covers
   * - ``+test=workload``
     - the sustained taken-branch loop; prints ``FIGURE fetch_blocks_per_kcycle``
       over its trained window (1000) and gives the activity for power.
       After the window the trained loop runs 3,000 cycles with returns up
       to three cycles late and must show no override or mispredict. Then a
       loop line leaves its way about every 25 cycles for 12,000 cycles, so
       bad ways land on queue entries all round the circle (at least 100
       dropped exits, each resolved taken). For 6,000 more cycles the line
       of the block after k leaves its way when k is about to take entry 55
       or entry 0, in turn, and that bad way returns two cycles late, after
       k's decode. The allocation register is then empty, so the predictor
       must name k's entry from the tail across the queue's wrap (at least
       20 such bad ways on each of the two entries). Then a retire flush
       moves fetch to a one-block loop off the ring, whose line leaves its
       way as often for 8,000 cycles, so bad ways meet line-predictor rows
       read again (at least 50 bad ways). There, every other pointer whose
       row was read again (an idle port in the cycle after its take) also
       loses its line before the cache reads it, so its bad way returns
       while the block still waits for F1 and is kept in the block's record
       until F3 (at least 10 such bad ways). Then, with the chooser on local
       only, a flush moves fetch to a four-block loop whose blocks pair up in
       two local-history rows (fields 0 and 1), each row read in two cycles
       in a row, so writes wait and merge in the row buffer. One block's exit
       follows a period-7 pattern that only its own history predicts. Last,
       still on local only, a flush moves fetch to a pair loop: block x goes
       to y when its exit is taken and to x + 1 when not, and both go back
       to x, so after a taken exit x is read while its last instance is two
       records older and has not written its history. x's exit follows a
       period-7 pattern. In each of the two loops, after 6,000 cycles of
       training, 8,000 cycles with late returns and then stalls may show at
       most 20 mispredicts (see below) and at least 100 not-taken exits
   * - ``+test=mix``
     - drained, against the model: cold start, each redirect kind,
       fall-through code, two branches in one block (R3), a taken branch into
       the middle of a block (S1), counter re-read on both execute ports, a
       shared local-history row. From commit 400 the chooser is on global
       only and commits lag eight blocks, and from commit 800 to 1000 fetch
       runs in the three-block ring
   * - ``+test=global``
     - drained, against the model: a pattern only the global table learns
       (R2). From commit 200 to 400 the chooser is on local only and commits
       lag five blocks
   * - ``+test=move``
     - drained, against the model: a line moves to another way (R9) and a bad
       way after an invalidation (S3)
   * - ``+test=random +seed=1``, ``+seed=2``
     - pipelined random traffic with stalls, late returns and restarts (S2)
   * - ``+test=queue``
     - commit held until the queue fills, then one pointer per freed entry
       (R4, S4)
   * - ``+test=conflicts +seed=3``
     - the cases of the interface's "Requests that meet" table
   * - ``+test=bist``
     - IDCODE, BYPASS, ring write and read-back, BIST through the TAP in
       mid-traffic, pass on every macro within 5,000 cycles
   * - ``+test=bist_fault``
     - a planted stuck bit in ``u_lct``; fail on that macro only, in the
       ring's first capture that can show done and in a capture on the
       third ring edge after a ring reset held over done
   * - ``+test=resets +seed=1``
     - each reset alone and all together at minimum length, mid-traffic,
       first-cycle accesses, R8
   * - ``+test=reset_sweep``
     - resets in each cycle of a mode transfer, a BIST start and a BIST done;
       then captures on the third and fourth ring edges after a ring reset,
       over mode ``101`` (read ``000``, core mode kept) and over a passed BIST
       run (done and pass read 1)
   * - ``+test=freeze +cases=DIR``
     - release 1.2's ECO only, at commit b1dea31 (see below): code 3 entered with writes
       pending, frozen traffic, BIST and resets in code 3, the three frozen
       model cases

``+test=ring_reset`` runs the ring-reset captures of ``reset_sweep`` alone,
after 1,500 cycles of trained traffic. Sign-off takes at most twelve runs, so
it is not in the list. Before the ring's mend (commit b4f80c4) both
``reset_sweep`` and ``bist_fault`` failed on the capture on the third edge.

Frozen tables (release 1.2)
---------------------------

The frozen-table mode is an ECO of release 1.1's layout, so its bench is a
patch (``eco/tb.patch``) that ``make eco-src`` applies, at commit b1dea31, to
a copy with the model's and the RTL's patches. The current build leaves it
out.
The ECO's configuration keeps the bench to its twelve runs: it drops
``+test=random +seed=2`` and adds ``+test=freeze +cases=DIR``, which reads the
copy's cases. That run starts from power-up, trains in code 0 on ``random1``
with a one-block loop whose local history a bypass would change, and writes
code 3 (``110``) through the ring with commits held, so that the transfer must
wait while entries are allocated (ring bit 3 high, bit 4 low). Frozen traffic
with line moves, bad ways, refetch flushes and the loop back to back and
spaced out must give one outcome per input (block, way, entry slot,
predecode and global history, which the bench computes from the plan's
repair rules), an untrained ring must never be predicted, and the first
lookups after leaving code 3 must still give the frozen outcomes before
training moves them. BIST in code 3, and code 3 written during BIST and
during the clear pass, must leave the core in code 3 with nothing predicted.
Last, after a fresh power-up each, the run compares the model's three
frozen cases (``freeze_mix``, ``freeze_move`` and ``freeze_global``) exactly,
as the drained runs do.

The bench sees only ports and the ring, so it does not see a table write that
never changes a later prediction, the exact load cycle, or whether the
training really left the loop's two local counters different (if they were
equal, the bypass check would test nothing). On release 1.1's RTL the run
fails at the first frozen lookup that a write has changed.

Results
-------

The current bench (commit 5c5cad9) passed ``signoff run --only
lock,design,bench,coverage,mutants``: all 12 runs, 100% of lines and
branches, and the mutant draw caught 30 of 30 over all modules and 20 of 20
in control logic. Gate-level simulation passed all 12 runs from four start
states on run r22's synthesized netlist; run r22 stopped before its final
netlist, so the bench has not run on a final netlist and no whole sign-off
has run with it (``runs/r22_bench.rst``). Release 1.3's sign-off (run r20)
and the runs below used the bench before that commit.

The release build, run r12 (release 1.1, commit 4d2cc92), ran sign-off on the
bench, model and RTL of its commit. All 12 bench runs above passed, with 100% of the
RTL's 880 lines and 400 branches covered. The mutant draw gave 30 of 30
caught over all modules and 20 of 20 in control logic. Gate-level simulation
passed 24 of 24 runs (the 12 runs on the synthesized and on the final
netlist, each from four start states), and both equivalence checks passed:
the final netlist against the synthesized one (6,484 registers) and against
the RTL (6,498 registers).

The bench grew after sign-off run r09, the last one before the local-history
loop of the workload run, the lagged parts of ``mix`` and ``global``, and the
ring of ``mix``. The table shows what each addition caught. The middle column
is ``signoff run --only bench,coverage,mutants`` on
commit 59ed8e59672ea70dc24e293204405b21594fa099. The last column is the
same command on that commit plus the ring (bench, model and ``mix`` case
changes), with the RTL and the mutant draw unchanged:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - result
     - r09
     - commit 59ed8e5
     - with the ring
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 19 of 20
     - 20 of 20
   * - lines and branches covered
     - 100%
     - 100%
     - 100%
   * - ``fetch_blocks_per_kcycle``
     - 1000
     - 1000
     - 1000

The local-history loop catches three former survivors: the merge field
compare of the local-history row buffer, its vacancy, and the local-counter
write enable of a waiting block record. A history that is lost or lands in
the wrong field moves a block to an untrained counter, and a record that
takes a younger block's local counter loses its taken exit. In that run they
gave 208, 233 and 62 mispredicts in the measured window, against none on the
RTL. The always-taken blocks of that loop keep the local counters' write
buffer full, and a commit that finds it full loses its update (the interface,
"Requests that meet"). So a pattern counter can stay untrained for a while,
and the limit of 20 leaves room for it. On the current bench (commit
5c5cad9), ``+test=workload`` with ``+seed=1`` to ``+seed=64`` on a Verilator
build of the RTL passed every seed: the local-history loop read at most 18
mispredicts and the pair loop at most 10 (48 of the 64 seeds gave the pair
loop none). The local-history loop's 18 is close to its limit of 20; a seed
past it would fail the run.

The ring catches the last two survivors in ``mix``, each by the exact
compare against the model. Each failed at the same block for the three
bench seeds that we tried, as a drained run does not depend on the seed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - how the ring shows it
   * - entry 17 keeps every re-read's counters (its write enable stuck at 1)
     - entry 17 trains its slot from a younger entry's re-read, and block 834
       decodes with the exit in slot 7 (mask ``10000000``) where the model
       predicts no taken branch
   * - bit 0 of slot 5's global counter in record 2 stuck at 1
     - a slot 5 that falls through at a global counter of 2 is trained to 2
       instead of 1, so block 967 is predicted taken at slot 5 (mask
       ``00100000``) where the model gives the exit in slot 7

No mutant of the draw survives, as run r12 confirmed on the whole bench.

Fault probes
------------

``tests/fault_probes.toml`` lists one-line faults of the RTL that the bench
must catch. ``make fault-probes`` (``scripts/fault_probes.py``) builds the
bench on the unchanged RTL, which must pass the named runs, and then on a copy
of ``rtl/`` with each fault, where each named run must end in a ``BENCH
FAIL`` line that matches the probe's reason. ``make fault-probes-bad`` gives
the script an edit of a comment, which it must report as a survivor. Both
run in ``make ci``. On commit 5c5cad9, with the sign-off's seed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - fault
     - part of ``+test=workload``
     - how the run fails
   * - ``last_allocated`` names the last entry at tail 1 instead of entry 0
       (``bpu_backend``)
     - queue wrap
     - k's exit on entry 55 stays predicted taken, so its taken resolution
       gives no mispredict (``mispredict of tag 1bf expected in this cycle
       did not come``)
   * - the bypass for distance 2 reads the record three older
       (``bpu_fe_blocks``, ``older_index[2]``)
     - pair loop
     - 245 mispredicts in the measured window, against none on the RTL
   * - ``head_badway`` ignores a bad way kept in the block's record
       (``rec_badway`` stuck at 0)
     - one-block loop
     - the bad way's block decodes as if delivered (``dec_valid without a
       delivered block``)

Each probe also failed on ``+seed=1`` to ``+seed=12`` of that commit, and the
unchanged RTL passed ``+seed=1`` to ``+seed=64``. A bad way is kept in its
record only when its block waits for F1 after the return, which only a row
read again makes happen; without the one-block loop's evictions such a bad
way is rare, and the third fault then shows only when the random traffic
happens to make one.

The bench sees only ports. For the first fault it sees the missing mispredict
of k's dropped exit, not which entry the drop marked; a drop on a free entry
shows nothing, and one on an allocated entry shows only when that entry's
predicted taken exit is resolved taken, as a mispredict that the bench does
not expect. For the second it sees mispredicts, not histories, so the pair
loop measures with late returns and stalls. A variant of the bench with
returns on time and no stalls in the measured window (not committed) read 40
mispredicts on the RTL and 325 with the fault. On the RTL every committed
instance of x carried the history of the one before it shifted by that one's
exit, so the histories were exact; each of the 40 was a taken exit of x, and
in 206 of x's lookups in that window the line predictor pointed to x + 1. At
that rate the commits train x's pointer from a hysteresis read at F0 many
lookups earlier, and that was not traced further.
