Top, early sign-off of the placement
====================================

CI runs the sign-off command's early checks on each level's placed DEF. We ran them on the top's
placement of the frozen RTL (``signoff run signoff/ecr_top.toml --early build/flow/ecr_top/def/3_place.def``),
which took about 16 minutes to reach its verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 49 s
    FAIL  exceptions   2 of 3 items passed, 930 s
            fail reasons: 6 of 15 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/ecr_top/resets.sdc:12, set_max_delay at co
    FAIL  constrained  29 of 33 items passed, 943 s
            fail input_delay/func: 1 inputs have no set_input_delay: scan_clk
            fail input_delay/shift: 2 inputs have no set_input_delay: clk, pclk
            fail clock/shift: 5 register clock pins have no clock: u_clock_ctrl.capture_enable$_DFF_P_/CLK, u_clock_ctrl.pulses_left[0]$_DFFE_PP_/CLK, u_clock_ctrl.pulses_left[1]$_DFFE_PP_/CLK, u_clock_ct
            fail input_delay/mbist: 1 inputs have no set_input_delay: scan_clk
    FAIL  sdc          35 of 41 items passed, 949 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 37 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.286] ns as written at SS)
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.286] ns as written at SS)
            fail input_delay/capture: scan_in[0], scan_in[10], scan_in[11] and 37 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.286] ns as written at SS)
            fail output_delay/capture: scan_out[0], scan_out[10], scan_out[11] and 36 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.286] ns as written at SS)
            fail input_delay/mbist: scan_in[0], scan_in[10], scan_in[11] and 37 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.286] ns as written at SS)
            fail output_delay/mbist: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.286] ns as written at SS)
    SIGNOFF FAIL ecr_top (not signed off): 2 passed; failed: sdc, constrained, exceptions; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid,

Six exceptions lacked a reason next to them (the reset bounds and the crossing bounds, whose reasons
stood only in the file's head); each now has its own comment line, and a second early run passed the
exceptions check (3 of 3) with the other results unchanged. The other misses are constraint
faults of the test clocks and scan ports, listed in signoff/pending:

* in func and mbist, ``scan_clk`` is an input with no delay, and in shift ``clk`` and ``pclk`` are, since
  each mode creates only its own clocks;
* in shift, the clock controller's registers run on ``clk``, which the shift constraints do not create;
* in func, capture and mbist, the scan ports carry the initiator's 286 ps budget (``test_ports.sdc``),
  where the specification's limits give them none.

The fix is to give each mode every clock that reaches a register in it and to take the scan ports out
of the functional modes' budgets, as the engine's constraints already do; it was not made here.
