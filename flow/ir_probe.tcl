# Probe of a power grid's static drop, for drawing the grid: not a check, and not sign-off's method
#
# Reads a placed level as DEF (its signal nets and supply wires left out beforehand), draws the grid
# of PDN_SCRIPT on it, gives each instance its power from a table of watts, feeds each supply net at
# the bump boxes of a sources file, and solves each net with OpenROAD's analyze_power_grid. Layer resistances
# per square are the platform's wire figures (setRC.tcl, ohm per um at the layer's minimum width);
# M8 and M9, which have none there, take M7's sheet resistance.
#
# Environment: IRP_LEFS, IRP_DEF, PDN_SCRIPT, IRP_POST_PDN (optional, sourced after pdngen as the flow's
# POST_PDN_TCL is), IRP_POWER (tab-separated: instance, ..., total_w last),
# IRP_SOURCES (lines: net layer x_um y_um half_width_um half_height_um), IRP_NETS (nets to solve),
# IRP_EXTRA_MW (master mW ...: added to each instance of those masters), IRP_OUT (folder).

foreach lef $::env(IRP_LEFS) {
  read_lef $lef
}
read_def $::env(IRP_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {name type} {VDD POWER VSS GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

# the grid under study; pdngen draws what the script defines
source $::env(PDN_SCRIPT)
puts "ir probe: [clock format [clock seconds]] drawing the grid"
pdngen
if {[info exists ::env(IRP_POST_PDN)] && $::env(IRP_POST_PDN) ne ""} {
  source $::env(IRP_POST_PDN)
}
puts "ir probe: [clock format [clock seconds]] grid drawn"

# sheet resistance of each routing layer, and resistance of each cut
set per_um {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
foreach {name ohm_per_um} $per_um {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$ohm_per_um * [$layer getWidth] / 1000.0}]
}
set m7_sheet [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance $m7_sheet
}
foreach {name ohm} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $name] setResistance $ohm
}

# instance power: the table's watts, and the extra mW of IRP_EXTRA_MW for each instance of a master
set power [dict create]
set missing 0
set table [open $::env(IRP_POWER)]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set watts [lindex $fields end]
  if {$watts <= 0.0} {
    continue
  }
  # the table gives plain names; the database keeps DEF's escaped brackets
  set name [string map {[ \\[ ] \\]} [lindex $fields 0]]
  if {[$block findInst $name] eq "NULL"} {
    incr missing
    continue
  }
  dict set power $name $watts
}
close $table
set extra [expr {[info exists ::env(IRP_EXTRA_MW)] ? $::env(IRP_EXTRA_MW) : {}}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $extra $master]} {
    set name [$inst getName]
    set known [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
    dict set power $name [expr {$known + [dict get $extra $master] / 1000.0}]
  }
}
set total 0.0
dict for {name watts} $power {
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
puts [format "ir probe: power given to %d instances, %.2f mW; %d names not found" [dict size $power] [expr {$total * 1000.0}] $missing]
# hardened blocks: sign-off's table of instances gives them 0 W, also where its power check counted
# them with their own runs, so they draw power here only through IRP_EXTRA_MW; say what they got
set blocks 0
set block_watts 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![string match fake* [[$inst getMaster] getName]]} {
    incr blocks
    set name [$inst getName]
    if {[dict exists $power $name]} {
      set block_watts [expr {$block_watts + [dict get $power $name]}]
    }
  }
}
if {$blocks > 0} {
  puts [format "ir probe: %d hardened blocks given %.2f mW%s" $blocks [expr {$block_watts * 1000.0}] \
    [expr {$block_watts > 0.0 ? "" : " (left out: give their mW in IRP_EXTRA_MW)"}]]
}

# feeds: one block pin a net, with a box at each bump
set dbu [$block getDbUnitsPerMicron]
set feeds [dict create]
set file [open $::env(IRP_SOURCES)]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line net layer x y half_w half_h
  dict lappend feeds $net [list $layer $x $y $half_w $half_h]
}
close $file
dict for {name boxes} $feeds {
  set net [$block findNet $name]
  set port [odb::dbBTerm_create $net "${name}_bumps"]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  set pin [odb::dbBPin_create $port]
  foreach box $boxes {
    lassign $box layer x y half_w half_h
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round(($x - $half_w) * $dbu)}] [expr {round(($y - $half_h) * $dbu)}] \
      [expr {round(($x + $half_w) * $dbu)}] [expr {round(($y + $half_h) * $dbu)}]
  }
  $pin setPlacementStatus FIRM
}

file mkdir $::env(IRP_OUT)
foreach {name volts} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $name -voltage $volts
}
foreach name $::env(IRP_NETS) {
  puts "ir probe: [clock format [clock seconds]] solving $name"
  analyze_power_grid -net $name -voltage_file $::env(IRP_OUT)/$name.voltage.csv \
    -enable_em -em_outfile $::env(IRP_OUT)/$name.current.csv
}
if {[info exists ::env(IRP_SAVE)]} {
  write_db $::env(IRP_SAVE)
}
