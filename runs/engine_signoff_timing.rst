Engine, first sign-off timing
=============================

The sign-off command's timing group ran on the routed engine of engine_flow_3, with its own
extraction, in all four modes (func, shift, capture, MBIST) at the slow and the fast corner.

========================= ====================================================
Check                     Result
========================= ====================================================
slack                     72 of 72 passed; setup +34.4 ps, hold +9.6 ps
clocks                    20 of 20 passed
sdc, constrained          38 and 33 of their items passed
exceptions                3 of 3 passed (the case analysis of each mode)
corners, parasitics       passed
electrical                failed: 8 ports meet logic with no buffer
========================= ====================================================

The eight ports were the scan outputs, which the stitch had wired straight to the lockup latch
at the end of each chain::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0],
    scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

The flow buffers the ports before placement, and the chains are stitched after it, so the
stitch now puts a buffer of its own between each end latch and its pin (engine_flow_4). Paths
through the landing and output macros rest on their typical-only views and are estimates.

Not run here: the function, logic, layout and deck groups.

Second run
----------

On engine_flow_4, with the buffered scan outputs, the timing, placement, macros and grid checks
all passed (11 checks): setup slack +35.6 ps and hold slack +8.9 ps over the four modes and two
corners, 25 of 25 electrical items, and every supply pin on a connected grid. Die and core are
23,328 um2 with 8,994 um2 of cells.
