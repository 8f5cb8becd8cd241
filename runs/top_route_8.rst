Top, first pass of the RTL of this round (``top_route_8``)
=========================================================

What was run
------------

``make views LEVEL=ecr_top PNR_THREADS=8 ROUTE_KEEP_OPEN=1 DETAILED_ROUTE_END_ITERATION=4`` at cc8d730,
which holds the reset, TAP, APB and tracker fixes of this round, the pins in the order of the
integration notes and the east end's own reset synchronizer. Then sign-off in groups, each with its
own ``--out``: lock, design, structure, equiv, placement, grid, macros and crossings; power and ir;
the timing checks; design, bench and gatesim. The project's scan shift, gate-level MBIST and
unknown-value check ran on the final netlist.

Two builds before it were stopped after their trees, each for a reset path that crossed the die in
one cycle: the core reset's synchronizer in the column to ``rdat_valid`` (-489 ps, ``top_cts_23``),
then to the merge's output register and the east end's local reset registers (-567 ps). The east end
now has its own synchronizer of ``rst_n`` (a6036d6, cc8d730).

Layout
------

=========================== ==================== ==================== ===========================
stage                       setup WNS            hold WNS             routing
=========================== ==================== ==================== ===========================
after the tree (top_cts_24) -481.5 ps            -346.5 ps
global route                                                          94,190 tracks over, 19% of
                                                                      the die above 100%
detailed route, 4 rounds                                              297,761 violations
=========================== ==================== ==================== ===========================

The worst paths after the tree run from ``rdat_ready`` into the merge's output clock gate and from the
column's core reset synchronizer into channel 3's local reset registers (-360 ps). Detailed routing
did not converge (565,411 violations before its third round) and was stopped at four rounds.

Sign-off
--------

Excerpts of the verdicts::

    PASS  lock         2 of 2 items passed
    FAIL  design       13 of 14 items passed
            fail bench/runs: 16 runs (at most 12)
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    FAIL  crossings    11 of 12 items passed
            fail pending/*: nothing fails under the pending row ecr_top:crossings: remove the row
    PASS  power        5 of 5 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.1914 % (at most 1.6), 15.3 mV at u_tracker.u_pipe.g_bank[0].u_context.u_macro
            fail drop/VSS: 1.6949 % (at most 1.6), 11.9 mV at clkbuf_16_0_0__049698_ (352.35, 110.16)
    OPEN  parasitics   0 of 3 items passed
    OPEN  electrical   12 of 25 items passed
    OPEN  slack        55 of 96 items passed
            fail setup/func/SS: -0.50933 ns, u_ing_stage_e3_c3.g_queue.full_q to u_ing_stage_e3_c0...u_icg/ENA
            fail hold/func/SS: -0.48894 ns, u_merge.meta_entry[3][70] to u_merge.meta_entry[3][99]/SI
    PASS  corners      17 of 17 items passed
    PASS  design       14 of 14 items passed   (with the bench's twelve runs, 98c0e62)
    PASS  bench        18 of 18 items passed

The design check's limit of twelve bench runs led to chaining the new tests in two runs (98c0e62);
crossings' only failure was the stale pending row, which is removed. Power is 446 mW on the workload.

Own checks on the final netlist: scan trace and shift 40 of 40 chains (``top_scan_4``), MBIST through
the TAP 12 of 12 (``top_gate_mbist_4``), unknown values after reset 6 of 6 (``top_xcheck_6``).

Not run or not finished
-----------------------

* The timing group's sdc, clocks, constrained and exceptions checks, and gatesim, had not reported when
  these excerpts were taken; runs.csv records their results where they came.
* routing, lvs, drc, antenna, rtl, coverage, mutants, goals and levels were not run on this layout.
* The top's hand-off SDC files failed at first: in the open timer the kit's clock gate passes no rising
  edge while case analysis holds its enable, so the sign-off helper found no register clocked upright
  for ``pclk`` and ``scan_clk``. With b8d187a the reference register of such a clock is taken by its
  arrival of the edge that reaches it; all twelve files were then written and load on their own
  (``make check-view-sdc``).
