Top power grid, thinner M5 in the channels (``top_pdn_2``)
=========================================================

Why
---

The grid taken in ``top_pdn_1`` takes about a fifth of the M5 tracks in the channels, and the top's
global route overflowed by about four times as much as with the old grid (``top_route_7``). This
probe asks how much of that the channels' M5 straps cost, and what the drop would be without them.

What was run
------------

A rebuild of the top to global route on the RTL of 6dc6d0d (``top_cts_22``, 8 threads), then the same
floorplan with a post-grid script that removes every other M5 strap pair, with its via stacks, in
channels 1 to 3 and the east channel, and placement, tree and global route again (6 threads). The
drop probe (``make ir-probe``, which now also runs the grid's post-build script) solved VDD on the
cells of ``top_cts_22`` with a vectorless power table of that layout (input and register activity
0.2, 226 mW with the macros' 3 mW each), which is not a sign-off figure. The script of the experiment
is not kept in the tree.

Results
-------

======================================= ============== ===================== ====================
grid in channels 1 to 3 and east         M5 pair pitch  global overflow        drop probe (VDD)
======================================= ============== ===================== ====================
taken grid (flow/ecr_top/pdn.tcl)        1.8 um         55,196 tracks          1.27%
every other pair removed                 3.6 um         33,587 tracks          2.56%
two of three pairs removed               5.4 um         not routed             5.18%
======================================= ============== ===================== ====================

On the taken grid most of the overflow lies in the channels, on vertical layers: 13,518 tracks over
the east channel and 14,285 over channels 1 to 3, then 5,601 across the north ends of engines 0 and
1 (horizontal). With the thinner M5 the tightest spot fell from 337% to 204% of what detailed
routing can fill, and 12.6% of the die stays above 100% (15.8% on the taken grid).

The worst node of the taken grid is in the column beside the context macros (88, 31.6 um), a
clock-tree leaf buffer. Thinned, it moves into the channels, whose registers and clock buffers then
send their current along the M1 and M2 rails to M5 straps twice as far away.

Conclusion
----------

The channels' M5 density is what holds their drop, so it stays. Routing room in the channels has to
come from less demand there (fewer cells or wires per channel, or clock buffers spread out), not
from the grid. Placements of the two runs differ, so the overflow figures compare layouts, not the
grid alone.
