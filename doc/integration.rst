Integration notes
=================

Keelung-BPU is placed beside the instruction cache with the cache's tag array
in its notch. The block is an L of 177.552 x 111.240 um with the upper right
88.776 x 55.620 um removed, from (88.776, 55.620) to (177.552, 111.240) in the
block's own coordinates. Nothing of the block lies in the notch on any layer,
so the tag array may use every layer there. Figures below come from run
``r20_notch_strip``, the signed-off build of release 1.3 and the current
design, and from ``make handoff`` and its checks on that run's database,
unless a figure names another run. That run timed the register-file macro
from its views scaled as the kit's own cells scale between corners, so every
timing figure through a macro is an estimate (see Estimates).

Hand-off folder
---------------

``make handoff`` writes the folder ``handoff/`` in the flow's build folder from
the final database. The variable ``FLOW_BUILD`` names the build folder, and
``make handoff FLOW_BUILD=DIR VIEW_DATABASE=`` writes the same folder from a
copy of a routed run without asking make to rebuild its stages. Every file is listed in ``keelung_bpu_manifest.tsv`` with the
script that wrote it and its sha256.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - contents
   * - ``keelung_bpu.gds``
     - routed and filled layout; the register files are empty cells
       (``fakeregfile_128x64``)
   * - ``keelung_bpu.lef``
     - abstract of the L (see Placement)
   * - ``keelung_bpu.v``
     - final netlist, without fill and tap cells
   * - ``keelung_bpu_func_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - late timing models in functional mode at SS, TT and FF, each written
       in an OpenROAD session of its own, for setup
   * - ``keelung_bpu_func_slow_early.lib``, ``_typical_early.lib``,
       ``_fast_early.lib``
     - early timing models of the same corners, for hold (see Timing models)
   * - ``keelung_bpu_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics
   * - ``keelung_bpu_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints by mode, with the port budgets and the clocks propagated
   * - ``model/keelung_bpu_func.sdc``
     - the functional constraints that the models were written under
   * - ``power/keelung_bpu_bumps.toml``, ``power/keelung_bpu_power.json``
     - bump feed points that the grid was signed off with, and the bump and
       strap map per net
   * - ``test/keelung_bpu_scan.json``, ``_tap.json``, ``_bist.json``
     - test description (see *Keelung-BPU test and control*, section Hand-off
       test description)
   * - ``sim/keelung_bpu_cells.v``, ``sim/fakeregfile_128x64.sv``
     - simulation models of the netlist's cells (from the kit's models) and
       of the register-file macro
   * - ``doc/integration.rst``, ``doc/test.rst``
     - these notes and the test description in prose

Placement
---------

The block is placed at R0, with the tag array's lower left corner on the
block's inner corner (88.776, 55.620). Only R0 has been checked, because any
other orientation turns the notch away from the cache.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 10 14 54

   * - edge
     - layer
     - pins
     - ports
   * - vertical notch edge, x = 88.776, y 57.6 to 91.6
     - M4
     - 49
     - ``ic_ptr_*``
   * - horizontal notch edge, y = 55.620, x 89.8 to 132.8
     - M5
     - 61
     - ``clk``, ``rst_n``, ``ic_stall``, ``ic_rsp_*``
   * - bottom (far long) edge, y = 0
     - M5
     - 220
     - ``ex0_*``, ``ex1_*``, ``ex_mispredict_*``, ``rt_*``, ``scan_*``,
       ``test_mode``
   * - left (short) edge, x = 0
     - M4
     - 30
     - ``dec_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``tck``,
       ``trst_n``, ``tms``, ``tdi``, ``tdo``

Every signal pin is 0.4 um deep from the edge. The cache pins therefore face
the tag array across the two notch edges, and ``clk`` enters next to the inner
corner.

The abstract obstructs M1 to M7 over the L alone, with a 0.1 um keep-out
around each pin, and nothing over the notch. M8 and M9 carry no obstruction,
because every shape there is a VDD or VSS strap and is a pin of the abstract.
LEF has no L-shaped ``SIZE``, so ``SIZE`` is the bounding box. The true shape
is declared the way LEF provides for it, as a polygon on an ``OVERLAP`` layer
at the end of the obstructions, so that tools which honour overlap shapes can
let the tag array into the notch.

The installed tools do not use that shape. The kit's technology LEF has its
``OVERLAP`` layer commented out, so OpenROAD reads the polygon with warning
``ODB-0176`` and drops it. With a technology that defines the layer, it keeps
the shape, but neither ``cut_rows`` nor ``check_placement`` reads it:
``check_placement`` does not compare blocks with each other at all, and rows
are cut at the bounding box. In a parent floorplan on these tools the
integrator must therefore:

#. place both blocks as fixed macros by coordinates, the tag array exactly in
   the notch, and never let a macro placer move either of them;
#. check by script that no other block overlaps the L, as the project's
   placement check does;
#. rely on the tag array for the notch's rows, since ``cut_rows`` removes
   every row under the block's bounding box.

``make handoff-place`` runs that check (``tests/handoff_place.tcl``) from the
hand-off folder and the kit alone. It builds a 300 x 200 um parent with the
block at (21.6, 21.6), a stand-in of the notch's size
(``tests/cases/tag_array_standin.lef``) in the notch and 400 glue cells
legalized around them. It reads the L from the abstract's ``OVERLAP`` polygon
and fails when the stand-in overlaps the L, leaves the notch, or when a cache
pin does not lie on the stand-in's edge. ``make handoff-place-bad`` moves the
stand-in 20 um onto the L and passes only when the check fails for that
reason. ``check_placement`` alone passes that bad floorplan.

Power
-----

The grid ends in a mesh of 2 um straps on M8 (horizontal) and M9 (vertical),
a VDD and a VSS strap every 6 um on each layer, 18 per net on M8 and 29 per net
on M9. Both layers are supply pins in the abstract. The block expects six
bumps on a 50 um checkerboard, none over the notch:

.. list-table:: Bumps, centres from the block's lower left corner
   :header-rows: 1
   :widths: 20 20 60

   * - net
     - centre (um)
     - feed points
   * - VDD
     - (25, 25)
     - 15 on three M9 straps
   * - VSS
     - (75, 25)
     - 15 on three M9 straps
   * - VDD
     - (125, 25)
     - 15 on three M9 straps
   * - VSS
     - (175, 25)
     - 5 on one M9 strap; half of the pad lies outside the block
   * - VSS
     - (25, 75)
     - 10 on two M9 straps
   * - VDD
     - (75, 75)
     - 10 on two M9 straps

Each feed point is an M9 strap under a 16 um pad, every 4 um along it, as
listed in ``power/keelung_bpu_bumps.toml``. These are the points that
sign-off's static IR analysis used, and the hand-off refuses a bump file that
differs from the signed-off copy. The specification limits static drop to 3%
per rail, shared between the chip and the block.

In sign-off the block's own static drop at the workload's power (26.55 mW in
run r20) is 1.81% on VDD and 1.94% on VSS with ideal supplies at these feed
points, so 2.26% and 2.42% at 1.25 times that power. The chip's bump network
and package come on top, and the two must share the 3%. With every macro
input and its fan-in cone toggling at half rate (``make macro-ir`` on run
r20, an estimate with forced activity), the block takes 2.44% on VDD and
2.74% on VSS at 1.25 times, which leaves the chip about 0.26% on VSS.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - frequency
     - source
   * - ``clk``
     - 900 MHz
     - core clock, enters on the horizontal notch edge by the inner corner
   * - ``ring_clk``
     - 250 MHz
     - control ring clock, asynchronous to ``clk``, left edge
   * - ``tck``
     - 50 MHz
     - TAP clock, asynchronous to both, left edge

In scan shift ``clk`` and ``ring_clk`` come from one 100 MHz tester clock.

The models carry each clock's insertion delay as clock tree path arcs, from
the port to the earliest and latest register clock pin. The figures below are
the block side of ``make handoff-lib-check`` (``scripts/handoff_lib_check.tcl``
on the netlist and SPEF, without derates), which the models match to 0.1 ps:

.. list-table:: Insertion delay (ps, rising edge), run r20
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 193.9 to 276.0
     - 140.8 to 210.4
     - 110.5 to 172.9
   * - ``ring_clk``
     - 245.5 to 256.9
     - 182.5 to 191.1
     - 145.1 to 152.1
   * - ``tck``
     - 57.7 to 71.6
     - 42.7 to 54.9
     - 34.1 to 45.7

The earliest ``clk`` figure is the macros' own branch. Their clock pins are
driven early on purpose, from a buffer beside the clock port, so that their
inputs need fewer hold buffers. In the same check the macros' clock pins see
the edge 193.9 to 213.1 ps after the port at SS, against a mean of 239.3 ps
over all registers, so they lead by 26.3 to 45.4 ps (21.8 to 33.6 ps at FF).
A parent clock tree balanced to the models' latest figure therefore meets the
block's flops, not its macros.

Resets
------

``rst_n``, ``ring_rst_n`` and ``trst_n`` are asynchronous at the ports and
active low. At power-up all three are asserted together and held until every
clock has given at least eight rising edges, because the crossings'
synchronizers have no reset. After that each reset may be used alone.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the clear pass runs, and ``rt_ready`` rises on the 132nd rising
       ``clk`` edge
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles
     - ring commands are taken from the third rising ``ring_clk`` edge
   * - ``trst_n``
     - 20 ns, whether or not ``tck`` runs
     - the TAP is in Test-Logic-Reset with IDCODE selected; ``trst_n`` rises
       while ``tms`` is high

The block releases its resets through its own synchronizers, so the
constraints drop hold from the reset ports and bound them to one period of
their clock.

Port budgets
------------

Each budget is the share of the clock period that the parent may take outside
the block, measured from the block's mean register clock arrival (the SDC
names the register nearest that mean with ``-reference_pin``).

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 38

   * - interface
     - ports
     - clock
     - input and output delay (ps)
   * - instruction cache
     - ``ic_*``
     - ``clk``
     - 445
   * - execute
     - ``ex0_*``, ``ex1_*``, ``ex_mispredict_*``
     - ``clk``
     - 610
   * - retire
     - ``rt_*``
     - ``clk``
     - 555
   * - decode
     - ``dec_*``
     - ``clk``
     - 500
   * - control ring
     - ``ring_*``
     - ``ring_clk``
     - 2000 (half the period)
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10000 (half the period); ``tdo`` from the falling edge

In shift mode every core and ring port has 5000 ps at 100 MHz. Outside shift
``scan_in`` is held at 0 and ``scan_out`` is only bound to one core period.

Timing models
-------------

Each corner has two models, both made from ``write_timing_model``'s model of
the block. The late model (``keelung_bpu_func_slow.lib`` and so on) carries,
for every output, the clock-to-output delay of the latest path, so the parent
times setup with it. The early model (``keelung_bpu_func_slow_early.lib``)
carries the earliest path to each output instead, and the parent times hold
with it. ``scripts/output_arcs.py`` writes both from delays that the views
stage times in the model's own session at every load of the arc's table.
Both models have the tool's setup and hold constraints at the inputs and its
clock tree path arcs. In OpenSTA or OpenROAD the
parent reads both for each of its corners::

    read_liberty -corner slow -max keelung_bpu_func_slow.lib
    read_liberty -corner slow -min keelung_bpu_func_slow_early.lib

With one corner and no ``-corner`` option, ``read_liberty -max`` and
``read_liberty -min`` do the same. A tool that takes one library per corner
must use the late model for setup and the early model for hold in separate
analyses. Reading the late model alone for hold is optimistic on every
output.

The models were written from ``model/keelung_bpu_func.sdc``, which is the
functional SDC without ``set_driving_cell``, because ``write_timing_model``
would add that driver to every arc. It also leaves ``scan_en``,
``test_mode`` and ``scan_in`` free, so that they get arcs. In functional mode
the parent ties them low by case analysis. Every port has arcs except the six
that the logic does not read (``ex0_target[1:0]``, ``ex1_target[1:0]``,
``rt_flush_target[1:0]``) and ``rt_commit_tag``, which the block does not read
either. Time the models with propagated clocks. With an ideal clock OpenSTA
takes the model's own latency off its clock-to-output arcs.

``make handoff-lib-check`` compares the models with the block at each corner
(``scripts/handoff_lib_check.tcl``, ``scripts/handoff_lib_compare.py``). Both
sides are timed in OpenSTA under the same clocks and port budgets, from the
clock's edge at the port, the block from its netlist and SPEF, the models
read as above. The check passes when every port group's worst setup and hold
slack and each clock's earliest and latest insertion agree within 2 ps. The
table is that check's output on run r20 (model minus block, SS / TT / FF). A
positive figure means the model reads more slack than the block.

.. list-table:: Model minus block by port group (ps, SS / TT / FF), run r20
   :header-rows: 1
   :widths: 30 35 35

   * - port group
     - setup
     - hold
   * - cache inputs (``ic_stall``, ``ic_rsp_*``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - cache outputs (``ic_ptr_*``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - execute inputs (``ex0_*``, ``ex1_*``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - execute outputs (``ex_mispredict_*``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - retire inputs (``rt_commit_*``, ``rt_flush_*``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - retire output (``rt_ready``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - decode outputs (``dec_*``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - ring inputs
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - ring output (``ring_out``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - TAP inputs (``tms``, ``tdi``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - TAP output (``tdo``)
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - resets (``rst_n``, ``ring_rst_n``, ``trst_n``)
     - 0.0 / 0.0 / 0.0
     - not timed (see Resets)
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0
   * - ``scan_out``
     - 0.0 / 0.0 / 0.0
     - 0.0 / 0.0 / 0.0

Each clock's earliest and latest insertion agrees within 0.1 ps at every
corner. Output hold now agrees within 0.1 ps as well, like every other group.
The largest difference in the check's own results is 0.04 ps (execute
outputs, setup at SS). With the late model read for hold, as release 1.1's
notes had it, output hold reads 8.2 (``tdo``) to 16.4 ps (``rt_ready``) high
at SS on the same run.
``make handoff-lib-check-bad`` reads the SS model against the FF block, and
the SS late model in place of the early one, and passes only when the check
fails on setup and on output hold respectively.

An output pin's capacitance in the models is the block's own wire from the
output buffer to the pin, and the tables' load counts it, as the parent's
tool adds it to the load that it sees. ``write_timing_model`` lumps that wire
and leaves out its resistance, so its arcs come out early at large loads: on
run ``r19_counter_pairs``'s database at SS by up to 9 ps at 46 fF and 17 ps
at the tables' largest load (92 fF), on the pointer outputs, whose wires are
longest. ``scripts/output_arcs.py`` moves
each arc by its difference to the timed path at the same total load (late
model: to the latest path where that is later, early model: to the earliest
path). It stops when a tool's arc lies more than 1 ps after the latest path
or more than 50 ps before it, which would mean the two count from different
edges or corners. The views stage reads the parasitics again at each load,
because OpenSTA kept some nets' reduced parasitics from the previous load
when only the load changed (on that run ``ic_ptr_addr[11]`` read the same
delay at 1.44 and 2.88 fF). On a copy of that run's final database, ``make
handoff-lib-check`` read every output group of both models within 0.1 ps of
the block at SS, TT and FF. ``make handoff-lib-check-bad`` moves the latest
delays 10 ps earlier and 60 ps later and passes only when both stop the
script.

Test access
-----------

The TAP pins are on the left edge and are reached from the chip's test
controller at 50 MHz. The 16 scan chains run between ``scan_in[i]`` and
``scan_out[i]`` on the bottom edge, six of 400 flops and ten of 399, and load
in 400 cycles (4 us at 100 MHz) with ``scan_en`` and ``test_mode`` high and
``rst_n`` low. Chain 1 alone changes clock, to ``ring_clk`` and back, with a
lockup latch at each change (``scan_lockup_1_176`` and ``scan_lockup_1_220``).
BIST is started and read through the TAP: the run takes 774 core cycles after
a start of 3 (``test/keelung_bpu_bist.json``), well inside the 5,000 that the
requirements allow. *Keelung-BPU test and control* describes the procedures,
and the ``test/`` files give every value in machine-readable form.

``make handoff-test`` is the integrator's test run. It reads only the hand-off
folder: it shifts a pattern through every chain of the netlist and compares it
at ``scan_out``, runs BIST through the TAP and reads pass on all eleven
macros, and plants a stuck bit in one macro's reads to see the fail reported
on that macro alone. On run ``r20`` the shift compared 2,570 bits over 559
cycles without a mismatch, and the TAP read done 882 core cycles after the
start with all eleven macros passing. That count includes the crossing back to
``tck`` and the status reads. With bit 17 of ``u_gct1`` stuck, the status named
``u_gct1`` alone. ``make handoff-test-bad`` runs the test on
a chain description that lost a flop and on a TAP description with another
IDCODE, and passes only when each fails for that reason.

Estimates
---------

The register-file macro has a typical view only. The SS and FF models that
``make flow-views`` writes use it scaled as the kit's own cells scale between
corners (SS read 339 ps, FF 149 ps; the plan's Macro timing section gives the
derivation). Run r20's models, whose figures this chapter gives, were written
from those views. Release 1.1's models (run r12) used the typical view under
a 10% derate at every corner instead. All paths through the macros, and the
figures built on them, are estimates. The models themselves
carry no OCV derate; ``write_timing_model`` leaves the constraints' 5% derate
out, so the parent applies its own to the block's instance. The kit's
extraction rules have one RC corner, so the three SPEF files hold the same
parasitics.
