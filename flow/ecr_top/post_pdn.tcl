# Grid built: the M6 obstructions that kept the core straps off the engines' bands come out again

set block [ord::get_db_block]
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecr_engine"} {
    set box [$inst getBBox]
    lappend engine_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" \
      && [lsearch -exact $engine_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] >= 0} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $engine_boxes]} {
  utl::error FLW 134 "removed $removed M6 obstructions over [llength $engine_boxes] engines"
}
puts "post pdn: $removed M6 obstructions over the engines removed"
