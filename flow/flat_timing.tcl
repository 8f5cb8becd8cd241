# Flat timing of a level with its hardened blocks taken in by netlist and parasitics, one corner
# and one mode a session
#
# Environment: FLAT_LIBS, FLAT_NETLISTS, FLAT_DESIGN, FLAT_SPEF (empty where the level has none),
# FLAT_BLOCKS (pairs of instance and SPEF), FLAT_BLOCK_MODULE, FLAT_BLOCK_SDC, FLAT_SDC,
# FLAT_CLOCK_TREE_BUILT (0 or 1), FLAT_REPORT (folder).

set out $::env(FLAT_REPORT)
file mkdir $out

# libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# A block must enter by its netlist. With its timing view loaded too, the linker could take the
# view in place of the module, and the paths inside would vanish from the report.
set block_module $::env(FLAT_BLOCK_MODULE)
if {$block_module ne "" && [llength [get_lib_cells -quiet */$block_module]]} {
  puts "FLAT-ERROR a Liberty view of $block_module is loaded"
  exit 1
}

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_DESIGN)

# Each block copy must hold its own cells. Physical cells (taps, fill, decap) have no Liberty and
# are left out; any other cell without Liberty is an empty box.
set leaf_cells 0
set empty_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  incr leaf_cells
  if {[$inst liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$inst cell]]]} {
    lappend empty_boxes [get_full_name $inst]
  }
}
set result [open $out/result.txt w]
puts $result "leaf_cells $leaf_cells"
puts $result "empty_boxes [llength $empty_boxes]"
foreach name [lrange $empty_boxes 0 19] {
  puts "FLAT-ERROR no timing model for $name"
}
foreach {instance spef} $::env(FLAT_BLOCKS) {
  puts $result "block_cells_$instance [llength [get_cells -quiet $instance/*]]"
}
if {$block_module ne ""} {
  set copies [get_cells -quiet -hierarchical -filter "ref_name == $block_module"]
  puts $result "block_copies [join [lsort [lmap copy $copies {get_full_name $copy}]] ,]"
}

# parasitics
if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}
foreach {instance spef} $::env(FLAT_BLOCKS) {
  read_spef -path $instance $spef
}

# Unloaded outputs (a full adder's spare CON, say) carry no parasitics and are not counted.
report_parasitic_annotation -report_unannotated > $out/unannotated_all.txt
set blocks [dict keys $::env(FLAT_BLOCKS)]
set section none
set counts [dict create top_none 0 top_partial 0 block_none 0 block_partial 0]
set listing [open $out/unannotated.txt w]
foreach line [split [exec cat $out/unannotated_all.txt] \n] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} {
    set section partial
    continue
  } elseif {[string match "Found *" $name] || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [sta::net_connected_pins_sorted [$pin net]]] < 2} continue
  set level top
  if {[lsearch -exact $blocks [lindex [split $name /] 0]] >= 0} {
    set level block
  }
  puts $listing "$level $section $name"
  dict incr counts ${level}_$section
}
close $listing
dict for {name count} $counts {
  puts $result "unannotated_${name} $count"
}

# constraints
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
# The block's own derates go first: its macros keep their factors, and the mode file then sets
# the global ones.
if {$::env(FLAT_BLOCK_SDC) ne ""} {
  read_sdc $::env(FLAT_BLOCK_SDC)
}
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# reports
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt

set unconstrained 0
foreach line [split [exec cat $out/unconstrained.txt] \n] {
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $line -> verb count]} {
    incr unconstrained $count
  }
}

foreach {side check} {max setup min hold} {
  # with nothing timed the worst slack comes back as infinity
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    puts $result "${check}_wns_ps none"
  } else {
    puts $result "${check}_wns_ps [format %.2f [expr {$worst * 1e12}]]"
  }
  puts $result "${check}_tns_ps [format %.2f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]"
  puts $result "${check}_failing_endpoints [sta::endpoint_violation_count $side]"
}
puts $result "unconstrained_endpoints $unconstrained"
puts $result "complete 1"
close $result
puts [exec cat $out/result.txt]
