# Clock tree of a placed stage with given tree options, judged before any repair
#
# Environment: STAGE_ODB, LEVEL_SDC, SLOW_LIB_FILES, PROBE_CTS_ARGS (options of
# clock_tree_synthesis), PROBE_PRE_CTS (the level's hook before the tree, which may set CTS_ARGS),
# PROBE_REPORT (folder). The tree's latency and skew come from the
# builder's log, the slack at the slow corner from placement parasitics.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 0
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

if {[info exists ::env(PROBE_PRE_CTS)] && $::env(PROBE_PRE_CTS) ne ""} {
  set ::env(CTS_ARGS) $::env(PROBE_CTS_ARGS)
  source $::env(PROBE_PRE_CTS)
  clock_tree_synthesis {*}$::env(CTS_ARGS)
} else {
  clock_tree_synthesis {*}$::env(PROBE_CTS_ARGS)
}

# port budgets move with the tree, as in the flow
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

set out $::env(PROBE_REPORT)
file mkdir $out
report_worst_slack -max > $out/slack.txt
report_tns >> $out/slack.txt
report_worst_slack -min >> $out/slack.txt
report_clock_skew -setup > $out/skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_paths.txt
puts [exec cat $out/slack.txt]
