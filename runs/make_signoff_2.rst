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
ecr_top sign-off, -j 2          22:47         no verdict: its last line came at 01:55, and the run
                                              ended with the machine's session a little later
=============================== ============= ===================================================

The target did not reach its own checks or its summary. On a later day the same build folder, untouched
since, was taken on by hand from the step that had not ended, alone on the machine, with the command
lines of scripts/signoff_all.sh:

=============================== ============= ===================================================
step                            start         result
=============================== ============= ===================================================
ecr_top sign-off, -j 3          03:19         no verdict: stopped at 08:37 (5 h 18 min) with
                                              drc, the timing audit, mutants and the
                                              rest still running (below)
own checks, in the script's     07:05         done at 07:19, beside the sign-off's drc, gate-level
order                                         simulation and timing audit (below)
=============================== ============= ===================================================

The sign-off ran with three cores rather than the target's two, to end sooner. Every group that both
sign-off runs reported came out the same, item by item; only the reasons of the pending rows printed
beside them differ. The commits between 1b380ed and this record change documents, records and the
pending rows, whose reasons the sign-off prints, and nothing that the build or a check reads otherwise.

The target's summary
--------------------

The target printed no summary: it was still waiting for the top's first sign-off when that run ended.
The lines it had printed are these::

    make signoff: FAIL route:ecr_top (29271 router violations left in 5_route_drc.rpt and nets left open; the route was kept as it stands, and the routing check of its sign-off counts the open nets)
    ecr_engine: SIGNOFF OPEN ecr_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults (log build/signoff_logs/ecr_engine.log)
      ecr_engine: OPEN  goals        0 of 1 items passed, 0 s
    make signoff: FAIL sign-off:ecr_engine (SIGNOFF OPEN ecr_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults)

With the steps taken on by hand, the list that the summary would hold is the one below, written here
from the logs; the script's summary code itself has not run on a real build. The top has no verdict,
so the script would list it as ``no verdict``:

* ``route:ecr_top``: 29,271 router violations and nets left open;
* ``sign-off:ecr_engine``: SIGNOFF OPEN, the throughput goal alone (segment cost 3,456 against 3,072);
* ``sign-off:ecr_top``: no verdict. Open: size, rtl (not decided), ir, parasitics, electrical, slack and
  lvs; not reported when the run was stopped: sdc, clocks, constrained, exceptions, routing, drc,
  mutants, goals and levels (below);
* ``check-targets:ecr_top``: the spine band (top signal wires on M6 over every engine outside its band)
  and the static drop (no sign-off report of the top to read);
* ``flat-timing``: setup and hold fail in every mode at both corners.

Passed: ``check-targets:ecr_engine``, ``scan:ecr_engine`` (8 of 8 chains), ``scan:ecr_top`` (40 of 40),
``xcheck`` (6 of 6) and ``gate-mbist`` (12 of 12). The target's reading of verdict lines is the one mended
in 1b380ed; tests/signoff_all/run.sh shows it on stand-ins, and this run shows it on a real SIGNOFF OPEN
line only.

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

The top's first sign-off
------------------------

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

Three more groups reported by 01:55, the log's last line::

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

Not reported before the run ended: macros, routing, drc, mutants, gatesim, the timing groups
(slack, electrical, parasitics, corners, sdc, clocks, constrained, exceptions), goals and levels.

The top's sign-off taken on
---------------------------

``signoff run signoff/ecr_top.toml -j 3 > build/signoff_logs/ecr_top.log``, the script's command line
with three cores, on the same build folder, started at 03:19:07 with nothing else on the machine, and
stopped at 08:37 (5 h 18 min) without a verdict. The groups that both runs reported came out the
same. Groups reported, with their times; reasons of the pending rows cut::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 67 s
            fail cells: 1.3165e+05 cells (at most 1.08e+05), buffers and ties aside; 72000 planned [open: ...]
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 148 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  placement    4 of 4 items passed, 188 s
    OPEN  rtl          0 of 1 items passed, 1279 s
            error run: read_slang: yosys exited with -9: no output; see /var/cache/ecr-build/signoff/ecr_top/rtl/read_slang-written/read.log; read_ver ...
    PASS  equiv        6 of 6 items passed, 3287 s
    PASS  crossings    11 of 11 items passed, 3983 s
    PASS  grid         7 of 7 items passed, 4242 s
    PASS  power        5 of 5 items passed, 5418 s
    PASS  bench        18 of 18 items passed, 5473 s
    PASS  coverage     3 of 3 items passed, 5502 s
    OPEN  ir           0 of 2 items passed, 7990 s
            fail drop/VDD: 2.17 % (at most 1.6), 15.2 mV at _191351_ (88.02, 31.59) [open: ...]
            fail drop/VSS: 2.1821 % (at most 1.6), 15.3 mV at clkbuf_leaf_148__049694_ (695.79, 3.24) [open: ...]
    PASS  macros       15 of 15 items passed, 9186 s
    OPEN  parasitics   0 of 3 items passed, 10899 s
            fail SS: 15 of 173110 loaded nets have no or partial parasitics (unrouted or open?): _058734_, clknet_0__051126_, net13574, net13902, net1 ...
    OPEN  electrical   12 of 25 items passed, 10900 s
            fail slew/func/SS: 682 pins over; worst rebuffer10143/A 1.048 ns (at most 0.32), rebuffer42420/A 0.8974 ns (at most 0.32) [open: ...]
    OPEN  slack        68 of 96 items passed, 10939 s
            fail setup/func/SS: -0.5387 ns (at least 0), rdat_ready to u_merge.u_output_gate.u_icg/ENA; 2900 of 104256 endpoints miss, by 251.1 ns in ...
            fail hold/func/SS: -0.36249 ns (at least 0), u_egr_stage_e3_c4.g_queue.entry[0][59]$_DFFE_PP_/QN to u_egr_stage_e3_c4.g_queue.entry[0][22] ...
            fail hold/shift/SS: -0.56332 ns (at least 0), u_apb_regs.request_wdata[26]$_DFFE_PP_/QN to u_apb_regs.u_core_side.mtx_wr_data[26]$_DFFE_PP ...
    PASS  corners      17 of 17 items passed, 10939 s
    OPEN  lvs          5 of 7 items passed, 12286 s
            fail shorts: 538 shorts: VDD to VSS to _003787_ to _004671_, net36468 to rdat_data[152], rdat_data[172] to rdat_data[179], net48826 to rda ...
            fail opens: 13 of 173238 nets open: net35734 (u_egr_stage_e1_c4.g_stall.data_q[90]$_DFF_P_/D on V1 at 703.269 174.303 um does not reach lo ...
    PASS  gatesim      24 of 24 items passed, 16106 s

Not reported when it was stopped:

* sdc, clocks, constrained and exceptions: the timing audit of func at SS had started at 06:20 and
  had checked 1,213 of the top's 2,137 ports (the audit's own table, timing/func/SS/audit.tsv);
  no audit of another mode or corner had started;
* drc: 81 of its 346 windows were done, at about 11 minutes of one core a window over the first
  55 (1 to 38 minutes), which puts the whole check at about 63 core-hours;
* mutants: its proof step, the yosys process that prepares the netlist for the proofs that set aside
  equivalent mutants, was killed by the kernel at 03:48:50 at 19.3 GB resident (kernel log; its log,
  mutants/proofs/proof.log, stops in the middle), and seven of its bench runs had ended by the stop;
  whether the check would have reported a result or an error after that kill was not seen;
* routing, goals and levels.

The rtl check's reader was killed by the kernel 21 minutes in, at 30.8 GB resident (kernel log, 03:40),
sooner than in the first run, since more checks ran beside it. With three cores the machine also ran out
of memory a second time, at 03:48, when the mutants check's proof step was killed; the first run, with
two cores, lost only the rtl reader. The electrical, parasitics and slack items that are open are those
of top_route_9, figure for figure.

The own checks
--------------

The own-check section of scripts/signoff_all.sh, its lines run by hand in its order on the same build
from 07:05 to 07:19, beside the sign-off's drc windows, gate-level simulation and timing audit:

=========================================== ====== ===================================================
step                                        result figure
=========================================== ====== ===================================================
make check-targets LEVEL=ecr_engine         pass   Vt mix, layers, spine band and drop of the engine
make check-targets LEVEL=ecr_top            fail   spine band: top signal wires on M6 over u_engine0
                                                   to u_engine3 outside their bands, 1,575, 1,546,
                                                   1,269 and 1,836 tracks; static drop: no sign-off
                                                   report of ecr_top (the run had not ended); Vt mix
                                                   (SLVT 6.0%, 5.2% with the engines) and layers pass
tests/scan/run.sh, engine                   pass   8 of 8 chains traced and shifted
tests/scan/run.sh, top with engine netlist  pass   40 of 40 chains
tests/xcheck/run.sh                         pass   6 of 6
tests/gate_mbist/run.sh                     pass   12 of 12, clean and with planted faults
make flat-timing                            fail   every mode at both corners (below)
=========================================== ====== ===================================================

Flat timing of the top's final netlist and extracted parasitics with four copies of the routed engine
(build/flat_timing/ecr_top_6_final/summary.txt)::

    corner  mode     setup WNS ps  setup TNS ps  setup failing  hold WNS ps  hold TNS ps  hold failing  unconstrained
    slow    func     -551.39       -580888.99    6139           -368.33      -65607.60    954           119
    slow    shift    -441.63       -3961.22      33             -593.76      -167146.98   2084          177
    slow    capture  -566.43       -618727.28    6404           -368.33      -69011.63    1172          177
    slow    mbist    -551.39       -580888.99    6139           -368.33      -65607.60    954           119
    fast    func     -231.61       -1982.88      49             -363.04      -145520.25   4574          119
    fast    shift    -64.70        -145.43       3              -370.16      -216894.92   4933          177
    fast    capture  -238.68       -2019.18      63             -363.04      -152893.57   4716          177
    fast    mbist    -231.61       -1982.88      49             -363.04      -145520.25   4574          119

The 119 unconstrained endpoints of func at SS are 72 bits of desc_data, 34 of scpl_data, 8 of sdat_tag,
2 of paddr and three register pins; they were not read further. The spine-band failure is new on this
list: the top's flow removes its M6 obstructions over the engines once the grid is built and adds none
outside the bands, so the router is free to take the M6 tracks between the engine's straps.

Memory
------

The machine's memory in use, sampled once a minute, peaked at 45.3 GB of 47 GB at 00:29, in the top's
run, when the rtl check's reader was killed. While the engine's sign-off ran beside the top's layout,
the two used at most 19.4 GB together. No other job ran on the machine.

In the sign-off taken on, memory in use peaked at 48.1 GB at 03:33, while the rtl check's reader grew;
after it was killed, at most 38.5 GB, with the own checks beside the sign-off at most 34.7 GB.
