# Pin placement of the top, by edge
#
# Initiator ports and the core clock and reset on the west edge, transport ports on the north
# edge above the top's column (M5 and M7), reconstructed data on the east edge, APB, TAP and test
# ports on the south edge under the column. Pins alternate between two layers of the edge's
# direction and keep their bit order, but for rdat_data (below).

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set column [expr {$::env(TOP_COLUMN_WIDTH)}]
set margin 2.0

proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command bit_order $names]
}

# Spreads the pins along one edge, from one end to the other, on two layers.
proc spread {names layers edge from to} {
  upvar left left right right bottom bottom top top
  set pitch [expr {($to - $from) / max(1, [llength $names])}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list $left $along] }
      east  { set location [list $right $along] }
      south { set location [list $along $bottom] }
      north { set location [list $along $top] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
    incr index
  }
  return [llength $names]
}

set west [ports_like $block {desc_* clk rst_n sreq_*}]
set north [ports_like $block {scpl_* sdat_*}]
# rdat_data goes by 128-bit chunk: bits j, 128+j, 256+j and 384+j stand together, from bit 0 at the
# south end. Each of them takes bit j of an engine's egress lane, so every lane wire then ends at
# one place along the edge instead of running its whole height four times.
proc chunk_order {a b} {
  regexp {\[(\d+)\]} $a -> bit_a
  regexp {\[(\d+)\]} $b -> bit_b
  return [expr {($bit_a % 128 - $bit_b % 128) * 4 + $bit_a / 128 - $bit_b / 128}]
}
# The handshake and the info bits stand in the middle of the edge, because rdat_ready reaches
# registers along its whole height.
set east_data [lsort -command chunk_order [ports_like $block {rdat_data*}]]
set east_half [expr {[llength $east_data] / 2}]
set east [concat [lrange $east_data 0 [expr {$east_half - 1}]] \
                 [ports_like $block {rdat_info* rdat_ready rdat_valid}] \
                 [lrange $east_data $east_half end]]
set south [ports_like $block {p* tck tms tdi tdo trst_n scan_* test_mode}]

set placed 0
incr placed [spread $west {M4 M6} west [expr {$bottom + $margin}] [expr {$top - $margin}]]
incr placed [spread $north {M5 M7} north [expr {$left + $margin}] [expr {$column - $margin}]]
incr placed [spread $east {M4 M6} east [expr {$bottom + $margin}] [expr {$top - $margin}]]
incr placed [spread $south {M5 M7} south [expr {$left + $margin}] [expr {$column - $margin}]]

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$placed != $signal_count} {
  utl::error FLW 132 "placed $placed of $signal_count pins"
}
puts "pins: [llength $west] west, [llength $north] north, [llength $east] east, [llength $south] south"
