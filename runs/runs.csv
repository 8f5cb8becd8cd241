run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
engine_place_1,ecr_engine,place,-2.4,-2.4,,,,8747.6,60904,first placement; ideal clocks
engine_flow_1,ecr_engine,place,-1.8,-29.0,,,,8773.8,60793,end latches at the scan_out pins; ideal clocks
engine_flow_1,ecr_engine,cts,14.5,0.0,7.8,,,9034.1,62887,port budgets at the mean clock arrival; repaired after the tree
engine_flow_1,ecr_engine,final,18.6,0.0,3.4,,0,,,extracted; layout SDC with scan_en free
engine_flow_2,ecr_engine,place,-16.5,-16.5,,,,8676.0,58313,RTL with 48-bit COEF jobs; one macro read path
engine_flow_2,ecr_engine,final,13.5,0.0,7.8,,0,8996.3,60961,extracted
engine_flow_3,ecr_engine,place,13.3,0.0,,,,8670.0,58286,pins packed at the ends of the north edge
engine_flow_3,ecr_engine,final,21.1,0.0,5.4,,0,8952.4,60468,extracted; floorplan check passed
top_place_1,ecr_top,place,-1391.2,-9188384.7,4.6,,,39634.7,264653,engines as hardened blocks; column 245 um; ideal clocks
top_place_2,ecr_top,place,-1717.3,-5136805.5,5.7,,,31781.6,218967,test_mode held off in the layout SDC; merge registers in the east channel; rdat_ready fans out to the 512-bit output register
engine_flow_4,ecr_engine,place,14.0,0.0,,,,8670.6,58294,scan_out pins driven by buffers; ideal clocks
engine_flow_4,ecr_engine,cts,17.1,0.0,3.9,,,8898.5,59470,after the tree and repair
engine_flow_4,ecr_engine,final,22.3,0.0,1.1,,0,8993.6,60430,extracted; equivalent to the RTL; floorplan check passed
top_cts_1,ecr_top,cts,-1219.7,-2248862.3,-5.1,,,32107.2,213379,after the tree and repair; worst paths from presetn through the reset gate
top_cts_2,ecr_top,cts,-1227.9,-1804737.9,-9.6,,,36905.1,237595,RTL of 08:45 (186,335 synthesized cells); presetn fan-out; merge output mux and pack enables at -933 and -840 ps
top_synth_cg_1,ecr_top,synth,-1212,,,,,,168923,clock gating on; engines black boxes; estimate
top_synth_cg_2,ecr_top,synth,-1199,,,,,,131496,tracker table and channel stages; size check fails at 131140
top_route_1,ecr_top,global route,,,,2005982,,,,global route stopped with congestion (GRT-0116): 2.0 million tracks short on 558,606 gcell edges
engine_signoff_1,ecr_engine,sign-off timing,34.4,,9.6,,,,,engine_flow_3; all modes and corners; electrical failed on unbuffered scan_out pins
engine_signoff_2,ecr_engine,sign-off timing,35.6,,8.9,,,8993.6,,engine_flow_4; timing placement macros grid all pass
engine_flow_5,ecr_engine,final,37.0,0.0,8.6,,0,8974.3,60602,0.312 um M5 straps and no placement row on the north edge (7ea4672); sign-off IR 0.59%
top_place_3,ecr_top,place,-3554.7,-5778984.7,7.3,,,36791.3,227502,channel regions with hard blockages under the engines; detailed placement failed (DPL-0033); figures of the resized stage
top_place_4,ecr_top,place,-2697.4,-1211006.0,7.3,,,31690.6,167987,soft blockages; logic with a single group's inputs joins that group
top_place_5,ecr_top,place,-2417.0,-1527390.2,1.8,,,31852.8,170371,clock gates join their registers' group; local reset registers
top_cts_3,ecr_top,cts,-1935.9,-1264407.9,-667.1,,,35300.8,206277,clock tree latency 86 to 1880 ps (skew 1794 ps)
top_grt_1,ecr_top,global route,,,,911486,,,,global route of top_cts_3 with congestion allowed: 251130 gcell edges short
top_place_6,ecr_top,place,-1944.1,-1767667.7,1.9,,,32009.3,172280,RTL freeze 39b0bb4; clock gates sized by load
top_cts_4,ecr_top,cts,-1600.9,-1281211.7,-574.9,,,34178.7,193082,frozen RTL; tree latency 48 to 1659 ps; 13899 hold buffers
top_grt_2,ecr_top,global route,,,,910931,,,,global route of top_cts_4 with congestion allowed: 256422 gcell edges short, worst in the north channel over u_engine2
engine_signoff_3,ecr_engine,sign-off,37.0,,8.6,,0,8974.3,60602,whole run SIGNOFF OPEN: 27 passed; goals open (segment_cost 3552); drop 0.62%
top_mutants_1,ecr_top,mutants,,,,,,,,17 of 30 caught and 11 of 20 in control logic; fails the bars (85% and 70%)
top_equiv_1,ecr_top,equivalence,,,,,,,193082,the top's netlist after the tree (top_cts_4) proved equal to the frozen RTL with scan_en at 0
top_early_1,ecr_top,early sign-off,,,,,,,172280,SIGNOFF FAIL: lock and placement pass; exceptions (6 without a reason) constrained and sdc fail on the test clocks and scan ports
top_place_7,ecr_top,place,-2331.5,-1799031.3,1.7,,,32014.6,172345,scan outputs gated by scan_en; worst path the merge to rdat_data[182]
top_cts_5,ecr_top,cts,-1949.5,-1361596.4,-327.8,,,35545.8,208715,tree latency 48 to 1539 ps in 36 levels; layout gate with ecr_top-flow-setup and -hold listed
top_early_2,ecr_top,early sign-off,,,,,,,172345,SIGNOFF PARTIAL: lock placement exceptions constrained sdc pass (5 of 5)
top_grt_3,ecr_top,global route,,,,771363,,,208715,congestion allowed on top_cts_5; worst the north channel over u_engine2 (103204 tracks short)
top_flat_1,ecr_top,flat timing,-497.6,-281413.6,-286.4,,,,451144,top_cts_5 netlist with routed engines; no top parasitics (estimate); all modes FAIL
top_mutants_2,ecr_top,mutants,,,,,,,,23 of 30 caught and 13 of 20 in control logic at e8b569b; bars 85% and 70% not met
top_place_8,ecr_top,place,-2321.0,-1942096.4,-3.8,,,32041.9,170580,RTL d92cb9c (splitter and slot-count fix); 135050 synthesized cells
top_early_3,ecr_top,early sign-off,,,,,,,170580,SIGNOFF PARTIAL on top_place_8: lock placement exceptions constrained sdc pass (5 of 5)
top_cts_6,ecr_top,cts,-1586.7,-1422505.5,-432.8,,,35078.4,199437,tree latency 73 to 897 ps; layout gate passes with setup and hold listed
top_equiv_2,ecr_top,equivalence,,,,,,,199437,top_cts_6 netlist proved equal to the RTL at d92cb9c with scan_en at 0
top_mutants_3,ecr_top,mutants,,,,,,,,23 of 30 and 13 of 20 at 11f1241 on the fixed RTL; same survivors as top_mutants_2
top_east_1,ecr_top,place,-952.0,-544987.6,3.2,154403,,31999.4,170217,probe: east strip 30 um with the merge and channel 4 stages in it; RTL 30465c0; not in the flow (channel limit 12 um)
top_east_2,ecr_top,place,-1369.7,-718239.0,2.0,179831,,32029.8,170350,probe: as top_east_1 and channel 0 region 24 um into the column; worse; dropped
top_grt_4,ecr_top,global route probe,,,,545523,,,170580,top_place_8 placement routed with congestion allowed; 37% of the die over capacity
top_mutants_4,ecr_top,mutants,,,,,,,,24 of 30 caught (80%; 85% needed) and 14 of 20 in control logic (passes) at 0bd5a27 after the MBIST planted-fault runs
top_east_3,ecr_top,place,-1006.3,-644064.8,3.8,128429,,29047.5,158943,probe: as top_east_1 with every lane handshake stage a plain register (structure only; ignores ready); 127503 synthesized cells
top_place_9,ecr_top,place,-3760.7,-2077162.7,7.2,,,,171392,RTL 0bd5a27 (MBIST controller fix); 134649 synthesized cells; die 725.976 x 233.82 um after the outline rounding fix
top_early_4,ecr_top,early sign-off,,,,,,,169825,SIGNOFF PARTIAL on top_place_9: lock placement exceptions constrained sdc pass (5 of 5)
top_cts_7,ecr_top,cts,-4021.3,-2734427.3,-463.4,,,33878.7,190331,tree latency 48 to 1458 ps; worst path u_merge.pack_full to a merge clock-gate enable; layout gate passes with setup and hold listed
top_equiv_3,ecr_top,equivalence,,,,,,,190331,top_cts_7 netlist proved equal to the RTL at 0bd5a27 with scan_en at 0
top_scan_1,ecr_top,scan shift,,,,,,,190331,top_cts_7 netlist with engine chain models: 40 of 40 chains traced and shifted in 81 s
top_grt_5,ecr_top,global route probe,,,,783720,,,190331,top_cts_7 routed with congestion allowed; 213283 gcell edges short; 47% of the die over capacity; worst north channel over u_engine2
top_mutants_5,ecr_top,mutants,,,,,,,,24 of 30 and 14 of 20 at c50d4c6 (faults planted through the models' package; counterexample cases); same survivors
ci_dryrun_1,both,CI script,,,,,,,,.ci/run on a clean clone at 437de16 with an empty HOME: CI passed in 74 minutes; top after its tree identical to top_cts_7
top_synth_10,ecr_top,synthesis,,,,,,,127313,RTL c1e2157 (single-register lanes held by the engine's or the merge's ready; one merge output register); 47102 registers; layout estimate -131 ps
top_place_p1,ecr_top,place,-2427.7,-1208196.2,2.5,,,29172.5,161582,probe: RTL c1e2157 with the former regions (merge over the east channel and the north channel over u_engine3); not in the flow
top_place_10,ecr_top,place,-1660.0,-294094.6,-5.7,,,28786.9,156771,RTL c1e2157 at 8f361bb; merge and channel 4 stages in one region over the 12 um east channel; die 706.644 x 233.82 um; east end 54% of the channel synthesized
top_grt_6,ecr_top,global route probe,,,,120066,,,156771,top_place_10 routed with congestion allowed; 10104 gcell edges short; 17% of the die; worst east channel vertical (24841) and north channel over u_engine0 and u_engine1
top_cts_8,ecr_top,cts,-467.3,-154280.3,-183.9,,,29961.2,165735,top_place_10 after its tree and repair; tree latency 52.6 to 1115.8 ps; worst path scan_in[26] to u_engine3 (flow SDC times scan pins on clk)
top_place_p2,ecr_top,place,-1670.3,-209529.8,-5.9,,,28741.2,156321,probe of 44b3c0a: core M6 straps kept off the engines' bands and rdat_data pins by 128-bit chunk
top_grt_7,ecr_top,global route probe,,,,82924,,,156321,top_place_p2 routed with congestion allowed; 6434 gcell edges short; 15% of the die; east channel vertical 19883 short
top_place_p3,ecr_top,place,-1285.8,-256881.7,-3.1,,,,155448,probe of 44b3c0a with the channel regions cut to their cells' needs and soft blockages over the north channel; not in the flow as such
top_grt_p3,ecr_top,global route probe,,,,71871,,,155448,top_place_p3 routed with congestion allowed; 10545 gcell edges short; 12% of the die; east channel vertical 1601 short
top_place_p4,ecr_top,place,-1369.2,-301404.4,-5.2,,,,157249,probe of 44b3c0a with a 30 um east strip (wider than the 12 um channel limit); not in the flow
top_grt_p4,ecr_top,global route probe,,,,97883,,,157249,top_place_p4 routed with congestion allowed; 12324 gcell edges short; 14% of the die; overflow moves to the spine over u_engine0 and u_engine1
top_synth_11,ecr_top,synthesis,,,,,,,128644,RTL d3f08c1 (two-entry ingress stage beside each engine again); 48358 registers; layout estimate -144 ps
top_place_11,ecr_top,place,-1596.1,-132007.7,-1.3,,,,154064,RTL d3f08c1 at 172704f; die 711.882 x 233.82 um; east channel 11.95 um at 59% synthesized
top_grt_8,ecr_top,global route probe,,,,38196,,,154064,top_place_11 routed with congestion allowed; 1 gcell edge short of free tracks; 9% of the die over 115%
top_cts_9,ecr_top,cts,-448.0,-192191.2,-196.7,,,30525.0,165018,top_place_11 after its tree and repair; tree latency 67 to 1155 ps (east end about 1000 ps against a mean of 811); worst path rdat_ready to the merge's output clock gate
top_grt_9,ecr_top,global route probe,,,,20280,,,165018,top_cts_9 routed with congestion allowed; 3 gcell edges short of free tracks; 10% of the die over 115%; the router reads that most such dies close
top_early_5,ecr_top,early sign-off,,,,,,,154064,SIGNOFF PARTIAL on top_place_11 (d3f08c1): lock placement exceptions constrained sdc pass (5 of 5)
top_cts_10,ecr_top,cts,-676.0,-387009.6,-462.7,,,30413.1,163232,top_place_11 with the tree options to copy clock gates and wait for late inputs (b61f362); worse after repair than top_cts_9 and taken back
top_grt_10,ecr_top,global route probe,,,,31626,,,163232,top_cts_10 routed with congestion allowed; 317 gcell edges short; 13% of the die
top_gate_mbist_2,ecr_top,gate-level MBIST,,,,,,,128644,tests/gate_mbist on the synthesized top of d3f08c1 with the routed engine: 12 of 12 pass
top_xcheck_2,ecr_top,unknown-value check,,,,,,,128644,tests/xcheck on the synthesized top of d3f08c1 with the routed engine: 6 of 6 pass
top_cts_9b,ecr_top,cts,-448.0,-192191.2,-196.7,,,30525.0,165018,top_cts_9 rebuilt at 2da8b70 after the tree options were taken back: identical figures; SLVT 6.9% of its cells
top_equiv_4,ecr_top,equivalence,,,,,,,165018,top_cts_9b netlist proved equal to the RTL of d3f08c1 with scan_en at 0
top_scan_2,ecr_top,scan shift,,,,,,,165018,top_cts_9b netlist with engine chain models: 40 of 40 chains traced and shifted
engine_flow_6,ecr_engine,final,,,,,,,,engine rebuilt from committed files at c132485 on a new machine (make views LEVEL=ecr_engine at 8 threads); tree latency 281.9 to 288.8 ps; views written one corner a session
top_cts_9c,ecr_top,cts,-448.0,-192191.2,-196.7,,,30525.0,165018,top_cts_9b rebuilt from committed files at c132485 on a new machine (make cts LEVEL=ecr_top at 8 threads): identical figures; synthesis to tree in 12.5 minutes
top_cts_11,ecr_top,cts,-727.5,-214303.7,-125.2,,,30958.0,170576,probe (not taken): merge output register under five clock gates, one a 128-bit chunk of rdat_data and one for the beat's info (runs/top_cts_11_merge_gates.diff on d3f08c1), 6 threads; gates' clock pins at 811 ps against 331; output_load placed at the south edge and rdat_ready strung through 18 repair buffers via the north-east corner
top_mutants_6,ecr_top,mutants,,,,,,,,CI dry run on a clean clone of c132485 (RTL d3f08c1): 24 of 30 caught over all logic (2 more proved equivalent), coverage 3 of 3; the same score as at 0bd5a27
top_route_1,ecr_top,route,,,,8,55240,,165018,top_cts_9c (d3f08c1) into detailed routing at 8 threads with global congestion allowed (8 gcell edges short; without it GRT-1285 stops at the north channel over channel 1: 2587 nets for 2237 tracks); the router rests after 12 rounds and 25 minutes with 55240 violations and unrouted nets; no database saved (runs/top_route_1.rst)
top_cts_12a,ecr_top,cts,-581.6,-287701.2,-0.0,,,31177.0,175608,probe at 6 threads: egress lanes without a stage in channel 4 (not taken)
top_cts_12b,ecr_top,cts,-697.7,-337740.4,-130.6,,,30864.0,170927,probe at 6 threads: 12a and the merge's output as a two-entry queue (runs/top_cts_12_east_queue.diff; not taken); repeated with the same figures
top_cts_12c,ecr_top,cts,-659.5,-410407.4,-17.2,,,31553.7,180595,probe at 6 threads: 12b and one buffer in the east channel for its 721 clock sinks before the tree (not taken)
top_cts_12d,ecr_top,cts,-1291.2,-1536106.5,-138.5,,,32922.6,192072,probe at 6 threads: 12b with no inferred clock gates in the merge (not taken)
top_cts_12e,ecr_top,cts,-839.2,-1122988.3,-1028.3,,,30708.7,168171,probe at 6 threads: 12b with the east channel's clock built by hand and the tree builder given the other clock nets alone; gated branches left without buffers (not taken)
top_cts_13,ecr_top,cts,-402.4,-272242.6,-134.2,,,30075.4,162968,probe at 6 threads: 12b and no pass-through stages in channel 1 (runs/top_cts_13_channel1.diff); global route 335 gcell edges short against 3 for top_cts_9c by the same script; not taken
top_cts_14a,ecr_top,cts,-403.0,-403980.0,-262.8,,,30762.9,165902,probe at 8 threads: 12b with the APB and engine reset fixes (first version of the APB change)
top_cts_14b,ecr_top,cts,-566.4,-266301.4,-130.1,,,31318.2,178297,probe at 8 threads: 12a with the APB and engine reset fixes
top_cts_14c,ecr_top,cts,-501.8,-160335.1,-310.2,,,30759.3,168059,probe at 8 threads: the APB and engine reset fixes alone (first version of the APB change)
top_synth_15,ecr_top,synthesis,,,,,,,129606,RTL 3794f15 (APB response from registers; a reset register per engine); 48397 registers; layout estimate -123 ps
top_cts_15,ecr_top,cts,-474.9,-206042.2,-80.4,,,30646.5,167626,RTL 3794f15 at 8 threads; worst rdat_ready into the merge's arbiter and the tracker's decide loop; pclk group +1894 ps (was -227); no engine rst_n among the failing ends
top_equiv_5,ecr_top,equivalence,,,,,,,167626,top_cts_15 netlist proved equal to the RTL of 3794f15 with scan_en at 0
top_unit_infra_3,ecr_top,unit tests,,,,,,,,tests/unit/infra on 3794f15: 10 of 10 with the mutants; the first APB change failed its first access after a core reset and was corrected
top_xcheck_3,ecr_top,unknown-value check,,,,,,,129606,tests/xcheck on the RTL of 3794f15 and its synthesized top: 6 of 6 pass
top_cts_16,ecr_top,cts,-395.4,-189454.3,-152.9,,,30563.6,165225,probe at 8 threads on the RTL of 3794f15: the tree built with -max_skew 60 (tools' tree options); latency still 92 to 1161 ps, the builder reads its own skew as met; setup better and hold worse than top_cts_15; not taken
top_mutants_7,ecr_top,mutants,,,,,,,,CI dry run on a clean clone of 56cb278: 23 of 30 caught over all logic (2 more proved equivalent) and 16 of 20 in control logic; new survivor 7 (the APB reset synchronizer's test-mode bypass stuck at 1) after the APB change; CI passed in 50 minutes and reproduced top_cts_15 exactly
top_mutants_8,ecr_top,mutants,,,,,,,,CI dry run on a clean clone of de502b9 (the resets run expects the access over the release of presetn on edge 3 or 4): 24 of 30 over all logic (2 more proved equivalent) with the same six survivors as top_mutants_6; 15 of 20 in control logic
top_equiv_6,ecr_top,equivalence,,,,,,,,top netlist after the tree on the RTL of de502b9 (6 threads) proved equal to the RTL with scan_en at 0
top_xcheck_4,ecr_top,unknown-value check,,,,,,,,tests/xcheck on the RTL of de502b9 and its synthesized top: 6 of 6 pass; tests/unit/infra 10 of 10
top_cts_17,ecr_top,cts,-329.5,-197831.1,-226.6,,,30611.1,165186,CI dry run on a clean clone of de502b9 (8 threads; 128932 synthesized cells): worst the core reset into the east end's local reset registers and hold between the merge's packers and output register; CI passed in 39 minutes
top_route_2,ecr_top,route,-722.9,-650490.5,-526.3,28987,42832,,,first pass to GDS at aa182b1 (RTL of de502b9; top_cts_17 rebuilt at 8 threads): global route with congestion allowed (10% of the die above what detailed routing can fill; 17 gcell edges short); WNS/TNS/hold from the repair on global-route parasitics; detailed route rested after 11 rounds with 42832 violations and 12 open nets (13181 in channel 1); kept with ROUTE_KEEP_OPEN=1 and extracted despite 6574 connection faults (runs/top_route_2.rst)
top_route_3,ecr_top,route probe,-946.3,-503530.9,-256.9,13063,42404,30647.5,169729,ingress lanes without pass-through stages and job stages fed from channel 0 (runs/top_route_3_lanes.diff; 6 threads): channel 1 fell from 13181 to 4112 violations but the total stayed and the east end took more; segment_cycles 105 (tb/run.sh) and 109 (sign-off bench); not taken; WNS/TNS/hold from the global-route repair and cells after the tree (4_cts: -394.6 ps / -100.3 ps hold)
top_scan_3,ecr_top,scan shift,,,,,,,,final top netlist of top_route_2 with each engine as a model of its chains: 40 of 40 chains shift in 25 s
top_gate_mbist_3,ecr_top,gate-level MBIST,,,,,,,,final top netlist of top_route_2 with the routed engine netlist: 12 of 12 (RTL, RTL top with the engine netlist, final top netlist; clean and three planted faults reported by macro and address) in 1.6 minutes
top_xcheck_5,ecr_top,unknown-value check,,,,,,,,final top and engine netlists of top_route_2: 6 of 6
top_flat_2,ecr_top,flat timing,-465.1,-488641.4,-306.8,,,,407615,final netlists and SPEF of the top (top_route_2) and four engine copies, func mode at SS (FF: setup -58.6 ps and hold -245.3 ps; shift at SS -1649.0 ps setup and -612.5 ps hold); the check fails on 32 top nets without parasitics (the engines' chain-end nets named as scan_out ports; fixed for later builds in f8612a3)
top_signoff_1,ecr_top,sign-off,-494.4,,-297.3,,,,128690,whole sign-off run at aa182b1 on the unfinished route of top_route_2 (-j 2), stopped by the end of the session after 4 h with drc routing clocks sdc constrained exceptions mutants levels goals faults and record not reported: passes lock design bench coverage placement grid power macros corners gatesim (20 of 20); fails size structure equiv crossings ir lvs (298 shorts 12 opens) parasitics electrical slack; rtl not decided (reader killed when memory ran out) (runs/top_signoff_1.rst)
top_signoff_1b,ecr_top,sign-off crossings,,,,,,,,--only crossings with the APB and TAP handshakes and the test-mode resets listed: 8 of 10 items pass; fails the raw presetn reaching the APB response registers (design review R3-8) and the synchronizers' hold on test_mode (now listed under gated_by)
top_signoff_1c,ecr_top,sign-off power and drop,,,,,,,,--only power,ir with the bumps at a 50 um pitch for each rail as sources, on the unfinished route of top_route_2: power passes 5 of 5; drop 11.43% on VDD (at the context macro u_tracker.u_pipe.g_bank[1].u_context.u_macro) and 11.61% on VSS (at the north edge) against 1.6%; the engines not counted (no engine run on that machine, and their Liberty views carry no power)
top_cts_18,ecr_top,cts,-329.5,-197831.1,-226.6,,,30611.1,165186,the CI steps that this session changes run by hand on a clean worktree of 3aa8239 (no full CI dry run): engine to route with the new route hook; top placement with the renamed chain-end nets and the floorplan check; early sign-off 5 of 5 with the new configuration; the tree gives the same figures as top_cts_17; layout gate passes with the pending rows; the netlist after the tree is proved equal to the RTL
top_pdn_1,ecr_top,grid probe,,,,,,,,drop probes of redrawn grids on the final DEF of top_route_2 with the power of top_signoff_1c, which leaves out the engines (flow/ir_probe.tcl): old grid 11.03% (OpenROAD's solver) and 15.76% (the router's) against sign-off's 11.43%; taken grid (dense M5 and M6 in column and channels; thin M7 every 5.4 um; M8 and M9 every 5.556 um; straps over the macros) 1.38% and 1.55% against 1.6% (runs/top_pdn_1.rst)
top_cts_19,ecr_top,cts,-489.2,-160984.1,-128.5,,,30112.7,160125,new grid (34fbf6a) with reset synchronizers whose two flops cleared at once from the pin (not taken): crossings 8 of 10 on the CTS DEF (the pin reached 10560 registers through the flops' clear; a chain ended on a synchronizer's first stage); structure 7 of 7 with the unread inputs listed; the route (top_route_4) was stopped in detailed routing with global overflow of 31588 tracks against about 14000 for top_route_2
top_cts_20,ecr_top,cts,-274.4,-206691.3,-116.7,,,30691.4,166856,fully synchronous reset synchronizers and the stitch fix (5b836d9), test-mode bypass left to synthesis (not taken): crossings 9 of 10 (synthesis merged the bypass into an OA222 with the pin on two inputs, which case analysis does not cut); structure 7 of 7; its route (top_route_5) was stopped after global routing: 14% of the die above what detailed routing can fill and 1256 gcell edges short (10% and 17 for top_route_2)
top_cts_21,ecr_top,cts,-1348.7,-270200.1,-396.9,,,30397.5,165921,966c8f6 (bypass through its own AND gate): crossings 10 of 10 on the CTS DEF; worst paths from rdat_ready into the merge through about 50 buffers strung round the east end (the estimates lead wires round layers closed by the denser grid in the east channel)
top_route_7,ecr_top,route,-1346.4,-714857.4,-458.9,54467,183306,,,first pass to GDS of 966c8f6 (top_cts_21) with the new grid: global overflow 54467 tracks (15% of the die above what detailed routing can fill); WNS/TNS/hold from the repair on global routes; detailed routing stopped after 4 rounds (DETAILED_ROUTE_END_ITERATION=4; 670528 violations before the first round and not converging in the uncapped runs top_route_4 to top_route_6) with 183306 violations; kept with ROUTE_KEEP_OPEN=1; extraction found 13153 faults
engine_signoff_4,ecr_engine,sign-off,,,,,,9067.6,,whole run (--record -j 2) on the engine layout rebuilt this session, with the top RTL of 966c8f6 in its bench: SIGNOFF FAIL, 26 passed (slack 72 of 72, drc, lvs, ir, equiv, crossings, mutants, sdc among them); goals open (segment_cycles 107); gatesim 10 of 20: the final netlist from random start seed1 fails on the top RTL's job-beat assertion in the two unreset edges before the synchronized reset (guard fixed after it)
top_cts_22,ecr_top,cts,-412.2,-198370.5,-109.4,,,30818.7,168569,rebuild at 8 threads on a new machine of the RTL of 6dc6d0d (engine rebuilt first): worst the capture clock gate's enable (its register 1 ns later on the tree than the gate) and descriptor inputs into the tracker's free lists; global route 55196 tracks over (15.8% of the die above 100%)
top_pdn_2,ecr_top,grid probe,,,,33587,,,,every other M5 pair removed in channels 1 to 3 and east on top_cts_22's floorplan (6 threads; runs/top_pdn_2.rst): global overflow 33587 against 55196; drop probe with a vectorless power table, which leaves out the engines (their Liberty views carry no power), 2.56% against 1.27% for the taken grid (5.18% with two of three pairs removed); not taken
top_cts_23,ecr_top,cts,-488.8,-192361.9,-118.4,75640,,30809.0,170078,RTL of 6e2f6cc (reset and TAP fixes; tracker deadline; pins in the documented order with clk at the middle of the west edge; 8 threads): worst the core reset synchronizer in the column to rdat_valid on the east edge (the port gate added by b783919); global route 75640 tracks over (14.6% of the die above 100%); detailed routing stopped in its second round for the RTL fix of a6036d6
top_cts_24,ecr_top,cts,-481.5,-228612.3,-346.5,94190,,30823.5,169526,RTL of cc8d730 (the east end's own reset synchronizer; 8 threads): worst rdat_ready into the merge's output clock gate; the column's core reset into channel 3's local reset registers at -360 ps; global route 94190 tracks over (19.0% of the die above 100%)
top_route_8,ecr_top,route,,,,94190,297761,,,first pass to GDS of cc8d730 (top_cts_24; DETAILED_ROUTE_END_ITERATION=4, ROUTE_KEEP_OPEN=1): 297761 violations after four rounds, not converging; the pin-order file passes; the hand-off SDC of all 12 mode and corner pairs fails in the open timer (pclk and scan_clk reach no register upright through the test clock multiplexer's gates)
engine_signoff_5,ecr_engine,sign-off,37.0,,8.6,,,8974.3,,whole run (--record -j 3) of the engine rebuilt on a new machine with the top RTL of cc8d730 in its bench: SIGNOFF OPEN, 26 passed; gatesim 0 of 20 (the bench held trst_n low from time 0, so the TAP's asynchronous reset saw no edge from the all-ones start; bench fixed in 98c0e62); goal segment_cycles 105 open (runs/engine_signoff_5.rst)
engine_gatesim_5,ecr_engine,gate-level simulation,,,,,,,,sign-off --only gatesim on the engine of engine_signoff_5 with the bench of 98c0e62 (trst_n falls just after time 0): 20 of 20 runs pass on the synthesized and final netlists, from three random starts and all ones
top_scan_4,ecr_top,scan shift,,,,,,,,final top netlist of top_route_8 with the engine's routed netlist (chains of the engine taken from its views): 40 of 40 chains traced and shifted (tests/scan)
top_gate_mbist_4,ecr_top,gate-level MBIST,,,,,,,,final top netlist of top_route_8 with the routed engine netlist: 12 of 12 (RTL, RTL top with the engine netlist, final top netlist; clean and planted faults reported by macro and address)
top_xcheck_6,ecr_top,unknown-value check,,,,,,,,final top and engine netlists of top_route_8: 6 of 6
top_power_8,ecr_top,sign-off power and drop,,,,,,,,--only power,ir on top_route_8 (-j 2): power 5 of 5 at 446 mW with engine_signoff_5 on that machine (its power check's notes were not kept; 283 mW above top_route_9's run without the engine's, about four engines); drop 2.19% on VDD at context bank 0 and 1.69% on VSS at a clock buffer in channel 1, against 1.6% (open)
top_mutants_9,ecr_top,mutants,,,,,,,,CI dry run on a clean clone of 3f9d718 with an empty HOME: coverage 3 of 3; mutants 25 of 30 over all logic (83.3%; 2 more proved equivalent) and 15 of 20 in control logic, new survivors in the tracker's sreq_held input and the survivor-deadline comparator
top_views_8,ecr_top,hand-off views,,,,,,,,make views on top_route_8 with b8d187a: pin-order file passes the integration notes' order; 12 of 12 mode and corner SDC files written and loaded on their own (make check-view-sdc); engine: 12 of 12 (engine views of this session)
engine_flow_7,ecr_engine,final,8.6,0.0,9.0,,0,8974.3,60602,engine rebuilt from committed files at 4a4cc5c on a new machine (make views LEVEL=ecr_engine PNR_THREADS=8; about 3 minutes to GDS); detailed route clean after five rounds; cell count and area equal those of engine_signoff_5; stage report with the flow's SDC
top_cts_25,ecr_top,cts,-494.8,-174834.8,-216.6,18081,,30927.1,170582,RTL of 4a66de0 (the abandon fix; 8 threads; stage report at 4_cts): worst engine 3's ingress channel 2 stall register into channel 0's data clock gate; 11568 hold buffers and no room for more; global route 18081 tracks over (9.1% of the die above 100%) and -1132.3 ps setup after its repair
top_route_9,ecr_top,route,-538.7,,-362.5,18081,29271,30931,,first pass to GDS of 4a66de0 (top_cts_25; DETAILED_ROUTE_END_ITERATION=10 and ROUTE_KEEP_OPEN=1): 29267 violations after four rounds and no better wiring in six more; 15 nets open; WNS and hold from sign-off's slack at SS in func; its groups' power (162.76 mW) and drop left out the engines, see top_power_9; runs/top_route_9.rst
top_scan_5,ecr_top,scan shift,,,,,,,,final top netlist of top_route_9 with the engine's routed netlist (chains of the engine from its views): 40 of 40 chains traced and shifted (tests/scan)
top_gate_mbist_5,ecr_top,gate-level MBIST,,,,,,,,final top netlist of top_route_9 with the routed engine netlist: 12 of 12 (clean and planted faults reported by macro and address)
top_xcheck_7,ecr_top,unknown-value check,,,,,,,,final top and engine netlists of top_route_9: 7 of 7
top_views_9,ecr_top,hand-off views,,,,,,,,make views on top_route_9: pin-order file passes the integration notes' order; 12 of 12 mode and corner SDC files of each level written and loaded on their own (make check-view-sdc)
engine_signoff_6,ecr_engine,sign-off,37.0,,8.6,,0,8974.3,,whole run (--record -j 3) of engine_flow_7 with the top RTL of 4a66de0 in its bench, on the machine and build of top_route_9: SIGNOFF OPEN, 27 passed, only the throughput goal open (segment_cycles 108, 3456); gatesim 20 of 20; power 68.52 mW; drop 0.63% VDD and 0.60% VSS; mutants 26 of 30 and control 17 of 20 (runs/engine_signoff_6.rst)
top_power_9,ecr_top,sign-off power and drop,,,,,,,,--only power,ir,levels on top_route_9 after engine_signoff_6 on the same machine (-j 2): power 5 of 5 at 436.85 mW with each engine counted at its own run's 68.52 mW; drop 2.17% on VDD and 2.18% on VSS against 1.6% (open); levels open (the engine run is open on its goal); own check with the engine: 3.49% and 3.48% at 1.25 times peak against 3% (runs/top_power_9.rst)
make_signoff_1_engine,ecr_engine,sign-off,37.0,,8.6,,0,8974.3,53314,make signoff at b399113 from an empty build folder: the engine's whole run (-j 3) beside the top's layout; SIGNOFF OPEN in 2 h 8 min with 28 passed and only the throughput goal open (segment cost 3456); every figure of engine_signoff_6 again; mutants 26 of 30 and 17 of 20
make_signoff_1_top,ecr_top,route,,,,,29271,,131866,make signoff at b399113: the top's layout with detailed routing stopped after ten rounds by the flow configuration; 29271 violations and nets left open as in top_route_9 round by round; kept as it stands to GDS and views and listed by make signoff as route:ecr_top
make_signoff_1_top_signoff,ecr_top,sign-off,,,,,,,,make signoff at b399113 (-j 2): no verdict: killed (exit 137) at 15:34 after a mistaken second make signoff ran an engine sign-off beside it; lock design bench structure equiv placement grid crossings power pass; ir open at 2.17% VDD and 2.18% VSS (top_power_9's figures); size open at 1.3165e+05 cells; rtl not decided (reader killed when the machine ran out of memory at about 48 GB); timing drc lvs routing gatesim and the rest not reported; own checks not reached
make_signoff_2_engine,ecr_engine,sign-off,37.0,,8.6,,0,8974.3,53314,make signoff at 1b380ed from an empty build folder with the engine's views made by the target (24 min): the engine's whole run (-j 3) beside the top's layout; SIGNOFF OPEN in 2 h 5 min with 28 passed and only the throughput goal open (segment cost 3456); every figure of runs/signoff.csv again; mutants 26 of 30 and 17 of 20; listed by the target as sign-off:ecr_engine with its verdict line
make_signoff_2_top,ecr_top,route,,,,,29271,,131866,make signoff at 1b380ed: the top's layout (1 h 57 min) with detailed routing stopped after ten rounds; 29271 violations and nets left open as in top_route_9 and make_signoff_1 round by round; kept as it stands to GDS and views and listed by the target as route:ecr_top
make_signoff_2_top_signoff,ecr_top,sign-off,,,,,,,,make signoff at 1b380ed (-j 2) alone on the machine: no verdict; ended unfinished with the machine's session (last line 3 h 7 min in); by then lock structure design placement grid equiv power crossings bench coverage pass; lvs open on 538 shorts and 13 open nets of the open route; ir open at 2.17% VDD and 2.18% VSS; size open at 1.3165e+05 cells; rtl not decided (reader killed when the machine ran out of memory at 45.3 GB in use); timing drc routing macros mutants gatesim goals levels not yet reported; own checks not reached
make_signoff_2_top_signoff_b,ecr_top,sign-off,-538.7,,-563.3,,,,,the top's whole sign-off taken on by hand on make_signoff_2's build (-j 3) alone on the machine: no verdict; stopped after 5 h 18 min; lock structure design placement equiv crossings grid power bench coverage macros corners gatesim pass; size ir parasitics electrical slack lvs open with the first run's and top_route_9's figures; rtl not decided (reader killed at 30.8 GB); sdc clocks constrained exceptions routing drc mutants goals levels not reported (drc 81 of 346 windows; timing audit 1,213 of 2137 ports in func at SS)
make_signoff_2_flat,ecr_top,flat timing,-551.4,-580889.0,-368.3,,,,,make flat-timing on make_signoff_2's final netlists with four routed engine copies and extracted parasitics: func at SS; FF -231.6 and -363.0; shift at SS -441.6 and -593.8; every mode fails at both corners; 119 unconstrained endpoints in func (177 in shift and capture)
make_signoff_2_own,ecr_top,own checks,,,,,,,,make signoff's own checks run by hand on make_signoff_2's build: check-targets engine pass; check-targets top fail on the spine band (1575 1546 1269 1836 M6 tracks over u_engine0 to 3 outside their bands) and on the drop (no top report); scan 8 of 8 and 40 of 40; xcheck 6 of 6; gate-level MBIST 12 of 12; flat timing fail
