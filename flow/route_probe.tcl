# Global route of a placed stage, to see where the wires crowd before the tree is built
#
# Environment: STAGE_ODB, PROBE_REPORT (congestion report), FASTROUTE_SETTINGS (the level's
# routing resources). Congestion is allowed, so that the report covers the whole die.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $::env(STAGE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $::env(FASTROUTE_SETTINGS)
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(PROBE_REPORT)
