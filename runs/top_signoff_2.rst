Top, sign-off of the first pass of 966c8f6 (``top_signoff_2``, partial)
=======================================================================

``signoff run signoff/ecr_top.toml --only crossings,structure,equiv,placement,macros,grid,power,ir,routing,lvs,parasitics,clocks,sdc,constrained,exceptions,corners,goals,levels,lock,design --record -j 2``
on the final layout of ``top_route_7`` (detailed routing stopped after four rounds with 183,306
violations, runs.csv). It started at 12:38 and had reported five checks when the session landed at
12:50; the rest had not reported, and this record holds only what had::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    7 of 8 items passed
            fail pending/*: nothing fails under the pending row ecr_top:structure: remove the row
    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row ecr_top:equiv: remove the row
    PASS  placement    4 of 4 items passed

Structure and equiv pass on the final netlist: their only failing item was the stale pending row,
which is removed. The earlier failures of both (loops and double drivers at scan_out, unread inputs)
are gone with f8612a3 and the [[allow]] entries of a715e07.
