==========================
Handloom-ECR design review
==========================

The plan was read against the requirements alone, once for ordinary operation, once at limits, errors and
mode changes, and once against its budgets. Every finding was shown with a concrete failing case worked
through the plan, and the plan was then fixed. A second reading of the revised plan added the cases R2-1 to
R2-5.

In the status column, *written* means that the test or check is in the repository but has not yet been
run against the complete design, and *planned* means that it does not exist yet. Results are recorded in
runs/ as they come.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 22 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A three-segment read with one erasure whose transport returns all six beats of shard 0 first fills
       both landing sets, and the fifth beat blocks ``sdat`` for good.
     - serious
     - Survivor reads are issued one segment set at a time against landing-set credits, with the segment
       and set in the tag.
     - bench run test=multiseg, ``make model``
     - written
   * - DR-2
     - With one staging beat per engine, two beats in a row for one engine stall ``sdat`` for three cycles,
       giving 240 cycles a segment.
     - serious
     - A two-beat queue per engine, and survivor reads issued round-robin over the engines.
     - bench run test=workload, unit test ``tests/unit/top`` (ingress)
     - written
   * - DR-3
     - Landing writes and decode reads meet in a bank on 25 to 40 of 96 cycles, and a one-word write queue
       costs 8 cycles a segment (a product of 3,350 against 3,072).
     - serious
     - The write queue retires up to two words a cycle into the free banks, and a valid bit per word lets
       decode and landing overlap.
     - bench run test=workload (``segment_cycles``), unit test ``tests/unit/engine``
     - written
   * - DR-4
     - At one segment a parent read, four four-erasure decodes need 112 requests per 96 cycles on a port
       that carries 96.
     - serious
     - Parity reads go straight to the engine and only the 8 data survivors are read again, so reads of
       two or more segments use at most 0.75 of the port. The one-segment limit is stated.
     - bench run test=workload (``request_occupancy_pct``)
     - written
   * - DR-5
     - Twelve back-to-back completions on slot 2 hold bank 0's write port, so new descriptors wait and the
       descriptor rate falls to 2/3 a cycle.
     - serious
     - New slots come from the bank that the completion write leaves free, bitmaps are cleared by the
       generation change, and timeout and CRC updates use free bank cycles.
     - bench run test=rate
     - written
   * - DR-6
     - A read of data shards 0 to 3 with shard 2 in error never reads shards 4 to 11, so it never reaches
       12 survivors, and a stuck stripe holds its landing set for ever.
     - serious
     - Every non-erased data shard and the needed parity are read, the decode starts only with 12 good
       landings, each issue re-arms the deadline, and a fifth erasure or a second survivor miss ends the
       read with an error record.
     - bench run test=errors, ``make model``
     - written
   * - DR-7
     - Shard 2 errors and shard 5 times out, then shard 5 completes before the commit, and dropping the whole
       job leaves shard 2 never rebuilt.
     - serious
     - A late shard before the commit removes only its own row. The job is dropped only when no erased
       shard is left, and a late shard after the commit is marked superseded.
     - bench run test=late, ``make model``
     - written
   * - DR-8
     - Slot 9 is reused at once after a dropped job, and beats of the old reads land in the new job with
       good CRC, so the rebuild is silently wrong.
     - serious
     - Slot, 2-bit generation and kind travel in every tag, and a slot is reused only when its reads have
       finished or were abandoned and quarantined.
     - bench runs test=reuse and test=resets
     - written
   * - DR-9
     - Clock multiplexers switched by ``scan_en`` give a runt pulse when ``scan_en`` falls with ``clk`` high,
       and ``clk`` then runs free through capture.
     - serious
     - Multiplexers are switched by ``test_mode`` alone, and a clock controller gives exactly two ``clk``
       pulses after a synchronized fall of ``scan_en``.
     - unit test ``tests/unit/infra`` (clock controller, every phase of the fall), scan shift simulation
     - unit test written, scan shift simulation planned
   * - DR-10
     - The plan's own choices put over 11,400 flops in a top column sized for 36,000 small cells, forcing
       18.8 um channels and 84% use of M5 by the north pins.
     - serious
     - A top column of about 110 um for at least 23,000 flops, the die near 590 x 235 um, and the north pins
       on M5 and M7.
     - floorplan check in CI (channel widths, pin sides), the placed top
     - planned
   * - DR-11
     - Four ingress lanes of 297 wires over ``u_engine0`` need about 1,190 tracks in a band with about 816
       usable.
     - serious
     - Ingress pins at each engine's west end, egress pins at its east end, the lane to ``u_engine3`` in the
       north channel, and no section planned above 75%. The job port's coefficient bus is not yet in this
       count (Handloom-ECR specification, section Spine).
     - global route of the top without M6 overflow, worst section reported by the floorplan script
     - open, planned
   * - DR-12
     - ``tdo`` launches on the falling edge, so a 10 ns output delay against the next rising edge leaves no
       time.
     - serious
     - The 10 ns count to the tester's strobe on the next falling edge, written with ``-clock_fall``.
     - sign-off port budgets and setup at both corners in every mode
     - planned
   * - DR-13
     - Cells in the spine band fed only over M5 straps up to 70 um long carry about 1.4 mW within 0.8%,
       while the band holds nearly half the cell area.
     - serious
     - Two or three thin M6 strap pairs in the band, counted in the track budget, and the macros in the
       south two-thirds.
     - engine sign-off IR check
     - planned
   * - DR-14
     - An MBIST start through the TAP in functional mode overwrites the contexts and landing data of live
       stripes.
     - minor
     - MBIST starts only with no slot in use, and a core reset must follow it.
     - bench run test=mbist, unit test ``tests/unit/infra`` (TAP and MBIST)
     - written
   * - DR-15
     - A lookup between the 12 APB writes that rewrite an entry hits the old tag with mixed coefficients.
     - minor
     - The first coefficient write clears the valid bit, the tag write sets it, and lookups win the macro
       port.
     - bench run test=matrix, unit test ``tests/unit/top`` (matrix cache)
     - written
   * - DR-16
     - The macro inputs need about five hold buffers each, about 5,300 cells an engine and 3,500 at the top,
       which the area budgets left out.
     - minor
     - Room at the macros' pin edges, and the counts in the size estimates.
     - cell counts after hold repair, recorded in runs/
     - planned
   * - R2-1
     - After a core reset a completion of a read issued before it carries slot 9 and generation 0, which
       the reset has also given to a new read, and is taken as that read's completion.
     - serious
     - Quiet time of ``QUIET`` cycles after the core reset with all traffic dropped and ``desc_ready`` low,
       and a quarantine of ``QUIET`` cycles for a slot with an abandoned read.
     - bench runs test=resets and test=reuse, ``make model``
     - written
   * - R2-2
     - Survivor beats of a dropped job are still in flight when their landing set is claimed for another
       stripe, and they land there with good CRC.
     - serious
     - Each landing set has an owner (attempt, generation, slot, segment), the engine discards beats of any
       other owner, and a dropped job's set is cleared.
     - bench run test=reuse, unit test ``tests/unit/engine``, ``make model``
     - written
   * - R2-3
     - A read of two segment sets rebuilds shard 3 in segment 0, shard 3 then completes late before
       segment 1 decodes, and the host gets segment 0 rebuilt and segment 1 from the late read with a
       record that cannot say so.
     - serious
     - A missing shard is committed for the whole parent read when its first segment set starts decoding,
       the record lists the committed shards, and a later completion of that shard is absorbed.
     - bench runs test=multiseg and test=late, ``make model``
     - written
   * - R2-4
     - With the credit of a landing set returned only at the end of its decode, each engine idles for the
       read latency on every segment and misses 96 cycles a segment.
     - serious
     - The credit returns when the decode starts and the valid bits hold back early writes, so 96 cycles a
       segment hold up to a read latency of 96 cycles.
     - bench run test=workload at a read latency of 64 cycles
     - written, the bound of 96 cycles is not run
   * - R2-5
     - MBIST started in test mode runs on a core clock that the clock controller stops after two pulses,
       so the march never finishes.
     - minor
     - MBIST starts only with ``test_mode`` at 0 and no slot in use, and ``desc_ready`` stays low until the
       core reset that must follow.
     - bench run test=mbist, unit test ``tests/unit/infra`` (TAP and MBIST)
     - written
