# Timing view of a routed level at one corner, and its abstract, in a session of their own
#
# One corner a session, because with several loaded every view takes the slow corner's clock
# to output. The M6 keep-out over the spine band is taken out before the abstract, so that the
# top sees those tracks free; the strap pairs and the wires stay as obstructions.
#
# Environment: VIEW_CORNER (slow, fast or typical), VIEW_LIBS, VIEW_ODB, VIEW_SPEF, VIEW_SDC,
# VIEW_DIR, DESIGN_NAME.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The timing model carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "slow"} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
