# Macro placement of the top
#
# The four engines stand in a row east of the top's column, west to east by instance number,
# 12 um apart and 6 um above the south edge, so that the spine runs in the 12 um channel along
# the north edge. The three matrix macros and the two context banks sit on the column's south
# edge, mirrored so that their pins face east into the column's logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {$::env(TOP_COLUMN_WIDTH)}]
set channel [expr {$::env(TOP_CHANNEL)}]
set south [expr {$::env(TOP_SOUTH_CHANNEL)}]

proc by_master {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [string map {"\\" ""} [$inst getName]] $inst]
    }
  }
  return [lsort -index 0 $found]
}

# engines
set engines [by_master $block ecr_engine]
if {[llength $engines] != 4} {
  utl::error FLW 130 "expected four engines, found [llength $engines]"
}
set x [expr {$column + $channel}]
foreach item $engines {
  lassign $item name inst
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}

# matrix macros and context banks, with room for the hold buffers between them
set gap 8.0
set x 4.0
foreach master {fakeram_256x128 fakeregfile_128x64} {
  foreach item [by_master $block $master] {
    lassign $item name inst
    place_macro -macro_name [$inst getName] -location [list $x 0.0] -orientation MY
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $gap}]
  }
}
if {$x - $gap > $column} {
  utl::error FLW 131 "the column's macros reach [format %.1f [expr {$x - $gap}]] um, past the column"
}

# The merge's registers stay in the east channel, beside the rdat pins that they drive.
set die [$block getDieArea]
set last_engine [lindex $engines end 1]
set merge_left [expr {[[$last_engine getBBox] xMax]}]
set merge [odb::dbRegion_create $block merge_channel]
odb::dbBox_create $merge $merge_left [$die yMin] [$die xMax] [$die yMax]
$merge setRegionType INCLUSIVE
set group [odb::dbGroup_create $merge merge_channel]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_merge.*} [string map {"\\" ""} [$inst getName]]]} {
    $group addInst $inst
    incr members
  }
}
puts "merge channel: $members registers"
