Top, first pass to GDS and sign-off
===================================

The top had never reached GDS, because its detailed route rests with violations and open nets, and
the flow then stops without a database. We kept the route's database for a first pass
(``ROUTE_KEEP_OPEN=1``, aa182b1 and 06cf9b4), finished it and ran the sign-off command on it, however
dirty. The RTL is that of de502b9 and the layout is ``top_cts_17`` (setup -329.5 ps, hold -226.6 ps
after the tree), rebuilt here at 8 threads with the same figures.

Route (``top_route_2``)
-----------------------

Global routing with congestion allowed, then the repairs on global routes, then detailed routing at 8
threads; the route stage took 40 minutes. Global routing ends with 10% of the die above what detailed
routing can fill and 17 gcell edges short of tracks::

    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 203% near
    (485.6, 130.0) um. With 28987 tracks over 115% and 17 gcell edges short of free tracks ...

The repair on global-route parasitics ends at setup -723 ps (worst ``u_engine2/ing_data[191]``) and
hold -526 ps, against -329.5 and -226.6 ps on placement estimates after the tree. The detailed
route then rests::

    [WARNING DRT-9910] 42832 violations are left after 11 rounds; this layout does not close.
    [INFO DRT-9984] Why: the count falls too little from its peak (23950 to 70432 in 16 passes).

Twelve nets are left open. The violations by kind, layer and place (x in um):

=================== ======== ========== ======== ==================================== ========
kind                count    layer      count    place                                count
=================== ======== ========== ======== ==================================== ========
short               16,159   M7         8,755    channel 1 (340 to 352)               13,181
end-of-line keep    10,679   M3         7,578    over u_engine1                       6,027
cut spacing         6,088    M5         7,399    channel 3 (580 to 592)               4,968
end-of-line space   4,567    M6         6,578    over u_engine0                       4,941
metal spacing       2,950    V6         3,328    channel 2 (460 to 472)               4,422
other               389      other      8,194    other                                9,293
=================== ======== ========== ======== ==================================== ========

This is 22% fewer than the first route (``top_route_1``, 55,240 on ``top_cts_9c``), with channel 1
still the worst place.

Why channel 1
-------------

Channel 1 holds 1,932 registers, 2,098 repair buffers, 546 buffers for slew and 1,525 other cells
(about 1,250 um2 of cells) in a 12 um channel whose rows beside the spine band offer about 1,000 um2.
The ingress lanes of ``u_engine2`` and ``u_engine3`` and the egress lane of ``u_engine0`` each had a
register there, so each of their 1,100 bits came down from the spine into the channel and went back up.
Global routing's overflow lies in the channels below the band, where it runs north and south, and over
the engines beside them on M7. Most buffers in channel 2 sit on those lane bits (1,500 of them behind
stage registers), and the hold repair strung BUFx2 chains into the 6 um south channel when the
channels had no room.

Two changes made on the way were not taken:

* Keeping the top off M6 below the engines' band in global routing (the engines' own M6 wires leave
  only gaps there) raised global overflow from 13,210 to 53,599 tracks: the top needs those tracks
  under its present placement.
* Putting the job, record and done stages of each channel into that channel's region, where a
  pattern had left them out (their logic stood as far south as y = 60 um), raised the share of the
  die above capacity from 10.7% to 23.6%.

Finishing
---------

The final report's extraction refuses the layout (``RCX-0577: 6574 faults of the layout``), so the
parasitics come from an extraction that keeps them despite the faults (``tools/extract_open.tcl``).
The GDS merges with the engine's, and the views are written from it. The project's scan shift
simulation passes on this final netlist, all 40 chains in 25 s.

Probe: ingress lanes without pass-through stages (``top_route_3``, not taken)
-----------------------------------------------------------------------------

To empty channel 1 we took the pass-through stages off the ingress lanes (``u_ing_stage_e2_c1``,
``u_ing_stage_e3_c1`` and ``u_ing_stage_e3_c2``) and fed the job stages of channels 2 and 3 from
channel 0's, so that a CLAIM still reaches its engine no later than the words it admits
(runs/top_route_3_lanes.diff). The bench passed all runs and the unknown-value check passed. The
route (6 threads, with the scan stitch's net renamed, f8612a3) moved the violations rather than
removing them:

==================================== ============== ==============
figure                               top_route_2    top_route_3
==================================== ============== ==============
global overflow (tracks)             14,364         13,063
die above what routing can fill      10.7%          11.2%
setup / hold after the global-route  -723 / -526    -946 / -257
repair (ps)
violations left                      42,832         42,404
in channel 1                         13,181         4,112
over u_engine2 and u_engine3         6,722          14,872
in the east channel                  787            4,423
open nets                            12             15
segment_cycles, tb/run.sh            110            105
segment_cycles, sign-off bench       107            109
==================================== ============== ==============

With no gain in the total and a throughput figure that moves both ways between the two benches, the
RTL was left as it is.
