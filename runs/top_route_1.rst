Top, first detailed route and the east end's clock
==================================================

On this machine the router runs the top from synthesis to its tree in about five minutes at 8 threads,
so we took the top after its tree (``top_cts_9c``, RTL of d3f08c1) into detailed routing for the first
time, to see where it stands, although its timing is far from met. Global routing was allowed to finish
with congestion (``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion`` on the command line, not in the flow).

Detailed route of ``top_cts_9c`` (``top_route_1``)
--------------------------------------------------

Without ``-allow_congestion`` the flow stops in global routing::

    [WARNING GRT-1285] 2587 nets must cross the edge of the area from (312.9, 221.2) to (378.5, 233.8) um,
    but at these settings the router counts 2237 tracks across it, so the route can't finish. Macros
    there: u_engine0, u_engine1.
    [ERROR GRT-0116] Global routing finished with congestion.

With it, global routing ends 8 gcell edges short (10% of the die above 100%), and detailed routing rests
after 12 rounds and 25 minutes (8 threads, 8.1 GB)::

    [WARNING DRT-9910] 55240 violations are left after 12 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too little from its peak (29838 to 76605 in 16 passes).
    Error: detail_route.tcl, 79 Design has unrouted nets.

So no database was saved and there is still no top GDS. The violations are shorts (19,429), end-of-line
keep-outs (14,765), cut spacing (8,156) and spacing, most on M6 and M7 (about 19,000) and M3 to M5. By
place:

==================================== ============
area (x in um)                        violations
==================================== ============
320 to 360, channel 1 and beside it   28,225
440 to 480, channel 2 and beside it   12,615
640 to 712, u_engine3's east and the  9,139
east channel
elsewhere                             5,261
==================================== ============

Global congestion lies in the same places: horizontal in the north channel from x = 300 to 380, and
vertical down channel 1. Channel 1 carries the most stages (the ingress lanes of u_engine1 to u_engine3
and the egress lane of u_engine0, about 1,530 registers), and every lane enters and leaves its registers
there, so the wires cross the edge of that stretch of the north channel twice.

Probe: no pass-through stages in channel 1 (``top_cts_13``)
-----------------------------------------------------------

With the ingress lanes to u_engine2 and u_engine3 and the egress lane of u_engine0 passing channel 1
without a register (runs/top_cts_13_channel1.diff, on top of the east-end probe below), the north
channel's congestion at channel 1 went, but the global route (the same script for both, 4 threads) got
worse: 335 gcell edges short against 3 for ``top_cts_9c``, with the vertical congestion now in channel 2
(6,408 against 380 units of overflow there). Setup after the tree read -402 ps at 162,968 cells. Not
taken: the stages' regions, which reach down each channel as far as their cells need, would have to be
drawn again first.

The east end's clock
--------------------

The tree's latency runs from 67 to 1,155 ps. The registers' clock pins average 843 ps, and those in the
east channel 1,003 ps, up to 1,364 ps (arrival of the rising edge at SS, read from ``top_cts_9c``), so
the east end is clocked about 160 ps on average after the mean arrival that the port budgets use. Traced from the root, the tree reaches the east
end along the south channel and then climbs to the north channel and back four times (buffers at
y = 0.3, 227, 2.4, 224 and 1.6 um beside x = 655 to 690 um): the tree's branch points over u_engine3 are
moved to the nearest free rows, which lie in the 6 um south channel or the 12 um north channel. After
the tree none of its 5,249 buffers stands in the east channel, which is 73% full after placement and
91% after the hold repair (5,187 hold cells, 498 um2). The merge's registers sit behind 486 clock gates
from synthesis, each with about six registers, whose clock pins come up to 350 ps before those of the
registers that drive their enables (350 ps in ``top_cts_12b``).

Probes of the east end, each from synthesis at 6 threads (so not comparable bit for bit with the 8-thread
runs):

============ ======================================================= ========= =========== ======== =========
run          change                                                   setup ps  TNS ps      hold ps  cells
============ ======================================================= ========= =========== ======== =========
top_cts_12a  egress lanes without a stage in channel 4                -581.6    -287,701    -0.0     175,608
top_cts_12b  12a, and the merge's output as a two-entry queue whose   -697.7    -337,740    -130.6   170,927
             enables come from registers (runs/top_cts_12_east_queue.diff)
top_cts_12c  12b, and one buffer in the east channel for all of its   -659.5    -410,407    -17.2    180,595
             clock sinks before the tree
top_cts_12d  12b, and no inferred clock gates in the merge            -1,291.2  -1,536,107  -138.5   192,072
top_cts_12e  12b, and the east channel's clock built by hand (a       -839.2    -1,122,988  -1,028.3 168,171
             spine buffer and one buffer a 29 um band), with the
             tree builder given the other clock nets alone
============ ======================================================= ========= =========== ======== =========

None is better than ``top_cts_9c`` on every figure. In 12a to 12c the east end stays late, and the worst
paths move from ``rdat_ready`` to the packers' clock gates and the egress lanes' ready. In 12d the
2,048 packer registers take an enable multiplexer each. In 12e the tree builder, told to build only the
listed nets, left gated branches without buffers (a slew of 5.2 ns at a register).

Two findings of the same reports were fixed in the RTL (45eeb0d, 3794f15): the APB response was decoded
from the bus inputs in the same cycle, which the pins' budgets do not allow (pclk group -227 ps), and
the core reset ran from the column to each engine's ``rst_n`` in one cycle (-166 ps at u_engine3). At 8
threads, with both fixes and the east-end changes 12a and 12b (``top_cts_14a``), setup read -403 ps,
TNS -404 ns and hold -263 ps; with both fixes and 12a (``top_cts_14b``) -566 ps, -266 ns and -130 ps;
with the two fixes alone (``top_cts_14c``) -502 ps, -160 ns and -310 ps. Only the two fixes were taken.
On the committed RTL the top reads setup -474.9 ps and hold -80.4 ps (``top_cts_15``, 3794f15), and
after the APB response was also gated by the APB reset, -329.5 ps and -226.6 ps (``top_cts_17``,
de502b9, CI dry run). A change of a few gates in the APB block moved both by 100 to 150 ps, which shows
how much of the miss is the tree's placement of the east end rather than the logic.

What is left
------------

The east end needs its clock tree to reach it at the mean latency, and the channels 1 and 2 need their
stage regions and lanes redrawn before detailed routing can close. Neither was done here. The top's
route, setup and hold stay listed in signoff/pending.
