Engine, first full layout
=========================

The engine went from synthesis to GDS and its views with the stage flow: scan flops after the
floorplan, chains stitched after global placement with the end latch of each chain moved next
to its scan_out pin, port budgets read again at the mean clock arrival after the tree, and
timing repaired there. All figures are at the SS corner with 5% derates, 10% on the macros and
21 ps of setup uncertainty, from the layout's SDC, in which scan_en and test_mode are free.

Cause and fix
-------------

After the first tree the worst path ran from the lockup latch at the end of chain 0 to its
scan_out pin. The latch launches on the falling edge and stood next to the last flop of the
chain, about 100 um from the pin::

    Startpoint: scan_lockup_0_end (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[0] (output port clocked by clk)
    -8.856 ps after the repair after the tree

The stitch now puts the end latch at the scan_out pin. The wire from the last flop then has the
whole period up to the latch, which is transparent while the clock is low.

================ ============ ============ ============
Stage            Setup WNS    Setup TNS    Hold WNS
================ ============ ============ ============
placed           -1.8 ps      -29.0 ps     (ideal clock)
after the tree   +14.5 ps     0            +7.8 ps
final, extracted +18.6 ps     0            +3.4 ps
================ ============ ============ ============

Detailed routing left no router violation. The utilization after placement is 64.5%, and the
eight chains hold 1,252 or 1,253 flops each.

Not checked here: the sign-off modes (shift, capture, MBIST) at both corners, IR drop and the
deck's DRC; the sign-off run does those.
