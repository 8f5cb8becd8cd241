# Swap every flop for its scan twin, in place and under the same name
#
# ASAP7's DFFHQNxN and DFFLQNxN have the scan twins SDFHxN and SDFLxN of the same Vt, with the
# extra pins SE and SI. The masters differ in pins, so each flop is made anew at its place.
# SE goes to the scan_en port. SI stays open until the chains are stitched after placement.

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
