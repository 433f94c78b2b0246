Verification
============

The top-level bench (``tb/keelung_bpu_tb.sv``) was written from this
specification by engineers who did not write the RTL. It puts a reacting
cache and core around ``keelung_bpu``: the cache answers pointers two or more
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
       dropped exits, each resolved taken). Last, a retire flush moves fetch
       to a one-block loop off the ring, whose line leaves its way as often for
       8,000 cycles, so bad ways meet line-predictor rows read again (at
       least 50 bad ways)
   * - ``+test=mix``
     - drained, against the model: cold start, each redirect kind,
       fall-through code, two branches in one block (R3), a taken branch into
       the middle of a block (S1), counter re-read on both execute ports, a
       shared local-history row
   * - ``+test=global``
     - drained, against the model: a pattern only the global table learns (R2)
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
     - a planted stuck bit in ``u_lct``; fail on that macro only
   * - ``+test=resets +seed=1``
     - each reset alone and all together at minimum length, mid-traffic,
       first-cycle accesses, R8
   * - ``+test=reset_sweep``
     - resets in each cycle of a mode transfer, a BIST start and a BIST done

Results
-------

``make function`` (``signoff run --only lock,design,bench,coverage,mutants``)
passes: all twelve runs, 28 of 30 mutants over all modules and 17 of 20 in
control logic caught, and 100% of the RTL's 880 lines and 400 branches
covered. The bench stage took between 113 s and 177 s on a shared machine,
nearly all of it the Verilator build, and the twelve runs take about 3 s
together. The workload run's line events
catch the mutants of which entry a bad way marks and of a waiting record's
bad-way flag, which survived before those phases were added.
These survivors remain, each with the reason no test catches it yet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - reason
   * - local-history buffer merge field compare, buffer vacancy
     - merges and a full buffer occur only in pipelined runs, where the bench
       has no model of predictions. The workload run's loops do not catch
       them either, most likely because every local history there is all
       ones, so a history written to the wrong field or slot changes nothing.
   * - which entry keeps re-read counters
     - needs an entry waiting to commit its re-read while a younger entry
       re-reads. Drained runs hold one entry, and a trained loop has no
       re-reads.
   * - a record's local-counter write enable
     - needs a record waiting while another block with a different local
       counter in that slot passes F2. The late-return phase of the workload
       run makes records wait and does not catch it, most likely because the
       local-counter index comes from the local history alone, which is all
       ones there, so every block reads the same row.
   * - a bit of a record's stored global counters
     - a search of 100 small programs found no port result that it changes;
       this is not a proof that it changes nothing

A pipelined, cycle-exact reference model would catch these and is not
written. Gate-level simulation and equivalence have not been run, so the
workload run's new phases have been run on the RTL only.
