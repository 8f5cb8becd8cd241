# Checks of a saved stage for CI: legal placement (macros included), connected supplies, and
# the timing summary of report_stage.tcl
#
# Environment: as report_stage.tcl. Writes checks.txt beside summary.txt.

source [file join [file dirname [info script]] report_stage.tcl]

set out $::env(STAGE_REPORT)
set checks [open $out/checks.txt w]
if {[catch {check_placement -verbose} message]} {
  puts $checks "placement FAIL $message"
} else {
  puts $checks "placement ok"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $checks "grid_$net FAIL $message"
  } else {
    puts $checks "grid_$net ok"
  }
}
close $checks
puts [exec cat $out/checks.txt]
