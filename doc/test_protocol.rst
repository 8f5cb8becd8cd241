==========================
Handloom-ECR test protocol
==========================

Handloom-ECR is tested with full scan of its core and APB domains and with a March C- MBIST of its 21
macros, started and read through the TAP. The scan design follows the scan design-rule practice of the
reference "Scan DRC checks and violation repair in practice": every clock gate has a test enable, clock
multiplexers are switched by ``test_mode``, no clock is used as data, and the macros are surrounded by
observation logic. The TAP is not scanned, because it holds the MBIST set-up.

Scan chains
===========

There are 40 chains. Each engine has eight, which leave the engine on its own ``scan_in[7:0]`` and
``scan_out[7:0]`` and reach the top pins ``scan_in[8e+7:8e]`` and ``scan_out[8e+7:8e]`` for
``u_engine<e>``. The top has eight chains of its own on ``scan_in[39:32]`` and ``scan_out[39:32]``. The
chains of each set (each engine, and the top) are balanced within 1%, that is the longest chain of the set
is at most 1% longer than the shortest. Flops are replaced by scan flops after the floorplan and stitched
in placement order after global placement, so each chain runs through a compact region.

The chain list with lengths is generated from the layout database of each run and delivered with the
hand-off. The table below gives the names and ports. Its lengths are filled from the layout run and are
not known before it.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - level
     - length
   * - ``engine0_chain0`` to ``engine0_chain7``
     - ``scan_in[0]`` to ``scan_in[7]``
     - ``scan_out[0]`` to ``scan_out[7]``
     - ``u_engine0``
     - 1,257 (even chains) and 1,258 (odd chains)
   * - ``engine1_chain0`` to ``engine1_chain7``
     - ``scan_in[8]`` to ``scan_in[15]``
     - ``scan_out[8]`` to ``scan_out[15]``
     - ``u_engine1``
     - 1,257 (even chains) and 1,258 (odd chains)
   * - ``engine2_chain0`` to ``engine2_chain7``
     - ``scan_in[16]`` to ``scan_in[23]``
     - ``scan_out[16]`` to ``scan_out[23]``
     - ``u_engine2``
     - 1,257 (even chains) and 1,258 (odd chains)
   * - ``engine3_chain0`` to ``engine3_chain7``
     - ``scan_in[24]`` to ``scan_in[31]``
     - ``scan_out[24]`` to ``scan_out[31]``
     - ``u_engine3``
     - 1,257 (even chains) and 1,258 (odd chains)
   * - ``top_chain0`` to ``top_chain7``
     - ``scan_in[32]`` to ``scan_in[39]``
     - ``scan_out[32]`` to ``scan_out[39]``
     - ``ecr_top``
     - 6,059 or 6,060 (placement of top_route_9, RTL of commit 4a66de0)

In the RTL the scan outputs are tied to 0. They are connected when the chains are stitched. Inside the
engine each ``scan_out`` bit is held at 0 outside test mode by an AND gate with ``test_mode``, which the
stitch places between the chain's last lockup latch and the output buffer, so the pins are known after
reset. At the top the same gate takes ``scan_en`` instead, and the engines' chains pass through one as
well, so every top ``scan_out`` pin is 0 in functional operation, MBIST and capture, and the chains are
observed only while ``scan_en`` is 1. The tester strobes the first bit of each chain after it has raised
``scan_en`` for the next shift.

The engine lengths are those of the layout run at commit 7ea4672, whose chain list (one line a chain,
with every flop in shift order) is delivered as ``ecr_engine_chains.txt`` with the engine's views. The
top's chain list is written in the same way by its layout run.

Lockup latches
--------------

A lockup latch is placed wherever a chain passes from one clock tree to another. Every engine chain ends
in one before it leaves the engine, and every top chain has one where it moves between the core and the
APB domain. The latch is a ``DLLx1`` (transparent while its clock is low), clocked by the clock of the
flop that drives it, so the next flop on the other tree still sees the old value if its clock edge comes
late. Lockup latches do not invert and do not add a shift cycle.

Inversion of the scan flops
---------------------------

The kit's scan flops (``SDFHx1`` and its family) have only an inverted output. Their Verilog models give
``QN = NOT(SE ? SI : D)`` at the clock edge, and the stitching connects ``QN`` straight to the next
``SI``. Each scan flop on a chain therefore inverts the shifted data once. A bit that enters ``scan_in``
leaves ``scan_out`` after ``N`` shift cycles, where ``N`` is the number of scan flops on the chain,
inverted if ``N`` is odd. A value captured into a flop leaves inverted once for each scan flop from that
flop to the end of the chain, the flop itself included. The chain list gives the inversion of each chain.

The Liberty of the same cells describes their function as non-inverting (its ``next_state`` already
carries the inversion that its ``IQN`` output undoes). A pattern or equivalence tool that takes cell
functions from the Liberty must be given the inversion explicitly. Patterns are checked against the
Verilog models of the netlist.

Test signals
============

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - signal
     - effect when 1
   * - ``test_mode``
     - The core clock comes from the on-chip clock controller and the APB domain runs on ``scan_clk``. The
       reset synchronizers pass their reset ports straight through, so the tester controls each reset
       directly. The first stage of every synchronizer is held. The macro read data is replaced by
       the wrapper's observation register, which captures the macro's write data and control pins. A TAP
       MBIST start is refused.
   * - ``scan_en``
     - The scan flops shift. Every clock gate is forced open through its test enable. The clock controller
       passes ``scan_clk`` to the core. The macros' chip enables are forced off, so the random states of
       the shift cannot write them.

``test_mode`` is set before the first shift and held at 1 for the whole scan test. It must change only
while ``scan_clk`` is low and the resets are asserted, because it switches the clock multiplexers. In
functional operation and during MBIST both signals are 0.

Shift
=====

Shift runs at 200 MHz on ``scan_clk`` with ``test_mode`` = 1 and ``scan_en`` = 1. Inputs are applied, and
outputs strobed, with 2 ns of external delay against ``scan_clk``. ``rst_n`` and ``presetn`` are held high during shift.
``clk`` should keep running, because the clock controller counts its capture pulses on it. ``tck`` is
stopped, and ``pclk`` is held low, since the APB domain runs on ``scan_clk`` in test mode. Between the last
shift edge of one pattern and the first of the next, the tester holds ``scan_in`` low.

Capture
=======

Capture is at speed on ``clk`` (1.4 GHz) through the on-chip clock controller.

1. After the last shift edge, with ``scan_clk`` low, the tester lowers ``scan_en``. The controller stops
   passing ``scan_clk`` from the next low phase of ``scan_clk``.
2. The fall of ``scan_en`` is synchronized into ``clk`` by two flops. The controller then opens its clock
   gate for exactly two ``clk`` cycles, which give the launch and the capture edges, glitch free, and
   keeps it shut until ``scan_en`` rises again. ``clk`` must be running.
3. The tester keeps ``scan_en`` low for at least 10 ns (two ``scan_clk`` periods), which covers the
   synchronizer and both pulses with margin. No ``scan_clk`` pulse is given in this time unless the
   pattern also captures the APB domain.
4. To capture the APB domain, the tester gives one ``scan_clk`` pulse while ``scan_en`` is still low. The
   core does not see it.
5. The tester raises ``scan_en`` while ``scan_clk`` is low and shifts the next pattern in and the result
   out.

Paths between the core and the APB domain go through synchronizers whose first stages are held, so they
are not tested at speed. The timing modes are ``shift`` on ``scan_clk`` at 5 ns and ``capture`` on ``clk`` at
0.714 ns, each with 5% OCV.

Scan shift simulation
---------------------

The scan shift simulation runs on the final netlist of each level with the kit's Verilog cell models. It
shifts a pattern of alternating pairs (0011) through every chain, at least twice its length, and checks
that each chain's output is its input delayed by the chain's length and inverted as the chain list says.
A chain that gives a wrong length, a wrong inversion or an unknown value fails the run.

MBIST
=====

The MBIST controller runs March C- on all 21 macros at the full ``clk`` rate: the four engines' macros and
the three matrix macros together, then the two context banks together. It is started and read through the
TAP with the instructions MBIST_START (IR 1000) and MBIST_STATUS (IR 1001). The status fields are given in
Handloom-ECR interface, section TAP.

Procedure
---------

1. Hold ``test_mode`` at 0 with ``clk`` running at speed, and bring the core out of reset. No slot may be
   in use: either no parent read has been given since the last core reset, or ``STATUS`` bit 3 reads 0.
2. Reset the TAP (``trst_n``, or five ``tck`` cycles with ``tms`` high), load IR 1000, shift the 1-bit data
   register with a 1 and pass through Update-DR.
3. Load IR 1001 and read the 32-bit status through Capture-DR and Shift-DR. Repeat until done (bit 0) is
   1. Done rises within 8,192 ``clk`` cycles of the start. If refused (bit 2) reads 1, the start was
   refused because ``test_mode`` was 1 or a slot was in use, and nothing was run.
4. With done at 1, pass (bit 1) gives the result. On a failure, bits ``[8:4]`` give the lowest-numbered
   failing macro and bits ``[16:9]`` its first failing word address.
5. Apply a core reset before any traffic. The run has overwritten every macro, and ``desc_ready`` stays
   low until that reset. The status is cleared by the reset, so it must be read first.

A TAP reset during or after the run does not stop it, and the status can be read again afterwards.

Macro numbers
-------------

.. list-table::
   :header-rows: 1

   * - macro number
     - instance
     - words
   * - ``4e + b`` (``b`` = 0 to 2)
     - ``u_engine<e>``, ``u_landing/g_bank[b].u_sram``, landing bank ``b``
     - 64
   * - ``4e + 3``
     - ``u_engine<e>``, ``u_outbuf/u_sram``, output buffer
     - 64
   * - ``16 + j`` (``j`` = 0 to 2)
     - matrix cache ``g_macro[j].u_sram``, coefficient bits ``[128j+127:128j]``
     - 256
   * - ``19 + b`` (``b`` = 0, 1)
     - tracker ``g_bank[b].u_context``, context of the slots with bit 0 = ``b``
     - 128

For example, a status of 0x0000_0031 (done, not passed, macro 3, address 0) means that the output buffer of ``u_engine0``
failed at word address 0. The testbench's ``mbist`` run checks clean passes on the RTL. The MBIST test
through the TAP (tests/gate_mbist) checks a clean pass and passes with a fault planted in one macro model
at a time, where the reported macro and address must match the planted fault, on the RTL and on the
netlists.
