# Settings shared by both levels, by stage

export PLATFORM = asap7
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(ECR_FLOW)/rc.tcl

# the netlist comes from our own synthesis step
export VERILOG_FILES = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(LEVEL_SDC)
export SYNTH_HIERARCHICAL = 0

# floorplan: flops become scan flops right after it
export POST_FLOORPLAN_TCL = $(ECR_FLOW)/scan_swap.tcl

# placement: chains are stitched once the cells have places
export POST_GLOBAL_PLACE_TCL = $(ECR_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(ECR_FLOW)/write_chains.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# clock tree: port budgets follow the tree, then timing is repaired (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ECR_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing: a route that leaves nets open is kept for a first pass (Makefile, ROUTE_KEEP_OPEN)
export POST_DETAIL_ROUTE_TCL = $(ECR_FLOW)/keep_open_route.tcl

# reports
export SKIP_REPORT_METRICS = 1
