# Power grid of the top
#
# Rows get M1 and M2 rails, joined by M5 and M6 straps in the column and the channels. M7 straps
# run north to south over the whole die and join the engines' M6 strap pins. The mesh on M8 and
# M9 feeds them from the bumps, which stand at a 50 um pitch for each rail: the straps of the two
# rails alternate at a pair pitch of 50/9 um (5.556), so that the bumps of each rail, 25 um from
# those of the other, all land on the middle of a strap of their own rail (VSS at x or y = 24.2 +
# 50i, VDD at 49.2 + 50i). M8 and M9 straps of 1.778 um keep the 1.0 um that the technology asks
# between wires of 1 um and more.
#
# Densities, from probes of the drop at the workload's power of the first routed pass (flow/ir_probe.tcl,
# runs/top_pdn_1.rst): the drop lies where clock buffers crowd the channels and at the macros, and it
# passes through the M1 and M2 rails to the nearest M5 strap and from M6 to M7. M5 pairs every 1.8 um,
# M6 every 2.7 um and thin M7 every 5.4 um took the probe from 11.0% to 1.4% against the top's 1.6%;
# M5 or M6 at twice that pitch gave 1.9%, a 0.024 um M5 2.9%, while wider M6 or M7 straps gained
# nothing. The matrix and context macros, which draw 7 to 11 mW each on a small outline, get their
# own M5, M6 and M7 straps over them.

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cell grid
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.78} -pitch {1.8} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {1.062} -pitch {2.7} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.288} -spacing {0.416} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.778} -spacing {1.0} -pitch {5.556} -offset {1.976}
add_pdn_stripe -grid {core} -layer {M9} -width {1.778} -spacing {1.0} -pitch {5.556} -offset {1.976}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# engines: their M6 strap pins join the M7 straps that cross them
define_pdn_grid -name {engines} -voltage_domains {CORE} -macro -cells {ecr_engine} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {engines} -layers {M6 M7} -cut_pitch {0.34 0.08}

# matrix macros and context banks: dense M5, M6 and M7 straps over each, from its M4 rails to the mesh
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {memories} -layer {M5} -width {0.12} -spacing {0.36} -pitch {0.96} -offset {0.24}
add_pdn_stripe -grid {memories} -layer {M6} -width {0.288} -spacing {0.252} -pitch {1.08} -offset {0.3}
add_pdn_stripe -grid {memories} -layer {M7} -width {0.544} -spacing {0.544} -pitch {2.176} -offset {0.6}
add_pdn_connect -grid {memories} -layers {M4 M5}
add_pdn_connect -grid {memories} -layers {M5 M6}
add_pdn_connect -grid {memories} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {memories} -layers {M7 M8}

# The core grid's M6 straps would cross every engine's spine band and take about 13% of the tracks
# that the spine needs there. M6 obstructions over the engines keep them out of it while the grid is
# built, and post_pdn.tcl removes them again, so that the router still sees the band free.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ecr_engine"} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
