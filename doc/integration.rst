==============================
Handloom-ECR integration notes
==============================

Handloom-ECR sits between the initiator core, which sends parent reads and receives shard requests on its
west side, the transport, which returns completions and survivor data on its north side, and the DMA
engine, which takes rebuilt data and completion records on its east side. Firmware reaches it over APB,
and the chip's test controller over the TAP and the scan ports. This note covers what the chip team must
provide and keep to. Port formats are in Handloom-ECR interface, and sizes and budgets in Handloom-ECR
specification.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - pin
   * - ``clk``
     - 1.4 GHz
     - chip PLL
     - west edge, middle
   * - ``pclk``
     - 200 MHz
     - chip APB clock
     - south edge, under the top column
   * - ``tck``
     - 50 MHz
     - chip TAP controller
     - south edge, under the top column
   * - ``scan_clk``
     - 200 MHz
     - tester, in scan test only
     - south edge, under the top column

The block assumes no relation between ``clk``, ``pclk`` and ``tck``, and every crossing between them is
synchronized inside. If the chip derives ``pclk`` from the core PLL by division, it must deliver the
divided clock itself at the boundary, never ``clk`` with an enable, because the block times APB on
``pclk`` alone. ``clk`` must run whenever the block is reset, tested or used, MBIST included, because the
logic uses synchronous resets and the scan capture counts its pulses on ``clk``.

Resets
======

``rst_n``, ``presetn`` and ``trst_n`` are active low and may change at any time. ``rst_n`` and ``presetn``
are each taken inside through a two-flop synchronizer, so each takes effect at the second edge of its
clock after it falls and ends at the second edge after it rises. Because the logic behind them resets
synchronously, each must be held with its clock running: ``rst_n`` for at least 16 ``clk`` cycles and
``presetn`` for at least 4 ``pclk`` cycles. ``trst_n`` resets the TAP at once, with or without ``tck``, as
IEEE 1149.1 requires, and must be held low for at least 80 ns (4 ``tck`` periods). The TAP leaves reset at
the second rising ``tck`` edge after ``trst_n`` rises. A board without a tester should hold ``trst_n`` low,
and ``tck`` may then stay stopped. Each reset may be asserted alone at any time (Handloom-ECR
specification, section Resets). At power-on the order is free. The block is ready for traffic when
``STATUS`` reads 0, that is when the core is out of reset (bit 0) and the quiet time has ended (bit 1).

A core reset drops every parent read in flight without a record. The initiator must treat every parent
read that has not received its record as failed, and must not send descriptors until ``STATUS`` reads 0.

Transport lifetime
==================

``scpl_*`` has no ready, and the transport keeps the completions and beats of every read it has taken. The
block protects itself in two places, and both rely on a bound on how long the transport can hold a read.
Let ``L`` be the longest time, in ``clk`` cycles, from a request on ``sreq`` to the last completion or beat
of that read.

* After an abandoned read, its slot is held for ``QUIET`` cycles, less up to 64. Firmware must set
  ``QUIET`` to at least ``L + 64``.
* After a core reset the quiet time starts at 2,048 cycles (1.46 us), the reset value of ``QUIET``. A
  write of ``QUIET`` during the window changes its length at once (Handloom-ECR interface, section Ordering
  rules), so firmware that writes ``QUIET`` early, as its first duty below says, sets the window too. Beats
  held by the transport during the reset are taken and discarded in that window, at one a cycle. No
  completion of a read issued before the reset may arrive after the window ends, so either ``L`` is at most
  the window, or the chip holds ``rst_n`` for at least ``L`` cycles.

A completion or beat that breaks these bounds can be taken for a new read of the same slot and
generation, and the rebuilt data of that read is then wrong without any error being reported.

Request-port limit
==================

With four erasures on every stripe, the four engines need half a request a cycle for survivor reads, and
each parent read adds up to 12 original reads. For parent reads of two or more segments that stays at or
below 0.75 requests a cycle. Parent reads of one segment fill the request port exactly, so the rate of
96 cycles a segment is only met for them when stripes lose fewer shards, and any retry in that regime
slows the block. The initiator should combine reads of degraded stripes into reads of two or more
segments where it can.

The rate also depends on the transport. At 96 cycles a segment the four engines take one survivor beat on
``sdat`` in every cycle, so the transport must keep a beat offered in every cycle, with the beats of
different reads in the order of their requests, because a beat whose engine queue is full holds the port
for every engine (Handloom-ECR specification, section Shard-data port). Its read latency must also stay
within the bound derived in section Read latency of the same document.

Port timing
===========

Every functional port is registered at the boundary. The external delays that the chip must meet, and
the falling-edge timing of ``tdo``, are given in Handloom-ECR specification, section Port budgets.

Pins
====

The top's pins lie on all four edges. Horizontal edges use M5 and M7 and vertical edges M4 and M6, the
two layers taking turns from pin to pin, and the pins of a group are spread evenly over their part of the
edge. Buses are in ascending bit order in the direction given, but for ``rdat_data``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - edge
     - direction
     - order
   * - west
     - north to south
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``, then ``clk`` and ``rst_n`` at the middle of the
       edge, then ``sreq_valid``, ``sreq_ready``, ``sreq_data[127:0]``
   * - north
     - west to east, over the top column
     - ``scpl_valid``, ``scpl_data[63:0]``, ``sdat_valid``, ``sdat_ready``, ``sdat_beat``,
       ``sdat_tag[31:0]``, ``sdat_crc[31:0]``, ``sdat_data[1023:0]``
   * - east
     - south to north, beside the merge
     - bits 0 to 63 of the four 128-bit chunks of ``rdat_data``, then ``rdat_info[31:0]``, ``rdat_ready``
       and ``rdat_valid`` at the middle of the edge, then bits 64 to 127 of the chunks
   * - south
     - west to east
     - under the top column: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``,
       ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``tck``, ``trst_n``, ``tms``, ``tdi``,
       ``tdo``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[39:32]``, ``scan_out[39:32]``, then,
       below the channel west of each ``u_engine<e>`` in turn, ``scan_in[8e+7:8e]`` and
       ``scan_out[8e+7:8e]``

On the east edge the ``rdat_data`` bits go by chunk: bit ``j`` of each chunk stands beside bit ``j`` of
the others, so the edge reads ``rdat_data[0]``, ``[128]``, ``[256]``, ``[384]``, ``[1]``, ``[129]`` and
so on. Bit ``j`` of every chunk comes from bit ``j`` of an engine's egress lane, so each lane wire ends at
one place along the edge. The handshake and info pins stand in the middle because ``rdat_ready`` reaches
registers over the whole height of the east channel.

The engine scan pins sit below their engine's channel so that the chains reach the engine through the
south channel and that channel, and stay out of the spine.

The hand-off holds a pin-order file for each level, written from its final layout. Each line gives a
pin's edge, its place in the order along that edge in the direction above (west to east for the
engine), its name, its layer and the x and y of its centre in um. The file is checked against this
section when it is written, and the views are not delivered if a pin is out of place.

Engines
=======

``ecr_engine`` is hardened once and placed four times, ``u_engine0`` to ``u_engine3`` from west to east,
all in the same orientation (R0) with their pins on the north edge. They must not be mirrored, because
ingress pins are at each engine's west end and egress pins at its east end. For each level the hand-off
holds GDS, LEF, Liberty, the netlist, SPEF, the SDC of each mode at each corner, the pin order and the scan
chain list. The SDC gives every port delay as a number against the clock's edge at the level's clock
pin, with the level's own clock latency at that corner included, so it is read with the level's clocks
propagated from its pins and needs nothing beyond the timer.
The top is built from the engines' LEF, Liberty and netlist, and the merged GDS holds all five layouts.

The spine
=========

The top's data spine runs east from the top column along the 12 um north channel and over the north third
of each engine, on M6, which the engines leave free there apart from two or three thin power strap pairs.
It carries a 313-wire ingress lane to each engine, a 138-wire egress lane back from each engine to the
merge at the east end, a job bus shared by the four engines, and the events, records and done reports,
with a register stage in every channel. The engines route on M1 to M6, so the chip
may route over them only on M7 and above in the top's own outline. The track budget is derived in
Handloom-ECR specification, section Spine.

Power
=====

The block is fed through a mesh on M8 and M9 over its whole outline (about 590 x 235 um), from bumps at a
50 um pitch for each rail, about 60 bumps a rail. The top ties the engines' M6 straps to the mesh with M7
straps. The static drop limit and its split between the top and the engines are in Handloom-ECR
specification, section Power. They count from the bumps, so the chip's own drop up to the bumps is
outside them.

Test
====

Scan, the capture procedure and the MBIST procedure are in Handloom-ECR test protocol. The chip's test
controller must hold ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` at 0 in functional operation
and during MBIST. ``scan_out`` is held at 0 whenever ``scan_en`` is 0. The TAP has no boundary
register and is meant to sit behind the chip's own TAP. The manufacturer identity in bits ``[11:1]`` of the
IDCODE is 0 in the delivered netlist. It is a constant of the design and needs a new synthesis of the top
to change.

Firmware duties
===============

Firmware does four things.

1. After every core reset, when ``STATUS`` bit 0 reads 0, write ``DEADLINE``, ``ABANDON`` and ``QUIET``.
   A core reset returns them to their reset values.
2. Fill the matrix cache with the decode rows of the erasure patterns it expects, after every core reset
   and after every MBIST run, because a core reset invalidates every entry.
3. Serve misses. When ``STATUS`` bit 2 is set, read ``MISS_MASK``, compute and write an entry for that
   mask, and write 1 to ``MISS_CLEAR``. The stripe that missed looks again within 256 cycles. Choosing the
   entry to replace is up to firmware. It must never leave two valid entries with the same mask.
4. Watch ``STALE_COUNT``. It should stay at 0 in normal operation, and a rising count points to a
   transport that breaks the lifetime bound above.

There are 2,501 erasure patterns of one to four shards that erase at least one data shard, so the cache
holds a working set. A reasonable start is the 12 single and 66 double erasures of data shards, 78
entries.

Computing an entry
------------------

For an erasure mask, the survivor positions 0 to 11 are the 12 lowest-numbered shards that the mask leaves,
in ascending order. Stack the generator rows of those shards into a 12 x 12 matrix over GF(2^8) with the
polynomial 0x11D. A data shard ``j`` has the unit row, and parity shard ``12 + r`` has the row
``g(12 + r, j) = 1 / ((12 + r) XOR j)``. Invert the matrix. Row ``r`` of the entry is the row of the
inverse that belongs to the ``r``-th erased data shard, in ascending order, and rows for which no data
shard is erased are 0.

Worked example: data shard 5 erased
-----------------------------------

The mask is 0x0020. The survivors are shards 0 to 4, 6 to 11 and 12 (parity 0), at positions 0 to 11.
With one erasure the inverse is not needed, because parity 0 gives shard 5 directly. Parity 0 is
``P = sum over j of g(12, j) * D_j``, so ``D_5 = (P + sum over j != 5 of g(12, j) * D_j) / g(12, 5)``.
Since ``g(12, 5) = 1 / (12 XOR 5) = 1 / 9``, dividing by it is a multiplication by 9. The coefficient of
data shard ``j`` is ``9 * g(12, j)`` and the coefficient of parity 0 is 9.

.. list-table::
   :header-rows: 1

   * - position
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - shard
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - coefficient
     - C8
     - 93
     - 8F
     - 52
     - AC
     - 7B
     - 2C
     - 45
     - F6
     - 8D
     - 03
     - 09

Row 0 is entry bytes 0 to 11, and rows 1 to 3 (bytes 12 to 47) are 0. The APB writes for entry 7 are:

.. list-table::
   :header-rows: 1

   * - address
     - register
     - data
   * - 0x100
     - ``MTX_INDEX``
     - 0x0000_0007
   * - 0x104
     - ``MTX_COEF0``
     - 0x528F_93C8
   * - 0x108
     - ``MTX_COEF1``
     - 0x452C_7BAC
   * - 0x10C
     - ``MTX_COEF2``
     - 0x0903_8DF6
   * - 0x110 to 0x130
     - ``MTX_COEF3`` to ``MTX_COEF11``
     - 0x0000_0000 each
   * - 0x134
     - ``MTX_TAG``
     - 0x0000_0020

Every ``MTX_COEF`` word is written, zeros included, because the staging register keeps whatever was written
before. Byte ``12r + p`` of the entry is ``job_coef[8(12r+p)+7 : 8(12r+p)]``, and matrix macro ``j`` holds
bytes ``16j`` to ``16j + 15``. Here macro 16 holds 0x0000_0000_0903_8DF6_452C_7BAC_528F_93C8 at address 7,
and macros 17 and 18 hold 0 there. A quick check of an entry is to encode a random stripe, erase the
mask's shards and rebuild them with the entry.

Flat timing
===========

Sign-off times the top with each engine as its Liberty view, so a path that crosses an engine's pins is
timed against the engine's timing model and never sees the engine's own cells and wires. The flat run
closes that gap. It reads the top's last netlist and SPEF, and the engine's final netlist and SPEF into
each of ``u_engine0`` to ``u_engine3`` (``read_spef -path``). The engine's Liberty view is never loaded,
and the run stops if it is. Each mode (``func``, ``shift``, ``capture``, ``mbist``) is timed at the slow
corner (SS libraries) and at the fast corner (FF libraries) in a session of its own, because with several
corners loaded the generated clocks mix corners. The macros have typical Liberty only, at both corners.
The engine's own derates are read before the top's mode file, so the engine's macros keep their 10% in the
flat run as they do in the engine's sign-off. It is run with::

    make flat-timing [CORNER=slow|fast] [TOP_STAGE=6_final|5_route|4_cts]
    make flat-timing FLAT_LEVEL=ecr_engine
    make flat-timing-cases

The run writes a table to ``build/flat_timing/ecr_top_STAGE/summary.txt`` (worst setup and hold slack,
TNS, failing endpoints and unconstrained endpoints for each corner and mode), with each session's paths,
log and figures in a folder below it. It fails on any of these:

* negative setup or hold slack in any mode at either corner, or a mode with no timed path;
* a file that is missing or cannot be read, a SPEF that names nets the netlist lacks, or a session that
  ends with an error;
* an engine copy that is missing, empty or left as a box without a timing model, or a copy in the
  netlist for which no SPEF was read;
* a loaded net without parasitics, inside an engine or (when the top's SPEF is read) at the top;
* an unconstrained endpoint in ``func`` mode;
* a session report that is incomplete or does not parse.

An earlier stage of the top (``TOP_STAGE=5_route`` or ``4_cts``) needs its netlist from
``make netlist LEVEL=ecr_top STAGE=...``, and takes the stage's SPEF where there is one. Without it the
top's own nets are timed with no wire parasitics, and the table says so in its first lines. Such a figure
is an estimate for finding paths, never a sign-off figure. A stage before the clock tree is timed with
ideal clocks.

The top had not been routed when the flat run was written, so it has not yet been run on the top. It was
run on the engine alone with its own constraints, final netlist and SPEF (``FLAT_LEVEL=ecr_engine``),
on the engine's present views, with these results:

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - setup WNS (ps)
     - hold WNS (ps)
     - setup and hold TNS (ps)
     - failing endpoints
   * - slow
     - func
     - 25.8
     - 18.8
     - 0
     - 0
   * - slow
     - shift
     - 335.4
     - 18.8
     - 0
     - 0
   * - slow
     - capture
     - 12.4
     - 18.8
     - 0
     - 0
   * - slow
     - mbist
     - 25.8
     - 18.8
     - 0
     - 0
   * - fast
     - func
     - 201.8
     - 9.0
     - 0
     - 0
   * - fast
     - shift
     - 415.9
     - 9.0
     - 0
     - 0
   * - fast
     - capture
     - 92.9
     - 9.0
     - 0
     - 0
   * - fast
     - mbist
     - 201.8
     - 9.0
     - 0
     - 0

Each engine session took about 5 s and 0.6 GB on four threads. A trial top that only wires four engine
copies to its ports, with a SPEF of its own (not kept), took 9 s and 1.2 GB a session, and showed that
the top's SPEF and the engines' SPEF join at the engine pins with no net left partly annotated. The flat
figures are a little lower than sign-off's own slack of the engine (on the layout before, 22.6 ps against
39.7 ps for setup at slow ``func``), and the two runs read different parasitics: the flat run reads the
flow's SPEF, and sign-off extracts its own.

``make flat-timing-cases`` runs the bad inputs in ``tests/cases/flat_timing``, each of which must fail
with its own message: a top with ``u_engine3`` left out, a missing engine SPEF, the engine at a 400 ps
period, and the engine's ``func`` mode without its port budgets.

Own target checks
=================

Four targets of the requirements are not judged by sign-off: the Vt mix, the routing layers, the spine
band and the static drop at 1.25 times peak power. ``make check-targets LEVEL=ecr_engine`` (or
``LEVEL=ecr_top``) checks them on the level's final DEF (``build/flow/LEVEL/final/LEVEL.def``) and the
sign-off reports under ``build/``, writes ``build/targets/LEVEL/targets.txt`` and exits with 1 on any
miss. ``TARGET_CHECKS`` picks some of ``vt``, ``layers``, ``band`` and ``ir``, and ``TARGET_DEF`` takes
another routed DEF of the level, such as a ``5_route`` one.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - check
     - what is counted
     - fails when
   * - Vt mix
     - Standard cells of the DEF (or of a netlist, with ``--netlist``) by master name: ``_SL`` is SLVT,
       ``_L`` LVT and ``_R`` RVT. Taps, fill and decap are left out of the judged share and reported beside
       it. Macros and engines are not counted. At the top the share of the top with four engine copies is
       judged as well.
     - SLVT above 32% of the logic cells
   * - routing layers
     - Every wire, via and patch in ``NETS`` (signal and clock nets) and in ``SPECIALNETS`` (supply nets)
     - engine: any wire above M6; top: a signal wire above M7 or a supply wire above M9
   * - spine band
     - M6 tracks (horizontal, 64 nm pitch) in the north third of the engine's die. A track is taken by an
       M6 wire on it, a via that lands on it, a vertical M6 piece that crosses it, or a strap within half a
       pitch of it. At the top, the M6 tracks over each engine, in its band and over the whole engine.
     - engine: any own signal wire in the band; top: a top signal wire on M6 over an engine outside its band
   * - static drop
     - Sign-off's worst static drop of each supply net and the power that it was solved at, from the report
       of the level made on its present DEF (the newest one otherwise). At the top the engine's drop and the
       top's are added, and the top's report must come from a run whose power check counted the engines
       with the engine's own run.
     - a rail above 3% at 1.25 times peak, no report with these figures, a report of an older layout, or
       at the top a report without a power check or whose power check took the engines from their
       Liberty views alone

Sign-off solves the drop at the power of its workload run (``test=workload``, with the activity of
``u_engine0`` for the engine) at the typical corner, so the percentages are of 0.7 V. Each memory macro
counts there at its Liberty power plus 3 mW, about 7 mW. The specification takes peak as the power of
that run (Handloom-ECR specification, section Power), so the drop is restated as the measured drop
times 1.25, or times 1.25 times the ratio of a given peak (``PEAK_MW``) to the run's power where that is
higher. The method is a linear scaling of drop with power, and it has three weaknesses:

* The drop grows in proportion to power only if every cell's current grows by the same factor. At peak
  the MAC array and the landing macros are likely to draw a larger share than in the mean, and the drop
  near them then grows faster than the total.
* The run's power is the mean over the whole workload run (5.9 us at the engine), with reset, matrix
  loading and the drain after the last segment in it. The power while all four engines decode is higher
  by a factor that this check does not know, and the restated drop is low by the same factor.
* The macros count at about 7 mW against the requirements' 3 mW, which makes the run pessimistic by
  16 mW of 63 mW at the engine. The check does not scale down for it.

A restated figure is therefore an estimate. A power run over the window in which all engines decode
would remove the second weakness, and its figure can be given as ``PEAK_MW``.

On the engine's DEF of ``engine_flow_7``, with the drop and power of its whole sign-off run
``engine_signoff_6`` (68.52 mW), the checks give:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - check
     - figure
     - target
   * - Vt mix
     - SLVT 2,845 of 60,602 logic cells (4.7%), 4.8% with taps, fill and decap
     - at most 32%
   * - routing layers
     - signal wires on M1 to M6 (3,064 nets on M6), supply wires on M1 to M6
     - M1 to M6
   * - spine band
     - 0 of the 1,125 band tracks taken by signal wires, 32 by the three strap pairs
     - none but the strap pairs
   * - static drop, VDD
     - 0.63% measured, 0.78% at 1.25 times peak
     - 3% with the top's drop, of which the engine's share is 1.0%
   * - static drop, VSS
     - 0.60% measured, 0.76% at 1.25 times peak
     - 3% with the top's drop, of which the engine's share is 1.0%

All pass. At the top only the drop has been checked, on the unfinished route of ``top_route_9`` with the
top's power and ir run ``top_power_9`` (436.85 mW, each engine copy at its own run's 68.52 mW): the top's
2.17% on VDD and 2.18% on VSS are 2.71% and 2.73% at 1.25 times peak, and with the engine's figures
3.49% and 3.48%, against 3%, so the check fails. A top run whose power check took the engines from their
Liberty views, as one made without the engine's run under ``build/signoff`` does, is refused. The Vt mix,
layers and band have not been run on the top's final DEF.

``make check-targets-cases`` runs the bad inputs in ``tests/cases/targets``, each of which must fail with
its own message: an engine DEF with 50% SLVT cells, a signal wire on M7 and a signal wire in the band, a
top DEF with a signal wire on M8 and a top M6 wire over an engine below its band, and three reports (a
VSS drop of 2.6%, which is 3.25% at 1.25 times, a run without the ``ir`` check, and a report made on
another DEF), and a top report whose power check names ``ecr_engine`` among the blocks it took from
Liberty alone (the engines' views carry no power, so such a run leaves them out).
