Integration notes
=================

Keelung-BPU is placed beside the instruction cache with the cache's tag array
in its notch. The block is an L of 177.55 x 111.24 um with the top-right
88.78 x 55.62 um removed (run ``r02_placement_56``); the outline follows the
cell count and moves with it until RTL freeze. Nothing of the block lies in
the notch on any layer, so the tag array may use every layer there.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - edge
     - ports
   * - vertical notch edge
     - ``ic_ptr_*`` (pointer out)
   * - horizontal notch edge
     - ``clk``, ``rst_n``, ``ic_stall``, ``ic_rsp_*``
   * - bottom (far long) edge
     - ``ex0_*``, ``ex1_*``, ``ex_mispredict_*``, ``rt_*``, ``scan_*``,
       ``test_mode``
   * - left (short) edge
     - ``dec_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``tck``,
       ``trst_n``, ``tms``, ``tdi``, ``tdo``

Signals use M1 to M7. M8 and M9 carry power only, and the block expects VDD
and VSS bumps on a 50 um checkerboard over the L.

Bring-up
--------

#. Hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` low until every clock has
   given eight edges; the synchronizers have no reset. The minimum length of
   each reset alone is in *Keelung-BPU test and control*, section Resets.
#. After ``rst_n`` rises, the block clears all eleven macros in 129 cycles and
   then raises ``rt_ready``.
#. Send a retire flush with the first fetch address. The block presents
   pointers from then on.

The cache must follow the pointer protocol of *Keelung-BPU interface*: one return
per taken pointer, in order, no earlier than two cycles after it was taken,
``ic_rsp_badway`` for a predicted way that does not hold the block, no return
for pointers dropped by a restart, and all blocks in flight dropped when
``rt_ready`` falls. The core commits exactly one entry per delivered block, in
order, and squashes decode outputs of blocks younger than a mispredict or a
flush.

Test
----

The TAP has a 4-bit instruction register: IDCODE ``0001`` (``32'h14B42001``,
selected at reset), BIST_START ``1000``, BIST_STATUS ``1001`` and BYPASS
``1111`` (every other code too). BIST takes about 774 core cycles and leaves
every macro zero; the predictor restarts with a retire flush. Scan has 16
chains between ``scan_in[i]`` and ``scan_out[i]`` with ``scan_en`` and
``test_mode`` high and ``clk`` and ``ring_clk`` from one tester source at
100 MHz. The chain description is written by the flow
(``build/flow/scan_chains.json``). Outside shift the scan ports carry no
budget: ``scan_in`` is held at 0 by case analysis, and ``scan_out``, which
shows the last flop of each chain, is only bound to settle within one core
period.

Hand-off views
--------------

``make flow-views`` writes them into ``build/flow/views/`` from the final
database, each in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``keelung_bpu.gds``
     - routed and filled layout; the register files are empty cells
       (``fakeregfile_128x64``)
   * - ``keelung_bpu.lef``
     - abstract with every port, and VDD and VSS as pins on the M9 straps
   * - ``keelung_bpu.v``
     - final netlist, without fill and tap cells
   * - ``keelung_bpu_func_slow.lib``, ``keelung_bpu_func_fast.lib``
     - timing models at SS and FF in functional mode
   * - ``keelung_bpu_slow.spef``, ``keelung_bpu_fast.spef``
     - extracted parasitics
   * - ``keelung_bpu_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints by mode, with the clocks propagated

Points to note when the block is placed:

- LEF has no L-shaped outline, so the abstract's ``SIZE`` is the bounding
  box. The notch holds no shape of the block on any layer, and the tag array
  goes there inside that box.
- The abstract has no M9 obstruction, because every M9 shape is a supply
  strap. Bumps land on those straps: VDD at (25, 25), (125, 25) and (75, 75)
  um and VSS at (75, 25), (175, 25) and (25, 75) um from the lower left
  corner of the box, on a 50 um grid.
- Time the models with propagated clocks. With ideal clocks, OpenSTA takes
  the model's own clock latency off every arc, and at the fast corner it takes
  the slow corner's.
- The models carry no OCV derate, and VDD and VSS appear in them as plain
  pins. The SS and FF SPEF files are equal, because the kit's extraction
  rules have one RC corner.
