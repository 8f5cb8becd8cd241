Engine, whole sign-off run on the RTL of 4a66de0 (``engine_signoff_6``)
=====================================================================

``signoff run signoff/ecr_engine.toml -j 3 --record`` at 432f298, on the engine of ``engine_flow_7`` (the
same build machine and build folder as the top's layout ``top_route_9``), with the top's RTL of 4a66de0 in
its bench. Its report stays under build/signoff/ecr_engine, where the top's power and levels checks read
it. The run took 2 h 7 min; the four modes' timing audits run one after another on one thread. Excerpt
of the verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  lvs          7 of 7 items passed, 336 s
    PASS  rtl          7 of 7 items passed, 793 s
    PASS  crossings    6 of 6 items passed, 1010 s
    PASS  equiv        6 of 6 items passed, 1089 s
    PASS  macros       7 of 7 items passed, 1366 s
    PASS  routing      6 of 6 items passed, 1814 s
    PASS  bench        13 of 13 items passed, 1821 s
    PASS  coverage     3 of 3 items passed, 2112 s
    PASS  power        3 of 3 items passed, 2698 s
    PASS  parasitics   3 of 3 items passed, 2738 s
    PASS  electrical   25 of 25 items passed, 2740 s
    PASS  slack        72 of 72 items passed, 2746 s
    PASS  corners      17 of 17 items passed, 2746 s
    PASS  ir           2 of 2 items passed, 3574 s
    PASS  gatesim      20 of 20 items passed, 3914 s
    PASS  drc          3 of 3 items passed, 4562 s
    PASS  mutants      2 of 2 items passed, 5269 s
    PASS  exceptions   3 of 3 items passed, 7643 s
    PASS  clocks       20 of 20 items passed, 7644 s
    PASS  constrained  33 of 33 items passed, 7644 s
    PASS  sdc          38 of 38 items passed, 7645 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ecr_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

    figures: bench_segment_cycles=108 bench_byte_columns=32 synth_cells=53314 cell_area_um2=8974.3
             power_mw=68.522 setup_slack_ns=0.036998 hold_slack_ns=0.008586 segment_cost=3456

The only open item is the throughput goal, as signoff/pending lists it: 108 cycles a segment at 32 byte
columns, 3,456 against 3,072. Gate-level simulation passes 20 of 20 in a whole run for the first time
(the bench fix of 98c0e62). Power of the engine on the top's workload, with the activity of
``u_engine0``: 68.52 mW, of which 28.33 mW in the memory macros. Static drop within the engine: 0.63% on VDD and 0.60% on
VSS at clkbuf_5_21__f_clk, against 0.8%. The mutant check passes: 26 of 30 caught over all logic (86.7%, at least 85%) and 17 of 20 in the
control draw (at least 70%). Its seven survivors, which no test has yet been written for, are:
'op_set == port_set_q' stuck at 1 (ingress, in u_crc.word_valid); 'res_word == 3'd7' stuck at 0
(u_outbuf.empty_last); u_landing.eligible[5] stuck at 0; the value after 'free = 1'b1;' stuck at 1
(u_landing.slot_free_q); u_landing.bank_write[1] stuck at 1 (cmd_data_q); u_mbist.addr_q[0] stuck at 1;
and the egress FIFO's empty-or-last-pop condition stuck at 1 (u_egress.fifo_info_q).
