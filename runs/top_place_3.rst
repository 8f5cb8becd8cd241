Top, placement with channel regions and the clock tree
======================================================

These runs placed the top with a region for each channel's register stages and for the merge, on the
RTL of this session (tracker with the retimed decide stage, 133,669 synthesized cells). Timing is at the
SS corner with 5% derates and 21 ps of setup uncertainty, from the flow's SDC, ideal clocks before the
tree and propagated after it, with placement parasitics (``make report``).

First run
---------

The first placement with the regions stopped in detailed placement (DPL-0033): hard blockages under the
engines, meant to keep logic out of the 6 um south channel, covered 160 tap cells. Its resized stage
read -3,555 ps. The worst path ran from the merge's output register to ``rdat_info[1]`` through 40
buffers: the merge's registers stood in their region at the east edge, but the multiplexer between
them and the pin stood 370 um west, because synthesis names only the registers after their module and
the region held nothing else.

Fixes
-----

* The blockages under the engines are soft, so the placer keeps out and the taps stay legal.
* Every combinational cell whose inputs all come from one group's cells joins that group, and every
  clock gate joins the group of the registers that it clocks (``flow/ecr_top/macros.tcl``). The merge's
  group grew from 4,009 to 7,973 cells (57% of its region).
* The merge and each channel stage take the core reset through a local register, since the release ran
  from the column to the east edge in one cycle (-1,958 ps).

================== ============ ============ ========== ============ =====================================
Run                Setup WNS    Setup TNS    Hold WNS   Cells        Note
================== ============ ============ ========== ============ =====================================
top_place_3        -3,555 ps    -5,779 ns    7.3 ps     227,502      resized stage; placement failed
top_place_4        -2,697 ps    -1,211 ns    7.3 ps     167,987      logic joins its group
top_place_5        -2,417 ps    -1,527 ns    1.8 ps     170,371      clock gates join their group, local
                                                                     resets
top_cts_3          -1,936 ps    -1,264 ns    -667 ps    206,277      after the tree and repair
================== ============ ============ ========== ============ =====================================

The clock tree
--------------

After the tree the failing endpoints by block were ``rdat_data`` (-1,936 ps, 512 endpoints), the
clock gates (-1,217 ps), ``rdat_info``, the engines' input pins and the merge. The tree builder
reported a latency of 86 to 1,880 ps for ``clk`` (51,525 sinks, depth 3 to 40, 9,788 buffers), so the
skew, not the logic, now sets most of these paths::

    [INFO CTS-0901]  Latency 85.6 - 1879.6 ps, skew 1794.0 ps, largest slew at a register 367.6 ps

One path from the merge (``output_data[0][383]`` to the scan input of ``pack_data[3][448]``) shows the
cause: the capturing register's clock passes a leaf buffer of 220 ps, an inferred ICGx1 driving 36 fF
in 349 ps and two more buffers of 180 ps each, while the launching register's branch takes 320 ps below
the same level. Hold repair then put 24 buffers on that scan path. Synthesis infers every clock gate as
ICGx1, and the flow may not resize them. The next run sizes each clock gate by its load after the scan
swap (ICGx2 up to 8 registers, ICGx4 up to 32, ICGx5 above).

Global route
------------

A global route of ``top_cts_3`` with congestion allowed (``flow/route_probe.tcl``, the router's
resources of ``flow/ecr_top/fastroute.tcl``) ended with congestion::

    [WARNING GRT-9012] 47% of the die asks for more than detailed routing can fill, up to 1455% near
    (648.7, 8.0) um. With 911486 tracks over 115% and 251130 gcell edges short of free tracks

Summed by area of the floorplan (``scripts/congestion_regions.py``, on the 20,000 worst gcell edges of the
report), the shortfall lies at the east end: the north channel over ``u_engine2`` (102,453 tracks short,
horizontal), ``u_engine3`` (48,526, vertical), channel 4 beside the ``rdat`` pins (43,655), the band over
``u_engine2`` and the south channel under ``u_engine3``. Channel 4's egress stages stand in the north
channel from the middle of ``u_engine2`` on, where the spine runs, and the merge with its 544 output
pins fills the 12 um east channel, so the repair and hold buffers that belong to both spill into the
channels around them. Detailed routing was not started.

Frozen RTL
----------

The top was placed again on the frozen RTL (39b0bb4) with the clock gates sized (``top_place_6``):
-1,944 ps, TNS -1,768 ns, 172,280 cells. The tree builder then reported a latency of 48 to 1,659 ps
(6,633 buffers), so sizing the gates did not by itself cure the skew; a first run on earlier RTL had
read 51 to 1,150 ps. The floorplan check passes on this placement: channels of 12.00 um, every stage
cell in its channel, pins by edge, and eight chains of 6,443 or 6,444 flops (0.02% apart).

After the tree and repair (``top_cts_4``) the top read -1,601 ps, TNS -1,281 ns and hold -575 ps with
193,082 cells, 13,899 of the added cells being hold buffers. Its global route (``top_grt_2``) overflowed
as before, by 910,931 tracks on 256,422 gcell edges, again worst in the north channel over
``u_engine2`` (128,464 tracks short).

================== ============ ============ ========== ============ =====================================
Run                Setup WNS    Setup TNS    Hold WNS   Cells        Note
================== ============ ============ ========== ============ =====================================
top_place_6        -1,944 ps    -1,768 ns    1.9 ps     172,280      frozen RTL, clock gates sized
top_cts_4          -1,601 ps    -1,281 ns    -575 ps    193,082      latency 48 to 1,659 ps
================== ============ ============ ========== ============ =====================================

The next steps follow from the congestion and the skew: the egress stages out of the north channel and
room for the merge at the east end (a wider east region, which the plan's 12 um channel rule must then
allow), a clock trunk of our own from the west pin along the north channel with a tap per region, and
fewer registers at the top (DR-10).

Not run: detailed routing of these placements, and any sign-off check on them.
