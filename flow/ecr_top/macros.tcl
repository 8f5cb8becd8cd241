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

# Channel stages by channel
#
# The register stages of channel k (instances *_stage_*_c<k>) stay in the gap west of
# u_engine<k>, in its north part, where the spine and the engines' pins are. Over the whole height
# the placer had put u_egr_stage_e0_c1 at the south end, and its 145 wires ran down the channel and
# back. Each channel's region reaches down from the north edge as far as its cells need at half
# density, and at least to the foot of the engines' spine band. The merge and the egress stages of
# channel 4 share the east channel beside the rdat pins, over its whole height. The regions are
# inclusive: repair buffers and the column's logic may stand there too.
set stage_density 0.5
set die [$block getDieArea]
set column_edge [expr {[$die xMin] + round($column * $dbu)}]
set engine_boxes [lmap item $engines {[lindex $item 1] getBBox}]
set channel_boxes {}
set west $column_edge
foreach engine_box $engine_boxes {
  lappend channel_boxes [list [list $west [$die yMin] [$engine_box xMin] [$die yMax]]]
  set west [$engine_box xMax]
}
set last_box [lindex $engine_boxes end]
lappend channel_boxes [list [list [$last_box xMax] [$die yMin] [$die xMax] [$die yMax]]]

set patterns {}
for {set k 0} {$k < 4} {incr k} {
  lappend patterns [list "u_*_stage_*_c$k.*"]
}
lappend patterns [list {u_merge.*} {u_*_stage_*_c4.*}]
set region_names {channel_0 channel_1 channel_2 channel_3 east}
set region_count [llength $patterns]

set counts [lrepeat $region_count 0]
set cell_areas [lrepeat $region_count 0.0]
set frontier {}
foreach inst [$block getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  if {![string match u_* $name]} {
    continue
  }
  for {set k 0} {$k < $region_count} {incr k} {
    set hit 0
    foreach pattern [lindex $patterns $k] {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      lappend region_insts($k) $inst
      set member([$inst getId]) $k
      lappend frontier $inst
      set master [$inst getMaster]
      lset counts $k [expr {[lindex $counts $k] + 1}]
      lset cell_areas $k [expr {[lindex $cell_areas $k] + [$master getWidth] * double([$master getHeight])}]
      break
    }
  }
}
# A clock gate joins the group of the registers that it clocks, when they all belong to one.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set group_index -1
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [set net [$output getNet]] == "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set sink_id [[$sink getInst] getId]
      if {![$sink isInputSignal]} {
        continue
      }
      if {![info exists member($sink_id)] || ($group_index >= 0 && $member($sink_id) != $group_index)} {
        set group_index -2
        break
      }
      set group_index $member($sink_id)
    }
  }
  if {$group_index >= 0} {
    lappend region_insts($group_index) $inst
    set member([$inst getId]) $group_index
    set master [$inst getMaster]
    lset counts $group_index [expr {[lindex $counts $group_index] + 1}]
    lset cell_areas $group_index [expr {[lindex $cell_areas $group_index] + [$master getWidth] * double([$master getHeight])}]
  }
}

# Synthesis names only the registers after their module, so the logic between them joined no group,
# and the placer had put the merge's rdat multiplexer 370 um west of its registers and pins. A
# combinational cell whose inputs all come from one group's cells joins that group, which keeps
# each stage's output multiplexer beside its registers. Tie cells count for any group.
while {[llength $frontier] > 0} {
  set next {}
  foreach driver $frontier {
    set k $member([$driver getId])
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal] || [set net [$output getNet]] == "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        set id [$inst getId]
        if {[info exists member($id)] || [[$inst getMaster] isSequential] || ![$sink isInputSignal]} {
          continue
        }
        set same 1
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [set input_net [$input getNet]] == "NULL"} {
            continue
          }
          if {[llength [$input_net getBTerms]] > 0} {
            set same 0
            break
          }
          foreach source [$input_net getITerms] {
            if {![$source isOutputSignal]} {
              continue
            }
            set source_inst [$source getInst]
            set source_id [$source_inst getId]
            if {[string match TIE* [[$source_inst getMaster] getName]]} {
              continue
            }
            if {![info exists member($source_id)] || $member($source_id) != $k} {
              set same 0
            }
          }
          if {!$same} {
            break
          }
        }
        if {$same} {
          lappend region_insts($k) $inst
          set member($id) $k
          lappend next $inst
          set master [$inst getMaster]
          lset counts $k [expr {[lindex $counts $k] + 1}]
          lset cell_areas $k [expr {[lindex $cell_areas $k] + [$master getWidth] * double([$master getHeight])}]
        }
      }
    }
  }
  set frontier $next
}

# regions, the channels' cut to what their cells need
set band_foot [expr {[[lindex $engine_boxes 0] yMax] - ([[lindex $engine_boxes 0] yMax] - [[lindex $engine_boxes 0] yMin]) / 3}]
set groups {}
for {set k 0} {$k < $region_count} {incr k} {
  set region [odb::dbRegion_create $block [lindex $region_names $k]]
  set area 0
  foreach box [lindex $channel_boxes $k] {
    lassign $box x1 y1 x2 y2
    if {$k < 4} {
      set needed [expr {[lindex $cell_areas $k] / $stage_density / ($x2 - $x1)}]
      set y1 [expr {max($y1, min($band_foot, $y2 - round($needed)))}]
    }
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set area [expr {$area + ($x2 - $x1) * double($y2 - $y1)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region [lindex $region_names $k]]
  foreach inst [expr {[info exists region_insts($k)] ? $region_insts($k) : {}}] {
    $group addInst $inst
  }
  lappend groups [list $group $area]
}

for {set k 0} {$k < $region_count} {incr k} {
  set area [lindex $groups $k 1]
  puts [format "%s: %d cells, %.0f um2 of %.0f um2 (%.0f%%)" [lindex $region_names $k] [lindex $counts $k] \
    [expr {[lindex $cell_areas $k] / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * [lindex $cell_areas $k] / $area}]]
  if {[lindex $counts $k] == 0} {
    utl::error FLW 133 "no cell found for region [lindex $region_names $k]"
  }
}

# Soft blockages keep the placer's logic out of the south channel under the engines, where it
# crowds a 6 um strip with wires that have no way up through the engines, and out of the north
# channel over them, which the spine needs for its wires (the column's ingress queue had spread
# 500 cells there). They are soft so that the tap cells of those rows stay legal.
foreach engine_box $engine_boxes {
  set blockage [odb::dbBlockage_create $block [$engine_box xMin] [$die yMin] [$engine_box xMax] [$engine_box yMin]]
  $blockage setSoft
  set blockage [odb::dbBlockage_create $block [$engine_box xMin] [$engine_box yMax] [$engine_box xMax] [$die yMax]]
  $blockage setSoft
}
