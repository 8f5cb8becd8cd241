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
a free landing set, so a survivor beat always has a place to land. The set is claimed with a CLAIM job,
and its survivor reads leave only after the job bus has granted that CLAIM, at most one read to each
engine every 8 cycles, because an engine lands one 32-byte word a cycle and a read brings eight. Their
data returns on ``sdat_*`` as two 1024-bit beats per segment, and the engine checks the CRC-32C carried
with the second beat.

The erasure mask of a segment set, and with it the survivor positions and the matrix entry, is fixed when
its set is claimed, and the tracker looks up the decode rows in the matrix cache while the survivors land.
The engine reports each survivor segment once it has landed, with its CRC result. When all 12 have landed
with good CRC and every original read of the parent read has resolved (completed OK, completed with an
error, or passed its deadline), the tracker commits the set, and the DECODE follows over the job bus once
the coefficients are at hand. The commit of the first segment set is the commit point of the parent read.
From then on every data shard of the parent read that was still missing is delivered by reconstruction,
for every segment of the range, even if the shard's own read completes later. Later segment sets commit
no further shard.

The protocol fields of a degraded read (committed shards, segment set, attempt, record state) sit in a
table of 16 entries, taken at the first erasure. When the table is full, a read that needs an entry keeps
its bitmaps and deadline but claims no set and sends no record, and it is decided again as soon as an
entry is free.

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

Protocol rules
--------------

The tracker keeps these rules, which the protocol models (section Protocol models) either showed to be
needed or fixed as choices.

* A new erasure among the chosen survivors before the commit releases the set with CLEAR. Such an
  erasure is an error or timeout of an original read whose shard is also read as a survivor, a survivor
  read that completes with an error before its segment has landed, or a CRC failure. The segment set is
  then claimed again with the new mask and all 12 survivor reads are issued again, because the survivor
  positions move. The first survivor deadline miss in a segment set does the same, and the second ends
  the parent read with status 2.
* A survivor error completion after its segment has landed with good CRC is ignored. A shard whose
  survivor read failed stays erased for the rest of the parent read.
* The attempt bit tells the claims of one segment set apart. A new claim takes an attempt value that
  the slot has not yet used on that engine for this segment set, and waits while both values have been
  used there. Once ``QUIET`` cycles have passed since the slot's last read was issued, both values are
  free again. With one bit and no such wait, a third claim could take the value of the first while reads
  of the first are still in flight.
* A slot that gave up a landing set without decoding it (a dropped job, a new claim of the same segment
  set, an error record) is quarantined for ``QUIET`` cycles after its last completion, as a slot with an
  abandoned read is. A completion may come before the beats of its read, so without the quarantine a
  beat could outlive its slot and, once the 2-bit generation has wrapped, match a new owner.
* A slot returns to the free list only when the deadline scanner finds it drained, with its record sent
  and no read outstanding. By then its last update has left the decide pipeline's write stage, so the
  context write of a new parent read never meets the write-back of an old one.
* CLAIM takes effect at its handshake with the engine. The survivor reads of a set leave only after the
  job bus has granted the set's CLAIM, and the bus grants a beat only when the engine will take it on
  arrival, at most 5 cycles later, so the new owner is in place before any beat of those reads arrives.
* A CLEAR wipes the valid bits of its set, so the tracker sends it only when every DECODE sent to that
  set has finished (its done report has come back from the merge). The engine also holds a CLEAR of a set
  that its running decode is still reading, and the jobs behind it wait as well.
* An error record waits until every DECODE already sent for its parent read has finished, so it still
  follows all data beats. An abandon with no record sent gives status 3, unless an error was already
  decided.
* A late completion of a committed shard sets the shard's superseded bit if it arrives before the tracker forms
  the record, and is absorbed after it.
* Timeout, abandon, CRC, commit and done events enter the decide pipeline in cycles without a completion,
  and take the same bypasses as completions.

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
       bitmap, error bitmap, stripe handle and segment range), slot state, generation, deadline stamp,
       parent id and original-read count in flops, a 16-entry table of protocol fields for degraded reads,
       an 8-entry landing-set table (one entry per landing set), the decide pipeline and the deadline
       scanner
   * - top
     - job bus
     - one job beat a cycle to the four engines over shared wires, round-robin, a DECODE as eight 48-bit
       COEF beats followed by the DECODE beat
   * - top
     - matrix cache
     - 256 entries of 4 rows x 12 coefficients (384 bits) across three 256x128 macros, 16-bit
       erasure-mask tags and valid bits in flops, filled by firmware over APB
   * - top
     - crossbar
     - ingress demultiplexer with a two-beat queue per engine, 256-bit lanes with a register stage in the
       column and in every channel they cross, and the egress merge at the east end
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

The current result misses this limit. The workload run (bench run test=workload, 80 parent reads of two
segments with data shards 0 to 3 in error, read latency 64 cycles, survivor beats offered in the order of
their requests) prints, at commit e6e3c53::

    FIGURE segment_cycles 106
    FIGURE byte_columns 32
    FIGURE request_occupancy_pct 46

so the product is 3,392 against 3,072. The run record Workload throughput probe varied the survivor
read latency from 16 to 64 cycles and measured 107 to 112 cycles a segment on an earlier tracker, so at
these latencies the rate is set by the shard-data port (section Shard-data port), not by the read
latency. The tracker must send each engine a survivor read every 8 cycles for this rate: with a
registered arbiter pick that saw an engine's sets only once they requested again, the reads left 9 cycles
apart and the run read 156 cycles a segment. The same
probe at 16 byte columns gave 203 cycles a segment, a product of 3,248.

Landing happens at the same time as decoding. A word (position ``s``, word ``w``, set ``k``) is written to
bank ``(s mod 3 + w) mod 3`` at address ``32k + 8(s div 3) + w``, so the write stream of one shard and the
word-major read stream both step through the three banks. They still meet on 25 to 40 of every 96 cycles.
A read always wins, and the write queue retires up to two words a cycle into the two banks that the read
leaves free, so landing keeps up with one word a cycle. A valid bit per word lets the decode of a set start
before the set is full, and lets landing into a set resume as soon as its words have been read.

Request port
------------

The request port carries one read a cycle. A four-erasure segment set needs 12 survivor reads (4 parity and
8 data), so four engines at 96 cycles a segment need 48 reads per 96 cycles, or 0.5 a cycle. Survivor
reads to one engine are granted at most one every 8 cycles, which is exactly the rate of one decode every 96
cycles. On top of that each parent read issues up to 12 original reads, one per data shard, whatever its
length. With every stripe losing four shards, the port load for parent reads of ``n`` segments is
``0.5 + 0.5 / n`` reads a cycle, which is 0.75 for two segments and less for longer reads. At one segment
a read the port is exactly full. This is a limit of the block: with parent reads of one segment and four erasures on every stripe, the
request port, not the engines, sets the rate, and any retry pushes the block below 96 cycles a segment.
The workload run therefore uses parent reads of two or more segments, and prints the port occupancy as
``FIGURE request_occupancy_pct N`` (percent of cycles with a request accepted).

Shard-data port
---------------

Four engines at 96 cycles a segment land four 32-byte words a cycle between them, which is one 1024-bit
``sdat`` beat in every cycle. The port therefore has no slack: every cycle without a beat, and every cycle
in which a beat waits because its engine's two-beat queue is full, is lost to the rate. Such a beat holds
the port for every engine, so the rate also depends on the order in which the transport offers the beats
of different reads. In the workload run the port carried a beat in 87% of the cycles (a beat waited for
a full queue in 8% of them, and none was offered in 5%), and the decode rate follows the port at 86 to
88% (run record Workload throughput probe). Reaching 96 cycles a segment needs the port at its full beat rate, for example through deeper
ingress queues, which cost flops at a top that is already over its size limit. This is open.

Read latency
------------

Each engine has two landing sets, which take turns. A set is claimed again when its decode starts, because
the engine takes the next CLAIM only once the DECODE has left its pending register, and the valid bits
hold back any early write into words that have not yet been read. While set A decodes for 96 cycles and
then set B for 96 more, set A must be claimed, read, landed and committed, and its next DECODE must be
waiting at the engine when B's decode ends, 192 cycles after A's started. The loop of one set of
``u_engine<e>``, from the start of its decode, counts as follows. The counts come from the register stages
of the RTL and leave out any wait for the shared job bus or for a pipeline cycle free of completions.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - step
     - cycles
   * - the engine's ``job_ready`` back to the job bus, the CLAIM granted, and the first survivor read
       through the arbiter and the request port
     - about 5 + e
   * - the other 11 survivor reads, one every 8 cycles
     - 88
   * - read latency of the last read (request to first beat)
     - L
   * - its two beats through the port register and the engine's queue (8 words at one a cycle), the
       column stage and e + 1 channel stages
     - about 11 + e
   * - CRC and landing event in the engine, and e + 2 stages back to the tracker
     - about 7 + e
   * - landing count, commit request, decide pipeline and the DECODE into the job register
     - about 7
   * - eight COEF beats and the DECODE beat on the bus, and e + 1 stages to the engine
     - about 10 + e
   * - total
     - about 128 + 4e + L

The loop fits in 192 cycles for a read latency of up to about 64 - 4e cycles, that is 64 for
``u_engine0`` and 52 for ``u_engine3``, less any wait on the shared bus, which serves a DECODE's nine beats
round-robin with the other engines. Beyond that bound the engine waits for data, and each further cycle of
latency costs half a cycle a segment. The workload run's read latency of 64 cycles is at or above the
bound for every engine, so even with the shard-data port at its full rate the loop would cost up to about
6 cycles a segment there. Meeting 96 cycles a segment at 64 cycles of latency also needs a shorter loop or
a third landing set, and is open.

Decide pipeline
---------------

The tracker's completion path is four cycles long. A completion for the same slot one or two cycles behind
is served from a bypass, so the bitmap update, the erasure count and the decision close in one cycle for
back-to-back completions on one stripe. Internal events (timeouts, CRC failures, commit requests, done
reports) enter cycle 0 in cycles without a completion.

=====  ======================================================================
cycle  stage
=====  ======================================================================
0      completion or internal event registered
1      context bank read (bank = slot bit 0), slot flops and degraded-table entry
2      bypass, bitmap update, erasure count, decision
3      context write back, commands to the landing-set table and the record queue
=====  ======================================================================

The path from the register file's output through the bypass to the decide register has about 0.40 ns, after
the macro's derated clock to output of 0.24 ns, 21 ps of setup uncertainty and the flop's setup (estimate,
from the typical-only macro model).

An error completion reaches cycle 0 one cycle after the pins, behind the completion port register. Its
claim leaves the decide register in cycle 3 and loads the engine's job register, and the parity read may
enter the arbiter only once the job bus has granted the CLAIM. With the arbiter register and the request
port register behind it, ``sreq_valid`` rises 7 cycles after the completion, which is the requirement's
limit. The errors run measures exactly 7 cycles, so this path has no margin left.

Each completion writes its bank in cycle 3 and cannot wait. A descriptor therefore takes its slot from the
bank that the write stage leaves free in the next cycle and writes the slot's context there, with the
shards outside its range marked as arrived. Internal events use the cycles that completions leave free.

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
and ``trst_n`` for the TAP (``tck``). Each pin may change at any time and is released through its own
two-flop synchronizer, so the logic behind it leaves reset at the second edge of its clock after the pin
rises.

``rst_n`` and ``presetn`` reach only their synchronizers, so their assertion also takes effect at the
second edge after the pin falls. The logic behind them uses a synchronous reset, because the kit's scan
flops have no asynchronous reset, and these two resets must therefore be held with their clocks running
(Handloom-ECR integration notes, section Resets). A transfer taken on the first two edges after the pin
falls is lost with the rest of the domain's state. A pulse that covers no edge is not seen, and one that
covers a single edge gives one cycle of reset. The engines get the core reset already synchronized from
the top. ``rst_n`` has a second synchronizer beside the merge at the east end, which gates ``rdat_valid``
and resets the merge and channel 4's stages, because the core reset's synchronizer in the column is too
far from them for one cycle. The two synchronizers assert and release at the same edge, unless the pin
changes within a flop's setup window, when they can differ by one edge. In test mode each synchronizer output is taken straight from its reset port
through a test multiplexer, so the tester controls both resets directly.

``trst_n`` resets the TAP at once and needs no ``tck``, as IEEE 1149.1 requires. It clears the TAP
controller, the instruction and ``tdo`` registers, the start and status handshake outputs towards the core
and both flops of its synchronizer asynchronously, so a board without a tester can hold ``trst_n`` low with
``tck`` stopped. The TAP is not scanned, so these flops need no scan twin, and its synchronizer has no
test multiplexer.

No port accepts a transfer while the logic behind it is in reset. Each reset can be asserted alone, at any
time, and the other domains keep working.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - what it clears
     - what is seen while the reset is in effect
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
     - ``tms`` and ``tdi`` are ignored and ``tdo`` is 0. A start request that is still waiting for the
       core is withdrawn. A running MBIST is not stopped, and its result can be read through the TAP once
       the reset ends.

After a core reset firmware must write the configuration again and refill the matrix cache (see
Handloom-ECR integration notes, section Firmware duties).

Quiet time
----------

The transport cannot refuse completions, and it still holds the completions and beats of reads that were
issued before a core reset. For ``QUIET`` cycles after the core reset ends the block therefore drops every
completion, keeps ``sdat_ready`` high and discards every beat, and holds ``desc_ready`` low. ``QUIET`` is
itself reset by the core reset, so the window starts with its reset value, 2,048 cycles (1.46 us).
Firmware may write ``QUIET`` during the window, and the new value applies to it at once (Handloom-ECR
interface, section Ordering rules). The same rule protects a slot whose read was abandoned, or which gave
up a landing set: it stays unused for ``QUIET`` cycles, with the value that firmware has set. After the
window the block behaves as after power-on, and the transport must not return anything for a read issued
before the reset. During the reset itself ``sdat_ready`` is low, so the transport keeps its beats until the window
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
(``pready`` low) until the slave is out of reset, and then completes normally. The TAP stays in
Test-Logic-Reset through the first two rising ``tck`` edges after ``trst_n`` rises and takes ``tms`` from the
third.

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

The first synthesis of the engine gave 55,050 cells (10,019 flops), and its layout uses an outline of
108.4 x 216.8 um.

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

The synthesized top is far larger than this estimate. With clock gating the current RTL synthesizes to
about 131,000 cells, against the 108,000 that the size check allows (1.5 times the limit of 72,000, which is twice the
36,000 planned), and the first placement of an earlier version needed a column of 245 um. The column and
die sizes are therefore open (Handloom-ECR design review, DR-10).

Die
---

The die is the column, four engines, a channel west of each engine and the east channel that holds the
merge: 110 + 4 x 104 + 5 x 12 = 586 um, about 590 um with the edge margins. Its height is an engine, the
north channel that carries the spine and a south channel: 209 + 12 + 12 = 233 um, about 235 um. The die is
therefore near 590 x 235 um.

The east channel holds the merge and channel 4's egress stages. With one output register in the merge
and single registers on the lanes, they fill 59% of the channel synthesized and about 70% placed, in one
region over the channel's whole height, and the ``rdat_data`` pins go by 128-bit chunk (bits j, 128+j,
256+j and 384+j together) so that each egress lane wire ends at one place along the edge (Handloom-ECR
design review, L-1). The channel stages' regions reach down from the north edge only as far as their
cells need at half density, and the north channel over the engines is kept free of logic for the spine.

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

The job ports of the four engines share one bus. Its common wires are ``job_op``, ``job_set``,
``job_rows``, ``job_owner`` and a 48-bit ``job_coef`` (70 wires), and beside them run a ``job_valid`` for
each engine and the four MBIST start pulses, 78 wires in all. A DECODE's 384 coefficient bits cross as
eight COEF beats of 48 bits ahead of the DECODE beat, which carries the job's data for the merge on the
coefficient wires that the engine ignores. The bus serves one beat a cycle, round-robin over the engines,
and grants a beat only when its engine will take it on arrival: after a DECODE or CLEAR beat it holds that
engine out for 4 + 2e cycles, until the first ``job_ready`` sampled after the beat arrived has come back.
Each engine sends west its landing events, its ``job_ready`` and its MBIST result (18 wires). The
completion records (66 wires) run east from the column to the merge, and the merge's done report (4 wires)
runs back. Each engine's reset is one more wire. The scan wires of each engine (``scan_in``,
``scan_out``, ``scan_en`` and ``test_mode``, 18 wires) are slow, so they run in the south channel and up
the channel west of their engine, and stay out of the band.

.. list-table::
   :header-rows: 1

   * - band section over
     - wires
     - of 1,050 tracks
   * - ``u_engine0``: 2 ingress lanes, job bus, events of 3 engines, records and done, 3 resets
     - 626 + 78 + 54 + 70 + 3 = 831
     - 79%
   * - ``u_engine1``: 1 ingress lane, 1 egress lane, job bus, events of 2 engines, records and done,
       2 resets
     - 313 + 138 + 78 + 36 + 70 + 2 = 637
     - 61%
   * - ``u_engine2``: 2 egress lanes, job bus, events of 1 engine, records and done, 1 reset
     - 276 + 78 + 18 + 70 + 1 = 443
     - 42%
   * - ``u_engine3``: 3 egress lanes, records and done
     - 414 + 70 = 484
     - 46%

The section over ``u_engine0`` is above the 75% rule. The earlier count of this band had no coefficient
bus and left out the records, the done report and the MBIST wires, which the RTL now carries through the
spine's register stages. Taking the MBIST start and result wires (34 over ``u_engine0``) back to the south
channel would leave 797 wires (76%), so the records also need another path, or the section is accepted
once the global route of the top shows it without overflow. This is open (Handloom-ECR design review,
DR-11).

Channel register stages
-----------------------

Every wire between the column, the engines and the merge passes a register stage at the north end of each
channel that it crosses, where the spine crosses the channel, so no wire runs further than about one
engine width in a cycle. Channel ``k`` is the gap west of ``u_engine<k>``, and channel 4 lies east of
``u_engine3`` beside the ``rdat`` pins. The record lanes use two-entry stages with a registered ready, so
a lane keeps one beat a cycle with every hop from flop to flop. An ingress lane runs from a two-entry
stage in the column through single registers to a two-entry stage beside its engine. The single registers
hold their beat while that last stage's registered ready is low, and take a beat whenever they are empty.
The engine's ``ing_ready`` leaves the engine late (its own tree and output path take about 500 ps at the
slow corner), so it reaches only the stage beside the engine. An egress lane is a two-entry stage beside
its engine followed by such registers, held by the merge's ``egr_ready``. The ready of a lane then crosses
up to three channels in a cycle, but it leaves a register and each stage takes it on one clock gate, and a
beat needs one register a channel instead of two where the lane passes through, which saves about 2,700
registers. The job bus, the events and the done report
use plain registers. The column holds one more stage on each ingress lane, on
the events, the records and the done report.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - channel
     - stages
   * - column
     - ingress lanes of all engines, events of all engines, records, done
   * - 0
     - job bus, records, done, ingress lanes of ``u_engine0`` to ``u_engine3``, their events
   * - 1
     - job bus, records, done, ingress lanes and events of ``u_engine1`` to ``u_engine3``, egress lane of
       ``u_engine0``
   * - 2
     - job bus, records, done, ingress lanes and events of ``u_engine2`` and ``u_engine3``, egress lanes
       of ``u_engine0`` and ``u_engine1``
   * - 3
     - job bus, records, done, ingress lane and events of ``u_engine3``, egress lanes of ``u_engine0`` to
       ``u_engine2``
   * - 4
     - egress lanes of all engines, and the merge

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - path
     - cycles added for ``u_engine<e>``
   * - job beats, from the bus register to the engine
     - e + 1
   * - ``job_ready``, from the engine to the job bus, which registers it once more
     - e + 1
   * - landing events and MBIST results, from the engine to the tracker
     - e + 2
   * - ingress words, from the ingress's own column stage to the engine
     - e + 1
   * - egress beats, from the engine to the merge
     - 4 - e
   * - records, from the tracker to the merge
     - 5
   * - done reports, from the merge to the tracker
     - 5

None of these stages lies on the path from an error completion to its parity read, which stays in the
column, but they lengthen the loop of a landing set (section Read latency).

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
straps, and the engines' own grid of M6 and lower layers takes it to the cells.

In the engine, M6 straps run every 5.4 um below the spine band and in three pairs across it, and M5 straps
of 0.312 um run north to south every 5.4 um. In the band a cell can be 11 um of M5 away from the nearest
pair, and with M5 straps of 0.12 um the engine's own drop was 1.8% on VSS there, against its 0.8% share.
The top row of the engine has no placement row, because its VSS rail lies on the north edge, which the M5
straps do not reach, and cells there were fed only along their rails. Each SRAM macro is taken at
3 mW, 63 mW for all 21. This is an estimate, because the kit gives no power model of the macros.

Protocol models
===============

The tracker's protocol is checked in two Murphi models (``make model``), and each passing run is paired
with a run that switches one fix off and must fail. The message model holds slots, engines with one
landing set each and the transport as messages in flight that arrive in any order, a survivor completion
before or after its beats. It covers original errors and timeouts, claims, landing with CRC failures,
survivor deadline misses, the commit, late shards before and after it, dropped jobs, the abandon deadline
with its quarantine, slot reuse across the 2-bit generation, and a core reset with traffic in flight. It
checks that every parent read ends in one record, that every data shard is delivered exactly once, that a
landing set takes data only of its owner and a decode reads exactly its survivors, and that every slot can
drain. The pipeline model follows the decide pipeline cycle by cycle with its bypasses, internal events,
stale completions and new-slot writes, and compares every decision and bank entry with a serial reference.

Both are cut to fit: a stripe of 2 data and 2 parity shards with parent reads of both data shards, two
configurations of one slot with two engines and two segment sets, and of two slots with one engine and one
segment set, and three slots on two banks for the pipeline. Engine jobs are atomic, and the valid-bit
hand-over in the landing buffer is left to the engine's unit tests. The matrix cache, the merge, the
request port, record status values and the superseded bitmap are not modelled. Deadlines fire whenever
something is outstanding, and every wait of ``QUIET`` is modelled as a wait until no message of that kind
is in flight, so the models assume that ``QUIET`` bounds the transport lifetime (Handloom-ECR integration
notes, section Transport lifetime). The first runs found four faults in the protocol as first planned,
which the rules of section Protocol rules now close: the commit before every original read had resolved,
the one-bit attempt, slot reuse with survivor beats still in flight, and a new slot written while its old
update was still in the pipeline.

Estimates
=========

These figures rest on the typical-only macro models or on the requirements' cell estimates, and are
replaced by measured values as the flow produces them: the decide-pipeline margin of about 0.40 ns, the
macro power of 3 mW each, the peak power to which the drop limits apply, the engine outline of
104 x 209 um, the top column of 110 x 235 um and the die of about 590 x 235 um.
