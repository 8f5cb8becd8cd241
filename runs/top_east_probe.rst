Top, east end: probe of a wider east strip
==========================================

Nearly all of the top's failing paths at placement end at the east end. Grouped by the module of the
endpoint, ``top_place_8`` (RTL d92cb9c) reads::

    16  -2321.0  u_merge.pack_info
   363  -2042.3  clockgate            (the merge's and channel 4's gates)
     4  -1840.2  u_rec_stage_c3.g_queue
    68  -1694.4  u_egr_stage_e0_c3.g_queue
   383  -1645.6  rdat_data
  1115  -1532.4  u_merge.pack_data

The worst path runs from ``u_merge.meta_read_ptr[1][0]`` to ``u_merge.pack_info[1][18]``, inside the
merge, through 14 buffers that the placement's repair put on long wires (one of them alone takes 534
ps). The merge's region is the 12 um east channel plus the north channel over the east half of
``u_engine3``, 3,431 um2 in two pieces, and it holds 1,970 um2 of synthesized cells (57%) before the
scan swap and repair, which add about 28% at this level. The egress stages of channel 4 (539 um2) sit
in the north channel from the middle of ``u_engine2`` on, where they crowd the spine.

The probe
---------

We placed the same RTL (30465c0, same synthesis) with the east strip widened from 12 um to 30 um, the
merge and the channel 4 stages in one region over the whole strip, and channel 3 given its full height
back. The rest of the flow and its settings were unchanged. A second probe also let channel 0's stages
use the column's east 24 um. Each was judged at placement, with a global route of the placed design
with congestion allowed (``flow/route_probe.tcl``, eight threads), summed by area with
``scripts/congestion_regions.py``.

====================== ========= ============ ================== ============ =============
Placement              WNS (ps)  TNS (ns)     tracks over 115%   edges short  die over cap
====================== ========= ============ ================== ============ =============
top_place_8 (12 um)    -2,321    -1,942       545,523            160,602      37%
east strip 30 um       -952      -545         154,403            31,097       20%
and channel 0 widened  -1,370    -718         179,831            37,443       20%
30 um, one-entry lanes -1,006    -644         128,429            24,951       18%
====================== ========= ============ ================== ============ =============

With the wider strip the merge's region is at 36% and the merge leaves the failing list but for the
record path from ``u_rec_stage_c3`` (-952 ps). The north channel over ``u_engine2`` is no longer the worst
area (71,885 tracks short before). What remains is spread over the north channel over ``u_engine0`` and
``u_engine1`` (13,189 and 9,114), channel 1 (10,676) and the south channel under ``u_engine0``
(10,537), where the lanes' channel stages stand, and the worst paths are the lane stages of
``u_engine3``'s ingress lane (-947 ps) and the event lanes. Widening channel 0 into the column spread
its stages and made both timing and routing worse, so that part was dropped.

A third probe asked how much single-register lane stages would give. With the 30 um strip, every
handshake stage of the lanes was built as a plain register (``HANDSHAKE`` 0), which ignores the
engines' ready and so is not a working design, only its structure: 127,503 synthesized cells against
134,649, placed -1,006 ps, and 128,429 tracks over on 24,951 edges. The overflow then sits where the
spine is densest, in the band and the north channel over ``u_engine0`` and ``u_engine1`` (14,488 and
14,438 tracks short over ``u_engine0``), and in the south channel under ``u_engine0``.

The probe's changes to the committed scripts, for the first probe (the second also started channel 0's
region 24 um west of the column's edge)::

    flow/size_top.py:       width = column + ENGINES * (channel + engine_width) + east, east = 30 um
    flow/ecr_top/macros.tcl: one region, u_merge.* and u_*_stage_*_c4.*, over the whole strip east
                             of u_engine3; channel 3 over its full height; no north-channel piece

What it means
-------------

The merge packs four 128-bit egress lanes into 512-bit beats and needs about 3,980 registers, which the
12 um east channel of the plan cannot hold at a usable density: its 2,740 um2 would be full with the
merge alone once it is placed. The specification limits the top's channels to 12 um, and the plan
counts the east strip as a channel, so we have not taken the wider strip into the flow. It is listed
as an open finding of the layout in the design review (L-1), with the two ways out: an east column of
about 30 um for the merge, as the top already has on the west, which needs the specification's
channel limit to be read as applying between and beside the engines only, or a smaller merge.

The probe also shows that the east end is not the whole problem. With the merge out of the way, the
placed design still misses by 952 ps and overflows by 154,403 tracks over 20% of the die, because the
lane stages (two-entry queues of 313 bits, 626 registers a stage, ten of them) fill the 12 um channels.
Even with both changes the placed design overflows over 18% of the die, around the spine over the first
two engines. The top's size (135,050 synthesized cells against 72,000) and the spine's width remain the
causes.

Not run: clock tree, repair and detailed routing on any probe. The probes used the RTL of 30465c0,
before the MBIST controller's fix at 0bd5a27, which touches no east-end logic.
