# After the clock tree: port budgets move to the mean clock arrival, then timing is repaired
#
# The SDC is read again with the tree built, so that at_mean_arrival gives each port budget a
# reference pin. The flow's own repair after the tree is off (SKIP_CTS_REPAIR_TIMING) for that.

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
