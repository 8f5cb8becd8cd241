Top, early sign-off with the test pins constrained
=================================================

The first early run of the top (runs/top_early_1.rst) failed the ``constrained`` and ``sdc`` checks on
the test clocks and scan ports, and CI failed on it. These changes followed:

* In func and mbist the chip holds ``scan_clk`` and ``scan_in`` low, so both get case analysis and
  no budget. In capture the tester holds ``scan_in`` low between shifts.
* The scan outputs at the top are now gated by ``scan_en`` instead of ``test_mode`` (``SCAN_OUT_GATE``
  in the top's settings), and the engines' chains pass through the same gate on their way to the top
  pins. Every top ``scan_out`` is then 0 outside shift, so no mode but shift times it, as the
  specification's port limits expect. The engine keeps its ``test_mode`` gate, and its placement came
  out identical with the changed stitch script (same DEF checksum).
* Shift creates ``clk`` as well, since the clock controller counts capture pulses on it. The capture
  gate's enable is held at 0 in shift, because ``scan_en`` is high and ``capture_enable`` clears two
  edges after the synchronizer. The clock controller's unit test now asserts this, and a planted
  fault that keeps ``capture_enable`` set in shift makes it fail. Without the case analysis ``clk``
  reached all 51,000 core registers in shift, and the shift timing run had not ended after 33 minutes.
* ``pclk`` is held low in shift, where the APB domain runs on ``scan_clk``.

The integration notes and the test protocol say what the chip and the tester must hold. The run on
the new placement (``top_place_7``), ``signoff run signoff/ecr_top.toml --early
build/flow/ecr_top/def/3_place.def``, took about 15 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 54 s
    PASS  exceptions   3 of 3 items passed, 859 s
    PASS  constrained  33 of 33 items passed, 868 s
            note: 32 scan pins have no driver yet, which only an early run allows: scan_out[0], scan_out[10], scan_out[11] and 29 more
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n, trst_n
    PASS  sdc          41 of 41 items passed, 870 s
    figures: timed_endpoints=4.4884e+05 exceptions=20 excepted_endpoints=87225 max_delays_ns=31.784
    SIGNOFF PARTIAL ecr_top (not signed off): 5 passed; not run: design, bench, coverage, ...

The pending rows of these constraint items were removed. Not run here: every check of a routed top.
