Top, clock tree on the placement with the new scan gates
========================================================

The top was placed again after the scan outputs took their gate on ``scan_en`` (``top_place_7``, 172,345
cells, placement unchanged otherwise) and given its tree and repair by the flow (``top_cts_5``). The
layout gate read setup -1,950 ps, TNS -1,362 ns and hold -328 ps at 208,715 cells, and the tree builder
reported::

    [INFO CTS-0017]     Max level of the clock tree: 36.
    [INFO CTS-0901]  Latency 48.2 - 1539.3 ps, skew 1491.1 ps, largest slew at a register 387.4 ps, wire 287297 um

The worst path is still the merge's output register to ``rdat_data[182]``, whose clock arrives late
against the port budget's mean.

Where the latency comes from
----------------------------

We traced the clock path of sample registers in ``4_cts.odb`` back to the multiplexer. Every register
sits 22 levels below it, wherever it stands, and a register of the column at x = 27 um is reached
through buffers at x = 84, 171, 232, 344, 392, 451, 428, 344, 283, 232, 183, 147, 113, 79 and 50 um.
The builder partitions the whole die, whose centre lies over the engines, so the trunk runs to the north
channel at the east end and back for the column's 40,000 registers.

Probes
------

``flow/cts_probe.tcl`` builds the tree on the saved placement with given options and times it before
any repair (slow corner, placement parasitics), so that tree settings can be compared in five minutes:

=================================== ============== ============= ============ ===========================
Tree                                Latency (ps)   Setup WNS     Hold WNS     Note
=================================== ============== ============= ============ ===========================
flow's options                      44 - 1,249     -2,676 ps     -430 ps      37 levels
``-max_skew 50``                    59 - 1,565     -2,869 ps     -735 ps      limit not held
``-max_skew 50 -no_insertion_delay`` 62 - 1,237    -2,438 ps     -417 ps
taps by region (``clock_taps.tcl``) 411 - 1,941    -2,523 ps     -1,148 ps    gated nets without trees
=================================== ============== ============= ============ ===========================

The skew limit changes little. The tap script splits the multiplexer's loads into the column and the
north and south halves of each engine's span, builds a tree below each tap and leaves the trunk to the
flow's call. Below the column's tap the tree came out at 132 to 251 ps in six levels, and the south
taps at 56 to 264 ps. The north taps did not: the tap over ``u_engine3`` (the merge and channel 4's
stages, 2,847 registers) read 112 to 1,612 ps with a slew of 4.8 ns at a register. Its clock gates
drive six registers each a few microns away, so the slew comes from the tree above them, whose buffers
find no room in the packed rows at the east end. Listing the 6,310 gated clock nets for trees of their
own as well took the builder past the machine's 47 GB, and it was stopped by the system.

Conclusion
----------

The tree cannot be balanced while the east end is as full as it is: the same crowding that makes its
global route overflow leaves the tree builder no room there. A tap tree is worth taking up once the
merge and the egress stages have room, and the column's part of it can be used as it stands. Not run:
repair after any of the probe trees, and global routing of them. The tap script is not part of the
flow.

Global route
------------

A global route of ``top_cts_5`` with congestion allowed (``flow/route_probe.tcl``, ``top_grt_3``, four
minutes on eight threads) overflowed as the earlier ones did::

    [WARNING GRT-9012] 49% of the die asks for more than detailed routing can fill, up to 1737% near
    (668.0, 12.5) um. With 771363 tracks over 115% and 215585 gcell edges short of free tracks

Summed by area (``scripts/congestion_regions.py``), the north channel over ``u_engine2`` is 103,204
tracks short in the horizontal direction, the vertical tracks over ``u_engine3`` 41,074, channel 4
33,897, and the band over ``u_engine2`` 24,177 (vertical) and 17,730 (horizontal). Detailed routing was
not started.

After the RTL fix
-----------------

The splitter and slot-count fix (d92cb9c) changed the top's synthesis to 135,050 cells. The top was
synthesized, placed (``top_place_8``, -2,321 ps) and given its tree again with the same settings
(``top_cts_6``). The builder reported a latency of 73 to 897 ps this time, and the layout gate read setup
-1,587 ps and hold -433 ps at 199,437 cells. The early sign-off of this placement passed its five checks
as before, and the netlist after the tree was proved equal to the RTL of d92cb9c. No global route was
run on it.

After the MBIST controller fix
------------------------------

The RTL of 0bd5a27 (the MBIST controller's fix, which touches no east-end logic) synthesized to 134,649
cells. The outline script had rounded the die width up after a float sum, which made the east channel
12.03 um, and the floorplan check failed it. With that fixed (1f9931a) the top was placed
(``top_place_9``, -3,761 ps) and given its tree (``top_cts_7``). The builder reported::

    [INFO CTS-0017]     Max level of the clock tree: 37.
    [INFO CTS-0901]  Latency 47.9 - 1457.5 ps, skew 1409.6 ps, largest slew at a register 424.0 ps, wire 342191 um

The layout gate read setup -4,021 ps and hold -463 ps at 190,331 cells, with the worst path from
``u_merge.pack_full[3]`` to the enable of one of the merge's clock gates. Against ``top_cts_6`` (-1,587
ps) this is the spread of a design that does not fit its east end: small changes move the merge's cells
across the north channel. The early sign-off passed its five checks, the floorplan check passed, the
netlist after the tree was proved equal to the RTL of 0bd5a27, and the scan check traced and shifted all
40 chains of that netlist (with the engines as models of their chains, ``tests/scan``).
