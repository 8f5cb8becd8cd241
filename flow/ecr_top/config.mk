# Layout settings of the top, by stage

ECR_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECR_ROOT := $(abspath $(ECR_FLOW)/..)
export DESIGN_NAME = ecr_top
export DESIGN_NICKNAME = ecr_top
export LEVEL_BUILD = $(ECR_ROOT)/build/flow/ecr_top
export LEVEL_SDC = $(ECR_ROOT)/constraints/ecr_top/flow.sdc
ENGINE_VIEWS = $(ECR_ROOT)/build/flow/ecr_engine/views

include $(ECR_FLOW)/common.mk

# macros: the hardened engine by its abstract and timing views, and the top's memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(ENGINE_VIEWS)/ecr_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/ecr_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/ecr_engine_fast.lib
export ADDITIONAL_GDS = $(ENGINE_VIEWS)/ecr_engine.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan: column and engine row (size_top.py)
include $(LEVEL_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(ECR_FLOW)/ecr_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(ECR_FLOW)/ecr_top/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(ECR_FLOW)/ecr_top/pdn.tcl
export POST_PDN_TCL = $(ECR_FLOW)/ecr_top/post_pdn.tcl

# The TAP holds the test set-up and the clock controller makes the test clocks: no scan there.
export SCAN_EXCLUDE = u_tap.* u_clock_ctrl.*
# clock gates sized by their load after the scan swap
export CLOCK_GATE_SIZING = 1

# placement
export PLACE_DENSITY = 0.60
# No buffer at the ports: the east channel is full, so the placer had put the rdat_data buffers up to
# 130 um away in the south channel, and repair then strung buffers back to the pins. Every port
# register stands beside its pin, and repair still buffers an input of high fanout.
export DONT_BUFFER_PORTS = 1
export SCAN_CHAINS = 8
export SCAN_PORT_BASE = 32
# scan_out is held at 0 outside shift, capture included, where the limits give it no budget
export SCAN_OUT_GATE = scan_en
export CHAIN_PREFIX = top_chain
export PARTITION_CHAINS = $(ENGINE_VIEWS)/ecr_engine_chains.txt

# routing: M1 to M7 for signals, M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(ECR_FLOW)/ecr_top/fastroute.tcl
# Global routing ends with some gcell edges short of tracks (runs/top_route_1.rst), and detailed
# routing takes the rest, so the global route is allowed to end with congestion.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Detailed routing stops after ten rounds. In top_route_9 its violations fell from 89,447 to 29,267 in
# four rounds, and the next six found no better set of wires, so the route did not converge; more
# rounds cost hours and leave the same faults. The route is then judged as it stands.
export DETAILED_ROUTE_END_ITERATION = 10
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# finish: the platform leaves M8 and M9 without resistance
export PRE_FINAL_REPORT_TCL = $(ECR_FLOW)/ecr_top/upper_layers.tcl
