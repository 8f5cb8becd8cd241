==========================
Handloom-ECR design review
==========================

The plan was read against the requirements alone, once for ordinary operation, once at limits, errors and
mode changes, and once against its budgets. Every finding was shown with a concrete failing case worked
through the plan, and the plan was then fixed. A second reading of the revised plan added the cases R2-1 to
R2-5.

The protocol models then found four more faults, M-1 to M-4, in the tracker's protocol as first planned.
Layout of the top found three faults of the plan's floorplan and sizes, L-1 to L-3. The change that
answered the first two (single-register lanes, a smaller merge and the east end's layout) was read again in the
same way, which gave R3-1 to R3-8.

In the status column, *passes* means that the covering test has been run on the current RTL and passes,
*fails* that it runs and fails, *not run* that the test exists but has not yet been run on the design it
needs, and *planned* that it does not exist yet. The testbench runs are those of the top-level testbench,
and the unit tests those of each block's own testbench. Layout and sign-off results are kept with the run
records.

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
     - passes
   * - DR-2
     - With one staging beat per engine, two beats in a row for one engine stall ``sdat`` for three cycles,
       giving 240 cycles a segment.
     - serious
     - A two-beat queue per engine, and survivor reads paced at one every 8 cycles per engine.
     - bench run test=workload, unit test ``tests/unit/top`` (ingress)
     - open. The unit test passes, but the workload run fails on throughput (106 cycles a segment). The
       shard-data port carries a beat in 87% of cycles, and in 8% a beat waits for a full engine queue
       (run record Workload throughput probe)
   * - DR-3
     - Landing writes and decode reads meet in a bank on 25 to 40 of 96 cycles, and a one-word write queue
       costs 8 cycles a segment (a product of 3,350 against 3,072).
     - serious
     - The write queue retires up to two words a cycle into the free banks, and a valid bit per word lets
       decode and landing overlap.
     - bench run test=workload (``segment_cycles``), unit test ``tests/unit/engine``
     - unit test passes. The workload run fails on throughput, which the shard-data port sets (DR-2)
   * - DR-4
     - At one segment a parent read, four four-erasure decodes need 112 requests per 96 cycles on a port
       that carries 96.
     - serious
     - Parity reads go straight to the engine and only the 8 data survivors are read again, so reads of
       two or more segments use at most 0.75 of the port. The one-segment limit is stated.
     - bench run test=workload (``request_occupancy_pct``)
     - the workload run prints 44%, within the bound. The run as a whole fails on throughput (DR-2)
   * - DR-5
     - Twelve back-to-back completions on slot 2 hold bank 0's write port, so new descriptors wait and the
       descriptor rate falls to 2/3 a cycle.
     - serious
     - A descriptor takes its slot from the bank that the completion write leaves free, and timeout and
       CRC updates use the cycles that completions leave free.
     - bench run test=rate
     - passes
   * - DR-6
     - A read of data shards 0 to 3 with shard 2 in error never reads shards 4 to 11, so it never reaches
       12 survivors, and a stuck stripe holds its landing set for ever.
     - serious
     - Every non-erased data shard and the needed parity are read, the decode starts only with 12 good
       landings, each issue re-arms the deadline, and a fifth erasure or a second survivor miss ends the
       read with an error record.
     - bench run test=errors, ``make model``
     - passes
   * - DR-7
     - Shard 2 errors and shard 5 times out, then shard 5 completes before the commit, and dropping the whole
       job leaves shard 2 never rebuilt.
     - serious
     - A late shard before the commit removes only its own row. The job is dropped only when no erased
       shard is left, and a late shard after the commit is marked superseded.
     - bench run test=late, ``make model``
     - passes
   * - DR-8
     - Slot 9 is reused at once after a dropped job, and beats of the old reads land in the new job with
       good CRC, so the rebuild is silently wrong.
     - serious
     - Slot, 2-bit generation and kind travel in every tag, and a slot is reused only when its reads have
       finished or were abandoned and quarantined (see also M-3).
     - bench runs test=reuse and test=resets
     - passes
   * - DR-9
     - Clock multiplexers switched by ``scan_en`` give a runt pulse when ``scan_en`` falls with ``clk`` high,
       and ``clk`` then runs free through capture.
     - serious
     - Multiplexers are switched by ``test_mode`` alone, and a clock controller gives exactly two ``clk``
       pulses after a synchronized fall of ``scan_en``.
     - unit test ``tests/unit/infra`` (clock controller, every phase of the fall), scan shift simulation
     - unit test passes. The shift simulation passes on the routed engine. At the top the chains trace as
       listed, and the shift simulation is not run
   * - DR-10
     - The plan's own choices put over 11,400 flops in a top column sized for 36,000 small cells, forcing
       18.8 um channels and 84% use of M5 by the north pins.
     - serious
     - A top column of about 110 um for at least 23,000 flops, the die near 590 x 235 um, and the north pins
       on M5 and M7.
     - floorplan check in CI (channel widths, pin sides), the placed top
     - open. The floorplan check passes on the placed engine and top, but the top synthesizes to about
       131,000 cells against 108,000 allowed, so the column is larger than planned
   * - DR-11
     - Four ingress lanes of 297 wires over ``u_engine0`` need about 1,190 tracks in a band with about 816
       usable.
     - serious
     - Ingress pins at each engine's west end, egress pins at its east end, the lane to ``u_engine3`` in the
       north channel, a shared job bus that carries the coefficients in 48-bit COEF beats, a register
       stage in every channel, and no section planned above 75%.
     - unit tests ``tests/unit/top`` (job bus, channel stage) and ``tests/unit/engine`` (COEF), every bench
       run, global route of the top without M6 overflow
     - open. The job bus passes its unit test and the bench runs, but the RTL puts 831 wires (79%) over
       ``u_engine0`` (Handloom-ECR specification, section Spine). With the core grid's M6 straps kept
       off the band, the global route of ``top_cts_9`` reads 3 gcell edges short, the most over
       ``u_engine0`` and ``u_engine1`` in the north channel; detailed routing not yet run
   * - DR-12
     - ``tdo`` launches on the falling edge, so a 10 ns output delay against the next rising edge leaves no
       time.
     - serious
     - The 10 ns count to the tester's strobe on the next falling edge, written with ``-clock_fall``.
     - sign-off port budgets and setup at both corners in every mode
     - the engine's sign-off timing passes in every mode at both corners. The top's, which holds ``tdo``,
       is not run
   * - DR-13
     - Cells in the spine band fed only over M5 straps up to 70 um long carry about 1.4 mW within 0.8%,
       while the band holds nearly half the cell area.
     - serious
     - Two or three thin M6 strap pairs in the band, counted in the track budget, and the macros in the
       south two-thirds.
     - engine sign-off IR check
     - not run
   * - DR-14
     - An MBIST start through the TAP in functional mode overwrites the contexts and landing data of live
       stripes.
     - minor
     - MBIST starts only with no slot in use, and a core reset must follow it.
     - bench run test=mbist, unit test ``tests/unit/infra`` (TAP and MBIST)
     - passes
   * - DR-15
     - A lookup between the 12 APB writes that rewrite an entry hits the old tag with mixed coefficients.
     - minor
     - The first coefficient write clears the valid bit, the tag write sets it, and lookups win the macro
       port.
     - bench run test=matrix, unit test ``tests/unit/top`` (matrix cache)
     - passes
   * - DR-16
     - The macro inputs need about five hold buffers each, about 5,300 cells an engine and 3,500 at the top,
       which the area budgets left out.
     - minor
     - Room at the macros' pin edges, and the counts in the size estimates.
     - cell counts after hold repair, in the run records
     - recorded for the engine, not yet for the top
   * - R2-1
     - After a core reset a completion of a read issued before it carries slot 9 and generation 0, which
       the reset has also given to a new read, and is taken as that read's completion.
     - serious
     - Quiet time of ``QUIET`` cycles after the core reset with all traffic dropped and ``desc_ready`` low,
       and a quarantine of ``QUIET`` cycles for a slot with an abandoned read.
     - bench runs test=resets and test=reuse, ``make model``
     - passes
   * - R2-2
     - Survivor beats of a dropped job are still in flight when their landing set is claimed for another
       stripe, and they land there with good CRC.
     - serious
     - Each landing set has an owner (attempt, generation, slot, segment), the engine discards beats of any
       other owner, and a dropped job's set is cleared.
     - bench run test=reuse, unit test ``tests/unit/engine``, ``make model``
     - passes
   * - R2-3
     - A read of two segment sets rebuilds shard 3 in segment 0, shard 3 then completes late before
       segment 1 decodes, and the host gets segment 0 rebuilt and segment 1 from the late read with a
       record that cannot say so.
     - serious
     - A missing shard is committed for the whole parent read when its first segment set commits, the
       record lists the committed shards, and a later completion of that shard is absorbed.
     - bench runs test=multiseg and test=late, ``make model``
     - passes
   * - R2-4
     - With the credit of a landing set returned only at the end of its decode, each engine idles for the
       read latency on every segment and misses 96 cycles a segment.
     - serious
     - The credit returns when the decode starts and the valid bits hold back early writes. The read
       latency up to which 96 cycles a segment hold follows from the loop of a set, about 64 - 4e cycles
       for ``u_engine<e>`` (Handloom-ECR specification, section Read latency).
     - bench run test=workload at a read latency of 64 cycles
     - fails with 106 cycles a segment against 96 (bench at commit e6e3c53). The rate stayed at 107 to 112
       from 16 to 64 cycles of latency on an earlier tracker, so the shard-data port (DR-2) limits it
       first. Open
   * - R2-5
     - MBIST started in test mode runs on a core clock that the clock controller stops after two pulses,
       so the march never finishes.
     - minor
     - MBIST starts only with ``test_mode`` at 0 and no slot in use, and ``desc_ready`` stays low until the
       core reset that must follow. A start requested in test mode reaches the core marked for refusal,
       and the core records the refusal when its clock runs again, so a core reset clears it and a TAP
       reset does not.
     - bench run test=mbist (refusals in test mode under a core reset and a TAP reset), unit test
       ``tests/unit/infra`` (TAP and MBIST)
     - passes
   * - M-1
     - Shard 0 of a two-segment read fails, the survivors of segment set 0 land and its decode starts while
       shard 1's original read is still out. Shard 1 then fails, so only segment set 1 rebuilds it, and
       the record cannot describe the result.
     - serious
     - The commit waits until every original read of the parent read has completed or passed
       ``DEADLINE``.
     - bench run test=multiseg (shard 5 fails after the first segment set has landed), unit test
       ``tests/unit/tracker`` (waiting for the originals), ``make model``
       (``cex_commit_before_originals``)
     - passes
   * - M-2
     - One segment set is claimed three times on one engine (an error, a new erasure among its survivors,
       a survivor deadline miss), so the third claim has the attempt value of the first, and a delayed
       completion of the first claim matches the current owner.
     - serious
     - A claim takes an attempt value that the slot has not used on that engine for the segment set, and
       waits ``QUIET`` cycles after the slot's last read when both have been used.
     - bench run test=errors (three claims on one landing set with the first claim's beats held),
       unit test ``tests/unit/tracker`` (attempt wait, also on one engine), ``make model``
       (``cex_attempt_reused``)
     - passes
   * - M-3
     - A dropped job's survivor completions return but the beats of one read are held back, so the slot
       is freed. After four reuses the generation has wrapped, and the held beats land in a new claim of
       the same owner value with good CRC.
     - serious
     - A slot that gave up a landing set without decoding it is quarantined for ``QUIET`` cycles after its
       last completion.
     - bench run test=reuse (beats of a dropped job held while its slot is reused), unit test
       ``tests/unit/tracker`` (quarantine after a release), ``make model``
       (``cex_reuse_with_beats_in_flight``)
     - passes
   * - M-4
     - The last completion of slot 0 passes the generation check while a descriptor takes slot 0, and its
       write-back two cycles later puts the old bitmaps over the new parent read's context.
     - serious
     - A slot returns to the free list only when the deadline scanner finds it drained, after its last
       update has left the decide pipeline's write stage.
     - bench run test=rate (a descriptor one to three cycles after the last completion of a slot, with
       every other slot in use), unit test ``tests/unit/tracker`` (free after the write), ``make model``
       (``cex_new_slot_in_pipeline``)
     - passes
   * - L-1
     - The merge packs the four egress lanes into 512-bit beats with about 3,980 registers (1,970 um2
       synthesized, about 2,520 um2 placed). The plan puts it in the 12 um east channel, 2,740 um2, so
       it spills over the north channel and misses by 2,321 ps at placement (``top_place_8``), and the
       global route overflows most over ``u_engine2`` and in channel 4.
     - serious
     - The merge's output queue is one register (c1e2157), and the merge and channel 4's stages share
       one region over the east channel alone (8f361bb): 59% of the channel synthesized, 70% placed.
       Its rdat pins go by 128-bit chunk and carry no port buffers (44b3c0a, 172704f). A 30 um strip
       is no longer better (runs/top_lanes_1.rst), and the channel stays at 12 um.
     - runs ``top_place_11``, ``top_grt_9``
     - open: fixed at placement, but detailed routing of ``top_cts_9c`` rested with 55,240
       violations and unrouted nets, most in and beside channels 1 and 2 and at the east end
       (``top_route_1``)
   * - L-2
     - The plan gives the top column at least 23,000 registers and 36,000 cells. Synthesis gives 51,627
       registers and 135,050 cells, 20,167 of them inverters behind the scan-compatible flops, which
       have an inverted output only. The channel stages alone (two-entry queues of 313 and 138 bits,
       twenty of them) hold 9,020 registers and fill the 12 um channels.
     - serious
     - Lanes pass through single registers held by the next two-entry stage's ready (c1e2157,
       d3f08c1): 128,644 cells and 48,358 registers. The top is still over the 72,000-cell limit and
       the 108,000 of the size check.
     - synthesis (runs/top_synth_size.rst, runs/top_lanes_1.rst)
     - open
   * - L-3
     - Every ingress lane has a register in each channel that it crosses. Channel 1 then holds 1,932
       registers, 2,098 repair buffers and 1,525 other cells (about 1,250 um2) in 12 um beside the
       spine band's 1,000 um2, and every lane bit comes down from the spine into it and goes back up.
       The first full route left 13,181 of its 42,832 violations in channel 1 (``top_route_2``).
     - serious
     - None taken. Ingress lanes without their pass-through stages, with the job bus fed from channel
       0 to each engine's channel, cut channel 1's violations to 4,112 but left the total at 42,404,
       with more at the east end (``top_route_3``, runs/top_route_2.rst).
     - ``top_route_2``, ``top_route_3``
     - open
   * - L-4
     - The top's grid that meets the drop from the bumps (probe 1.4 to 1.6% against 1.6%, with the engines' power left out) needs M5 pairs
       every 1.8 um and M6 pairs every 2.7 um in the column and the channels, because the drop lies at
       clock buffer clusters in the channels and at the macros. In the 12 um channels that takes about
       a fifth of M5 and more than a quarter of M6, where the lanes and the spine band's routes cross.
       Global overflow rose from about 14,000 tracks (``top_route_2``) to 31,588 (``top_route_4``), and
       the estimates after the tree led rdat_ready round the closed east channel through about 50
       buffers (``top_cts_21``, -1,349 ps).
     - serious
     - None yet. Every other M5 pair taken out of channels 1 to 3 and the east channel cut the overflow
       from 55,196 to 33,587 tracks but doubled the drop in a probe (1.27% to 2.56%, ``top_pdn_2``, the engines' power left out), so
       the channels keep their density and the demand there has to fall instead: fewer cells or wires
       per channel, or clock buffers spread out.
     - ``top_pdn_1``, ``top_pdn_2``, ``top_cts_21``, ``top_route_6``
     - open
   * - R3-1
     - With every ingress stage held by the engine's ``ing_ready``, that pin must reach the column's
       stage across four channels (about 430 um for ``u_engine3``) in a cycle. It leaves the engine
       470 to 530 ps after the engine's clock pin at the slow corner, and the path needs 330 to 420 ps.
     - serious
     - Each ingress lane ends again in a two-entry stage beside its engine, whose registered ready
       holds the stages before it (d3f08c1).
     - run ``top_cts_9`` (no ingress stage among the worst paths), bench run test=workload
     - fixed
   * - R3-2
     - The engine's port budget of 180 ps assumes a register of the top in the channel beside each pin.
       Held from ``ing_ready``, the top would close only while the engine beats that budget by about
       300 ps, which the engine's own sign-off does not hold it to.
     - serious
     - As R3-1.
     - as R3-1
     - fixed
   * - R3-3
     - The merge's ``egr_ready`` falls for a cycle after every fourth beat until the packer is granted,
       which now stops the whole egress lane. Over seeds 0 to 12 of the workload run, the mean rose from
       107.2 to 108.5 cycles a segment.
     - minor
     - None. Two-entry egress stages win it back for 816 registers; the throughput miss stays listed.
     - bench run test=workload
     - open
   * - R3-4
     - The outline script's count of the east end took only named cells, and read 54% of the east
       channel where about 60% is right, because it missed the merge's inferred clock gates.
     - minor
     - Clock gates whose registers all belong to the east end are counted (172704f): 59%.
     - run ``top_place_11`` (outline line in the floorplan settings)
     - fixed
   * - R3-5
     - Reading the east strip as a column, wider than 12 um, would relax the specification's limit on the
       top's channels, since the plan counts it as a channel.
     - serious
     - Not done: the east channel stays at 12 um (8f361bb).
     - floorplan check (channel east 11.95 um)
     - passes
   * - R3-6
     - The column is sized from all the top's cells, the merge and the channel stages included, which
       stand outside it. The column is about 30 um wider than its own cells need.
     - minor
     - None yet. The column's spare room costs die area but no timing.
     - floorplan settings of ``top_place_11``
     - open
   * - R3-7
     - ``rdat_ready`` stood second from the top of the east edge, while its loads span the whole height
       of the east channel.
     - minor
     - The handshake and info pins stand in the middle of the east edge (172704f).
     - run ``top_cts_9``
     - fixed
   * - R3-8
     - The reset synchronizer ANDs ``rst_n`` with its second flop, and its flops have no asynchronous
       reset. A pulse on ``rst_n`` that covers one clock edge gives the core reset 0, 1, 0, 1 at four
       edges, and the merge can load a beat in the cycle with 1.
     - minor
     - The port now reaches only the synchronizer's two flops, whose second flop is the reset: assertion
       and release both come at the second edge after the pin changes, a pulse that covers no edge is
       not seen and one that covers one edge gives one clean cycle of reset. That is also the structure
       that sign-off's crossings check asks of a reset, which had failed the AND on 10,534 registers
       (``top_signoff_1b``); a version whose two flops were cleared at once from the pin failed it
       the same way, through the flops' clear (``top_cts_19``).
     - unit test ``tests/unit/infra`` (pulses that cover no edge and one edge; the AND fails them as a
       mutant), bench run resets, sign-off crossings
     - fixed

Each model counterexample is a case of the bench run named in its row, driven only through the top's
ports, and each case was seen to fail on a copy of the RTL with that fix taken out. The bench sees the
claims only through the survivor tags, and it sees neither the commit nor the engine's owner compare.
The cases differ from the counterexamples in these points:

* M-1 sends the error of shard 5 120 cycles after the last survivor beat of the first segment set.
  Without the fix the set was committed by then, which the bench sees only as the reads of the next
  segment set starting before the error.
* M-2 reaches its third claim through a CRC failure of a survivor rather than a survivor deadline miss.
  Seven other parent reads hold the other landing sets so that all three claims fall on one set, and
  with a deadline miss those reads would miss their own deadlines first.
* In M-2 and M-3 the new claim's own read at the position of the old beats is delayed (600 and 150
  cycles). Old beats that land first are then decoded. Without that delay the engine stalls on the
  second write to the same words until a survivor deadline passes, and the fault shows as a stall and
  an extra claim rather than as wrong data.
* M-4 shows the last completion and the new descriptor at the ports one to three cycles apart. The RTL
  frees the slot only after that completion has been written back, so the hazard inside the decide
  pipeline cannot be forced from outside. The copy that fails frees a drained slot with a read still
  outstanding, and the bench then sees that read's completion counted as stale.
