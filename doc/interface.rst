======================
Handloom-ECR interface
======================

This is what is seen at the ports and registers of ``ecr_top`` and ``ecr_engine``, written to verify from.
How the block works and why it is built this way is in Handloom-ECR specification.

Top ports
=========

All functional ports are on ``clk`` except APB (``pclk``) and the TAP (``tck``). Valid/ready ports
transfer on a rising clock edge at which both are high. A source that raises valid keeps it high, with its
data unchanged, until the transfer. The block never makes its valid depend on a ready, and ``sdat_ready``
and ``desc_ready`` do not depend on the valid of the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, taken through a two-flop synchronizer
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - west
     - parent read descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - west
     - descriptor
   * - ``sreq_valid``, ``sreq_ready``
     - out, in
     - 1, 1
     - west
     - shard read request handshake, one request a cycle
   * - ``sreq_data``
     - out
     - 128
     - west
     - shard read request
   * - ``scpl_valid``
     - in
     - 1
     - north
     - completion strobe, no ready: the block takes one completion every cycle
   * - ``scpl_data``
     - in
     - 64
     - north
     - completion
   * - ``sdat_valid``, ``sdat_ready``
     - in, out
     - 1, 1
     - north
     - survivor data beat handshake
   * - ``sdat_data``
     - in
     - 1024
     - north
     - four 32-byte words of one segment, word ``i`` at ``[256i+255:256i]``
   * - ``sdat_tag``
     - in
     - 32
     - north
     - tag of the survivor read
   * - ``sdat_beat``
     - in
     - 1
     - north
     - 0 for words 0 to 3 of the segment, 1 for words 4 to 7
   * - ``sdat_crc``
     - in
     - 32
     - north
     - CRC-32C of the 256-byte segment, used with beat 1
   * - ``rdat_valid``, ``rdat_ready``
     - out, in
     - 1, 1
     - east
     - rebuilt data and record handshake
   * - ``rdat_data``
     - out
     - 512
     - east
     - two rebuilt words, or a record
   * - ``rdat_info``
     - out
     - 32
     - east
     - sideband of each ``rdat`` beat
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - south
     - APB clock, 200 MHz, and APB reset, active low
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 12, 1, 1, 1, 32
     - south
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - south
     - APB3 response
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - south
     - IEEE 1149.1 TAP, 50 MHz, ``trst_n`` active low
   * - ``tdo``
     - out
     - 1
     - south
     - changes on the falling edge of ``tck``
   * - ``scan_clk``
     - in
     - 1
     - south
     - scan shift clock, 200 MHz
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - south
     - scan chains, see Handloom-ECR test protocol

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``desc_data``
     - field
   * - ``[23:0]``
     - stripe handle, opaque, copied into every shard request
   * - ``[27:24]``
     - first data shard, 0 to 11
   * - ``[31:28]``
     - last data shard, first to 11
   * - ``[35:32]``
     - first segment, 0 to 15
   * - ``[39:36]``
     - segment count minus 1, with first + count - 1 at most 15
   * - ``[55:40]``
     - parent read id, returned with every ``rdat`` beat of the read
   * - ``[127:56]``
     - reserved, written as 0 and ignored

A descriptor whose last shard is below its first or above 11, or whose segments run past 15, is
malformed. It takes a slot only briefly, issues no reads, and ends at once with a record of status 4.

Tag
---

Every shard read carries a tag, which comes back in ``scpl_data`` and ``sdat_tag``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - ``[7:0]``
     - slot
   * - ``[9:8]``
     - slot generation
   * - ``[13:10]``
     - shard, 0 to 11 data, 12 to 15 parity
   * - ``[17:14]``
     - segment (original reads: the first segment of the range, survivor reads: the one segment)
   * - ``[19:18]``
     - kind: 0 original read, 1 survivor read, 2 and 3 never issued
   * - ``[21:20]``
     - engine (survivor reads)
   * - ``[22]``
     - landing set (survivor reads)
   * - ``[26:23]``
     - survivor position, 0 to 11 (survivor reads)
   * - ``[27]``
     - attempt (survivor reads)
   * - ``[31:28]``
     - 0

In an original read's tag, bits ``[27:20]`` are 0.

Shard request
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``sreq_data``
     - field
   * - ``[31:0]``
     - tag
   * - ``[55:32]``
     - stripe handle
   * - ``[59:56]``
     - shard
   * - ``[63:60]``
     - first segment
   * - ``[67:64]``
     - segment count minus 1 (0 for survivor reads)
   * - ``[127:68]``
     - 0

An original read covers every segment of the parent's range of one data shard, and its data goes to the
host outside this block, never to ``sdat``. A survivor read covers one segment of one shard. Its data
comes back on ``sdat`` as exactly two beats, beat 0 before beat 1, not necessarily back to back, and beats
of different reads may interleave. The CRC is taken from beat 1.

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``scpl_data``
     - field
   * - ``[31:0]``
     - tag
   * - ``[33:32]``
     - status: 0 OK, 1 ERROR, 2 and 3 taken as ERROR
   * - ``[63:34]``
     - error detail, ignored

Every read, original or survivor, completes exactly once. A survivor read's completion may come before,
between or after its two beats. A completion whose slot and generation match no live read of that slot,
or whose kind is 2 or 3, is dropped and counted in ``STALE_COUNT``.

Data out and records
--------------------

``rdat`` carries rebuilt data and completion records. ``rdat_info`` tells them apart.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``rdat_info``
     - field
   * - ``[15:0]``
     - parent read id
   * - ``[19:16]``
     - shard (data beats)
   * - ``[23:20]``
     - segment (data beats)
   * - ``[25:24]``
     - beat 0 to 3 of the rebuilt segment: beat ``b`` holds word ``2b`` at ``[255:0]`` and word ``2b+1`` at
       ``[511:256]``
   * - ``[26]``
     - 1 when the beat is a completion record
   * - ``[31:27]``
     - 0

A rebuilt segment of one shard is four beats, in order 0 to 3. A decode job of several rows sends its
rows in ascending shard order. In a record beat, ``rdat_info[15:0]`` holds the parent read id and
``rdat_info[25:16]`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - record
     - field
   * - ``[15:0]``
     - parent read id
   * - ``[18:16]``
     - status (below)
   * - ``[43:32]``
     - rebuilt: data shards 0 to 11 delivered by reconstruction, for every segment of the range
   * - ``[59:48]``
     - superseded: rebuilt shards whose own late completion arrived before the last data beat of the parent
       read was taken on ``rdat``. For a completion that arrives after that beat and before the record, the
       bit is free.
   * - other bits
     - 0

======  ====================================================================
status  meaning
======  ====================================================================
0       OK, every data shard of the range delivered once
1       too many erasures (a fifth erasure in the stripe)
2       a survivor segment missed its deadline twice
3       abandoned, reads still outstanding at the second deadline
4       malformed descriptor
======  ====================================================================

With status 0 every shard of the range was delivered either by its original read (its bit in rebuilt is
0) or by reconstruction (its bit is 1), never both. A superseded shard's late data, which the transport
has already passed to the host, must not be used. With status 1 to 3 the data of the parent read is not
valid, the superseded bits are free, and the rebuilt bitmap still lists the shards whose reconstruction
had started, whose data beats have all been sent.

Engine ports
============

``ecr_engine`` has every pin on its north edge, with ``ing_*`` at the west end and ``egr_*`` at the east
end. ``BYTE_COLUMNS`` is 32 (16 is also supported).

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and the core reset, already synchronized by the top, taken through one more register,
       so it acts at the second edge after the pin changes
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the engine's scan chains
   * - ``ing_valid``, ``ing_ready``
     - in, out
     - 1, 1
     - one 32-byte word a cycle
   * - ``ing_data``
     - in
     - 256
     - the word
   * - ``ing_set``
     - in
     - 1
     - landing set
   * - ``ing_pos``
     - in
     - 4
     - survivor position, 0 to 11
   * - ``ing_word``
     - in
     - 3
     - word 0 to 7 of the segment
   * - ``ing_crc``
     - in
     - 32
     - segment CRC-32C, used with word 7
   * - ``ing_owner``
     - in
     - 15
     - ``{attempt, generation[1:0], slot[7:0], segment[3:0]}`` from the tag
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - job handshake
   * - ``job_op``
     - in
     - 2
     - 0 DECODE, 1 CLAIM, 2 CLEAR, 3 COEF
   * - ``job_set``
     - in
     - 1
     - landing set of the job
   * - ``job_rows``
     - in
     - 4
     - DECODE: the rows to produce, at least one
   * - ``job_owner``
     - in
     - 15
     - CLAIM: the new owner of the set
   * - ``job_coef``
     - in
     - 48
     - COEF: the next eighth of the decode coefficients
   * - ``egr_valid``, ``egr_ready``
     - out, in
     - 1, 1
     - 128-bit egress lane
   * - ``egr_data``
     - out
     - 128
     - half of a rebuilt word
   * - ``egr_set``, ``egr_row``, ``egr_word``
     - out
     - 1, 2, 3
     - the landing set of the DECODE, and the row and word of the half
   * - ``egr_half``
     - out
     - 1
     - 0 for bits ``[127:0]`` of the word, 1 for ``[255:128]``
   * - ``egr_last``
     - out
     - 1
     - last beat of the job
   * - ``evt_land_valid``
     - out
     - 1
     - one survivor segment fully received (word 7 seen) with the set's owner
   * - ``evt_land_set``, ``evt_land_pos``, ``evt_land_crc_ok``
     - out
     - 1, 4, 1
     - which segment, and whether its CRC matched
   * - ``mbist_start``
     - in
     - 1
     - pulse, runs March C- on the four local macros
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - ``mbist_done`` stays high until the next start or reset
   * - ``mbist_fail_macro``, ``mbist_fail_addr``
     - out
     - 2, 6
     - first failure: 0 to 2 landing banks, 3 output buffer

Jobs are taken in order. CLAIM sets the owner of a landing set and leaves its word valid bits alone. CLEAR
clears the 96 valid bits of the set and invalidates its owner. A CLEAR also drops the words of its set
that wait in the write queue or in the register ahead of it, and the landing events of its set still in
the CRC pipeline, that is of a word 7 taken up to 4 cycles before the CLEAR takes effect (for a CLEAR
that need not wait, a word 7 taken in the same cycle as the CLEAR or in the three cycles before it). A CLEAR of a set that a decode is still
reading waits until that decode has read its last word, and the jobs behind it wait as well. An ingress
word whose set and owner do not match the set's current owner is accepted and discarded, without an event.
A set is claimed again only once every word of its previous owner has been taken on ``ing_*``, or after a
CLEAR.

The coefficients of a DECODE arrive ahead of it as exactly eight COEF jobs. Each COEF loads the next 48
bits of a 384-bit staging register, so the first COEF after a DECODE or reset fills bits ``[47:0]`` and the
eighth fills ``[383:336]``. The DECODE ignores ``job_coef`` and takes the staged 384 bits, in which the
coefficient of row ``r`` and position ``p`` is at ``[8(12r+p)+7 : 8(12r+p)]``.

A word (position ``s``, word ``w``, set ``k``) lands in bank ``(s mod 3 + w) mod 3`` at address
``32k + 8(s div 3) + w``. A write needs the word's valid bit at 0 and sets it, and waits in the write queue
otherwise. ``ing_ready`` drops only when that queue is full. Words 0 to 7 of one position arrive in order
but may interleave with other positions. At word 7 the engine compares the CRC-32C (Castagnoli, reflected,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) of the segment's 256 bytes with ``ing_crc`` and reports the
result on ``evt_land_*``. Byte ``i`` of word ``w`` is ``ing_data[8i+7:8i]`` and is byte ``32w + i`` of the
segment.

CLAIM, CLEAR and DECODE pass through a one-entry pending register. CLAIM takes effect in the cycle after it
is taken, as does a CLEAR that need not wait, and a DECODE waits in that register while another decode runs.
``job_ready`` is low from the second edge after ``rst_n`` falls until the second edge after it rises, and
while a DECODE or a waiting CLEAR is pending, which includes the cycle after every DECODE. It is high at
every other time and does not depend on the job offered in the same cycle. A COEF does not use the
pending register, so once ``job_ready`` is high it stays high through a run of COEF jobs, and eight COEF
jobs and their DECODE can be taken in nine consecutive cycles.

A decode starts only when an output set is free. It reads the set's 96 words
word-major, stalling on words whose valid bit is 0, and clears each valid bit as it reads. Row ``r`` of
word ``w`` is the XOR over ``p`` of ``coef[r][p] * survivor[p][w]``, byte by byte in GF(2^8) with the
polynomial 0x11D. A finished set leaves row-major: for each row of ``job_rows`` in ascending order, words 0
to 7, half 0 then half 1, with ``egr_last`` on the final beat. The output set is free after that beat.

Registers
=========

APB3 on ``pclk``, byte addresses, 32-bit registers. ``paddr[1:0]`` is ignored. ``ID``, and ``STATUS`` while
the core is in reset, answer without wait states from the APB side. Every other access is carried to the
core by a handshake and takes a few ``pclk`` cycles. ``pready``, ``pslverr`` and ``prdata`` are driven from
registers, so no APB input reaches them in the same cycle. While the core is in reset those accesses complete
with PSLVERR and have no effect. Writes to read-only registers are ignored without error, and write-only
registers read as 0. Bits outside a register's fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xEC70_0100
     - block id and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1 in core reset
     - [0] core in reset, [1] quiet time active, [2] matrix miss flag (sticky), [3] slots in use
   * - 0x008
     - ``MISS_MASK``
     - RO
     - 0
     - [15:0] erasure mask of the first matrix miss since the flag was cleared
   * - 0x00C
     - ``MISS_CLEAR``
     - WO
     -
     - writing 1 to [0] clears the miss flag
   * - 0x010
     - ``DEADLINE``
     - RW
     - 0x0000_0400
     - [15:0] first deadline in ``clk`` cycles
   * - 0x014
     - ``ABANDON``
     - RW
     - 0x0000_4000
     - [19:0] second deadline in ``clk`` cycles
   * - 0x018
     - ``QUIET``
     - RW
     - 0x0000_0800
     - [15:0] quiet time and quarantine in ``clk`` cycles
   * - 0x01C
     - ``STALE_COUNT``
     - RO
     - 0
     - [15:0] stale completions dropped, saturating
   * - 0x100
     - ``MTX_INDEX``
     - RW
     - 0
     - [7:0] matrix-cache entry to fill
   * - 0x104 to 0x130
     - ``MTX_COEF0`` to ``MTX_COEF11``
     - WO
     -
     - ``MTX_COEFi`` holds coefficient bytes ``4i`` to ``4i+3`` of the entry, byte ``4i+k`` at
       ``[8k+7:8k]``, and byte ``12r+p`` is row ``r``, position ``p``
   * - 0x134
     - ``MTX_TAG``
     - WO
     -
     - [15:0] erasure mask, bit ``i`` for shard ``i``. The write commits the entry and sets it valid
   * - other
     -
     -
     -
     - PSLVERR, read data 0

All registers except ``ID`` are held in the core and return to their reset values on a core reset. An APB
reset changes none of them.

``STALE_COUNT`` counts the completions that the tracker drops because they match no live read. It does
not count what is dropped during the quiet time, nor beats that an engine discards for a wrong owner.

A slot counts as in use (``STATUS`` bit 3) until the tracker's deadline scanner has freed it. The scanner
visits each slot once every 256 cycles or more, so the bit can stay set for a few hundred cycles after
the last record.

Matrix cache
------------

The cache holds 256 entries, each a 16-bit erasure mask, a valid bit and 384 coefficient bits. Row ``r``
of an entry is the decode row of the ``r``-th erased data shard in ascending order (unused rows are 0),
and position ``p`` is the ``p``-th of the 12 lowest-numbered shards that the mask does not erase. To fill
entry ``n``, firmware writes ``MTX_INDEX`` = ``n``, all twelve ``MTX_COEF`` words, and then ``MTX_TAG``.
The first ``MTX_COEF`` write clears the entry's valid bit. The coefficients go to a single staging
register, so all twelve words must be written, with the same index, before each ``MTX_TAG`` write. The
``MTX_TAG`` write copies the staging register into the macros and then sets the mask and the valid bit.
A lookup takes the lowest-numbered valid entry whose mask matches. Firmware must not give two valid
entries the same mask.

A stripe whose mask misses waits, the tracker looks again every 256 cycles, and the miss flag is set with
the mask in ``MISS_MASK`` if the flag was clear. The stripe then waits until firmware fills a matching
entry, or until its abandon deadline passes if it still has reads outstanding. Each engine has one
coefficient register for its two landing sets, so a set committed behind a stripe that waits on a miss
waits as well, under the same abandon rule.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose capture value is 0001. It has no
boundary register, so EXTEST and SAMPLE/PRELOAD are the chip TAP's job. ``trst_n`` puts the TAP in
Test-Logic-Reset at once, without ``tck``. ``tdo`` is 0 while ``trst_n`` is low and outside the Shift-IR and
Shift-DR states.

=====  ==============  ====================================================================
IR     instruction     data register
=====  ==============  ====================================================================
0001   IDCODE          32 bits, selected at Test-Logic-Reset
1000   MBIST_START     1 bit, captures 0, Update-DR with the bit at 1 requests a start
1001   MBIST_STATUS    32 bits, captured from the MBIST status, shifted-in data is ignored
1111   BYPASS          1 bit, also selected by every code not listed
=====  ==============  ====================================================================

The IDCODE value is 0x1EC7_0001: version 1 in ``[31:28]``, part number 0xEC70 in ``[27:12]``, manufacturer
identity 0x000 in ``[11:1]`` (filled in at chip integration) and 1 in ``[0]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - MBIST status
     - field
   * - ``[0]``
     - done
   * - ``[1]``
     - pass, valid with done
   * - ``[2]``
     - refused: the last start request was refused
   * - ``[3]``
     - running
   * - ``[8:4]``
     - failing macro, 0 to 20, the lowest-numbered macro that failed, numbered as in Handloom-ECR test
       protocol, section Macro numbers
   * - ``[16:9]``
     - first failing word address in that macro
   * - ``[31:17]``
     - 0

A start request crosses to ``clk`` by handshake. It is refused, setting refused and leaving the other
fields as they were, when ``test_mode`` is 1 or when any slot is in use (a slot in quarantine counts as in
use). A request made during a run is ignored, and one made while the core is in reset is acted on when the
reset ends. Otherwise refused, done and pass clear, running sets, and March C- runs on all 21 macros at
``clk`` speed. Done rises within 8,192 ``clk`` cycles
of the start. The status is cleared by a core reset and not by a TAP reset.

The core clock is stopped in test mode, so the TAP passes a start request made in test mode to the
core marked for refusal, and the core records the refusal when its clock runs again (once test mode
is left, or when the core reset that ends it is released). Until the core's status shows it, the TAP
shows refused from a flag of its own beside the other fields of its last copy of the status, taken
before test mode, which may still hold the fields from before the core reset that precedes it.
A TAP reset before the core has seen such a request drops the request and the flag. The procedure is in
Handloom-ECR test protocol, section MBIST.

Deadlines
=========

Each read that the tracker issues for a slot re-arms the slot's two deadlines, ``DEADLINE`` and
``ABANDON``, counted from that issue. The deadlines are kept in steps of 64 cycles and each slot is
checked once every 256 cycles, so a deadline takes effect between 64 cycles before and 400 cycles after
its nominal time. The check uses cycles in which no completion enters the tracker, so a long unbroken run
of completions delays it further. A testbench keeps traffic out of that window when it needs a definite outcome.
``ABANDON`` must be larger than ``DEADLINE``.

When ``DEADLINE`` passes and an original read of the slot is still outstanding, every such shard becomes
an erasure. A read counts as issued once the block has queued it for ``sreq``, so time that it then
waits for ``sreq_ready`` counts against ``DEADLINE`` and ``ABANDON``. A queued read is offered on ``sreq``
within two cycles, unless reads queued before it still wait there. With ``sreq_ready`` held low for
longer than ``DEADLINE``, the slot's outstanding original reads become erasures, a waiting one included.

The survivors of the current segment set have a ``DEADLINE`` of their own, which measures the transport
alone. It starts again with each survivor read of the set and counts only cycles in which every survivor
read of the set has been offered on ``sreq``, no read waits there for ``sreq_ready``, and ``sdat_ready``
is high. Time in which the block holds the set back, with its CLAIM waiting for the engine or its reads
waiting for their turn on ``sreq``, therefore does not count. When this deadline passes
with the survivors not all landed, the set is cleared, claimed again (with the attempt rule of section
Ordering rules), and its 12 survivors are read again. A second such miss in the same segment set ends
the parent read with status 2.

When ``ABANDON`` passes with reads still outstanding and no decode of the slot running, those reads are
abandoned. A committed decode has not started until its coefficients are in its engine's coefficient
register, so one that still waits for that register, for its lookup or on a matrix miss is dropped by
the abandon.
If the parent read has not sent its record, it ends at once with status 3 (or with the error already
decided). The slot then stays in quarantine for ``QUIET`` cycles (less up to 64) before it can be
used again, and any completion of an abandoned read that arrives is dropped as stale.

Ordering rules
==============

These rules give the outcome wherever two requests or events meet on one slot, landing set, engine,
matrix-cache entry or port. Where a rule says the order is free, a testbench must accept every order. The
terms are the following. A *late shard* is a data shard whose original read passed ``DEADLINE`` and then
completes with status OK. The *commit* is the tracker's decision to decode the parent read's first segment
set, taken once all 12 survivors of that set have landed with good CRC and every original read of the
parent read has completed or passed ``DEADLINE``. It is not seen at the ports. It falls after the last
survivor beat of that set is taken on ``sdat`` and after the last of those original completions, and
before the first rebuilt data beat of the parent read leaves on ``rdat``. The *record* is the record beat
taken on ``rdat``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - where requests meet
     - outcome
   * - Completions for one slot in consecutive cycles, or in any spacing
     - Every completion is taken and applied in arrival order, with the same result as if they were far
       apart. Completions never hold back ``desc_ready``.
   * - Original reads of one parent read, survivor reads and other parent reads on ``sreq``
     - Survivor and parity reads go before original reads, round-robin over landing sets. While
       ``sreq_ready`` stays high, survivor reads for one engine (tag bits ``[21:20]``) leave at least 8
       cycles apart. Reads held back by a low ``sreq_ready`` may leave back to back when it rises. Original
       reads of one parent read leave in ascending shard order, and parent reads in the order they were
       taken. The order of the reads within one segment set is free. With a landing set free and no other survivor read
       waiting, the first parity read after an error completion is on ``sreq`` (valid high) within 7
       cycles of the completion.
   * - Late shard before the commit
     - The shard counts as delivered by its own read, and its row is taken out of the decode. The set's
       erasure mask and survivors stay as they were claimed. If no erased shard of the range is left, the
       landing set is cleared, no data of the read appears on ``rdat``, and the record has status 0 with
       the shard's rebuilt and superseded bits at 0. Reads of the set are then as the row on a completion
       that ends the reads of a set gives.
   * - Late shard after the commit
     - The shard is rebuilt in every segment of the range. Its completion is absorbed, and the record has
       its rebuilt bit at 1 and its superseded bit as section Data out and records gives.
   * - Late shard after the record
     - The completion is absorbed and nothing is sent. If the read had been abandoned, the completion is
       dropped as stale.
   * - Late shard between the last survivor beat of the first segment set and the first rebuilt beat
     - Either the outcome before the commit or the one after it, never a mix. The shard is delivered once
       either way.
   * - A late original read that completes with ERROR
     - Nothing changes. The shard is already an erasure.
   * - Commit of the first segment set and an original read of the same parent read still outstanding
     - The commit waits until every original read of the parent read has completed or passed
       ``DEADLINE``, even when all 12 survivors have landed. Later segment sets commit no further shard.
   * - A new erasure among the survivors of a segment set before its commit (an original read that fails
       or passes ``DEADLINE`` while its shard is read as a survivor, a CRC failure, or a survivor ERROR
       completion before its segment has landed)
     - The shard is an erasure for the rest of the parent read. The set is cleared, a set is claimed again
       with the new mask (attempt rule below), and the 12 survivors of the new mask are read again. If
       this is the fifth erasure, the next row applies. A set is never committed with a bad CRC.
   * - ERROR completion of a survivor read after its segment has landed with good CRC
     - Ignored.
   * - Fifth erasure in the stripe
     - No further reads or decodes are started for the parent read, and its uncommitted set is cleared.
       Decodes already committed finish, and their data beats are sent. The record, status 1, follows
       them, with the committed shards in its rebuilt bitmap. Outstanding reads complete and are absorbed.
   * - A completion that ends or replaces the reads of a set (a late shard before the commit that leaves
       no erased shard, a new erasure, the fifth erasure) against the reads of that set
     - A completion acts on the tracker from the fourth cycle after it is taken on ``scpl``, so a read of a
       set that it ends can still be issued until then. Every issued read still leaves on ``sreq``,
       possibly after the record, and completes and is absorbed.
   * - APB rewrite of a matrix entry against a lookup of its mask
     - A lookup gets the whole old entry, the whole new entry, or a miss, never a mix. From the first
       ``MTX_COEF`` write until the ``MTX_TAG`` write has reached the macros, lookups of the old mask miss.
       The stripe waits and looks again every 256 cycles. Lookups have priority on the macro port, so the
       ``MTX_TAG`` write may wait a few cycles.
   * - MBIST start against traffic
     - The start is refused while any slot is in use, and traffic is not affected. Once a start is accepted
       no descriptor is taken until the next core reset. A descriptor offered in the cycle the request
       arrives is either taken, and the start refused, or left waiting. Firmware must not write the
       matrix cache between a start and that core reset.
   * - Survivor beat of a cleared or dropped set against the same landing set claimed again
     - The engine discards the beat, because its owner (attempt, generation, slot, segment) differs from the
       new owner, and reports nothing. The old read's completion is absorbed by its own slot. The new set
       is not affected.
   * - Claim of a set for the same segment set again (after a deadline miss or a new erasure)
     - The new claim takes an attempt value that the slot has not yet used on that engine for this segment
       set, and waits while both values have been used there. Once ``QUIET`` cycles have passed since the
       slot's last read was issued, with the same tolerance as a deadline, both values are free again. The
       value of the attempt bit in the first claim is free.
   * - More degraded parent reads than the 16 entries of the tracker's table
     - A parent read that needs an entry while all 16 are taken keeps its erasures and its deadline, but
       claims no set and sends no record until an entry is free. It is then decided again and goes on as
       usual. Nothing is lost, and its record comes later.
   * - Reuse of a slot
     - A slot is reused only when its record has left the tracker (it may still wait for ``rdat_ready``)
       and every read that it issued has completed. A slot whose reads were abandoned, or which cleared a
       landing set without decoding it, is first held for ``QUIET`` cycles (less up to 64), because beats
       of its survivor reads may still arrive. Its generation then advances by 1, modulo 4.
   * - Last completion of a slot against a descriptor that would take the same slot
     - The slot is freed only after that completion has been fully applied, so the new parent read starts
       from a clean context and sees nothing of the old one.
   * - Traffic of reads issued before a core reset
     - During the reset completions are ignored and ``sdat_ready`` is low. During the quiet time after it
       every completion is dropped, every beat is taken and discarded, and ``desc_ready`` is low. After
       that the transport must send nothing for those reads.
   * - ``QUIET`` written during the quiet time after a core reset
     - The quiet time starts with ``QUIET`` at its reset value, 2,048. A write takes effect in the core
       at once, and the quiet time ends when it has lasted the new value, counted from the end of the
       reset, or in the cycle after the write if it has already lasted that long. A longer value extends
       the window. A write after the window has ended does not open it again. Quarantines use the new value
       from the write on.
   * - Data beats and the record of one parent read
     - The record comes after every data beat of its parent read, also when it is an error record, which
       waits for every decode already started. The order of the segments of one parent read is free.
       Beats of different parent reads and engines interleave freely.
   * - Two parent reads of the same stripe
     - They are independent, each in its own slot, and the order of their records is free.
   * - ``rdat_ready`` held low
     - Engines stop when their output sets are full, landing stops when the landing sets are full, and
       ``sdat_ready`` falls. Survivor deadlines do not run while ``sdat_ready`` is low. No data is lost,
       and the block continues when ``rdat_ready`` rises.

Resets at the ports
-------------------

What each reset clears, the quiet time, and the outcome of an access in the first cycle after a reset are
given in Handloom-ECR specification, section Resets.
