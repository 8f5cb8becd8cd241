Top, single-register lanes and the east end
===========================================

The top's global route of ``top_cts_7`` overflowed by 783,720 tracks over 47% of the die, and synthesis
gave 134,649 cells against 108,000 for the size check (design review L-1 and L-2). Of the 51,627
registers, 9,020 stood in the channel stages, two-entry queues of 313 bits on the ingress lanes and 136
bits on the egress lanes, and 1,088 in the merge's two-entry output queue. The stages filled the 12 um
channels and the merge spilled out of the east channel over the spine.

RTL
---

Two changes after the freeze, each with its reason in the commit:

* ``c1e2157``: the stages that a lane passes through became single registers that hold their beat while
  the next two-entry stage's registered ready is low, and take a beat whenever they are empty
  (``ecr_channel_stage`` with ``STALL``, one instantiated clock gate each). The merge's output queue
  became one gated register that loads when it is empty or when ``rdat_ready`` takes its beat.
* ``d3f08c1``: a review of ``c1e2157`` showed that the engine's ``ing_ready`` leaves about 470 to 530 ps
  after its clock pin at the slow corner, so it could not hold four channels of stages and the column's
  queue in one cycle, and the top depended on the engine beating its 180 ps port budget by about 300
  ps (design review R3-1, R3-2). Each ingress lane again ends in a two-entry stage beside its engine.

=========================== ========== ========== ======================= ========================
RTL                         cells      registers  layout estimate (ps)    workload (tb/run.sh)
=========================== ========== ========== ======================= ========================
0bd5a27                     134,649    51,627     -302                    106 cycles a segment
c1e2157                     127,313    47,102     -131                    110
d3f08c1                     128,644    48,358     -144                    110
=========================== ========== ========== ======================= ========================

The sign-off command's own bench run reads 107 cycles a segment on both, against 111 before. Over the
seeds 0 to 12 of the workload run, the mean went from 107.2 to 108.5 cycles, and the loss comes from the
egress lanes alone: the merge's ``egr_ready`` falls for a cycle after every fourth beat, and that now
stops the whole lane (R3-3). Making the six egress stages two-entry again wins it back for 816
registers. We kept the single registers, and the throughput miss stays listed.

Layout
------

Each setting was judged at placement, with a global route of the placed design with congestion allowed
(``flow/route_probe.tcl``), summed by area with ``scripts/congestion_regions.py``.

* ``8f361bb``: the merge and channel 4's egress stages share one region over the whole 12 um east
  channel, where the merge had also taken the north channel over ``u_engine3``. On the RTL of
  ``c1e2157`` the east end's cells fill 59% of the channel synthesized and 70% placed.
* ``44b3c0a``: the core grid's M6 straps had crossed every engine's spine band, 13 stripes at 5.4 um,
  about 13% of its tracks. M6 obstructions over the engines keep them out while the grid is built.
  ``rdat_data`` pins go by 128-bit chunk, so that each egress lane wire ends at one place on the edge.
* ``172704f``: the channel stages' regions reach down only as far as their cells need at half density,
  after the placer had put ``u_egr_stage_e0_c1`` at the south end of channel 1, whose 145 wires then ran
  down the channel and back. Soft blockages keep the column's logic out of the north channel over the
  engines, where the ingress queue had spread 500 cells. The ports take no buffer, because the placer
  had put the ``rdat_data`` buffers up to 130 um away in the south channel. The scan data pins get a
  3 ns maximum delay in the layout SDC, since they move only in shift at 200 MHz, which sign-off times
  on ``scan_clk``.

============================== ======== ========= ========= ================ ============ =========
Placement                      RTL      WNS (ps)  TNS (ns)  tracks over 115% edges short  die over
============================== ======== ========= ========= ================ ============ =========
top_place_9 (routed at CTS)    0bd5a27  -3,761    -2,077    783,720          213,283      47%
former merge region (probe)    c1e2157  -2,428    -1,208
top_place_10 (8f361bb)         c1e2157  -1,660    -294      120,066          10,104       17%
M6 straps and pins (44b3c0a)   c1e2157  -1,670    -210      82,924           6,434        15%
regions, blockages (probe)     c1e2157  -1,286    -257      71,871           10,545       12%
top_place_11 (172704f)         d3f08c1  -1,596    -132      38,196           1            9%
============================== ======== ========= ========= ================ ============ =========

The global route of ``top_place_9`` was not run; its figures are those of its tree, ``top_cts_7``.

A probe with a 30 um east strip on ``44b3c0a`` placed at -1,369 ps but overflowed by 97,883 tracks on
12,324 edges: with the east end relieved, the overflow moved to the spine over ``u_engine0`` and
``u_engine1`` and to channel 1. So the wider strip is not what the top needs now, and the east channel
stays at 12 um.
Clock tree
----------

The tree of ``top_place_11`` (``top_cts_9``, the flow's options) read setup -448 ps, TNS -192 ns and
hold -197 ps after repair, at 165,018 cells, against -4,021 ps, -2,734 ns and -463 ps for ``top_cts_7``.
The builder reported::

    [INFO CTS-0901]  Latency 67.1 - 1155.1 ps, skew 1087.9 ps, largest slew at a register 222.2 ps, wire 171229 um

Sampled at every 50th register, the column's registers sit at 800 to 850 ps and the channels' at 810
to 1,000 ps, while the east end's sit at 820 to 1,330 ps (mean about 1,000 ps), against the mean arrival
of 811 ps that the port budgets use. The worst path runs from ``rdat_ready`` to the enable of the merge's
output clock gate, whose clock pin sits nine levels from the root, at 331 ps, with ten levels below it to
its 548 registers. The worst hold paths run from ``rdat_ready`` into the east end, whose clock comes
about 390 ps after the mean at the fast corner, and the hold repair found no room left in the east
channel's rows.

``flow/cts_probe.tcl`` compared trees on the same placement before repair:

==================================================== ============ =========== =========
Tree                                                 setup (ps)   TNS (ns)    hold (ps)
==================================================== ============ =========== =========
flow's options                                       -1,352       -545        -483
copies of clock gates                                -1,448       -426        -275
copies of clock gates, tree waits for late inputs    -1,407       -428        -229
taps by region (``clock_taps.tcl``)                  tap over the east end at 158 to 1,696 ps
==================================================== ============ =========== =========

The third was taken into the flow (b61f362) and gave a worse result after repair (``top_cts_10``: setup
-676 ps, TNS -387 ns, hold -463 ps, and 317 gcell edges short in the global route), so it was taken back
(2da8b70). A probe before repair does not predict the result after it here.

Global route
------------

The global route of ``top_cts_9`` with congestion allowed (``top_grt_9``) read::

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 189% near
    (685.1, 136.8) um. With 20280 tracks over 115% and 3 gcell edges short of free tracks (0.4 tracks a
    crowded gcell), most such dies close.

The most crowded areas are the north channel over ``u_engine0`` and ``u_engine1`` (horizontally 6,258
tracks over 115%) and channel 1 (vertically 2,941), where the spine starts.

Split output gate (probe, top_cts_11)
-------------------------------------

To take the merge's output clock gate off the root of the tree, the output register was put under five
instantiated gates, one for each 128-bit chunk of ``rdat_data`` and one for the beat's information
(``runs/top_cts_11_merge_gates.diff``, on the RTL of d3f08c1; the bench passed 12 of 12 with it). It was
run from synthesis to the tree beside ``top_cts_9c``, at 6 threads, and judged after the tree's repair:

=============================== ============ =========== =========== =========
Run                             setup (ps)   TNS (ns)    hold (ps)   cells
=============================== ============ =========== =========== =========
top_cts_9c (one gate)           -448         -192        -197        165,018
top_cts_11 (five gates)         -728         -214        -125        170,576
=============================== ============ =========== =========== =========

The gates' clock pins moved from 331 ps to 811 ps, as meant, but the placer put the five gates together at
the south end of the east channel, about 90 um from the ``rdat_ready`` pin, and the OR gate of
``output_load`` 60 um west of the channel at the die's south edge. The repair then strung 18 buffers
from the pin to the gates through the north-east corner and back (about 850 ps), because the east channel
has no free rows near the pin. The mean clock arrival rose from 811 to 973 ps. So the gate's place in the
tree is not the whole cause: the east channel is too full for the logic that ``rdat_ready`` feeds to stay
beside its pin. The change was not taken into the RTL.

Other checks on the RTL of d3f08c1
----------------------------------

* early sign-off of ``top_place_11``: lock, placement, exceptions, constrained and sdc pass;
* gate-level MBIST on the synthesized top with the routed engine: 12 of 12 (tests/gate_mbist);
* the unknown-value check on the same netlists: 6 of 6 (tests/xcheck);
* bench 12 of 12, and sign-off lock, design and bench at both levels.

Not run on this RTL: mutants, the scan shift of the top's netlist after the tree, and equivalence of that
netlist.
