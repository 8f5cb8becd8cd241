Floorplan check on its failing case
===================================

``scripts/check_floorplan.py`` was run on the hand-made engine layout in
``tests/cases/floorplan``: a square outline, one west macro unmirrored and one macro above the
south two-thirds, the clock pin on the west edge, ingress and egress pins swapped, no M6
keep-out, M7 as the top routing layer, and a chain list with seven chains, one of them 4% long,
one broken and none ending in a lockup latch. It exited 1 with 14 failures::

    FAIL  outline 150.00 x 150.00 um is 2:1 (taller than wide)
    FAIL  utilization 27.7% within 3% of 63%
    FAIL  u_landing.g_bank[0].u_sram.u_macro orientation N puts its pins toward the centre
    FAIL  u_outbuf.u_sram.u_macro lies in the south two-thirds
    FAIL  macros form a 2 x 2 block
    FAIL  all 3 signal pins on the north edge (not: ['clk'])
    FAIL  ingress pins west of the egress pins
    FAIL  ingress pins in the west half, egress pins in the east half
    FAIL  M6 keep-out over the north third: 1 openings, 50.00 um open
    FAIL  routing layers M2 to M6 (set M2 to M7)
    FAIL  7 scan chains (8 expected)
    FAIL  chains of 1252 to 1300 flops, 3.81% apart (1% at most)
    FAIL  every chain reaches its scan_in port (not: ['scan_out[3]'])
    FAIL  every chain ends in a lockup latch (not: ['scan_out[0]', ...])
    14 failed

CI runs the same case and fails if the check passes it. On the engine's placed layout of
engine_flow_3 and on the top's placed layout the check passed every item.

The check caught one fault of the layout itself: once the engine's coefficient port shrank to
48 bits, evenly spread pins put the last ingress pins past the middle of the north edge. The
pins are now packed at the ends, three M5 tracks apart.
