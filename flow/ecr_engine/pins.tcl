# Pin placement of the engine: every pin on the north edge, toward the spine
#
# The ingress lane enters at the west end and the egress lane leaves at the east end. Jobs,
# events, MBIST, scan, clock and reset lie between them. Pins of a group keep their bit order
# and share the edge evenly.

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

set groups {ing_ job_ {evt_ mbist_} {scan_in scan_en test_mode clk rst_n scan_out} egr_}
set ordered {}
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
  lappend ordered {*}[lsort -command bit_order $names]
}

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {[llength $ordered] != $signal_count} {
  utl::error FLW 120 "pin groups hold [llength $ordered] of $signal_count pins"
}

set pitch [expr {($right - $left - 2 * $margin) / [llength $ordered]}]
set index 0
foreach name $ordered {
  set x [expr {$left + $margin + ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x $top] -force_to_die_boundary
  incr index
}
puts "pins: [llength $ordered] on the north edge, [format %.3f $pitch] um apart"
