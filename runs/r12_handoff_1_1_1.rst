Release 1.1.1: hand-off of run 12 with early timing models
==========================================================

In a clone of commit 8cef91c whose ``build/`` was run 12's build folder (the
release build of release 1.1), we ran ``make handoff handoff-place
handoff-place-bad handoff-test handoff-test-bad handoff-lib-check
handoff-lib-check-bad VIEW_DATABASE= FLOW_THREADS=8``. With
``VIEW_DATABASE`` empty the final database is only read, so no flow stage ran.
The views stage ran again, because ``flow/stages/views.tcl`` changed: the
abstract, the constraints, the late models and the SPEF come from the same
database, and the early models are new. The whole target took 4 min 38 s and
ended with exit status 0.

Why: release 1.1's models carried one clock-to-output arc per output, from
the latest path, so a parent's hold check on the block's outputs read high.
Each corner now also has an early model whose clock-to-output arcs are the
earliest delays, timed in the late model's own session
(``scripts/early_model.py``).

What the tools said::

    early_model: keelung_bpu_func_slow_early: 96 outputs, 192 delay tables, earliest below latest by 9.1 to 34.1 ps, 96 outputs measured
    early_model: keelung_bpu_func_typical_early: 96 outputs, 192 delay tables, earliest below latest by 6.2 to 24.6 ps, 96 outputs measured
    early_model: keelung_bpu_func_fast_early: 96 outputs, 192 delay tables, earliest below latest by 4.4 to 18.4 ps, 96 outputs measured
    views: earliest clock to ic_ptr_valid at 10 fF 468.1 ps slow, 339.3 ps typical, 264.6 ps fast
    handoff_manifest: 25 files listed in keelung_bpu_manifest.tsv
    handoff_lib_compare: slow: PASS
    handoff_lib_compare: typical: PASS
    handoff_lib_compare: fast: PASS

Output hold, model minus block at SS (ps), from ``handoff-lib-check`` with the
early model and from ``handoff-lib-check-bad`` with the late model read in
its place, as release 1.1 handed it over:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - port group
     - late model for hold (1.1)
     - early model (1.1.1)
   * - cache outputs
     - +12.9
     - -1.1
   * - decode outputs
     - +11.1
     - -0.4
   * - execute outputs
     - +13.5
     - -0.5
   * - retire output
     - +15.3
     - -0.5
   * - ring output
     - +14.0
     - -0.4
   * - TAP output
     - +8.7
     - -0.4
   * - ``scan_out``
     - +17.4
     - -0.6

Every other figure of the check (setup, input hold, insertion delay) lies
within 2 ps at SS, TT and FF; the whole table is in the integration notes.
Each ``-bad`` target failed for its planted reason, including the two new
cases: the late model read as the early one (fails on output hold) and an
early model written from latest delays 10 ps off the late model (stops).
``handoff-place`` (108 cache pins face the stand-in) and ``handoff-test``
(2,570 bits over 559 shift cycles, BIST done 882 core cycles after the start,
the planted stuck bit reported on ``u_gct1`` alone) passed as in run 12.

Not run again: synthesis, layout and sign-off. Release 1.1.1 has release
1.1's database and sign-off run; only the models and the notes changed.
