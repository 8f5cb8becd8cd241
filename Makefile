# Build of Handloom-ECR: synthesis, layout by stage, the bench, the model and sign-off
#
# make synth|floorplan|place|cts|route|finish LEVEL=ecr_engine   one level, up to that stage
# make views LEVEL=ecr_engine                                     the hand-off views of a level
# make bench | model | signoff | check-floorplan | equiv

ROOT := $(CURDIR)
include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

LEVEL ?= ecr_engine
BUILD := $(ROOT)/build/flow/$(LEVEL)
STAMPS := $(BUILD)/stamps
PYTHON ?= python3

# Slow-corner libraries for synthesis: LVT first (it sets the units), then SLVT and RVT
VT_TAGS := LVT SLVT RVT
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
MACROS_ecr_engine := fakeram7_64x256
MACROS_ecr_top := fakeram_256x128 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS_$(LEVEL)),$(LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(foreach vt,$(VT_TAGS),$(call ss_libs,$(vt))) $(MACRO_LIBS)

# Every flop that synthesis may use has a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# scan swap after the floorplan finds one for each. Latches and clock gates come from the RTL alone.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*

DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) rtl)
FLOW_SDC := $(ROOT)/constraints/$(LEVEL)/flow.sdc
CONSTRAINT_FILES := $(wildcard constraints/$(LEVEL)/*.sdc)

.PHONY: synth floorplan place cts route finish views all bench model signoff check-floorplan equiv clean-level FORCE

# ---------------------------------------------------------------------------------------------
# Content stamps: a stage reruns only when the content of its inputs has changed. Each stamp
# holds the hashes of the stage's input files and settings, and is rewritten only on a change.

define stamp_rule
$(STAMPS)/$(1).inputs: FORCE $(2)
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) ; echo '$(3)' ; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

# ---------------------------------------------------------------------------------------------
# Synthesis

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
SYNTH_SETTINGS := $(SYNTH_LIBS) | $(SYNTH_DONT_USE) | $(SYNTH_EFFORT)
SYNTH_EFFORT ?= high

$(eval $(call stamp_rule,synth,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_OUT=$@.tmp SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------------------------
# Layout, by stage, with the flow's own scripts and our hooks (flow/). Each stage saves its
# database; a stage reruns when the content of its inputs changed, and so do the ones after it.

ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
FLOW_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
        WORK_HOME=$(ORFS_WORK) $(PNR_FLOW_VARS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
FLOW_COMMON := flow/common.mk flow/rc.tcl $(FLOW_CONFIG) $(CONSTRAINT_FILES)
LEVEL_SCRIPTS = $(wildcard flow/$(LEVEL)/*.tcl flow/$(LEVEL)/*.py)

# outline from the synthesized area
$(BUILD)/floorplan.mk: $(SYNTH_NETLIST) flow/size_$(subst ecr_,,$(LEVEL)).py
	$(PYTHON) flow/size_$(subst ecr_,,$(LEVEL)).py --cells $(SYNTH_DIR)/synth_cells.txt \
	  --seq-libs $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	  --macro-lefs $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef) --out $@

$(eval $(call stamp_rule,load,$(SYNTH_NETLIST) $(BUILD)/floorplan.mk $(FLOW_COMMON),$(DONT_USE_CELLS)))
$(eval $(call stamp_rule,floorplan,$(RESULTS)/1_synth.odb $(BUILD)/floorplan.mk flow/scan_swap.tcl $(LEVEL_SCRIPTS) $(FLOW_COMMON),))
$(eval $(call stamp_rule,place,$(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,cts,$(RESULTS)/3_place.odb flow/post_cts.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,route,$(RESULTS)/4_cts.odb $(FLOW_COMMON),))
$(eval $(call stamp_rule,finish,$(RESULTS)/5_route.odb $(FLOW_COMMON),))

$(RESULTS)/1_synth.odb: $(STAMPS)/load.inputs
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.inputs
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.inputs
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.inputs
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(STAMPS)/finish.inputs
	$(ORFS) do-finish

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
