Top, first placement
====================

The top was synthesized with the four engines as black boxes (their Liberty from the engine's
layout) and placed with the engines as hardened blocks, at the SS corner with ideal clocks, 5%
derates and 21 ps of setup uncertainty, from the layout's SDC.

Figures
-------

================================ =================================================
Synthesized cells                215,904 (55,144 flops), against 36,000 planned
Column width                     245 um (110 um planned), die 738 x 235 um
Placed cells                     264,653, 39,635 um2
Setup WNS / TNS                  -1,391 ps / -9,188 ns
Scan chains                      8 of about 6,900 flops (the TAP and the clock controller left out)
================================ =================================================

Worst paths
-----------

::

    Startpoint: rdat_ready (input port clocked by clk)
    Endpoint: u_merge.output_info[27]$_SDFFE_PP0P_
                                -1367.2   slack (VIOLATED)
    Startpoint: u_engine2 (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_tracker.u_arbiter.sreq_data[54]$_DFFE_PP_
                                -1240.9   slack (VIOLATED)

Both are paths across the die with no register on the way. rdat_ready enters on the east edge
and reaches the merge's output registers, which the placer had pulled toward the column. The
engines' event and job pins reach the tracker's arbiter in one cycle from as far as 500 um.
A region now holds the merge's registers in the east channel. The event and job lanes need a
register in each channel that they cross, which is a change to the RTL.

The top's flops by block were: u_tracker.u_slots 23,049, u_ingress.g_engine 9,864,
u_matrix_cache.tag 4,096, u_tracker.u_sets 3,606, u_ingress.stage_word 2,488, u_merge 3,535.
At that size the top is past the sign-off command's capacity of about 110,000 cells for one
level, and the synthesized size check (1.5 times 72,000) fails.

A second placement held test_mode off in the layout's SDC, so that scan_clk no longer reached
the core beside clk, and kept the merge's registers in the east channel. The worst path then
ran from rdat_ready into the enable of the 512-bit output register of the merge, about a
thousand loads along the east channel, at -1,717 ps (WNS -1,391 ps before, on other paths).
rdat_ready needs a registered ready (a skid stage) in the merge, which is a change to the RTL.
The asynchronous APB reset also missed its 1.43 ns bound by 1.24 ns through the reset gate that
fans out to every APB register.

================ ============ ============== ============
Placement        Setup WNS    Setup TNS      Cells
================ ============ ============== ============
top_place_1      -1,391 ps    -9,188 ns      264,653
top_place_2      -1,717 ps    -5,137 ns      218,967
================ ============ ============== ============

After the tree and the repair that follows it (top_cts_1), the rdat_ready paths were mended
by the repair's rebuilt logic, and the worst paths ran from presetn, at -1,220 ps (TNS -2,249 ns,
hold -5.1 ps). presetn asserts at once through the AND gate of its synchronizer, which fans out
to every register of the APB domain, against the 1.43 ns bound that the constraints give it.
A reset tree of its own, or a bound that follows from the reset's minimum pulse, is needed.

With the RTL of 08:45 (channel stages added, 186,335 synthesized cells and 49,542 flops), the
top after its tree (top_cts_2) stood at -1,228 ps, again from presetn. Next came the merge: its
output read pointer selects the rdat_data word through a multiplexer in front of the pins
(-933 ps), and the pack-full flags drive the enables of the 512-bit pack registers (-840 ps).
Global routing of that build stopped with congestion (GRT-0116) after its extra iterations, with
2.0 million tracks short on 558,606 gcell edges. At 237,595 placed cells and 36,905 um2 in a
742 x 234 um die, with its rows 81% full after the tree and 1,150 transport pins above the column, the top
does not route on M2 to M7 as planned.

Not checked: detailed routing, and any sign-off mode but the layout's. The early sign-off
of the first placement ran for 29 minutes without finishing its timing audits and was stopped
to free memory.
