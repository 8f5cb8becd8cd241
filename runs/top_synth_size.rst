Top, synthesized size with clock gating
=======================================

The first synthesis of the top gave 215,904 cells against the specification's 72,000 planned,
so 108,000 allowed by the sign-off size check. The flops have no enable pin in ASAP7, so every
register with an enable took a multiplexer, and the only flop with a scan twin (DFFHQN) has an
inverted output, so most flops also took an inverter.

We ran synthesis of the top again with the engines as black boxes and clock gating turned on
(integrated clock gates in place of the enable multiplexers, at least four bits a gate), first on
the RTL of the first placement and then on the RTL after the tracker's degraded-read table and the
channel register stages. The size check of the sign-off command was run on the second netlist
alone (``--only size``).

============================================== ========== ========= ==================
Netlist                                        Cells      Flops     Worst slack (est.)
============================================== ========== ========= ==================
first RTL, no clock gating                     215,904    55,144    not recorded
first RTL, clock gating                        168,923    55,144    -1,212 ps
tracker table and channel stages, clock gating 131,496    49,548    -1,199 ps
============================================== ========== ========= ==================

The sign-off size check on the last netlist::

    FAIL  size         1 of 2 items passed
            fail cells: 1.3114e+05 cells (at most 1.08e+05), buffers and ties aside; 72000 planned

Of the 49,548 flops, the ingress queues and lanes hold 18,485 (12,225 in the column, 6,260 in
the channel stages), the tracker 16,428, the matrix cache 6,013 (4,096 of them tags) and the merge
with its egress stages 6,738. About 30,000 of the cells are the inverters behind the flops. The
worst estimated path (presetn to prdata) is a reset path that the constraints of the APB port
do not yet cut; it is not a register-to-register path.

The size check stays open. Clock gating is kept for the flow, with each gate's test enable
joined to scan_en when the scan flops are swapped in.
