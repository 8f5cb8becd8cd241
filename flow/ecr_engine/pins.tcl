# Pin placement of the engine: every pin on the north edge, toward the spine
#
# The ingress lane enters at the west end and the egress lane leaves at the east end. Jobs,
# events, MBIST, scan, clock and reset lie between them. Pins of a group keep their bit order
# and stand three M5 tracks apart.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set margin 1.0

proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# west end, middle and east end; pins three M5 tracks apart unless the edge is too short
set groups {ing_ job_ {evt_ mbist_} {scan_in scan_en test_mode clk rst_n scan_out} egr_}
set names_of {}
foreach group $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach prefix $group {
      if {[string match "${prefix}*" $name] && ($prefix ne "clk" || $name eq "clk")} {
        lappend names $name
        break
      }
    }
  }
  lappend names_of [lsort -command bit_order $names]
}
set west [lindex $names_of 0]
set middle [concat {*}[lrange $names_of 1 end-1]]
set east [lindex $names_of end]

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
set total [expr {[llength $west] + [llength $middle] + [llength $east]}]
if {$total != $signal_count} {
  utl::error FLW 120 "pin groups hold $total of $signal_count pins"
}

set pitch [expr {min(0.144, ($right - $left - 2 * $margin) / $total)}]
proc place_row {names from pitch top} {
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$from + ($index + 0.5) * $pitch}] $top] \
      -force_to_die_boundary
    incr index
  }
}
place_row $west [expr {$left + $margin}] $pitch $top
place_row $middle [expr {($left + $right - [llength $middle] * $pitch) / 2}] $pitch $top
place_row $east [expr {$right - $margin - [llength $east] * $pitch}] $pitch $top
puts "pins: [llength $west] west, [llength $middle] middle, [llength $east] east on the north edge, [format %.3f $pitch] um apart"
