# Layout settings of the engine partition, by stage

ECR_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECR_ROOT := $(abspath $(ECR_FLOW)/..)
export DESIGN_NAME = ecr_engine
export DESIGN_NICKNAME = ecr_engine
export LEVEL_BUILD = $(ECR_ROOT)/build/flow/ecr_engine
export LEVEL_SDC = $(ECR_ROOT)/constraints/ecr_engine/flow.sdc

include $(ECR_FLOW)/common.mk

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# floorplan: the outline comes from the synthesized area (size_engine.py)
include $(LEVEL_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(ECR_FLOW)/ecr_engine/pins.tcl
export MACRO_PLACEMENT_TCL = $(ECR_FLOW)/ecr_engine/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(ECR_FLOW)/ecr_engine/pdn.tcl
export POST_PDN_TCL = $(ECR_FLOW)/ecr_engine/keepout.tcl

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8
export SCAN_PORT_BASE = 0
export CHAIN_PREFIX = engine_chain

# routing: M1 to M6, the pins on M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
