Top power grid, probes of the drop (``top_pdn_1``)
=================================================

Why
---

Sign-off's drop check on the first routed pass of the top (``top_signoff_1c``, runs/top_signoff_1.rst)
read 11.43% on VDD and 11.61% on VSS against the top's share of 1.6%, fed from the bumps at a 50 um
pitch for each rail.

What was run
------------

``flow/ir_probe.tcl`` (``make ir-probe``) redraws a grid script on the placed cells of a DEF, gives each
instance its power from a table of a sign-off run, adds the specification's 3 mW to each SRAM macro as
sign-off's limits do, feeds the grid at the [power] sources of signoff/ecr_top.toml and solves VDD. It
is a probe for drawing the grid, not a check. Its inputs here were the final DEF of ``top_route_2`` and
the power table of ``top_signoff_1c`` (166.1 mW in all, the engines at 0 as in sign-off's run of the top).
The probes were solved first with OpenROAD's solver in ``openroad``, then the router's own command line
ran the same script; the router reads higher (15.76% on the old grid, against 11.03% in ``openroad``
and 11.43% in sign-off), so its figures are the harder ones. VSS was not solved in the probe: the
redrawn grid left the M1 and M2 rail piece below the die's south edge unconnected, which the solver
refuses. Sign-off's check on the next full layout is the measure.

Where the drop lay
------------------

* On the old grid, 80 mV at the two context macros (7.7 mW each from their Liberty, plus 3 mW) and
  the matrix macros. Current reached each macro through M4 rails joined only to core M5 straps 5.4 um
  apart, so one or two M5 straps fed a macro.
* The M8 and M9 straps of each rail crossed only at the bumps (both at a 50 um pitch), so M9 carried
  no current and each M7 strap was fed every 50 um.
* With those mended, the worst place moved to channel 1 at y = 113 um, where the clock tree's root
  and leaf buffers of the channel's 1,932 registers stand in four rows (1.1 mW in 12 x 1.1 um), then
  to the north channel at the east end. There the current ran 4 um along the 0.018 um M1 and M2 rails
  to the nearest M5 strap, and from one M6 strap to one M7 strap through a single via.

Probes
------

Figures are the worst VDD drop of the probe, in percent of 0.7 V.

======== ============================================================ ========= =========
probe    grid (width um at pitch um of a VDD and VSS pair)            openroad  router
======== ============================================================ ========= =========
old      M5 0.12 at 5.4, M6 0.288 at 5.4, M7 0.544 at 10.8,           11.03     15.76
         M8 and M9 1.6 at 50; macros M4 to M5 only
A        old, with M8 and M9 1.6 at 10                                6.32
B        A, with M5, M6 and M7 straps over each macro                 6.32
C1       B, M5 at 2.7                                                 3.14
C2       B, M5 at 1.8                                                 2.45
C2 pads  C2, each bump a 1.6 x 16 um box on its strap                 2.42
D        C2, M7 0.288 at 5.4                                          2.30
E        D, M6 at 2.7                                                 1.51      1.78
F        E, M5 0.024 wide                                             2.90
G        E, M6 0.16 wide                                              1.73
I2       E, M8 and M9 2.0 at 10                                       1.50
I3       E, M8 and M9 2.0 at 5.556 (breaks the 1.0 um spacing rule)   1.35
K        I3, M7 0.544 wide                                            1.35
L        I3, M6 0.416 wide                                            1.34
N1       I3, M6 back at 5.4                                           1.93
N2       I3, M5 back at 2.7                                           1.89
O        I3, M6 0.16 wide                                             1.45
I4       I3, M8 and M9 1.778 with 1.0 um spacing (taken)              1.38      1.55
======== ============================================================ ========= =========

Taken
-----

I4, in flow/ecr_top/pdn.tcl: core M5 pairs every 1.8 um, M6 every 2.7 um, M7 0.288 um straps every
5.4 um, M8 and M9 straps of 1.778 um at a pair pitch of 50/9 um with the bumps of each rail on the
middle of a strap of its rail, and M5, M6 and M7 straps over each macro. Wider M6 or M7 straps gained
nothing, so they stay thin.

Cost
----

The denser grid takes routing tracks in the column and the channels: M5 about 21% of its tracks there
(7% before), M6 about 28% (14%), M7 about 14% over the whole die (12%). The top's route does not close
(runs/top_route_2.rst), so the effect on its congestion is read at global route of the next build
(runs.csv).

Not done
--------

* VSS was not probed (above). Sign-off's check on the next full layout gives both rails.
* The probe's margin is the router's 1.55% and OpenROAD's 1.38% against 1.6%, on the old placement.
  A new placement moves the clock buffers, and with them the worst place.
