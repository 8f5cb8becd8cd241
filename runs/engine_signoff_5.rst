Engine, whole sign-off run on the RTL of cc8d730 (``engine_signoff_5``)
======================================================================

``signoff run signoff/ecr_engine.toml -j 3 --record`` on the engine rebuilt on a new build machine
(``make views LEVEL=ecr_engine``, 8 threads), with the top's RTL of cc8d730 in its bench. Excerpt of
the verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  crossings    6 of 6 items passed, 496 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  macros       7 of 7 items passed, 868 s
    PASS  rtl          7 of 7 items passed, 986 s
    PASS  coverage     3 of 3 items passed, 1359 s
    PASS  bench        13 of 13 items passed, 1596 s
    PASS  parasitics   3 of 3 items passed, 1737 s
    PASS  electrical   25 of 25 items passed, 1737 s
    PASS  slack        72 of 72 items passed, 1740 s
    PASS  corners      17 of 17 items passed, 1740 s
    PASS  power        3 of 3 items passed, 1763 s
    PASS  ir           2 of 2 items passed, 2289 s
    PASS  drc          3 of 3 items passed, 2766 s
    OPEN  gatesim      0 of 20 items passed, 2771 s
    PASS  mutants      2 of 2 items passed, 3240 s
    PASS  exceptions   3 of 3 items passed, 4280 s
    PASS  constrained  33 of 33 items passed, 4281 s
    PASS  clocks       20 of 20 items passed, 4281 s
    PASS  sdc          38 of 38 items passed, 4282 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ecr_engine (not signed off): 26 passed; open: gatesim, goals; not applicable: frozen, antenna, re

gatesim failed in every run from the all-ones start state: the bench held ``trst_n`` low from time 0, so
the TAP's flops with an asynchronous reset (since ee40e4d) never saw an edge in simulation and ``tdo``
kept its start value of 1 (``ERROR cycle 14: tdo is not 0 while trst_n is low``). In silicon the level
clears them. The bench now lets ``trst_n`` fall just after time 0 (98c0e62); gatesim is rerun on its own
(``engine_gatesim_5``, runs.csv). The goal open is the throughput, as listed in signoff/pending.
