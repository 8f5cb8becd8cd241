# Core clock of the top: one tap a region, a tree below each tap, and a trunk from the multiplexer
#
# Built by the tree builder alone, the core clock took a binary partition of the whole die, whose
# centre lies over the engines, so the trunk ran through the north channel to the east end and back
# for every register of the column (22 levels, latency 48 to 1,539 ps). Here the registers, clock
# gates and macro clock pins on the multiplexer's output are shared out among taps: one for the
# column and one for each half (north and south channel) of the span of every engine. The trees
# below the taps and the gated clocks are built first, and the flow's own call then builds only
# the trunk from the multiplexer to the taps, balanced against the trees below them.

set block [ord::get_db_block]

proc clock_output_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 201 "no instance $inst_name for the clock taps"
  }
  return [[$inst findITerm $pin] getNet]
}

set root_net [clock_output_net u_clock_ctrl.u_core_mux.u_merge Y]
set apb_net [clock_output_net u_clock_ctrl.u_apb_mux.u_merge Y]

# regions by the engines' outlines
set engine_west {}
foreach engine {0 1 2 3} {
  set box [[$block findInst u_engine$engine] getBBox]
  lappend engine_west [$box xMin]
}
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc region_of {x y} {
  if {$x < [lindex $::clock_engine_west 0]} {
    return column
  }
  set span 0
  foreach west $::clock_engine_west {
    if {$x >= $west} {
      set span [lsearch $::clock_engine_west $west]
    }
  }
  return [expr {$y > $::clock_middle_y ? "span${span}_north" : "span${span}_south"}]
}
set ::clock_engine_west $engine_west
set ::clock_middle_y $middle_y

# sinks of the core clock by region
set groups {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  dict lappend groups [region_of $x $y] [list $iterm $x $y]
}

# A tap stands at the centre of its sinks, moved off any macro onto its nearer long edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_nets {}
dict for {region sinks} $groups {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 2000 : [$box yMax] + 2000}]
    }
  }

  set tap [odb::dbInst_create $block $tap_master clock_tap_$region]
  set net [odb::dbNet_create $block clock_tap_${region}_net]
  $net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  lappend tap_nets [$net getName]
  puts "clock tap $region: [llength $sinks] sinks at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Trees below the taps, and the APB and TAP clocks. The clock gates, sized by their load after the
# scan swap, drive their registers directly: listing their nets as well took the builder past
# 48 GB.
set tck_net [[$block findBTerm tck] getNet]
clock_tree_synthesis -sink_clustering_enable -clk_nets [concat $tap_nets [list [$apb_net getName] [$tck_net getName]]]

# the flow's call builds the trunk alone
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [list [$root_net getName]]]
puts "clock taps: [llength $tap_nets] taps"
