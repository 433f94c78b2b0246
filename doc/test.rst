Keelung-BPU test and control
============================

The block has three clocks that are asynchronous to each other. The predictor
core, its eleven register-file macros, the BIST controller and the core side
of every crossing run on ``clk``. The control ring runs on ``ring_clk``, and
the TAP runs on ``tck``. Each domain has its own reset, and a reset of one
domain alone never disturbs the others beyond what is described under Resets.

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 14 12 14 60

   * - clock
     - frequency
     - reset
     - contents
   * - ``clk``
     - 900 MHz
     - ``rst_n``
     - ``u_core``, the eleven ``bpu_regfile`` wrappers, ``u_bist``, ``u_mode_port``
   * - ``ring_clk``
     - 250 MHz
     - ``ring_rst_n``
     - ``u_ring``
   * - ``tck``
     - 50 MHz
     - ``trst_n``
     - ``u_tap``

``rst_n`` and ``ring_rst_n`` pass through their own reset synchronizers
(``u_core_reset_sync`` and ``u_ring_reset_sync``), which assert at once and
release on the second rising clock edge after the port rises. Every other
flop on ``clk`` and ``ring_clk`` uses a synchronous reset, because the kit has
no scan flop with a reset. The TAP flops are reset asynchronously by
``trst_n``.

Memories
--------

Each macro is a ``fakeregfile_128x64`` (128 rows of 64 bits, one read port and
one masked write port) inside a ``bpu_regfile`` wrapper. Both macro clocks are
tied to ``clk``. The wrapper holds the BIST input mux. While BIST or the clear
pass owns the macros, the read and write addresses and enables come from
``u_bist``, the write data is the BIST data bit copied to all 64 bits, and
the write mask is all ones. The read address mux is a single level, because
the line predictor's one-cycle loop passes through it. Both enables are held
low while the core reset is asserted, so a macro is neither read nor written
before the logic around it has been reset.

.. list-table:: Macro pins (from the kit's LEF and Liberty)
   :header-rows: 1
   :widths: 18 8 8 66

   * - pin
     - dir
     - width
     - function
   * - ``rclk``, ``wclk``
     - in
     - 1
     - read and write clocks, both on ``clk``
   * - ``ren_in``, ``raddr_in``
     - in
     - 1, 7
     - read enable and row, sampled at the rising ``rclk``
   * - ``rdata_out``
     - out
     - 64
     - read data, valid after the rising ``rclk`` that sampled ``ren_in`` high, held while ``ren_in`` is low
   * - ``wen_in``, ``waddr_in``
     - in
     - 1, 7
     - write enable and row, sampled at the rising ``wclk``
   * - ``wdata_in``, ``wmask_in``
     - in
     - 64, 64
     - a write sets ``row = row & ~wmask_in | wdata_in & wmask_in``

The simulation model is ``models/fakeregfile_128x64.sv``. We wrote it from the
Liberty and LEF pins, since the kit's own Verilog model has other ports. Its
start contents are undefined, and nothing in the design relies on them
because the clear pass writes every row after reset. A read and a write of
the same row on one edge has no defined result in the macro. The model stops
the run with ``$error`` when that happens, so a testbench fails whenever the
logic lets it through.

For the BIST fail test the model plants one stuck bit. With
``+stuck_macro=u_lct +stuck_bit=5`` every read of the macro whose instance
path contains the component ``u_lct`` returns bit 5 as 1. Stored contents are
not changed, and only reads are affected. Any wrapper name can be given
(``u_lp_bank0`` to ``u_lp_bank3``, ``u_lht0``, ``u_lht1``, ``u_lct``,
``u_gct0``, ``u_gct1``, ``u_cht0``, ``u_cht1``).

Clear pass and BIST
-------------------

``u_bist`` runs March C- on all eleven macros in parallel at ``clk`` speed:

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 12 12 26 20 30

   * - element
     - order
     - operations
     - cycles
     - expected read
   * - M0
     - up
     - w0
     - 129
     - none
   * - M1
     - up
     - r0, w1
     - 129
     - all zeros
   * - M2
     - up
     - r1, w0
     - 129
     - all ones
   * - M3
     - down
     - r0, w1
     - 129
     - all zeros
   * - M4
     - down
     - r1, w0
     - 129
     - all ones
   * - M5
     - up
     - r0
     - 129
     - all zeros

Within an element we read one row per cycle and write the same row one cycle
later, together with the read of the next row. The read data of a row is
compared in the cycle after its read, against 64 zeros or 64 ones, and a
mismatch sets that macro's sticky fail bit. Every element ends with one
cycle that reads nothing and carries the write of its last row, so the first
read of the next element (row 127 for a down element) never meets that write.
A run takes 6 x 129 = 774 cycles and leaves every row of every macro zero.

The same engine runs the clear pass, which is element M0 alone (129 cycles).
It starts after every core reset, because the line-predictor valid bits and
the counters come up random. The core's ``rst`` input is the synchronized
core reset or ``hold``, a register of ``u_bist`` that is high in reset,
during the clear pass and during BIST. The macros are switched to BIST by the
same ``hold``.

.. list-table:: BIST timing in ``clk`` cycles
   :header-rows: 1
   :widths: 60 40

   * - event
     - cycles
   * - ``rst_n`` rises until the core leaves reset (synchronizer, then clear pass)
     - 131 rising edges
   * - BIST request rises at the TAP until the run starts (``hold`` rises)
     - 3 rising edges
   * - ``hold`` rises until ``done`` rises and ``hold`` falls
     - 774
   * - ``done`` rises until the TAP status shows it
     - 3 ``tck`` rising edges
   * - ``hold`` rises or falls until ``rt_ready`` follows
     - 1 rising edge (it falls on the edge after ``hold`` rises and rises on
       the edge after ``hold`` falls)

A run is started only by a rising BIST request from the TAP (see Crossings).
It is accepted while the controller is idle, finished or in the clear pass,
and a clear pass that is interrupted is not resumed, because March C- ends
with every row zero. A rising request during a run is ignored. The run
starts at once when the predictor is busy. The core is held from the start
edge, drops every block in flight and every queue entry, and holds
``rt_ready`` low. When the run ends, ``rt_ready`` rises and the core restarts
fetch only with a retire flush. A core reset during a run abandons it, clears
``done`` and runs the clear pass.

The eleven fail bits are loaded into a result register on the edge where
``done`` rises, and stay unchanged until the next run finishes. The result
register is not reset. Its bits are only shown where ``done`` is also seen,
so a core reset hides them without changing them. The bit order follows the
macro index: 0 to 3 ``u_lp_bank0`` to ``u_lp_bank3``, 4 and 5 ``u_lht0`` and
``u_lht1``, 6 ``u_lct``, 7 and 8 ``u_gct0`` and ``u_gct1``, 9 and 10 ``u_cht0``
and ``u_cht1``.

TAP
---

``u_tap`` is an IEEE 1149.1 TAP controller with a 4-bit instruction register.
It is reset by ``trst_n`` or by five ``tck`` cycles with ``tms`` high, and is
then in Test-Logic-Reset with IDCODE selected. The instruction register
captures ``0101``. Every register shifts least significant bit first, from
``tdi`` toward ``tdo``. ``tdo`` is a register on the falling edge of ``tck``,
driven low outside Shift-IR and Shift-DR, since the block has no output
enable. Update-IR and Update-DR take effect on the rising edge that leaves
the Update state, half a period after the standard's falling edge. No port
shows the difference.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 16 10 10 64

   * - instruction
     - code
     - length
     - data register
   * - IDCODE
     - 0001
     - 32
     - captures ``32'h14B42001`` (version 1, part ``0x4B42``, manufacturer 0, bit 0 set). Selected after reset.
   * - BIST_START
     - 1000
     - 1
     - captures the present request level. Update-DR sets the request to the shifted bit (1 requests, 0 releases).
   * - BIST_STATUS
     - 1001
     - 14
     - captures the status below. Read only.
   * - BYPASS
     - 1111
     - 1
     - captures 0. Every code not listed above also selects BYPASS.

.. list-table:: BIST_STATUS register
   :header-rows: 1
   :widths: 12 88

   * - bit
     - meaning
   * - 0
     - done: the last run has finished and no core reset has followed it
   * - 1
     - pass: done, with no fail bit set
   * - 12:2
     - fail of each macro in macro index order (bit 2 is ``u_lp_bank0``, bit 12 is ``u_cht1``), zero unless done
   * - 13
     - acknowledge: the core has seen the request level high

To run BIST, load BIST_START and shift a 1, which starts the run through the
crossing below. Then load BIST_STATUS and read it until bit 0 is set. Shift a
0 into BIST_START afterwards, and wait for bit 13 to fall, before another run
is requested. Test-Logic-Reset also sets the request to 0.

Control ring
------------

``u_ring`` is a 19-bit shift register between ``ring_in`` and ``ring_out``.
``ring_out`` is the register at bit 0. Three inputs act on the rising
``ring_clk`` edge:

.. list-table:: Ring operations
   :header-rows: 1
   :widths: 18 82

   * - input
     - action
   * - ``ring_capture``
     - loads the mode and status fields into the shift register
   * - ``ring_shift``
     - moves bit i+1 to bit i and ``ring_in`` into bit 18, so ``ring_out`` shows the next bit
   * - ``ring_update``
     - copies bits 2:0 of the shift register into the ring's mode register and requests a transfer to the core. It is ignored while a transfer is pending.

When capture and shift are high together, capture wins and no shift takes
place. Update always acts on the shift register's contents before the edge,
so it combines freely with either of the others. A read is a capture followed
by 19 shifts, and ``ring_out`` gives bit 0 first. A write is 19 shifts, with
the new bit 0 sent first, followed by an update. A read and a write can share
the shifts.

.. list-table:: Ring register map
   :header-rows: 1
   :widths: 12 18 70

   * - bit
     - field
     - meaning
   * - 0
     - mode
     - line predictor off: every pointer sequential
   * - 2:1
     - mode
     - chooser: 0 tournament, 1 local only, 2 global only, 3 tournament, as 0
   * - 3
     - status
     - update pending: a transfer to the core has not finished its handshake
   * - 4
     - status
     - core idle: no taken pointer whose return or lookup is still due, the
       queue empty and no table write pending. Reads 0 while the core is
       held.
   * - 5
     - status
     - core held: in reset, clear pass or BIST
   * - 6
     - status
     - BIST done, as in the TAP status
   * - 7
     - status
     - BIST pass
   * - 18:8
     - status
     - BIST fail of each macro in macro index order, zero unless done

Capture reads the ring's mode register into bits 2:0. That is the last mode
accepted by an update since the ring reset. Once bit 3 reads 0 it is also the
core's mode, unless the core has been reset since, which returns the core to
``000``. Status bits written by a shift are ignored by update.

Crossings
---------

Every signal that crosses between clocks enters its new domain through a
``bpu_sync`` two-flop synchronizer, or is data held stable and loaded under
a synchronized qualifier. The synchronizer flops have no reset, so they
follow the far side's true level as soon as that side is reset.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 22 14 30 34

   * - signal (source register)
     - direction
     - synchronizer or qualifier
     - scheme
   * - ``u_tap.bist_request``
     - tck to clk
     - ``u_bist.u_request_sync``
     - level request
   * - ``u_bist.acknowledge``
     - clk to tck
     - ``u_tap.u_acknowledge_sync``
     - level acknowledge
   * - ``u_bist.done``
     - clk to tck, ring_clk
     - ``u_tap.u_done_sync``, ``u_ring.u_done_sync``
     - level
   * - ``u_bist.fail``
     - clk to tck, ring_clk
     - loaded on the rising synchronized done
     - qualified data
   * - ``u_ring.mode_request``
     - ring_clk to clk
     - ``u_mode_port.u_request_sync``
     - level request
   * - ``u_ring.mode``
     - ring_clk to clk
     - loaded on the rising synchronized request
     - qualified data
   * - ``u_mode_port.acknowledge``
     - clk to ring_clk
     - ``u_ring.u_acknowledge_sync``
     - level acknowledge
   * - ``core_idle_q``
     - clk to ring_clk
     - ``u_ring.u_idle_sync``
     - level, status only
   * - ``u_bist.hold``
     - clk to ring_clk
     - ``u_ring.u_held_sync``
     - level, status only

BIST start
^^^^^^^^^^

The TAP's request level is synchronized into ``clk``. ``u_bist.acknowledge``
is the edge register, loaded every cycle from the synchronized level, in
reset too, and a run starts when the synchronized level is high and the
acknowledge is still low, outside reset. A level that is already high when a
core reset ends therefore starts nothing, and a TAP reset only lowers the
level, which starts nothing either. The acknowledge returns to ``tck``
through a synchronizer and is status bit 13. The handshake has four phases
(request up, acknowledge up, request down, acknowledge down). A new run needs
the full cycle.

Done and fail
^^^^^^^^^^^^^

``done`` crosses to ``tck`` and ``ring_clk`` through synchronizers. On the
first cycle that the synchronized ``done`` is high, each side loads its own
copy of the fail bits, and the status shows done from the next cycle. The
fail bits are stable at that time, because they change only at the edge
where ``done`` rises, and another run needs at least 774 cycles after
``done`` falls.

Mode transfer
^^^^^^^^^^^^^

An update loads the ring's mode register and raises ``mode_request`` in the
same edge, and the mode register then stays unchanged until the handshake is
over. In ``clk``, ``u_mode_port.acknowledge`` is the edge register. When the
synchronized request is high, the acknowledge is low and the core reports
idle, the core's copy loads the mode and the acknowledge rises. The copy
waits as long as the core is busy. The ring lowers the request when it sees
the acknowledge, and the acknowledge falls when the core sees the request
low. A falling request never loads the copy. Update pending (ring bit 3) is
the request or the synchronized acknowledge.

The idle signal that the core's side of the mode transfer sees is a register.
The core therefore loads a new mode only at the end of a cycle whose previous
cycle had no block in flight, an empty queue, and no table write waiting in a
buffer or being made. In that cycle and the cycle of the load together at most
two pointers are taken, and no entry is allocated, no commit is performed and
no table write is caused. The chooser takes its code from the core's copy at
F3.

The core's idle register is cleared by the core's ``rst``, so the core never
reports idle while it is held (reset, clear pass or BIST), nor in the first
cycle after ``hold`` falls. A request that reaches the core during the clear
pass or a BIST run therefore waits, and the copy loads at the second rising
edge after ``hold`` falls. That is the edge that registers a retire flush
sent in the first cycle of ``rt_ready``, so fetch after the clear pass or
BIST always starts in the new mode. A request that the core sees while
``rst_n`` or its synchronizer holds the core in reset is acknowledged
without being copied (see Resets).

For example, to turn the line predictor off with the tournament chooser, we
shift ``001`` into bits 2:0 and pulse ``ring_update``. About three ``clk``
cycles later, or as soon as the core is idle, ``mode`` in the core becomes
``001``, and bit 3 reads 0 after about five ``ring_clk`` cycles more.

.. list-table:: Requests that meet a transfer
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - a commit in the cycle of the load
     - Not possible with an entry allocated. The queue stays empty from the
       cycle before the load until the next block reaches F3, and a commit
       with no entry allocated is ignored.
   * - blocks taken in the cycle of the load and the cycle before
     - Looked up, written and committed under the new code, whatever the old
       and new codes. The first of them reads its local history in the cycle
       of the load at the earliest, with nothing older in flight, and their
       F3 comes at least two cycles after the load. Their successors are
       chosen with the old bit 0.
   * - a pointer stalled on the port while the row buffer holds a write to
       its local-history row
     - The stalled pointer requests its row again every cycle, but while
       ``ic_stall`` is high its read gives way to that write. The buffer
       drains, the core becomes idle and the mode loads with the pointer
       still on the port. The block reads its row from the macro when it is
       taken.

Clock gates
-----------

``bpu_clock_gate`` wraps the kit's ``ICGx1_ASAP7_75t_R`` (pins ``CLK``,
``ENA``, ``SE``, ``GCLK``). Its ports are ``clk``, ``enable``, ``test_enable``
and ``gated_clk``. The core uses one for each branch-info queue entry. At the
top, ``test_enable`` is ``scan_en`` or ``test_mode``, so every gate is open in
scan shift and in any test mode. ``models/ICGx1_ASAP7_75t_R.sv`` is a
behavioural model of the cell for RTL simulation.

Scan
----

Scan chains are stitched after synthesis. Keep ``rst_n`` low while shifting:
with the core out of reset, shifted values reach the macros' addresses, and a
read and a write of one row on one edge gives no defined result. In the RTL, ``scan_out`` is tied
low and ``scan_in`` is not read. The following flops stay out of the chains:
the four flops of the two reset synchronizers, and every flop of ``u_tap``
(controller, instruction and data registers, the result copies and the two
synchronizers on ``tck``), because the TAP must work while shift clocks only
``clk`` and ``ring_clk``.

Resets
------

A domain's reset must be held low for the minimum length below, with the
listed clocks running. At power-up all three are asserted together, and each
is held until every clock has given at least eight rising edges, so that the
synchronizers, which have no reset, hold the far side's reset values before
any reset ends.

.. list-table:: Reset lengths and effects
   :header-rows: 1
   :widths: 12 22 66

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Resets the core and ``u_bist``, then runs the clear pass. The core's
       ``rst`` stays high until the 131st rising ``clk`` edge after ``rst_n``
       rises. The core's mode returns to ``000`` (line predictor on,
       tournament). A mode transfer pending in the core is acknowledged
       without being copied, and the ring's mode register is not changed. A
       BIST run is abandoned, ``done`` falls, and a BIST request that is high
       starts nothing. The macros are neither read nor written while the
       reset is asserted.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 4 ``clk`` cycles
     - Clears the shift register, ``ring_out`` and the mode request.
       Commands are ignored until the third rising ``ring_clk`` edge after
       ``ring_rst_n`` rises. The core's mode is not changed, except that a
       transfer which the core had already taken completes. The ring's mode
       register reads ``000`` after the reset unless the core was still
       acknowledging such a transfer when the reset ended, in which case it
       keeps that transfer's value. The BIST status is read again from the
       core.
   * - ``trst_n``
     - 20 ns, whether or not ``tck`` runs
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, lowers the
       BIST request and drives ``tdo`` low. A BIST run in progress continues
       to its end, and no run starts. The BIST status is read again from the
       core. ``trst_n`` rises while ``tms`` is high.

The ring's mode register is held during a ring reset and cleared only as the
reset ends. A core that saw the request just before the reset may still be
copying the register for three ``clk`` cycles, and the minimum length covers
that. In every case the core ends with either its old mode or the mode of
the interrupted transfer, never a mix of the two.

No port acts on a transfer while the logic behind it is in reset. Ring
commands are ignored during the ring reset, the TAP stays in
Test-Logic-Reset while ``trst_n`` is low, and the core holds ``rt_ready`` low
while its ``rst`` is high.

Hand-off test description
-------------------------

The hand-off folder carries the test description in three JSON files under
``test/``. ``scripts/handoff_test_description.py`` writes them from the final
netlist, the TAP and BIST sources and the flow's chain description, and each
file names that script in its ``header`` entry. The script traces every chain
through the netlist from ``scan_in`` to ``scan_out``, through buffers, hold
buffers and lockup latches, finds each element's clock by tracing its clock
pin back to a clock port, and stops when the traced chain differs from the
flow's description.

.. list-table:: Files
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``keelung_bpu_scan.json``
     - the shift procedure (``shift``), and for each chain its ports, flop
       count, whether ``scan_out`` is inverted, its clock segments, its lockup
       latches with their clocks and places, and every element in shift order
       with its cell, clock and polarity; also the storage cells left out
   * - ``keelung_bpu_tap.json``
     - IR length and capture value, the code of every instruction, the IDCODE
       value and fields, and the length and bit layout of each data register
   * - ``keelung_bpu_bist.json``
     - the TAP sequence that starts and reads BIST, its cycle counts and
       limit, and the done, pass and fail bit of each macro in index order

In run ``r12`` (release 1.1), as ``test/keelung_bpu_scan.json`` gives them
(``scripts/handoff_test_description.py``), the chains hold 6,390 flops: chains
0 to 5 have 400 and chains 6 to 15 have 399. Chain 0 is the only one that changes clock. Its
bits 0 to 173 are on ``clk``, bits 174 to 217 on ``ring_clk`` and bits 218 to
399 on ``clk`` again, with a lockup latch at each change
(``scan_lockup_0_174`` on ``clk`` and ``scan_lockup_0_218`` on ``ring_clk``).
Each flop passes its bit on from ``QN``, so a chain with an odd number of
flops delivers the complement at ``scan_out``, as its ``output_inverted``
entry says. The 94 storage cells outside the
chains are the 90 TAP flops on ``tck`` and the four reset synchronizer flops.

Shift procedure
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - value during shift
   * - ``scan_en``, ``test_mode``
     - 1
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - 0
   * - ``clk``, ``ring_clk``
     - one 100 MHz tester clock on both ports
   * - ``tck``
     - stopped
   * - ``scan_in[i]``
     - changes after the falling edge
   * - ``scan_out[i]``
     - valid from the rising edge until the next one

Both clocks rise together, and a lockup latch holds the launching segment's
bit for half a period where a chain changes clock, so the order of the clock
edges within one tester cycle does not matter. A load takes 400 cycles, 4 us.
Bit ``k`` of a chain is the ``k``-th flop from ``scan_in``. After ``n`` rising
edges a chain of ``L`` flops shows at ``scan_out`` the bit that entered at
edge ``n - L + 1``, inverted when ``output_inverted`` is set.

BIST through the TAP
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - step
     - TAP operation
     - purpose
   * - 1
     - all resets together
     - hold ``rst_n``, ``ring_rst_n`` and ``trst_n`` low until every clock has
       given eight rising edges
   * - 2
     - IR ``1000``, DR ``1``
     - BIST_START: Update-DR raises the request; the run starts 3 core cycles
       later
   * - 3
     - IR ``1001``, DR 14 bits, repeated
     - BIST_STATUS until bit 0 (done) is 1; done rises 774 core cycles after
       the start, and the status shows it 3 ``tck`` cycles later
   * - 4
     - same scan
     - bit 1 is pass; bits 2 to 12 are the fail bits of ``u_lp_bank0`` to
       ``u_lp_bank3``, ``u_lht0``, ``u_lht1``, ``u_lct``, ``u_gct0``,
       ``u_gct1``, ``u_cht0`` and ``u_cht1``
   * - 5
     - IR ``1000``, DR ``0``
     - release the request, and read BIST_STATUS until bit 13 is 0 before the
       next run

Integrator's test run
^^^^^^^^^^^^^^^^^^^^^

``make handoff-test`` (``scripts/handoff_test.py``) reads only the hand-off
folder: the final netlist, the three description files and the simulation
models under ``sim/``. It runs ``scripts/scan_shift.py`` on the scan
description, which shifts a pattern of alternating bits, a walking one and
random bits through all 16 chains at once and compares at least 160 bits of
each at ``scan_out``. It then runs ``scripts/bist_tap.sh`` with the IDCODE,
instruction codes and cycle limit from the TAP and BIST descriptions, and
decodes the status with the description's bit layout. The first run must pass
on all eleven macros within the limit. The second plants a stuck-at-1 read in
bit 17 of ``u_gct1`` (``+stuck_macro=u_gct1 +stuck_bit=17``) and must report a
fail on ``u_gct1`` alone.

``make handoff-test-bad`` runs the same test on two bad descriptions from
``tests/cases``: a scan description in which chain 9 lost its 101st flop,
which must fail on chain 9, and a TAP description whose IDCODE is
``0x14B42003``, which must fail on the IDCODE read.
