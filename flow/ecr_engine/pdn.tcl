# Power grid of the engine, on M6 and below
#
# M1 and M2 follow the rows, M5 straps run north to south over the whole block, and M6 straps
# run east to west. In the south two-thirds the M6 straps keep the usual 5.4 um pitch. In the
# north third, where the top's data spine crosses on M6, only three strap pairs remain. The M6
# straps are the block's supply pins, which the top joins from M7.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set band_bottom [expr {$height * 2.0 / 3.0}]

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cell grid
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# M5 is wide because it carries the current of the spine band 11 um to the nearest strap pair
add_pdn_stripe -grid {core} -layer {M5} -width {0.312} -spacing {0.072} -pitch {5.4} -offset {0.3}

# M6 below the spine band
set south_pitch 5.4
set south_straps [expr {int(($band_bottom - 1.0) / $south_pitch)}]
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch $south_pitch \
  -offset {0.513} -number_of_straps $south_straps

# Three pairs across the spine band, spaced so that no cell there is more than half their pitch
# (about 11 um) of M5 away from a pair, the north edge included.
set south_last [expr {0.513 + ($south_straps - 1) * $south_pitch}]
set band_pitch [expr {($height - $south_last) * 2.0 / 7.0}]
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch $band_pitch \
  -offset [expr {$south_last + $band_pitch}] -number_of_straps 3

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# the macros' M4 rails join the M5 straps that cross them
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {macros} -layers {M4 M5}
