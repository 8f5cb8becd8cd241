# Pin placement of the top, in the order of the integration notes (section Pins)
#
# Pins alternate between the two layers of their edge's direction and are spread evenly over their
# stretch of the edge. The engines stand in a row east of the column (macros.tcl), so each engine's
# scan pins go under the channel west of it.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set column [expr {$::env(TOP_COLUMN_WIDTH)}]
set channel [expr {$::env(TOP_CHANNEL)}]
set margin 2.0

proc bit_of {name} {
  return [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
}

# Signal ports by pattern, in the order of the patterns, each pattern's ports in ascending bit order
proc ports_like {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $names} {
        lappend found $name
      }
    }
    lappend names {*}[lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $found]
  }
  return $names
}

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

# west, north to south: clk and rst_n between the two equal initiator groups, at the middle
set west [ports_like $block {desc_valid desc_ready desc_data* clk rst_n sreq_valid sreq_ready sreq_data*}]

# north, west to east over the column
set north [ports_like $block {scpl_valid scpl_data* sdat_valid sdat_ready sdat_beat sdat_tag* sdat_crc* sdat_data*}]

# East, south to north. rdat_data goes by 128-bit chunk: bits j, 128+j, 256+j and 384+j stand
# together, because each of them takes bit j of an engine's egress lane, so every lane wire ends at
# one place along the edge. The handshake and info pins stand in the middle, because rdat_ready
# reaches registers over the whole height of the east channel.
set east_data [lsort -command {apply {{a b} {
  set bit_a [bit_of $a]
  set bit_b [bit_of $b]
  expr {($bit_a % 128 - $bit_b % 128) * 4 + $bit_a / 128 - $bit_b / 128}
}}} [ports_like $block {rdat_data*}]]
set east_half [expr {[llength $east_data] / 2}]
set east [concat [lrange $east_data 0 [expr {$east_half - 1}]] \
                 [ports_like $block {rdat_info* rdat_ready rdat_valid}] \
                 [lrange $east_data $east_half end]]

# Engine scan pins by the engine on their net, the engines taken west to east by name
set engine_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecr_engine"} {
    lappend engine_names [$inst getName]
  }
}
set engine_names [lsort $engine_names]
set engine_width [expr {[[[$block findInst [lindex $engine_names 0]] getMaster] getWidth] / double($dbu)}]
set top_scan {}
foreach name [ports_like $block {scan_in* scan_out*}] {
  set engine -1
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set index [lsearch -exact $engine_names [[$iterm getInst] getName]]
      if {$index >= 0} {
        set engine $index
      }
    }
  }
  if {$engine < 0} {
    lappend top_scan $name
  } else {
    lappend engine_scan($engine) $name
  }
}

# south, west to east: APB, TAP and test pins and the top's own chains under the column
set south [concat [ports_like $block {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
                  [ports_like $block {tck trst_n tms tdi tdo scan_clk scan_en test_mode}] $top_scan]

set placed 0
incr placed [spread $west {M4 M6} west [expr {$top - $margin}] [expr {$bottom + $margin}]]
incr placed [spread $north {M5 M7} north [expr {$left + $margin}] [expr {$column - $margin}]]
incr placed [spread $east {M4 M6} east [expr {$bottom + $margin}] [expr {$top - $margin}]]
incr placed [spread $south {M5 M7} south [expr {$left + $margin}] [expr {$column - $margin}]]

# each engine's scan pins under the channel west of it
for {set engine 0} {$engine < [llength $engine_names]} {incr engine} {
  if {![info exists engine_scan($engine)] || [llength $engine_scan($engine)] != 16} {
    utl::error FLW 134 "[lindex $engine_names $engine] reaches [expr {[info exists engine_scan($engine)] ? [llength $engine_scan($engine)] : 0}] scan pins, not 16"
  }
  set channel_west [expr {$left + $column + $engine * ($channel + $engine_width)}]
  incr placed [spread $engine_scan($engine) {M5 M7} south [expr {$channel_west + 1.0}] [expr {$channel_west + $channel - 1.0}]]
}

set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {$placed != $signal_count} {
  utl::error FLW 132 "placed $placed of $signal_count pins"
}
puts "pins: [llength $west] west, [llength $north] north, [llength $east] east, [expr {$placed - [llength $west] - [llength $north] - [llength $east]}] south"
