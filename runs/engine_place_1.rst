Engine, first placement
=======================

The engine RTL was synthesized with the slow-corner LVT, SLVT and RVT libraries at 714 ps,
placed in an outline sized from that area, given scan flops after the floorplan and stitched
into eight chains after global placement. Timing is that of the placed database (after the
flow's repair and detailed placement) at the SS corner, with ideal clocks, 5% derates on cells
and nets, 10% on the macros and 21 ps of setup uncertainty, using the layout's SDC.

Figures
-------

================================ ===========================
Synthesized cells                55,050 (10,019 flops)
Synthesized area                 7,689 um2 of cells, 6,224 um2 of macros
Outline                          108.4 x 216.8 um (2:1)
Placed cells                     60,904, 8,748 um2 (no taps)
Utilization                      about 64% (cells, taps and macros over the core)
Scan chains                      8, of 1,252 or 1,253 flops
Setup WNS / TNS                  -2.4 ps / -2.4 ps
================================ ===========================

Worst paths
-----------

The first report showed -43.4 ps on paths that start at the ``test_mode`` pin, which the
layout's SDC then gave the 180 ps lane budget::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_mbist.mismatch_q[3]$_DFF_P_
                                 -43.4   slack (VIOLATED)

``test_mode`` and ``scan_en`` are constant in every sign-off mode, so the layout's SDC now
leaves both untimed. With that, the worst path runs inside the landing buffer's control::

    Startpoint: u_jobs.pos_q[3]$_SDFFE_PP0P_
    Endpoint: u_landing.slot_free_q[5]$_SDFFE_PP0P_
                                  -2.4   slack (VIOLATED)
    Startpoint: scan_lockup_1_end (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[1] (output port clocked by clk)
                                   3.0   slack (MET)

The lockup latches launch on the falling edge, so the scan outputs have half a period against
the lane budget in functional timing. They are the next paths to watch.

Not checked here: hold (the clock tree is not built), routing and the sign-off corners.
