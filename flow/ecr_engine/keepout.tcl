# M6 keep-out over the spine band
#
# The north third of the engine stays free on M6 for the top's lanes, apart from the strap
# pairs of the power grid. Routing obstructions fill the gaps between those straps, found by
# query on the supply nets' wires. They are taken out again before the abstract is written, so
# that the top sees the free tracks.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMin] + [$core dy] * 2 / 3}]
set band_top [$core yMax]
set m6 [$tech findLayer M6]

# M6 strap shapes in the band, as rows of y
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6 || [$box yMax] <= $band_bottom} {
        continue
      }
      lappend straps [list [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]

# a clearance of one track beside each strap
set clearance 64
set gaps {}
set from $band_bottom
foreach strap $straps {
  lassign $strap low high
  if {$low - $clearance > $from} {
    lappend gaps [list $from [expr {$low - $clearance}]]
  }
  set from [expr {max($from, $high + $clearance)}]
}
if {$band_top > $from} {
  lappend gaps [list $from $band_top]
}

foreach gap $gaps {
  lassign $gap low high
  odb::dbObstruction_create $block $m6 [$core xMin] $low [$core xMax] $high
}
puts "M6 keep-out: [llength $gaps] obstructions beside [llength $straps] strap shapes in the band"
