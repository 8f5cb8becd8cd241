Top, flat timing after the tree
===============================

The project's flat timing (``make flat-timing TOP_STAGE=4_cts``) was run on the top's netlist after its
tree and repair (``top_cts_5``), with each engine copy taken in by its routed netlist and SPEF. The top
has no extraction at this stage, so its own nets carry no parasitics and the figures are an estimate,
not a sign-off result. The run took about ten minutes for 451,144 leaf cells, at most 2.3 GB a session::

    corner  mode     setup WNS ps  setup TNS ps  setup failing  hold WNS ps  hold TNS ps  hold failing  unconstrained
    slow    func     -497.57       -281413.59    2578           -47.21       -1779.14     162           119
    slow    shift    -200.87       -2692.60      29             -286.37      -38986.76    426           173
    slow    capture  -497.57       -295339.23    2633           -47.21       -2358.03     220           173
    slow    mbist    -497.57       -281413.59    2578           -47.21       -1779.14     162           119
    fast    func     -115.90       -3675.22      34             -29.00       -4472.60     999           119
    fast    shift    182.62        0.00          0              -174.24      -32433.83    1399          173
    fast    capture  -119.06       -3782.57      34             -34.77       -6904.08     1192          173
    fast    mbist    -115.90       -3675.22      34             -29.00       -4472.60     999           119
    flat timing: FAIL

Without wire parasitics at the top the worst setup path is -498 ps, against -1,950 ps that the flow
estimated from placement parasitics, so most of the top's miss lies in its wires and in the clock
tree's wires. The 119 unconstrained endpoints are input pins with no load, such as unused bits of
``desc_data`` and ``scpl_data`` and ``paddr[1:0]``. The run also warned that 742 loads of 561 nets in the
engine's SPEF are not joined to their drivers by resistors. The engine has 397 input and 164 output
pins, 561 in all, so these are its port nets, whose drivers stand outside the engine's own SPEF once it
is read below the top.

Not run: flat timing on a routed and extracted top, which does not exist.
