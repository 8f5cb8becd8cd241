Top, first whole sign-off run (``top_signoff_1``)
=================================================

The sign-off command ran once over the whole top (every check, not --only), in all four modes at the slow, typical and fast
corners, on the first pass of ``top_route_2`` (commit aa182b1, RTL of de502b9, route unfinished with
42,832 violations and 12 open nets; runs/top_route_2.rst). It ran with two jobs
(``signoff run signoff/ecr_top.toml -j 2``) because the top's 165,000 cells are above the command's
capacity for one level on this machine. It had no verdict yet when the session ended it, but nine checks
had failed, as a route that does not close must give. The lines below are from its log.

Checks
------

========== ======================= =================================================================
check      result                  cause
========== ======================= =================================================================
lock       pass
design     pass (14 of 14)
bench      pass (16 of 16)
coverage   pass (3 of 3)
placement  pass (4 of 4)
grid       pass (7 of 7)
power      pass (5 of 5)
macros     pass (15 of 15)
corners    pass (17 of 17)
gatesim    pass (20 of 20)          the bench on the synthesized and the final netlist
size       fail                    128,690 cells, at most 108,000 (design review L-2)
structure  fail (4 of 7)           loops and double drivers at scan_out; 116 unread inputs
rtl        error                   the reader was killed (exit -9) when memory ran out
equiv      fail (6 of 7)           loops only in the final netlist, at scan_out
crossings  fail (3 of 7)           no [[crossing]] entry for the APB and TAP handshakes
ir         fail (0 of 2)           fed at the M8 pin shapes only, since no bumps were given
lvs        fail (5 of 7)           298 shorts and 12 opens of the unfinished route
parasitics fail (0 of 3)           12 open nets
electrical fail (0 of 25)          1,353 pins over the slew limit at SS
slack      fail (39 of 72)         setup -494 ps, hold -297 ps in func at SS
========== ======================= =================================================================

The remaining checks (drc, routing, clocks, sdc, constrained, exceptions, mutants, levels, goals,
faults and record) had not reported after 4 hours, when the session ended the run: the
timing audit of func at SS had run for over an hour and the mutants had just started. They have no
result for this layout.

Excerpts::

    FAIL  size         1 of 2 items passed
            fail cells: 1.2869e+05 cells (at most 1.08e+05), buffers and ties aside; 72000 planned
    FAIL  structure    4 of 7 items passed
            fail loop: 32 combinational loops not listed under [[allow]] what = "loop":
              (load_slew34414, rebuffer30333, scan_out_gate_29), ...
            fail drivers: 32 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    FAIL  slack        39 of 72 items passed
            fail setup/func/SS: -0.49439 ns, u_egr_stage_e0_c2.g_stall.data_q[6] to
              u_egr_stage_e0_c3.g_stall.data_q[6]; 2900 of 103940 endpoints miss
            fail hold/func/SS: -0.29725 ns, u_merge.meta_entry[2][21] to u_merge.pack_info[1][23]/SI;
              2811 of 103931 endpoints miss
            fail output_setup/func/SS: -0.15341 ns, u_merge.output_data[27] to rdat_data[27]
            fail hold/shift/SS: -0.60779 ns, u_apb_regs.request_wdata[11] to
              u_apb_regs.u_core_side.cfg_quiet[11]
    FAIL  lvs          5 of 7 items passed
            fail shorts: 298 shorts: VDD to VSS to _003258_ to _003624_, net14457 to rdat_data[281], ...
            fail opens: 12 of 167805 nets open
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 54.72 % (at most 1.6), 383 mV at clkbuf_0__051602_ (342.036, 113.13)
            note: static, with ideal supplies: VDD over its 8 pin shapes on M8

What the run showed besides the route
-------------------------------------

* The loops, the double drivers and equiv's loops have one cause in our scan stitch. It takes each
  engine chain's ``scan_out`` port off its net and feeds the port through a gate and a buffer, but the
  net kept the port's name from synthesis, and a reader of the DEF joined it to the port again. The
  stitch now renames the net (f8612a3). The next build has not been signed off.
* The rtl check's reader was killed when the machine ran out of memory: a layout probe (top_route_3)
  and a picture ran beside the sign-off run at the time. The check was not run again.
* The configuration had no [[crossing]] entries for the APB and TAP handshakes, and none for the
  resets in the test modes. With them added, ``--only crossings`` passes 8 of 10 items
  (``top_signoff_1b``). Two fail: the raw ``presetn`` reaches the APB response registers through the
  reset synchronizer's AND (design review R3-8), and those registers now drive the APB outputs
  (45eeb0d); and the synchronizers' first stages hold on ``test_mode``, which the entry now names under
  ``gated_by`` and which was not run again.
* The drop check had no bumps. The configuration now gives one source a bump, at a 50 um pitch for
  each rail on the M9 straps of that rail. With them (``--only power,ir``, ``top_signoff_1c``) the drop
  is 11.43% on VDD, worst at a context macro in the column's south-west, and 11.61% on VSS, worst at the
  north edge, against 1.6%, at 166 mW in all. The pins over 1.6% (238,000 on VDD) lie across the whole
  column, under the tracker, the ingress and the matrix cache, and under the merge, so the grid over the
  column is too weak for its share rather than cut at one via. It has not been redrawn yet::

      fail drop/VDD: 11.43 % (at most 1.6), 80 mV at u_tracker.u_pipe.g_bank[1].u_context.u_macro (98.7, 16.944)
      fail drop/VSS: 11.61 % (at most 1.6), 81.3 mV at u_ingress.port_data[528]$_DFFE_PP_ (119.637, 233.82)
