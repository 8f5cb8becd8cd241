# Extraction of a final layout that still has opens and shorts (a first pass kept with
# ROUTE_KEEP_OPEN=1). The router's extractor refuses such a layout unless told to keep the result
# despite connection faults (-allow_connection_faults), so the flow's final report stops there.
#
# Environment: STAGE_ODB, RCX_RULES, STAGE_SPEF

read_db $::env(STAGE_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(STAGE_SPEF)
