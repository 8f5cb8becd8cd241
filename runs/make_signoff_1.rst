``make signoff`` from an empty build (``make_signoff_1``)
=======================================================

What was run
------------

``make signoff`` at b399113 (the RTL of 4a66de0), on a new machine whose build folder was empty at the
start of the session. The engine's views had been built first by ``make views LEVEL=ecr_engine
PNR_THREADS=8`` from the same sources (30 minutes), so the target found them made and went on:

=============================== ============= ===================================================
step                            start         result
=============================== ============= ===================================================
ecr_engine views                10:26         made (from the earlier call)
ecr_engine sign-off, -j 3       10:26         SIGNOFF OPEN after 2 h 8 min: 28 passed, goals open
ecr_top views, beside it        10:26         made at 12:21 (1 h 55 min), with the route kept open
ecr_top sign-off, -j 2          12:34         no verdict: killed at 15:34, exit 137 (below)
own checks                      15:34         stopped by hand at 15:43 (below)
=============================== ============= ===================================================

The engine
----------

The engine's sign-off gives every figure that runs/signoff.csv holds from engine_signoff_6, to the last
digit: 53,314 synthesized cells, cell area 8,974.3 um2, wire length 548,308 um, power 68.52 mW, setup
slack 37.0 ps and hold slack 8.6 ps, 85,376 timed endpoints, 8 exceptions, segment cost 3,456. Excerpt::

    PASS  lvs          7 of 7 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  ir           2 of 2 items passed, 3864 s
    PASS  drc          3 of 3 items passed, 4385 s
    PASS  gatesim      20 of 20 items passed, 4390 s
    PASS  mutants      2 of 2 items passed, 4948 s
    PASS  slack        72 of 72 items passed, 3179 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
            fail segment_cost: 3456 (at most 3072) [open: the same figure, from the top's bench, which tests the engine where it stands]
    SIGNOFF OPEN ecr_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants: 26 of 30 over all logic and 17 of 20 in the control draw, as in engine_signoff_6.

The top's layout
----------------

The top was synthesized to 131,866 cells, as for top_route_9. Detailed routing, now stopped after ten
rounds by the top's flow configuration, followed top_route_9's counts round by round (89,447 before the
first round, 29,267 after four, 15,522 to 41,076 in the next six) and ended with 29,271 violations and
nets left open (2,598 s, peak 7.5 GB). The route was kept as it stands, finished with an extraction
that allows connection faults, and taken to GDS and views. The target listed it::

    make signoff: FAIL route:ecr_top (29271 router violations left in 5_route_drc.rpt and nets left open; the route was kept as it stands, and the routing check of its sign-off counts the open nets)

The top's sign-off
------------------

``signoff run signoff/ecr_top.toml -j 2``, started at 12:34 by the target, had reported the groups below
by 15:10. At 15:10 a second ``make signoff`` was started by mistake in the same checkout (``make -n
signoff``, which runs the recipe because it calls make). It deleted the first run's logs under
build/signoff_logs and started a second engine sign-off, which emptied build/signoff/ecr_engine, beside
the top's run. It was stopped at once, but its engine run went on until about 15:34. The memory in use
rose to 45.2 GB at 15:32, and at 15:34 the top's run ended with exit 137 (killed), without a verdict or
report.json. The groups it had reported, from its log as read at 15:10::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 95 s
            fail cells: 1.3165e+05 cells (at most 1.08e+05), buffers and ties aside; 72000 planned
    PASS  structure    7 of 7 items passed, 164 s
    PASS  design       14 of 14 items passed, 197 s
    PASS  placement    4 of 4 items passed, 440 s
    OPEN  rtl          0 of 1 items passed, 1531 s
            error run: read_slang: yosys exited with -9: no output; ...
    PASS  equiv        6 of 6 items passed, 1541 s
    PASS  grid         7 of 7 items passed, 5016 s
    PASS  crossings    11 of 11 items passed, 6339 s
    PASS  power        5 of 5 items passed, 7097 s
            note: each ecr_engine counts with the 68.52 mW of its own run
    OPEN  ir           0 of 2 items passed, 8397 s
            fail drop/VDD: 2.17 % (at most 1.6), 15.2 mV at _191351_ (88.02, 31.59)
            fail drop/VSS: 2.1821 % (at most 1.6), 15.3 mV at clkbuf_leaf_148__049694_ (695.79, 3.24)
    PASS  bench        18 of 18 items passed, 9170 s

The power check took the engine's run that make signoff had just made. The drop on both rails is
top_power_9's to the instance and coordinate. The rtl check did not decide: its reader was killed when
the machine ran out of memory (signoff/pending, ecr_top:rtl). The size check counts 1.3165e+05 cells
against 108,000 (ecr_top:size). Both are open on their pending rows, so they do not fail the run.

Not run or not finished: the top's timing groups (slack, electrical, parasitics, sdc, clocks,
constrained, exceptions, corners), drc, lvs, routing, macros, gatesim, coverage, mutants, goals and
levels had not reported. After the kill, the target went on to its own checks, which then read an
emptied engine report: check-targets failed for both levels on "no sign-off report with static drop and
power for ecr_engine", and flat timing had reported the slow corner's four modes (func setup -551.4 ps,
hold -368.3 ps, 119 unconstrained endpoints) when the target was stopped by hand at 15:43, to land.
These own-check results are not a judgement of the layout; the scan shift, unknown-value and gate-level
MBIST checks did not run. The build's engine report has to be made again (``signoff run
signoff/ecr_engine.toml -j 3``) before the top's power, ir and levels checks can be run.

Memory
------

The machine's memory in use, sampled once a minute, peaked at 48.2 GB of 48.3 GB at 12:56, in the top's
run, four minutes before its rtl check reported its reader killed, and again 45.2 GB at 15:32 with
the mistaken second engine run beside it. While the engine's sign-off ran beside
the top's layout, the two used at most 19.2 GB together.
