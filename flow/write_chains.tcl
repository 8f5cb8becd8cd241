# Chain list, traced in the database from each scan_out port back to its scan_in port
#
# Buffers that repair put on the chain are passed through; an inverter counts toward the
# inversion parity, as does each scan flop (SDFH drives QN only). The list goes to
# $LEVEL_BUILD/chains.txt, one chain a block: a head line, then the cells from scan_in on.

set block [ord::get_db_block]
set out [open $::env(LEVEL_BUILD)/chains.txt w]
puts $out "# chain scan_in scan_out flops latches inversions (parity 1: the data leaves inverted)"

foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^scan_out\[(\d+)\]$} $bterm -> port]} {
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
      set cells [linsert $cells 0 [$inst getName]]
      incr flops
      incr inversions
      set next [$inst findITerm SI]
    } elseif {[string match DLL* $master] || [string match DHL* $master]} {
      set cells [linsert $cells 0 [$inst getName]]
      incr latches
      set next [$inst findITerm D]
    } elseif {[regexp {^(BUF|HB)} $master]} {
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
  puts $out "chain $port $start $bterm $flops $latches [expr {$inversions % 2}]"
  foreach cell $cells {
    puts $out "  $cell"
  }
  puts "chain $port: $flops flops, $latches latches from $start"
}
close $out
