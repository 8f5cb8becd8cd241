# Timing and size of a saved stage, at the slow corner with the level's SDC
#
# Environment: STAGE_ODB, LEVEL_SDC, STAGE_REPORT (folder), CLOCK_TREE_BUILT (0 or 1), and
# STAGE_SPEF where the stage has been extracted.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# A routed stage is timed from its extracted parasitics, the others from placement.
if {[info exists ::env(STAGE_SPEF)] && [file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

set out $::env(STAGE_REPORT)
file mkdir $out
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -scene slow > $out/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 5000 -digits 1 -scene slow > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -scene fast > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_setup -verbose > $out/check_setup.txt

set block [ord::get_db_block]
set area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  incr cells
}
set dbu [$block getDbUnitsPerMicron]
set summary [open $out/summary.txt w]
puts $summary "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f [expr {$area / double($dbu * $dbu)}]]"
close $summary
puts [exec cat $out/summary.txt]
