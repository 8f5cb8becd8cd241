# Detailed route that leaves nets open: the database is kept as it stands, so that a first pass
# can still be finished and judged. The flow itself stops on it, and only ROUTE_KEEP_OPEN=1 takes
# the kept database on (Makefile, route stage).
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_open.odb
  puts "keep_open_route: nets are left open, the database is kept as 5_2_route_open.odb"
}
