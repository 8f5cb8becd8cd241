# Chain list, traced in the database from each scan_out port back to its scan_in port
#
# Buffers that repair put on the chain, the lockup latches and the test_mode gate at the
# scan_out pin are passed through. Each scan flop (SDFH drives QN only) and each inverter
# counts as an inversion. The list goes to
# $LEVEL_BUILD/chains.txt, a line a chain: name, scan_in, scan_out, length, inversions and the
# flops in shift order from scan_in. CHAIN_PREFIX names the chains (engine_chain, top_chain).

set block [ord::get_db_block]
set out [open $::env(LEVEL_BUILD)/chains.txt w]
puts $out "# name scan_in scan_out length inversions flops"

foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^scan_out\[(\d+)\]$} $bterm -> port] || $port < $::env(SCAN_PORT_BASE)} {
    continue
  }
  set net [[$block findBTerm $bterm] getNet]
  set cells {}
  set flops 0
  set latches 0
  set inversions 0
  set start ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
          set start [$term getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set cells [linsert $cells 0 [string map {"\\" ""} [$inst getName]]]
      incr flops
      incr inversions
      set next [$inst findITerm SI]
    } elseif {[string match DLL* $master] || [string match DHL* $master]} {
      incr latches
      set next [$inst findITerm D]
    } elseif {[regexp {^(BUF|HB)} $master] || [string match scan_out_gate_* [$inst getName]]} {
      set next [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set next [$inst findITerm A]
    } else {
      break
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$start eq ""} {
    puts "chain $port: broken before its scan_in port"
    set start none
  }
  set index [expr {$port - $::env(SCAN_PORT_BASE)}]
  puts $out "$::env(CHAIN_PREFIX)$index $start $bterm $flops $inversions [join $cells]"
  puts "chain $port: $flops flops, $latches latches from $start"
}

# At the top, the engines' own chains follow, on the top's scan pins 8e to 8e+7 of u_engine<e>.
if {[info exists ::env(PARTITION_CHAINS)] && $::env(PARTITION_CHAINS) ne ""} {
  set source [open $::env(PARTITION_CHAINS)]
  set lines [split [read $source] "\n"]
  close $source
  for {set engine 0} {$engine < 4} {incr engine} {
    foreach line $lines {
      if {![regexp {^engine_chain(\d+) scan_in\[\d+\] scan_out\[\d+\] (\d+) (\d+) ?(.*)$} $line -> chain length inversions flops]} {
        continue
      }
      set port [expr {8 * $engine + $chain}]
      set flops [lmap flop $flops {string cat "u_engine$engine/" $flop}]
      puts $out "engine${engine}_chain$chain scan_in\[$port\] scan_out\[$port\] $length $inversions [join $flops]"
    }
  }
}
close $out
