# Stitch the scan chains by location after global placement
#
# The scan flops of each clock domain are split into SCAN_CHAINS chains of equal length (one
# flop apart at most). Each chain takes a column of the placement and runs south on its west
# half and back north on its east half, so that both ends lie near the scan pins on the north
# edge. A lockup latch (low-transparent) follows the last flop of each chain, and another one
# goes wherever a chain passes from one clock domain to the next. SDFH has no Q, so the data
# is inverted at every flop; the parity goes into the chain list.
#
# Outside test mode a scan_out pin would show the last flop of its chain, which has no reset
# and is unknown after reset. An AND after the end latch holds the pin at 0 there, ahead of the
# buffer that drives it. SCAN_OUT_GATE names the port on the AND's other input: test_mode in
# the engine, whose pins are timed in every mode, and scan_en at the top, whose scan pins are
# timed in shift alone and so must hold still in capture too. At the top the engines' chains get
# the same gate between the engine's pin and the port.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set port_base [expr {[info exists ::env(SCAN_PORT_BASE)] ? $::env(SCAN_PORT_BASE) : 0}]

# The hook runs inside a procedure, so what the procedures below share is global.
set ::scan_block $block
set ::scan_latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set ::scan_band_height 8.64

# Domain of a clock net: its root, traced back through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [$cell getName]]} {
      break
    }
    set input [[$driver getInst] findITerm [expr {[string match ICG* [$cell getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

proc location_key {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Orders flops in bands across a column: north to south, or south to north.
proc serpentine {flops direction} {
  set rows {}
  foreach inst $flops {
    lassign [location_key $inst] x y
    set band [expr {int($y / ($::scan_band_height * 1000))}]
    dict lappend rows $band [list $x $inst]
  }
  set bands [lsort -integer [dict keys $rows]]
  if {$direction eq "south"} {
    set bands [lreverse $bands]
  }
  set order {}
  set eastward 1
  foreach band $bands {
    set row [lsort -integer -index 0 [dict get $rows $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# scan flops by domain, domains in order of size
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}
set sizes {}
dict for {domain members} $domains {
  lappend sizes [list [llength $members] $domain]
}
set domain_order [lmap item [lsort -integer -decreasing -index 0 $sizes] {lindex $item 1}]

# Columns: within each domain flops are sorted west to east, and the concatenation is cut
# into chains of equal length.
set flops {}
foreach domain $domain_order {
  set by_x {}
  foreach inst [dict get $domains $domain] {
    lappend by_x [list [lindex [location_key $inst] 0] $inst]
  }
  foreach item [lsort -integer -index 0 $by_x] {
    lappend flops [lindex $item 1]
  }
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 102 "only $total scan flops for $chain_count chains"
}

# First stages of the synchronizers (ecr_sync) and of the reset synchronizers (ecr_reset_sync)
proc is_first_stage {inst} {
  set name [$inst getName]
  return [string match *sync_stage1* $name]
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $flops $start [expr {$end - 1}]]
  set start $end

  # Split the column at its middle flop, keeping domains together.
  set ordered {}
  set segments {}
  foreach inst $members {
    dict lappend segments [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  foreach domain $domain_order {
    if {![dict exists $segments $domain]} {
      continue
    }
    set segment [dict get $segments $domain]
    set half [expr {[llength $segment] / 2}]
    set by_x {}
    foreach inst $segment {
      lappend by_x [list [lindex [location_key $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
    set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
    set run [concat [serpentine $west south] [serpentine $east north]]
    # The flop before a lockup latch (the chain's end, or a change of clock) feeds the latch directly,
    # which no case analysis cuts. A synchronizer's first stage there would feed more than the next
    # stage, so such a flop moves back in the run, behind the last one that is not a first stage.
    set last [expr {[llength $run] - 1}]
    if {[is_first_stage [lindex $run $last]]} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![is_first_stage [lindex $run $other]]} {
          set moved [lindex $run $last]
          set run [lreplace $run $last $last [lindex $run $other]]
          set run [lreplace $run $other $other $moved]
          break
        }
      }
    }
    lappend ordered {*}$run
  }
  lappend chains $ordered
}

proc add_latch {name data_net clock_net location} {
  set latch [odb::dbInst_create $::scan_block $::scan_latch_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $::scan_block "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign $location x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# A net of its own for a pin's output, so that the chain does not load a shared or tied net.
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[[$iterm getInst] getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set gate_port_name [expr {[info exists ::env(SCAN_OUT_GATE)] ? $::env(SCAN_OUT_GATE) : "test_mode"}]
set gate_port [$block findBTerm $gate_port_name]
if {$gate_port eq "NULL"} {
  utl::error FLW 103 "no $gate_port_name port to gate the scan outputs with"
}
set gate_net [$gate_port getNet]
if {$gate_net eq "NULL"} {
  set gate_net [odb::dbNet_create $block $gate_port_name]
  $gate_port connect $gate_net
}

# AND gate and port buffer between a chain's last net and its scan_out port
proc gate_scan_out {port out_net x y} {
  set block $::scan_block
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$port"]
  [$gate findITerm A] connect $out_net
  [$gate findITerm B] connect $::scan_gate_net
  set gated_net [odb::dbNet_create $block "scan_out_gate_${port}_y"]
  [$gate findITerm Y] connect $gated_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $gated_net
  set port_net [odb::dbNet_create $block "scan_out_buffer_${port}_y"]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $scan_out connect $port_net
}
set ::scan_gate_net $gate_net

proc pin_location {bterm} {
  set pin_box [$bterm getBBox]
  set core [$::scan_block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

# ports below the level's own chains carry the engines' chains
for {set port 0} {$port < $port_base} {incr port} {
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set engine_net [$scan_out getNet]
  if {$engine_net eq "NULL"} {
    utl::error FLW 104 "scan_out\[$port\] has no net from its engine"
  }
  $scan_out disconnect
  # The net kept the port's name from synthesis. Left so, a DEF reader joins it to the port
  # again, which sign-off read as a second driver on scan_out and a loop through the gate.
  $engine_net rename "scan_chain_end_$port"
  lassign [pin_location $scan_out] x y
  gate_scan_out $port $engine_net $x $y
}

set chain 0
foreach ordered $chains {
  set port [expr {$port_base + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $in_net
  }

  set previous $in_net
  set previous_root ""
  set previous_clock ""
  set latches 0
  foreach inst $ordered {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]
    if {$previous_root ne "" && $root ne $previous_root} {
      set previous [add_latch "scan_lockup_${port}_$latches" $previous $previous_clock [location_key $inst]]
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
    set previous_root $root
    set previous_clock $clock_net
  }

  # The chain ends in a lockup latch next to its scan_out pin, which it drives alone. The latch
  # opens on the falling edge, so the wire from the last flop gets the whole period and the
  # half period after the falling edge is left for the short way out.
  lassign [pin_location $scan_out] latch_x latch_y
  set out_net [add_latch "scan_lockup_${port}_end" $previous $previous_clock [list $latch_x $latch_y]]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      # the tie cell that held the port low is left without a load
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  gate_scan_out $port $out_net $latch_x $latch_y
  puts "scan chain $port: [llength $ordered] flops, [expr {$latches + 1}] lockup latches"
  incr chain
}
