Top, first pass of the abandon fix (``top_route_9``)
===================================================

What was run
------------

The tracker's abandon fix (4a66de0) changes the top's RTL alone, so the top was laid out again on a
new machine at 4a4cc5c, after the engine had been rebuilt there from the same sources
(``make views LEVEL=ecr_engine PNR_THREADS=8``, detailed route clean after five rounds). Then::

    make views LEVEL=ecr_top PNR_THREADS=8 ROUTE_KEEP_OPEN=1 DETAILED_ROUTE_END_ITERATION=10

Sign-off ran in groups, each with its own ``--out``: lock, design and bench; structure, placement,
equiv, grid, power, crossings, ir, macros and corners; the timing checks; routing, antenna and
gatesim. The project's scan shift, gate-level MBIST and unknown-value check ran on the final netlist.

The fault
---------

With the matrix cache empty and firmware serving no miss, each engine's set 0 held its coefficient
register for a committed read parked on a miss. Reads that then committed on set 1 of the same
engines waited for that register with their late original reads still outstanding, and the scanner
never abandoned them, against ABANDON 2,000.
A committed set counted as parked only if it held the register and had seen a miss. With 4a66de0 a
committed set counts as parked until its own coefficients are in its engine's register, which is
exactly a committed decode that has not started.

The bench's new test ``coef_wait_abandon`` fails on 5b38040 and passes on 4a66de0. Both runs below are
``tb/run.sh "+test=coef_wait_abandon +seed=3"``, the old one with ``TB_RTL`` at a copy of the RTL of
5b38040. The test stops at the first phase's failures on the old RTL.

=================================== ================================ ================================
bench figure, cache empty           5b38040                          4a66de0
=================================== ================================ ================================
records of blocked reads 0 to 2     none, 2,417 to 2,427 cycles      status 3, 2,270 to 2,278 cycles
                                    after the last read              after the last read
STALE_COUNT after the late reads    2, expected 3                    3
slots of the blocked reads          not checked                      free 8,311 cycles after the last
                                                                     record (QUIET 8,000)
verdict                             BENCH FAIL                       BENCH PASS
=================================== ================================ ================================

With the blocked reads' own masks loaded first (second phase), 4a66de0 gives the same records and
STALE_COUNT, and the slots are free after 8,282 cycles. All fourteen bench runs pass on 4a66de0
(``tb/run.sh``, 54 s).

Layout
------

=========================== ==================== ==================== ===========================
stage                       setup WNS            hold WNS             routing
=========================== ==================== ==================== ===========================
synthesis                                                             131,866 cells, 88,383 um2
after the tree (top_cts_25) -494.8 ps            -216.6 ps
global route (repair)       -1,132.3 ps          -408.7 ps            18,081 tracks over, 9.1% of
                                                                      the die above 100%
detailed route, 10 rounds                                             29,271 violations, 15 nets
                                                                      open
=========================== ==================== ==================== ===========================

The tree's repair added 11,568 hold buffers and found no room in the rows for more. The worst path
after the tree, in the stage report (``make report STAGE=4_cts``), runs from the stall register of
engine 3's ingress channel 2 into channel 0's data clock gate, as at global route; the tree step's own
repair ended on ``rdat_ready`` into the merge's output clock gate (-522 ps). Detailed routing fell from
89,447 violations before its first round to 29,267 after four. The router then started again from
those wires, found none better in six more rounds (15,522 to 41,076) and put them back, so the route
ended with 29,271 violations, most of them shorts on M7 (3,879) and M6 (2,716) and end-of-line
keep-outs on M4 (2,105). It did not converge. The layout went on to GDS and views as a first pass
(``ROUTE_KEEP_OPEN=1``), and its extraction ran with connection faults allowed.

Sign-off
--------

Excerpts of the verdicts::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  crossings    11 of 11 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 2.1451 % (at most 1.6), 15 mV at _191351_ (88.02, 31.59)
    PASS  macros       15 of 15 items passed
    PASS  corners      17 of 17 items passed
    figures: die_area_um2=1.6687e+05 core_area_um2=1.6687e+05 cell_area_um2=30931 power_mw=162.76

    OPEN  electrical   12 of 25 items passed
            fail slew/func/SS: 682 pins over; worst rebuffer10143/A 1.048 ns (at most 0.32)
    OPEN  parasitics   0 of 3 items passed
            fail SS: 15 of 173110 loaded nets have no or partial parasitics (unrouted or open?)
    OPEN  slack        68 of 96 items passed
            fail setup/func/SS: -0.5387 ns (at least 0), rdat_ready to u_merge.u_output_gate.u_icg/ENA
            fail output_setup/func/SS: -0.073546 ns (at least 0), u_merge.output_valid$_DFFE_PP_/QN to rdat_valid
            fail hold/func/SS: -0.36249 ns (at least 0), u_egr_stage_e3_c4.g_queue.entry[0][59]$_DFFE_PP_/QN
                 to u_egr_stage_e3_c4.g_queue.entry[0][22]$_DFFE_PP_/SI
            fail hold/shift/SS: -0.56332 ns (at least 0), u_apb_regs.request_wdata[26]$_DFFE_PP_/QN
                 to u_apb_regs.u_core_side.mtx_wr_data[26]$_DFFE_PP_/D
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed
    FAIL  routing      3 of 44 items passed
            fail opens: 15 of 173236 signal nets open
    figures: wire_length_um=2.7082e+06

The power (162.76 mW) and drop (VSS 1.42%) of this group leave out the four engines: no engine run was on the
machine, so the power check took ecr_engine from its Liberty view, which carries no power (its note says so,
and its table lists u_engine0 to u_engine3 at 0 W). With the engine's run the same layout reads 436.85 mW
and 2.17% on VDD and 2.18% on VSS, both open (``top_power_9``, runs/top_power_9.rst). Against
top_route_8, the slack check passes 68 items rather than 55, 682 pins rather than 1,484 exceed the slew
limit at SS, and 15 nets rather than 39 lack parasitics. Gate-level simulation passes 24 of 24 at the top
for the first time. The routing check fails on the router's own faults, listed in its violations file.

Own checks on the final netlist, with the routed engine netlist: scan trace and shift 40 of 40 chains
(``top_scan_5``), MBIST through the TAP 12 of 12 (``top_gate_mbist_5``), unknown values after reset 7 of
7 (``top_xcheck_7``). The pin-order file passes the integration notes' order, and the 12 hand-off SDC
files of each level load on their own (``make check-view-sdc``).

Not run or not finished
-----------------------

* lvs did not decide: its process was killed by the machine running out of memory at 16.7 GB, while
  the timing and routing groups ran beside it.
* The timing group's sdc, clocks, constrained and exceptions checks had not reported after more than
  three hours and were stopped at the end of the session.
* drc, rtl, size, coverage, mutants, goals and levels were not run on this layout. No whole engine run
  was made on this machine: the engine rebuilt with the same cell count and area as engine_signoff_5
  (``engine_flow_7``), but the levels check needs a run on the same GDS.
