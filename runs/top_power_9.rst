Top, power and static drop with the engines counted (``top_power_9``)
=====================================================================

``signoff run signoff/ecr_top.toml --only power,ir,levels --out build/signoff_s13/power -j 2`` on the
layout of ``top_route_9`` (RTL of 4a66de0, unchanged in the build folder of that run), after the engine's
whole run ``engine_signoff_6`` on the same machine and build (runs/engine_signoff_6.rst). Nothing in RTL,
constraints or flow changed, so no new layout was made. The sign-off groups of ``top_route_9`` were run
without an engine run on the machine, and its power check took ``ecr_engine`` from the engine's Liberty
view, which carries no power: its note read "the power of ecr_engine, fakeram_256x128, fakeregfile_128x64
is only what Liberty and power.macro_mw state", and its table of instances lists u_engine0 to u_engine3
at 0 W. So its 162.76 mW and its drop (2.15% on VDD, 1.42% on VSS) are of the top alone.

Excerpt of the verdicts (58 minutes in all)::

    PASS  power        5 of 5 items passed, 2452 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each ecr_engine counts with the 68.52 mW of its own run
            note: the power of fakeram_256x128, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    OPEN  ir           0 of 2 items passed, 3483 s
            fail drop/VDD: 2.17 % (at most 1.6), 15.2 mV at _191351_ (88.02, 31.59)
            fail drop/VSS: 2.1821 % (at most 1.6), 15.3 mV at clkbuf_leaf_148__049694_ (695.79, 3.24)
            note: static, with ideal supplies: VDD at the 56 points of power.sources; VSS at the 70 points of power.sources
    OPEN  levels       0 of 1 items passed, 0 s
            fail ecr_engine: build/signoff/ecr_engine/report.json says OPEN
    figures: power_mw=436.85

The power check counts each engine copy at the 68.52 mW of the engine's own run: 436.85 mW in all, of
which 274.08 mW are the four engines (436.85 - 162.76 = 274.09). Its macro figure, 316.16 mW, holds the
engines and the top's five memory macros (42.07 mW). The table of instances still lists the engines at
0 W, so a drop probe given that table needs the engines' power apart (``IR_PROBE_ENGINE_MW``).

The drop on VDD rose from 2.15% to 2.17% at the same cell beside context bank 0, where the top's own
current dominates; on VSS it rose from 1.42% to 2.18%, now at a clock leaf buffer at the east end of the
south edge. Both rails are over the top's 1.6% and open. The levels check is open because the engine's
run is open on its throughput goal.

Own checks on the same reports (``make check-targets LEVEL=ecr_top TARGET_CHECKS=ir``, which now refuses a
top report whose power left out the engines): the engine's drop at 1.25 times peak is 0.78% on VDD and
0.76% on VSS, the top's 2.71% and 2.73%, so the two levels add to 3.49% on VDD and 3.48% on VSS against
the requirement's 3% a rail: FAIL. The figures scale a mean workload power by 1.25 and are estimates
(Handloom-ECR integration notes, section Own target checks).

A drop probe of the top's grid on the same DEF (``make ir-probe`` with this run's table and
``IR_PROBE_ENGINE_MW=68.52``, OpenROAD's solver; not sign-off's method) gave 436.84 mW, 1.71% on VDD and
1.59% on VSS; with the table of ``top_route_9``'s groups and no engine power, 1.36% on VDD, and its new
message said that the four hardened blocks got 0 mW.
