# Macro placement of the engine
#
# The four 64x256 macros stand as a 2 x 2 block in the south of the engine, flush with the west
# and east edges. Their pins lie on one side edge, which faces the centre: the west column is
# mirrored. The landing banks take the west column and the south-east place, next to the ingress
# pins, and the output buffer the north-east place, next to the egress pins.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    dict set macros [string map {"\\" ""} [$inst getName]] $inst
  }
}
if {[dict size $macros] != 4} {
  utl::error FLW 110 "expected four fakeram7_64x256, found [dict size $macros]"
}

# Width and height from the master; the gap between the rows leaves one strap pitch for rows.
set master [[lindex [dict values $macros] 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set row_gap 5.4

set places [dict create \
  {u_landing.g_bank[0].u_sram.u_macro} [list $core_left $core_bottom MY] \
  {u_landing.g_bank[1].u_sram.u_macro} [list $core_left [expr {$core_bottom + $macro_height + $row_gap}] MY] \
  {u_landing.g_bank[2].u_sram.u_macro} [list [expr {$core_right - $macro_width}] $core_bottom R0] \
  {u_outbuf.u_sram.u_macro} [list [expr {$core_right - $macro_width}] [expr {$core_bottom + $macro_height + $row_gap}] R0]]

# Soft blockages along the pin edges keep room for the hold buffers at the macro inputs.
set buffer_room 4.0
dict for {name place} $places {
  if {![dict exists $macros $name]} {
    utl::error FLW 111 "macro $name not found"
  }
  lassign $place x y orient
  set inst [dict get $macros $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  if {$orient eq "MY"} {
    set room_left [expr {$x + $macro_width}]
  } else {
    set room_left [expr {$x - $buffer_room}]
  }
  set room [odb::dbBlockage_create $block \
    [expr {int($room_left * $dbu)}] [expr {int($y * $dbu)}] \
    [expr {int(($room_left + $buffer_room) * $dbu)}] [expr {int(($y + $macro_height) * $dbu)}]]
  $room setSoft
}

# The top row is left without a row, so it takes no cells and no taps. Its VSS rail lies on the
# north edge, which the M5 straps stop short of, so cells there were fed only along their rails and
# had the block's worst drop (1.05% against 0.57% for the next row).
set top_row {}
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} {
    set top_row $row
  }
}
set top_row_height [expr {[[$top_row getBBox] dy] / double([$block getDbUnitsPerMicron])}]
odb::dbRow_destroy $top_row
puts "top row removed: [format %.3f $top_row_height] um"
