``make signoff`` from an empty build (``make_signoff_2``)
=========================================================

What was run
------------

``make signoff`` at 1b380ed (the RTL of 4a66de0), alone on the machine, started at 20:18:14 with an
empty build folder: the engine's views were made by the target itself. The two commits landed while it
ran (12ba9ea, ab111b9) change documents only, and those after it the records of this run. The machine has 15 cores and 47 GB.

=============================== ============= ===================================================
step                            start         result
=============================== ============= ===================================================
ecr_engine views                20:18         made at 20:42 (24 min)
ecr_engine sign-off, -j 3       20:42         SIGNOFF OPEN at 22:47 (2 h 5 min): 28 passed, goals open
ecr_top views, beside it        20:42         made at 22:39 (1 h 57 min), with the route kept open
ecr_top sign-off, -j 2          22:47         no verdict by 02:03, when this record was
                                              written; the run went on (below)
own checks                      not reached   the target waits for the top's sign-off
=============================== ============= ===================================================

The target's summary
--------------------

The target had not reached its summary when this record was written, since the top's sign-off was still
running. The lines it had printed by then are the failures below, each with its figure::

    make signoff: FAIL route:ecr_top (29271 router violations left in 5_route_drc.rpt and nets left open; the route was kept as it stands, and the routing check of its sign-off counts the open nets)
    ecr_engine: SIGNOFF OPEN ecr_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults (log build/signoff_logs/ecr_engine.log)
      ecr_engine: OPEN  goals        0 of 1 items passed, 0 s
    make signoff: FAIL sign-off:ecr_engine (SIGNOFF OPEN ecr_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults)

Not yet run when this was written: the top's verdict, and the own checks (check-targets on both levels,
flat timing, scan on both levels, unknown values after reset, gate-level MBIST). The target's reading of
verdict lines is the one mended in 1b380ed; tests/signoff_all/run.sh shows it on stand-ins, and this run
shows it on a real SIGNOFF OPEN line only.

The engine
----------

The engine's sign-off gives every figure that runs/signoff.csv holds from engine_signoff_6, compared
figure by figure with its report.json: 53,314 synthesized cells, cell area 8,974.3 um2, wire length
548,308 um, power 68.52 mW, setup slack 37.0 ps and hold slack 8.6 ps, 85,376 timed endpoints, 8
exceptions, segment cost 3,456 (the core area differs only in the second decimal, 23,298.84 against the
table's rounded 23,298.8). Mutants 26 of 30 over all logic and 17 of 20 in the control draw. Excerpt of
build/signoff_logs/ecr_engine.log::

    PASS  lvs          7 of 7 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  slack        72 of 72 items passed, 2614 s
    PASS  ir           2 of 2 items passed, 3808 s
    PASS  gatesim      20 of 20 items passed, 4236 s
    PASS  drc          3 of 3 items passed, 4246 s
    PASS  mutants      2 of 2 items passed, 4837 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail segment_cost: 3456 (at most 3072) [open: the same figure, from the top's bench, which tests the engine where it stands]
    SIGNOFF OPEN ecr_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The target read this verdict line and listed the level as failed, as it should for SIGNOFF OPEN::

    make signoff: FAIL sign-off:ecr_engine (SIGNOFF OPEN ecr_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults)

The top's layout
----------------

Synthesis gave 131,866 cells (48,557 registers), as for top_route_9 and make_signoff_1. Detailed routing
(43 min 40 s, peak 7.6 GB) followed the same counts round by round (89,447 before the first round, 29,267
after four, 15,522 to 41,076 in the next six) and ended after ten rounds with 29,271 violations and nets
left open. The route was kept as it stands and taken to GDS and views, and the target listed it::

    make signoff: FAIL route:ecr_top (29271 router violations left in 5_route_drc.rpt and nets left open; the route was kept as it stands, and the routing check of its sign-off counts the open nets)

The top's sign-off
------------------

``signoff run signoff/ecr_top.toml -j 2``, started by the target at 22:47:50, had reported the groups
below by 01:39 (2 h 51 min), with the slow and typical timing runs of the capture mode then under way.
Excerpt of build/signoff_logs/ecr_top.log, reasons of the pending rows cut::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 78 s
            fail cells: 1.3165e+05 cells (at most 1.08e+05), buffers and ties aside; 72000 planned [open: ...]
    PASS  structure    7 of 7 items passed, 164 s
    PASS  design       14 of 14 items passed, 182 s
    PASS  placement    4 of 4 items passed, 200 s
    PASS  grid         7 of 7 items passed, 2071 s
    OPEN  rtl          0 of 1 items passed, 6123 s
            error run: read_slang: yosys exited with -9: no output; ...; read_verilog: yosys exited with 1: rtl/ecr_tracker_pkg.sv:87: ERROR: syntax error, unexpected '{'; ... [open: ...]
    PASS  equiv        6 of 6 items passed, 6134 s
    PASS  power        5 of 5 items passed, 6760 s
    PASS  crossings    11 of 11 items passed, 7735 s
    OPEN  ir           0 of 2 items passed, 9596 s
            fail drop/VDD: 2.17 % (at most 1.6), 15.2 mV at _191351_ (88.02, 31.59) [open: ...]
            fail drop/VSS: 2.1821 % (at most 1.6), 15.3 mV at clkbuf_leaf_148__049694_ (695.79, 3.24) [open: ...]

By 02:03 (3 h 15 min) three more groups had reported::

    PASS  bench        18 of 18 items passed, 10424 s
    PASS  coverage     3 of 3 items passed, 10894 s
    OPEN  lvs          5 of 7 items passed, 11287 s
            fail shorts: 538 shorts: VDD to VSS to _003787_ to _004671_, net36468 to rdat_data[152], ... and 533 more [open: ...]
            fail opens: 13 of 173238 nets open: net35734 (...), net13574 (...), clknet_0__051126_ (...), ...

The shorts and opens are those of the route left open (298 shorts and 12 opens on top_route_2's
unfinished route).

Power and drop are top_power_9's and make_signoff_1's to the instance and coordinate, with the engines
counted from this run's engine report. The size check counts the same 1.3165e+05 cells. The rtl check
did not decide: its reader, read_slang, was killed by the kernel when the machine ran out of memory (the
kernel log names yosys.bin with 36.9 GB resident, at about 00:29), as in make_signoff_1, and the
fallback reader cannot parse the package's assignment pattern. These three are open on their rows in
signoff/pending, so they do not fail the run by themselves.

Not reported by 02:03: macros, routing, drc, mutants, gatesim, the timing groups
(slack, electrical, parasitics, corners, sdc, clocks, constrained, exceptions), goals and levels. The
verdict of the top and the target's summary are therefore not known from this run.

Memory
------

The machine's memory in use, sampled once a minute, peaked at 45.3 GB of 47 GB at 00:29, in the top's
run, when the rtl check's reader was killed. While the engine's sign-off ran beside the top's layout,
the two used at most 19.4 GB together. No other job ran on the machine.
