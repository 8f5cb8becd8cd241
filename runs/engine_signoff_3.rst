Engine, whole sign-off run
==========================

The sign-off command was run on the whole engine (``signoff run signoff/ecr_engine.toml --record``) on the
layout of commit 7ea4672 with the frozen RTL (39b0bb4) in its bench, after two grid changes that this
record explains. Its verdict::

    SIGNOFF OPEN ecr_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Only the throughput goal stays open, and it is listed in signoff/pending::

    fail segment_cost: 3552 (at most 3072) [open: the same figure, from the top's bench, ...]

The command's bench run read 111 cycles a segment; ``tb/run.sh`` reads 106 on the same RTL.

Static drop
-----------

The first whole run of the session failed the drop check on the engine's share of the limit::

    fail drop/VDD: 1.0789 % (at most 0.8), 7.55 mV at u_jobs.act_coef_q[125]$_DFFE_PP_ (107.217, 213.03)
    fail drop/VSS: 1.825 % (at most 0.8), 12.8 mV at input319 (44.847, 216)

The drop was ten times higher in the spine band than below it, where the M6 straps stand every 5.4 um.
In the band only three pairs remain, so M5 carries the current up to 12 um. With M5 straps of 0.312 um in
place of 0.12 um VDD passed and VSS read 0.87%, all of it in the top row. Moving the last pair to 6 um from
the edge made that row worse (1.05%), while the next row read 0.57%. That row's VSS rail lies on the north
edge, which the M5 straps stop short of, so it was fed only along its rails. The floorplan now leaves the
top row without a placement row.

================================= ============ ============
Grid                              VDD          VSS
================================= ============ ============
M5 0.12 um                        1.08%        1.83%
M5 0.312 um                       below 0.8%   0.87%
M5 0.312 um, pair 6 um from edge  below 0.8%   1.05%
M5 0.312 um, no top row           pass         pass (0.62% worst)
================================= ============ ============

Checks
------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  size         2 of 2 items passed, 81 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  macros       7 of 7 items passed, 480 s
    PASS  bench        13 of 13 items passed, 487 s
    PASS  parasitics   3 of 3 items passed, 492 s
    PASS  electrical   25 of 25 items passed, 494 s
    PASS  slack        72 of 72 items passed, 523 s
    PASS  corners      17 of 17 items passed, 524 s
    PASS  crossings    6 of 6 items passed, 570 s
    PASS  lvs          7 of 7 items passed, 605 s
    PASS  coverage     3 of 3 items passed, 619 s
    PASS  rtl          7 of 7 items passed, 1010 s
    PASS  routing      6 of 6 items passed, 1122 s
    PASS  gatesim      20 of 20 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 1671 s
    PASS  power        3 of 3 items passed, 1894 s
    PASS  exceptions   3 of 3 items passed, 2178 s
    PASS  constrained  33 of 33 items passed, 2180 s
    PASS  clocks       20 of 20 items passed, 2180 s
    PASS  sdc          38 of 38 items passed, 2182 s
    PASS  ir           2 of 2 items passed, 2203 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures: setup slack +37 ps (func, SS), hold slack +8.6 ps (FF), clock skew 32 ps, drop 0.62%, power
68.3 mW in the workload run (the macros taken from their Liberty, an estimate), lines 98% and branches 95%
covered, mutants caught 90% and 85% in control logic, 60,602 placed cells, no router or DRC violation.
