===========================
Handloom-ECR specification
===========================

Handloom-ECR is the erasure-coded read reconstruction block of a storage DPU initiator. Data is stored in
stripes of 12 data and 4 parity shards, Reed-Solomon coded over GF(2^8), and any 12 shards of a stripe give
back the other four. The block splits each parent read into shard reads, watches them come back, and when a
shard returns an error, fails its CRC or misses its deadline, it reads enough survivors to one of four
decode engines and rebuilds the missing data there. Every parent read ends with exactly one completion
record, and every data shard of it is delivered exactly once, either by its own read or by reconstruction.

The design is SystemVerilog for ASAP7 at 1.4 GHz (SS, 0.63 V, 100 C). It is hardened as two levels: the
engine partition ``ecr_engine``, placed four times as ``u_engine0`` to ``u_engine3`` from west to east, and
the top ``ecr_top``, which holds everything else. Ports, formats, registers and ordering rules are in the
interface document (Handloom-ECR interface). This document explains how the block works and derives its
sizes and budgets.

Operation
=========

Parent reads and shard reads
----------------------------

A parent read arrives on ``desc_*`` and names a stripe, a range of data shards and a range of 256-byte
segments. The splitter gives it one of 256 stripe slots and issues one original read per data shard of the
range on ``sreq_*``, one request a cycle. The data of an original read goes to the host outside this
block. The transport returns one completion per read on ``scpl_*``, which has no ready, so the tracker takes
a completion every cycle. When every original read of a parent read completes with good status, the parent
read ends with a record that says so, and the block has moved no data of its own.

Every read carries a 32-bit tag (slot, slot generation, shard, segment, kind and, for survivor reads, the
engine, landing set, survivor position and attempt). The generation advances each time a slot is reused,
so traffic of an earlier use of the slot is recognised and dropped.

Erasures and survivor reads
---------------------------

A shard becomes an erasure when its read completes with an error, when a survivor segment of it fails its
CRC, or when the slot's deadline passes before its original read completes. At the first erasure the
tracker claims a landing set on one engine and reads the survivors of the first segment set straight to
it. A segment set is one segment of the 12 survivors: every data shard that is not erased (also those
outside the parent's range, because a decode always needs 12 survivors) and as many parity shards as there
are erased shards, lowest numbers first. Survivor reads are issued one segment set at a time, only against
a free landing set, so a survivor beat always has a place to land. Their data returns on ``sdat_*`` as two
1024-bit beats per segment, and the engine checks the CRC-32C carried with the second beat.

The tracker counts survivor completions and decides to decode once 12 of the set have completed. It then
looks up the decode rows for the stripe's erasure mask in the matrix cache. The decode starts when the engine has reported all 12 segments landed with good CRC and no original read of the
parent read is still waiting for its completion or deadline. That start is the commit point. From then on
every data shard of the parent read that was still missing is delivered by reconstruction, for every
segment of the range, even if the shard's own read completes later.

Decode
------

The code is systematic. Data shard ``j`` is its own generator row, and parity shard ``12 + r`` (``r`` from
0 to 3) has the Cauchy row ``g(12 + r, j) = 1 / ((12 + r) XOR j)`` over GF(2^8) with the polynomial 0x11D.
For an erasure pattern the survivors are the 12 lowest-numbered shards that are not erased, in ascending
order (positions 0 to 11). The decode matrix is the inverse of the 12 x 12 matrix of their generator rows,
and the rows that the engine needs are those of the erased data shards, in ascending shard order. Firmware
computes these rows and loads them into the matrix cache (see Handloom-ECR integration notes, section
Firmware duties, for a worked example).

The engine reads the 96 words (32 bytes each) of a segment set word-major, that is word 0 of positions 0
to 11, then word 1, and so on. Each word is multiplied by the four row coefficients of its position and
added into four 32-byte accumulators. After the 12th position of a word the four rebuilt words go to the
output buffer, so only 4 x 32 bytes of accumulator state are live. The rebuilt rows leave on a 128-bit
egress lane, and the merge at the east end packs them into 512-bit ``rdat_*`` beats, round-robin over the
engines and the record queue.

Late shards and the end of a parent read
----------------------------------------

A shard that missed its deadline may still complete. If it completes before the commit point it is used as
delivered, and only its own row is taken out of the pending decode. The decode is dropped when no erased
shard of the range is left. If it completes after the commit point its data must not be used, and the
record marks it superseded. A fifth erasure, or a survivor read that misses its deadline a second time,
ends the parent read with an error record. The record always comes after the last rebuilt data beat of its
parent read. The exact rules at each point are listed in the interface document, section Ordering rules.

A slot is reused only when every read that it issued has finished. A read that is still outstanding when
the slot's second, longer deadline passes is abandoned, and the slot then waits out a quarantine (the
quiet time, below) before it is used again.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - level
     - unit
     - job
   * - top
     - splitter
     - parent descriptor to original reads, arbitration of ``sreq_*`` with survivor reads first
   * - top
     - stripe tracker
     - 256 slots with context in two 128x64 two-port macros (bank = slot bit 0, 64 bits a slot: arrival
       bitmap, error bitmap, stripe handle and segment range), slot state, generation, outstanding-read
       count and deadline counters in flops, and the decide pipeline
   * - top
     - matrix cache
     - 256 entries of 4 rows x 12 coefficients (384 bits) across three 256x128 macros, 16-bit
       erasure-mask tags and valid bits in flops, filled by firmware over APB
   * - top
     - crossbar
     - ingress demultiplexer with a two-beat queue per engine, 256-bit lanes registered in every channel
       they cross, and the egress merge at the east end
   * - top
     - APB registers, TAP, MBIST controller
     - APB3 slave on ``pclk``, IEEE 1149.1 TAP on ``tck``, March C- controller for all 21 macros
   * - top
     - clock and reset
     - on-chip clock controller for scan capture, test-mode clock multiplexers, reset synchronizers
   * - engine
     - landing buffer
     - three 64x256 macros holding two segment sets of 12 survivors x 8 words, a valid bit per word
   * - engine
     - CRC-32C
     - 256 bits a cycle on the ingress path
   * - engine
     - MAC array
     - 4 erasure rows x ``BYTE_COLUMNS`` byte columns of GF(2^8) multiply-accumulate
   * - engine
     - output buffer
     - one 64x256 macro, two sets of 4 rows x 8 words
   * - engine
     - MBIST collar
     - march sequencer for the four local macros, started by the top's controller

``BYTE_COLUMNS`` is 32. The value 16 is also supported and halves the decode rate. Values that do not
divide a 32-byte word into whole column groups are not supported, so 40 is excluded although the
requirements accept it.

Memories
--------

Each macro sits behind a wrapper that holds the MBIST multiplexer and the test observation logic. The kit
ships Liberty for these macros at the typical corner only (clock to output 0.218 ns, setup 0.050 ns), so
sign-off applies a 10% derate to them. Every figure below that rests on the macro models is marked as an
estimate.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - place
     - use
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 16
     - 4 per engine
     - 3 landing banks, 1 output buffer
   * - fakeram_256x128
     - 16.72 x 84.0
     - 3
     - top
     - decode matrices, macro ``j`` holds coefficient bits ``[128j+127:128j]``
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - top
     - stripe context, one bank each

Rates and budgets
=================

Engine rate
-----------

With 32 byte columns the MAC array takes one 32-byte word a cycle, so a segment set of 96 words decodes in
96 cycles whatever the number of erased rows. With 16 columns a word takes two cycles and a segment 192.
The product of cycles per segment and byte columns is therefore 3,072 in both cases, and the
specification's limit is that this product must not exceed 3,072. The testbench's workload run, with all
four engines decoding four-erasure stripes at full ingress, prints ``FIGURE segment_cycles N`` (mean cycles
per segment of one engine in steady state) and ``FIGURE byte_columns N``.

Landing happens at the same time as decoding. A word (position ``s``, word ``w``, set ``k``) is written to
bank ``(s mod 3 + w) mod 3`` at address ``32k + 8(s div 3) + w``, so the write stream of one shard and the
word-major read stream both step through the three banks. They still meet on 25 to 40 of every 96 cycles.
A read always wins, and the write queue retires up to two words a cycle into the two banks that the read
leaves free, so landing keeps up with one word a cycle. A valid bit per word lets the decode of a set start
before the set is full, and lets landing into a set resume as soon as its words have been read.

Request port
------------

The request port carries one read a cycle. A four-erasure segment set needs 12 survivor reads (4 parity and
8 data), so four engines at 96 cycles a segment need 48 reads per 96 cycles, or 0.5 a cycle. On top of that
each parent read issues up to 12 original reads, one per data shard, whatever its length. With every
stripe losing four shards, the port load for parent reads of ``n`` segments is ``0.5 + 0.5 / n`` reads a
cycle, which is 0.75 for two segments and less for longer reads. At one segment a read the port is exactly full.
This is a limit of the block: with parent reads of one segment and four erasures on every stripe, the
request port, not the engines, sets the rate, and any retry pushes the block below 96 cycles a segment.
The workload run therefore uses parent reads of two or more segments, and prints the port occupancy as
``FIGURE request_occupancy_pct N`` (percent of cycles with a request accepted).

Read latency
------------

Each engine has two landing sets. The credit of a set returns when its decode starts, and the valid bits
hold back any early write into words that have not yet been read. While set A decodes for 96 cycles, set B
must be fully landed, and set B's reads were issued when its previous decode started 96 cycles earlier.
The rate of 96 cycles a segment therefore holds for a read latency (request to first beat) of up to 96
cycles. Beyond that the engines wait for data and the rate falls in proportion. The workload run uses a
read latency of 64 cycles.

Decide pipeline
---------------

The tracker's completion path is four cycles long. A completion for the same slot one or two cycles behind
is served from a bypass, so the bitmap update, the survivor count against 12 and the decode-or-wait
decision close in one cycle for back-to-back completions on one stripe.

=====  ======================================================================
cycle  stage
=====  ======================================================================
0      completion into the port register
1      context bank read (bank = slot bit 0)
2      bypass, bitmap update, survivor count against 12, decision
3      context write back, parity read into the request arbiter
=====  ======================================================================

The path from the register file's output through the bypass to the decide register has about 0.40 ns, after
the macro's derated clock to output of 0.24 ns, 21 ps of setup uncertainty and the flop's setup (estimate,
from the typical-only macro model). An error completion puts its first parity read into the arbiter in
cycle 3, and ``sreq_valid`` rises in cycle 5, behind the arbiter register and the port register. The
requirement is at most 7 cycles without contention, which leaves two cycles of margin.

Each completion writes its bank in cycle 3 and cannot wait. A new slot is therefore taken from the bank that
the completion write stage leaves free (known three cycles ahead), bitmaps are cleared by the generation
change rather than by a write, and timeout and CRC updates use bank cycles that completions leave free.

Port budgets
------------

Every functional port is registered at the boundary, with no logic between the pin and the first or last
flop. The external delays are the requirements'. The internal budget is the period less the external delay
and the setup uncertainty of 21 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (ns)
     - internal budget (ns)
   * - ``desc_*``, ``sreq_*``
     - ``clk`` 0.714
     - 0.286
     - 0.407
   * - ``scpl_*``, ``sdat_*``
     - ``clk`` 0.714
     - 0.393
     - 0.300
   * - ``rdat_*``
     - ``clk`` 0.714
     - 0.321
     - 0.372
   * - APB
     - ``pclk`` 5.0
     - 2.5
     - 2.479
   * - ``tms``, ``tdi`` (rising edge)
     - ``tck`` 20.0
     - 10.0
     - 9.979
   * - ``tdo`` (launched on the falling edge, strobed on the next falling edge)
     - ``tck`` 20.0
     - 10.0
     - 9.979
   * - every timed port in shift
     - ``scan_clk`` 5.0
     - 2.0
     - 2.979

The ``tdo`` budget counts from its launch on the falling edge of ``tck`` to the tester's strobe on the next
falling edge, one full period later, and is constrained with ``-clock_fall``.

The tightest case is ``sdat_ready``. It is a registered output, and the ingress queue keeps one skid entry
so that the ready may lag the queue state by a cycle.

MAC fan-out
-----------

Each erasure row's coefficient is expanded once per survivor into its eight products by ``x^i``. These are
registered in four copies, one for each group of eight byte columns, so no register drives more than 64
multiplier inputs (8 loads per coefficient bit).

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk``
     - 0.714 ns
     - chip PLL, west edge
     - core: tracker, matrix cache, crossbar, engines, MBIST
   * - ``pclk``
     - 5 ns
     - chip APB clock, south edge
     - APB slave and its side of the crossings
   * - ``tck``
     - 20 ns
     - chip TAP, south edge
     - TAP
   * - ``scan_clk``
     - 5 ns
     - tester, south edge
     - scan shift of the core and APB domains

The three functional clocks are asynchronous to each other. Crossings use two-flop synchronizers behind a
wrapper, with a request and acknowledge handshake for multi-bit values. No clock is used as data.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocking
   * - ``func``
     - 0
     - 0
     - ``clk``, ``pclk`` and ``tck`` run freely
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the March C- run selected from the TAP, at 1.4 GHz on ``clk``
   * - ``shift``
     - 1
     - 1
     - core and APB domains on ``scan_clk`` at 200 MHz
   * - ``capture``
     - 1
     - 0
     - two ``clk`` pulses from the clock controller, at speed

In test mode an on-chip clock controller drives the core clock. It passes ``scan_clk`` while ``scan_en`` is
1, and after ``scan_en`` falls and the fall has been synchronized into ``clk``, it passes exactly two
``clk`` pulses (launch and capture) through a clock gate and then nothing until ``scan_en`` rises again.
The multiplexers that choose between functional and test clocks are switched by ``test_mode`` alone. The
APB domain runs on ``scan_clk`` throughout test mode, the first stages of every synchronizer are held in
test mode, and every clock gate has its test enable tied to ``scan_en``. The TAP stays on ``tck`` and is not
scanned, because it holds the test set-up. The test procedure is in Handloom-ECR test protocol.

Each mode is timed with 5% OCV, 21 ps setup and 8 ps hold uncertainty, at the slow and fast corners.

Resets
======

There are three resets, all active low: ``rst_n`` for the core (``clk``), ``presetn`` for APB (``pclk``)
and ``trst_n`` for the TAP (``tck``). Each is asserted asynchronously and released through its own
two-flop synchronizer, and the logic behind it uses a synchronous reset, because the kit's scan flops have
no asynchronous reset. The engines get the core reset already synchronized from the top. In test mode each
synchronizer output is taken straight from its reset port through a test multiplexer, so the tester
controls every reset directly.

No port accepts a transfer while the logic behind it is in reset. Each reset can be asserted alone, at any
time, and the other domains keep working.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - what it clears
     - what is seen while it is asserted
   * - ``rst_n``
     - Every ``clk`` flop of the top and the engines: slots and their generations, deadlines, queues,
       landing owners and valid bits, pending jobs, the merge, every matrix-cache valid bit, the MBIST
       controller with its result, and every APB register except ``ID``, because they are held in the
       core. Macro contents are left as they are and are never used again without being rewritten.
     - ``desc_ready``, ``sdat_ready``, ``sreq_valid`` and ``rdat_valid`` are low, and ``scpl_*`` is
       ignored. APB accesses to registers in the core complete with PSLVERR and no effect. ``ID`` and
       ``STATUS`` read without error, ``STATUS`` as 0x1. A TAP MBIST start request waits until the
       reset ends.
   * - ``presetn``
     - The APB slave and the ``pclk`` side of the crossings. Every register keeps its value, because the
       registers are held in the core.
     - ``pready``, ``pslverr`` and ``prdata`` are 0. The core keeps decoding with the matrices and the
       configuration it holds.
   * - ``trst_n``
     - The TAP controller, which goes to Test-Logic-Reset with ``IDCODE`` selected.
     - ``tms`` and ``tdi`` are ignored and ``tdo`` is 0. A running MBIST is not stopped, and its result can
       be read through the TAP once the reset ends.

After a core reset firmware must write the configuration again and refill the matrix cache (see
Handloom-ECR integration notes, section Firmware duties).

Quiet time
----------

The transport cannot refuse completions, and it still holds the completions and beats of reads that were
issued before a core reset. For ``QUIET`` cycles after the core reset ends the block therefore drops every
completion, keeps ``sdat_ready`` high and discards every beat, and holds ``desc_ready`` low. ``QUIET`` is
itself reset by the core reset, so this window is always its reset value, 2,048 cycles (1.46 us). The same
rule protects a slot whose read was abandoned: it stays unused for ``QUIET`` cycles, with the value that
firmware has set. After the window the
block behaves as after power-on, and the transport must not return anything for a read issued before the
reset. During the reset itself ``sdat_ready`` is low, so the transport keeps its beats until the window
opens, and completions that arrive during the reset are lost, which is harmless because their slots are
gone.

The first cycle after a reset
-----------------------------

Because each reset is released through two synchronizer flops, the logic behind it leaves reset two or
three cycles of its own clock after the pin rises. A descriptor offered in the first ``clk`` cycle after
``rst_n`` rises is not taken, because ``desc_ready`` stays low through the quiet time. A completion in that
cycle is ignored. An APB access that starts in the first ``pclk`` cycle after ``rst_n`` rises either
completes with PSLVERR and no effect, or completes normally with its full effect, depending on when the
core's reset state reaches the APB side. An access in the first ``pclk`` cycle after ``presetn`` rises waits
(``pready`` low) until the slave is out of reset, and then completes normally. A TAP operation in the first
``tck`` cycle after ``trst_n`` rises starts from Test-Logic-Reset.

MBIST
-----

MBIST overwrites every macro, so it may only start with ``test_mode`` at 0 and no slot in use. A start that
is requested otherwise is refused and traffic is untouched. Once a run starts, ``desc_ready`` stays low
until the next core reset, and a core reset must follow the run before traffic resumes. The run needs
``clk`` running at speed. The procedure is in Handloom-ECR test protocol, section MBIST.

Floorplan
=========

The die is a west column for the top's own logic and a row of the four engines east of it, with channels of
at most 12 um between and around them. The data flow sets the arrangement: descriptors and requests enter
and leave on the west edge beside the tracker, shard data comes in from the north over the top column, the
spine carries it east to the engines, and the rebuilt data leaves on the east edge beside the merge.

Engine outline
--------------

The engine outline is derived from the cell and macro area at 63% utilization (cells, taps and macros over
the core) and an aspect ratio of 2:1, taller than wide. The cell count is the requirements' estimate of
58,000 cells at 0.13 um2 on average, to be replaced by the count of the first synthesis.

=======================================  ===========
item                                     area (um2)
=======================================  ===========
58,000 cells at 0.13 um2                 7,540
4 x fakeram7_64x256 (33.25 x 46.8 um)    6,224
total                                    13,764
core at 63%                              21,848
outline 2:1                              104 x 209 um
=======================================  ===========

Every macro input needs about five hold buffers, about 5,300 buffers an engine (about 390 um2 at
0.073 um2). If the first synthesis does not already include them, they take the outline to about
106 x 212 um. The four macros stand as a 2 x 2 block in the south two-thirds, flush with the west and
east edges, pins facing the centre, with room at the pin edges for the hold buffers. All engine pins are on
the north edge, with the ingress pins at the west end and the egress pins at the east end.

Top column
----------

The top's own logic holds at least 23,000 flops (matrix tags, ingress queues, slot state and deadlines) in
36,000 or more cells, plus 3,500 hold buffers and 4,775 um2 of macros. A scan flop of the kit is
0.3645 um2, so the flops alone take about 8,400 um2.

==================================================  ===========
item                                                area (um2)
==================================================  ===========
23,000 scan flops at 0.3645 um2                     8,400
13,000 other cells at 0.13 um2                      1,700
3,500 hold buffers at 0.073 um2                     260
3 x fakeram_256x128 and 2 x fakeregfile_128x64      4,775
total                                               15,135
column at 60%                                       25,200
column (die height 235 um)                          about 110 x 235 um
==================================================  ===========

Die
---

The die is the column, four engines, a channel west of each engine and the east channel that holds the
merge: 110 + 4 x 104 + 5 x 12 = 586 um, about 590 um with the edge margins. Its height is an engine, the
north channel that carries the spine and a south channel: 209 + 12 + 12 = 233 um, about 235 um. The die is
therefore near 590 x 235 um.

Spine
-----

The spine runs east along the 12 um north channel and over the north third of each engine, where the
engine leaves M6 to the top apart from two or three thin power strap pairs. M6 is horizontal in the kit,
with a 64 nm pitch. The north third of an engine (69.7 um) gives 1,089 M6 tracks, of which about 1,050
are free of the straps. No section of band or channel may be planned above 75% of its tracks, which is
about 790 tracks in the band. The north channel offers 250 M4 tracks and 187 M6 tracks, so 328 at 75%.

The ingress lane to an engine is its ``ing_*`` port, 313 wires. It leaves the spine at its engine's west
end. The egress lane, the ``egr_*`` port with 138 wires, joins it at the engine's east end. The lane to
``u_engine3`` runs in the north channel on M4 and M6 (313 of 328 tracks), and all others run in the band.
The worst band section is over ``u_engine0``, which carries the lanes to ``u_engine1`` and ``u_engine2``
and the control wires of three engines.

The test and MBIST wires of each engine (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` and the
``mbist_*`` pins, 29 wires an engine) are slow, so they run in the south channel and up the channel west of
their engine, and stay out of the band. The at-speed control of an engine without its coefficients is the
job handshake, opcode, set, rows and owner (24 wires), the landing events (7) and its reset (1).

.. list-table::
   :header-rows: 1

   * - band section over
     - wires
     - of 1,050 tracks
   * - ``u_engine0``: 2 ingress lanes, control of 3 engines
     - 626 + 96 = 722
     - 69%
   * - ``u_engine1``: 1 ingress lane, 1 egress lane, control of 2 engines
     - 313 + 138 + 64 = 515
     - 49%
   * - ``u_engine2``: 2 egress lanes, control of 1 engine
     - 276 + 32 = 308
     - 29%
   * - ``u_engine3``: 3 egress lanes
     - 414
     - 39%

These counts leave out the 384 coefficient bits of each engine's job port. Carried in parallel they would
add 1,152 wires over ``u_engine0`` (1,874 in all), which does not fit. The plan of record does not yet say
how the coefficients cross the band. One way that keeps both the engine and the tracker ports as they are
is a single 48-bit coefficient bus along the spine, shared by the four engines, that loads a 384-bit
register in the channel beside each engine's job pins in 8 cycles. That adds 51 wires (773 over
``u_engine0``, 74%) and delays each decode job by 8 cycles, which takes the read latency up to which 96
cycles a segment hold from 96 to about 88 cycles. This is an open item of the floorplan, and it needs a
review like any other change of the architecture.

Pins
----

The top's pins follow the data flow: initiator ports on the west edge, transport on the north, data out on
the east, and APB, TAP and test ports on the south. The north pins (1,156) lie over the top column on M5
and M7, which offer 2,291 and 1,718 tracks over its 110 um, so about 29% of them are used. The pin order of
each edge is in Handloom-ECR integration notes, section Pins.

Layers
------

Engines route on M1 to M6 and keep their power on M6 and below. In the band they keep only the thin M6
strap pairs, so that no M5 run feeding cells there is longer than about 12 um. The top routes on M1 to M7,
joins the engines' M6 straps with M7 straps, and runs a mesh on M8 and M9.

Power
=====

The static drop limit is 3% per rail at 1.25 times peak power, where peak is all four engines decoding at
full ingress, as produced by the workload run. Drop scales with current, so the limit is 2.4% at peak. The
drops of the two levels add, so the limit is shared between them.

=======  ========================================  ===============
level    measured from                             limit at peak
=======  ========================================  ===============
engine   its own power pins                        0.8%
top      the bumps                                 1.6%
sum                                                2.4% (3% at 1.25x)
=======  ========================================  ===============

Each rail is fed from bumps at a 50 um pitch over the whole outline, about 60 bumps a rail on 590 x 235 um.
The M8 and M9 mesh spreads the current from the bumps, M7 straps carry it down over the engines to their M6
straps, and the engines' own grid of M6 and lower layers takes it to the cells. Each SRAM macro is taken at
3 mW, 63 mW for all 21. This is an estimate, because the kit gives no power model of the macros.

Protocol models
===============

The tracker's completion protocol is model-checked in Murphi (``make model``), at the smallest size at which
requests collide: two slots, two engines with one landing set each, a stripe of 2 data and 2 parity shards,
and parent reads of both data shards over two segment sets. A message that a state does not expect is an
error. The model checks that every data shard is delivered exactly once, that a decode reads only the
survivors of its own set, that a landing set has one owner, and that the protocol cannot deadlock. A
second model, of the decide pipeline cycle by cycle with its bypasses, is planned.

The first runs of the message model showed three rules of the tracker to be needed, and the model keeps a
switch for each so that its failure without the rule can be shown again.

* The decode of a parent read's first segment set waits until no original read of the parent read is still
  waiting for its completion or deadline. Otherwise a later timeout would need a row in a set that has
  already been decoded.
* A slot is reused only when no completion and no beat of its reads can still arrive, either because all
  have arrived or because a quarantine of ``QUIET`` cycles has passed. A completion may come before the
  beats of its read, so counting completions alone lets a beat outlive its slot.
* A landing set is claimed again for the same segment only when no survivor read of that slot with the
  attempt value of the new claim is still in flight. The attempt bit is one bit, so it would otherwise
  alias after two claims.

Estimates
=========

These figures rest on the typical-only macro models or on the requirements' cell estimates, and are
replaced by measured values as the flow produces them: the decide-pipeline margin of about 0.40 ns, the
macro power of 3 mW each, the peak power to which the drop limits apply, the engine outline of
104 x 209 um, the top column of 110 x 235 um and the die of about 590 x 235 um.
