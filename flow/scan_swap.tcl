# Swap every flop for its scan twin, in place and under the same name
#
# ASAP7's DFFHQNxN and DFFLQNxN have the scan twins SDFHxN and SDFLxN of the same Vt, with the
# extra pins SE and SI. The masters differ in pins, so each flop is made anew at its place.
# SE goes to the scan_en port. SI stays open until the chains are stitched after placement.
# Every clock gate gets its test enable (SE) on scan_en as well, so that the registers behind
# it shift. Synthesis ties the SE pins of the gates that it infers low.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops that hold the test set-up (SCAN_EXCLUDE, such as the TAP) stay out of the chains.
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    continue
  }
  set plain_name [string map {"\\" ""} [$inst getName]]
  if {[llength [lmap pattern $excluded {expr {[string match $pattern $plain_name] ? 1 : [continue]}}]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 101 "no scan twin of $master_name"
  }

  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $kept left out of scan"

# clock gates
set joined 0
set already 0
set gates_kept 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set freed_nets {}
foreach inst $gates {
  set plain_name [string map {"\\" ""} [$inst getName]]
  if {[llength [lmap pattern $excluded {expr {[string match $pattern $plain_name] ? 1 : [continue]}}]]} {
    incr gates_kept
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] eq [$scan_enable getName]} {
    incr already
    continue
  }
  if {$old_net ne "NULL"} {
    $test_enable disconnect
    dict set freed_nets [$old_net getName] $old_net
  }
  $test_enable connect $scan_enable
  incr joined
}

# tie cells left without a load go too
set ties 0
dict for {name net} $freed_nets {
  set rest [$net getITerms]
  if {[llength $rest] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $rest 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $rest 0] getInst]
    odb::dbNet_destroy $net
    incr ties
  }
}
puts "scan swap: $joined clock gates joined to scan_en ($ties tie cells removed), $already already on it, $gates_kept left out of scan"

# Clock gates by load, where the level asks for it. Synthesis infers every gate as ICGx1, which
# drove a gated branch of the top across its channel in up to 350 ps and left the tree with over
# a nanosecond of skew.
if {[info exists ::env(CLOCK_GATE_SIZING)] && $::env(CLOCK_GATE_SIZING)} {
  set db [ord::get_db]
  set resized 0
  foreach inst $gates {
    set master_name [[$inst getMaster] getName]
    set flavour [lindex [split $master_name _] end]
    set sinks 0
    set clock_net [[$inst findITerm GCLK] getNet]
    if {$clock_net ne "NULL"} {
      set sinks [expr {[llength [$clock_net getITerms]] - 1}]
    }
    set size [expr {$sinks <= 8 ? "x2" : ($sinks <= 32 ? "x4" : "x5")}]
    set master [$db findMaster "ICG${size}_ASAP7_75t_$flavour"]
    if {$master ne "NULL" && [$master getName] ne $master_name} {
      $inst swapMaster $master
      incr resized
    }
  }
  puts "scan swap: $resized clock gates sized by their load"
}
