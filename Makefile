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

# The top takes the engine as a hardened block, by its own views once they exist.
BLACKBOXES_ecr_top := ecr_engine
ENGINE_VIEWS := $(ROOT)/build/flow/ecr_engine/views
PARTITION_LIBS_ecr_top := $(wildcard $(ENGINE_VIEWS)/ecr_engine_slow.lib)
PARTITION_FAST_LIBS_ecr_top := $(ENGINE_VIEWS)/ecr_engine_fast.lib
PARTITION_TYPICAL_LIBS_ecr_top := $(ENGINE_VIEWS)/ecr_engine_typical.lib
EXTRA_LEFS_ecr_top := $(ENGINE_VIEWS)/ecr_engine.lef
SYNTH_LIBS := $(foreach vt,$(VT_TAGS),$(call ss_libs,$(vt))) $(MACRO_LIBS) $(PARTITION_LIBS_$(LEVEL))

# Every flop that synthesis may use has a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# scan swap after the floorplan finds one for each. Latches come from the RTL alone, and so do the
# clock gates but for those that clock gating infers (below).
# The TAP's registers that trst_n clears without tck need the flop with an asynchronous reset, which
# has no scan twin; the TAP is kept out of scan. The engine has no such register.
ASYNC_FLOPS_ecr_engine := DFFASRHQN*
SYNTH_DONT_USE := $(strip *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* $(ASYNC_FLOPS_$(LEVEL)) SDF* ICG* DHL* DLL*)

# Clock gating by level. The top's registers with an enable take a clock gate of at least four
# bits in place of a multiplexer each, which saves about 55,000 cells there. The engine is
# built without, as signed off.
SYNTH_CLOCK_GATE_ecr_top := ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS_ecr_top := 4

DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(shell $(PYTHON) scripts/design_files.py $(DESIGN_JSON) rtl)
FLOW_SDC := $(ROOT)/constraints/$(LEVEL)/flow.sdc
CONSTRAINT_FILES := $(wildcard constraints/$(LEVEL)/*.sdc)

.PHONY: synth floorplan place cts route finish views bench model signoff check-signoff-all check-floorplan placed-def routed-def report picture netlist equiv layout-check FORCE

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
SYNTH_SETTINGS := $(SYNTH_LIBS) | $(SYNTH_DONT_USE) | $(SYNTH_EFFORT) | $(SYNTH_CLOCK_GATE_$(LEVEL)) $(SYNTH_CLOCK_GATE_MIN_BITS_$(LEVEL))
SYNTH_EFFORT ?= high

$(eval $(call stamp_rule,synth,$(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl,$(SYNTH_SETTINGS)))

$(SYNTH_NETLIST): $(STAMPS)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) SYNTH_BLACKBOXES="$(BLACKBOXES_$(LEVEL))" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_OUT=$@.tmp SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_MEMORY_MAX_BITS=65536 \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE_$(LEVEL))" SYNTH_CLOCK_GATE_MIN_BITS="$(SYNTH_CLOCK_GATE_MIN_BITS_$(LEVEL))" \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -h "$(SYNTH_ESTIMATE_MESSAGE)" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------------------------
# Layout, by stage, with the flow's own scripts and our hooks (flow/). Each stage saves its
# database; a stage reruns when the content of its inputs changed, and so do the ones after it.

ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
FLOW_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
DONT_USE_CELLS := $(strip *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* $(ASYNC_FLOPS_$(LEVEL)) DHL* DLL*)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
        WORK_HOME=$(ORFS_WORK) $(PNR_FLOW_VARS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
        $(if $(PNR_CTS_ARGS_$(LEVEL)),CTS_ARGS='$(PNR_CTS_ARGS_$(LEVEL))')
FLOW_COMMON := flow/common.mk flow/rc.tcl $(FLOW_CONFIG) $(CONSTRAINT_FILES) $(EXTRA_LEFS_$(LEVEL)) \
               $(PARTITION_LIBS_$(LEVEL)) $(wildcard $(PARTITION_FAST_LIBS_$(LEVEL)))
LEVEL_SCRIPTS = $(wildcard flow/$(LEVEL)/*.tcl flow/$(LEVEL)/*.py)

# outline from the synthesized area
SIZE_ARGS_ecr_top := --engine-lef $(ENGINE_VIEWS)/ecr_engine.lef --netlist $(SYNTH_NETLIST)

$(BUILD)/floorplan.mk: $(SYNTH_NETLIST) flow/size_$(subst ecr_,,$(LEVEL)).py $(EXTRA_LEFS_$(LEVEL))
	$(PYTHON) flow/size_$(subst ecr_,,$(LEVEL)).py --cells $(SYNTH_DIR)/synth_cells.txt \
	  --seq-libs $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	  --macro-lefs $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef) $(SIZE_ARGS_$(LEVEL)) --out $@

$(eval $(call stamp_rule,load,$(SYNTH_NETLIST) $(BUILD)/floorplan.mk $(FLOW_COMMON),$(DONT_USE_CELLS)))
$(eval $(call stamp_rule,floorplan,$(RESULTS)/1_synth.odb $(BUILD)/floorplan.mk flow/scan_swap.tcl $(LEVEL_SCRIPTS) $(FLOW_COMMON),))
$(eval $(call stamp_rule,place,$(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl $(FLOW_COMMON),))
$(eval $(call stamp_rule,cts,$(RESULTS)/3_place.odb flow/post_cts.tcl $(FLOW_COMMON),$(PNR_CTS_ARGS_$(LEVEL))))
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

# ROUTE_KEEP_OPEN=1 finishes a route that left nets open, from the database that the route hook
# kept, so that the layout reaches GDS and sign-off however dirty. make signoff sets it and lists
# such a route as a failure; CI never sets it.
$(RESULTS)/5_route.odb: $(STAMPS)/route.inputs
	rm -f $(RESULTS)/5_2_route_open.odb
	$(ORFS) do-route || { test "$(ROUTE_KEEP_OPEN)" = 1 && test -f $(RESULTS)/5_2_route_open.odb \
	  && echo "route: nets left open, the kept database goes on (ROUTE_KEEP_OPEN=1)" \
	  && cp $(RESULTS)/5_2_route_open.odb $(RESULTS)/5_2_route.odb \
	  && $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; }

# With ROUTE_KEEP_OPEN=1 the final report's extraction refuses the shorts of a route that did not
# close; the final database, DEF and netlist are written by then, and the parasitics come from an
# extraction that keeps them despite the faults.
$(RESULTS)/6_final.odb: $(STAMPS)/finish.inputs
	$(ORFS) do-finish || { test "$(ROUTE_KEEP_OPEN)" = 1 && test -f $(RESULTS)/6_final.odb \
	  && echo "finish: extraction of a route with faults (ROUTE_KEEP_OPEN=1)" \
	  && STAGE_ODB=$(RESULTS)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules STAGE_SPEF=$(RESULTS)/6_final.spef \
	     $(EXTRACT_OPEN_RUN) > $(BUILD)/extract_open.log 2>&1; }

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb

# ---------------------------------------------------------------------------------------------
# Hand-off views of a level: DEF, GDS, netlist, SPEF, SDC, pin order, abstract LEF and Liberty a corner

VIEWS := $(BUILD)/views
FINAL_DEF := $(BUILD)/final/$(LEVEL).def
ff_libs = $(subst _SS_,_FF_,$(call ss_libs,$(1)))
tt_libs = $(subst _SS_,_TT_,$(call ss_libs,$(1)))
VIEW_LIBS_slow := $(SYNTH_LIBS)
VIEW_LIBS_fast := $(foreach vt,$(VT_TAGS),$(call ff_libs,$(vt))) $(MACRO_LIBS) $(PARTITION_FAST_LIBS_$(LEVEL))
VIEW_LIBS_typical := $(foreach vt,$(VT_TAGS),$(call tt_libs,$(vt))) $(MACRO_LIBS) $(PARTITION_TYPICAL_LIBS_$(LEVEL))
VIEW_SDC := $(ROOT)/constraints/$(LEVEL)/views.sdc

$(FINAL_DEF): $(RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_SCRIPT_RUN) flow/write_def.tcl > $(BUILD)/final/write_def.log 2>&1

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

define view_rule
$(VIEWS)/$(LEVEL)_$(1).lib: $(RESULTS)/6_final.odb $(VIEW_SDC) flow/write_views.tcl
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$(1) VIEW_LIBS="$(VIEW_LIBS_$(1))" VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
	VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEWS) DESIGN_NAME=$(LEVEL) \
	$(PNR_SCRIPT_RUN) flow/write_views.tcl > $(VIEWS)/$(1).log 2>&1 || { tail -20 $(VIEWS)/$(1).log; exit 1; }
endef
$(foreach corner,slow fast typical,$(eval $(call view_rule,$(corner))))

# SDC of each mode and corner with the port budgets as numbers, so that it loads without the
# sign-off install. It runs in the open OpenROAD, from the final DEF, as sign-off's timing does. The
# router lacks the timer's inner commands, so the sign-off install's sdc.tcl takes a simpler choice
# of reference pin there, which picked another register of the engine, 2.5 ps away.
VIEW_MODES := func shift capture mbist
VIEW_CORNERS := slow fast typical
TIMER_RUN = $(VIEWER_EXE) -no_splash -exit -threads $(PNR_THREADS)
TIMER_DB := $(BUILD)/final/$(LEVEL)_timer.odb

$(TIMER_DB): $(FINAL_DEF)
	TIMER_LEFS="$(TECH_LEF) $(LEFS)" TIMER_DEF=$< TIMER_DB=$@ \
	$(TIMER_RUN) flow/timer_db.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

define view_sdc_rule
$(VIEWS)/$(LEVEL)_$(1)_$(2).sdc: $(TIMER_DB) $(RESULTS)/6_final.spef $(CONSTRAINT_FILES) flow/write_view_sdc.tcl
	@mkdir -p $(VIEWS)
	VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_DB=$(TIMER_DB) VIEW_SPEF=$(RESULTS)/6_final.spef \
	VIEW_MODE_SDC=$(ROOT)/constraints/$(LEVEL)/$(1).sdc VIEW_MODE_OUT=$$@ \
	VIEW_NOTE="$(LEVEL), $(1) mode at the $(2) corner, port budgets from the final layout" \
	$(TIMER_RUN) flow/write_view_sdc.tcl > $(VIEWS)/sdc_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(mode),$(corner)))))
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(mode)_$(corner).sdc))

# Each hand-off SDC in a session of its own with the level's netlist, Liberty and SPEF, and nothing
# from the sign-off install
check_view_sdc = file=$(VIEWS)/$(LEVEL)_$(1)_$(2).sdc; \
  if [ ! -f $$file ] || grep -nE '^\s*source |reference_pin|at_mean_arrival|/opt/signoff' $$file; then \
    failed="$$failed $(1)_$(2)"; \
  elif ! CHECK_LEFS="$(TECH_LEF) $(LEFS)" CHECK_LIBS="$(VIEW_LIBS_$(2))" CHECK_NETLIST=$(VIEWS)/$(LEVEL).v CHECK_DESIGN=$(LEVEL) \
         CHECK_SPEF=$(VIEWS)/$(LEVEL).spef CHECK_SDC=$$file \
         $(TIMER_RUN) flow/check_view_sdc.tcl > $(VIEWS)/check_$(1)_$(2).log 2>&1 \
       || grep -q '^\[ERROR' $(VIEWS)/check_$(1)_$(2).log; then \
    tail -5 $(VIEWS)/check_$(1)_$(2).log; failed="$$failed $(1)_$(2)"; \
  fi;

.PHONY: check-view-sdc
check-view-sdc:
	@failed=""; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call check_view_sdc,$(mode),$(corner)))) \
	if [ -n "$$failed" ]; then echo "view SDC that needs more than the timer:$$failed"; exit 1; fi; \
	echo "$(words $(VIEW_SDC_FILES)) view SDC files load on their own"

# pin order of the final layout, held to the integration notes
PIN_ORDER_ARGS_ecr_top := --engine-lef $(ENGINE_VIEWS)/ecr_engine.lef
$(VIEWS)/$(LEVEL)_pins.txt: $(FINAL_DEF) scripts/pin_order.py
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py --level $(LEVEL) --def $(FINAL_DEF) $(PIN_ORDER_ARGS_$(LEVEL)) --out $@.tmp
	mv $@.tmp $@

views: $(FINAL_DEF) $(RESULTS)/6_final.gds $(foreach corner,slow fast typical,$(VIEWS)/$(LEVEL)_$(corner).lib) \
       $(VIEW_SDC_FILES) $(VIEWS)/$(LEVEL)_pins.txt
	cp $(RESULTS)/6_final.v $(VIEWS)/$(LEVEL).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(LEVEL).spef
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(LEVEL).gds
	cp $(FINAL_DEF) $(VIEWS)/$(LEVEL).def
	rm -f $(addprefix $(VIEWS)/,$(notdir $(CONSTRAINT_FILES)))
	cp $(BUILD)/chains.txt $(VIEWS)/$(LEVEL)_chains.txt

# ---------------------------------------------------------------------------------------------
# Checks of a level's layout

PLACED_DEF := $(BUILD)/def/3_place.def
LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef) $(EXTRA_LEFS_$(LEVEL))

$(PLACED_DEF): $(RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_SCRIPT_RUN) flow/write_def.tcl > $(BUILD)/def/write_def.log 2>&1

placed-def: $(PLACED_DEF)

ROUTED_DEF := $(BUILD)/def/5_route.def

$(ROUTED_DEF): $(RESULTS)/5_route.odb
	@mkdir -p $(dir $@)
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_SCRIPT_RUN) flow/write_def.tcl > $(BUILD)/def/write_routed_def.log 2>&1

routed-def: $(ROUTED_DEF)

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(PLACED_DEF) --config $(FLOW_CONFIG) \
	  --chains $(BUILD)/chains.txt --lef $(LEFS)

# timing and size of a saved stage: make report STAGE=3_place
STAGE ?= 3_place
report:
	@mkdir -p $(BUILD)/reports
	STAGE_ODB=$(RESULTS)/$(STAGE).odb LEVEL_SDC=$(FLOW_SDC) STAGE_REPORT=$(BUILD)/reports/$(STAGE) \
	CLOCK_TREE_BUILT=$(if $(filter 3_% 2_% 1_%,$(STAGE)),0,1) STAGE_SPEF=$(RESULTS)/$(STAGE).spef \
	SLOW_LIB_FILES="$(VIEW_LIBS_slow)" FAST_LIB_FILES="$(VIEW_LIBS_fast)" \
	$(PNR_SCRIPT_RUN) flow/report_stage.tcl > $(BUILD)/reports/$(STAGE).log 2>&1 || { tail -20 $(BUILD)/reports/$(STAGE).log; exit 1; }
	@cat $(BUILD)/reports/$(STAGE)/summary.txt

# picture of a stage: make picture STAGE=3_place [HEATMAP="Estimated Congestion (RUDY)" PICTURE_PNG=...]
PICTURE_PNG ?= runs/$(LEVEL)_$(STAGE).png
picture:
	@mkdir -p $(BUILD)/def
	STAGE_ODB=$(RESULTS)/$(STAGE).odb STAGE_DEF=$(BUILD)/def/$(STAGE).def $(PNR_SCRIPT_RUN) flow/write_def.tcl > /dev/null 2>&1
	PICTURE_LEFS="$(foreach macro,$(MACROS_$(LEVEL)),$(PLATFORM_DIR)/lef/$(macro).lef) $(EXTRA_LEFS_$(LEVEL))" \
	PICTURE_DEF=$(BUILD)/def/$(STAGE).def PICTURE_RESOLUTION=0.25 PICTURE_PNG=$(PICTURE_PNG) PICTURE_HEATMAP="$(HEATMAP)" \
	$(VIEWER_RUN) flow/picture.tcl > $(BUILD)/def/picture.log 2>&1

# Drop probe of a level's grid, for drawing it (not a check; sign-off's ir is the check):
# make ir-probe IR_PROBE_DEF=... IR_PROBE_POWER=.../power/instances.tsv [PDN_PROBE=flow/ecr_top/pdn.tcl]
#   [IR_PROBE_ENGINE_MW=mW]
# redraws the grid of PDN_PROBE on the cells of a placed or routed DEF, gives each instance its power
# from a table of a sign-off run, feeds the grid at the [power] sources of the level's configuration and
# writes each supply net's voltages and currents under build/flow/LEVEL/ir_probe.
PDN_PROBE ?= flow/$(LEVEL)/pdn.tcl
POST_PDN_PROBE ?= $(wildcard flow/$(LEVEL)/post_pdn.tcl)
IR_PROBE_NETS ?= VDD
# IR_PROBE_ENGINE_MW: each engine copy's power, from the engine's own sign-off run
IR_PROBE_EXTRA_MW_ecr_top := fakeram_256x128 3.0 fakeregfile_128x64 3.0 $(if $(IR_PROBE_ENGINE_MW),ecr_engine $(IR_PROBE_ENGINE_MW))
ir-probe:
	@test -n "$(IR_PROBE_DEF)" -a -n "$(IR_PROBE_POWER)" || { echo "ir-probe needs IR_PROBE_DEF and IR_PROBE_POWER"; exit 1; }
	@mkdir -p $(BUILD)/ir_probe
	$(PYTHON) scripts/ir_probe_inputs.py $(IR_PROBE_DEF) $(BUILD)/ir_probe/cells.def signoff/$(LEVEL).toml $(BUILD)/ir_probe/feeds.txt
	IRP_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEFS)" IRP_DEF=$(BUILD)/ir_probe/cells.def \
	PDN_SCRIPT=$(PDN_PROBE) IRP_POST_PDN=$(POST_PDN_PROBE) IRP_POWER=$(IR_PROBE_POWER) IRP_SOURCES=$(BUILD)/ir_probe/feeds.txt \
	IRP_EXTRA_MW="$(IR_PROBE_EXTRA_MW_$(LEVEL))" IRP_NETS="$(IR_PROBE_NETS)" IRP_OUT=$(BUILD)/ir_probe \
	$(PNR_SCRIPT_RUN) flow/ir_probe.tcl > $(BUILD)/ir_probe/probe.log 2>&1 || { tail -20 $(BUILD)/ir_probe/probe.log; exit 1; }
	@grep -E "ir probe: |Percentage drop|Worstcase voltage" $(BUILD)/ir_probe/probe.log

# netlist of a saved stage: make netlist STAGE=5_route
netlist:
	@mkdir -p $(BUILD)/netlist
	STAGE_ODB=$(RESULTS)/$(STAGE).odb STAGE_NETLIST=$(BUILD)/netlist/$(STAGE).v \
	$(PNR_SCRIPT_RUN) flow/write_netlist.tcl > $(BUILD)/netlist/$(STAGE).log 2>&1

# equivalence of the last netlist of the flow with the RTL
EQUIV_CLOCKS_ecr_engine := 'clk'
EQUIV_CLOCKS_ecr_top := 'clk', 'pclk', 'tck', 'scan_clk'
EQUIV_NETLIST ?= $(RESULTS)/6_final.v
equiv:
	EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(LEVEL))" EQUIV_BLACKBOXES="$(BLACKBOXES_$(LEVEL))" $(EQUIV_RUN) $(LEVEL) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages \
	  $(BUILD)/equiv $(RTL_FILES)

# ---------------------------------------------------------------------------------------------
# Bench, model and sign-off

bench:
	bash tb/run.sh

model:
	bash model/murphi/run.sh

# Both levels to their views, the sign-off command on each, then the project's own checks on the
# final netlists and layouts (scripts/signoff_all.sh): every step runs once its inputs exist, a route
# left open goes on as it stands and is listed, and the target fails unless both levels pass.
# The sign-off command's cores a level are pinned: the top's lvs and rtl checks took 17 and 31 GB.
SIGNOFF_JOBS_ENGINE ?= 3
SIGNOFF_JOBS_TOP ?= 2
signoff:
	MAKE="$(MAKE)" SIGNOFF_JOBS_ENGINE=$(SIGNOFF_JOBS_ENGINE) SIGNOFF_JOBS_TOP=$(SIGNOFF_JOBS_TOP) bash scripts/signoff_all.sh

# make signoff's script against stand-ins of the sign-off command, make and the own checks, with
# verdict lines in the command's format: a passing pair, an open level and a level with no verdict
check-signoff-all:
	bash tests/signoff_all/run.sh

# layout checks of the last stage for CI: make layout-check STAGE=5_route
layout-check:
	@mkdir -p $(BUILD)/reports
	STAGE_ODB=$(RESULTS)/$(STAGE).odb LEVEL_SDC=$(FLOW_SDC) STAGE_REPORT=$(BUILD)/reports/$(STAGE) \
	CLOCK_TREE_BUILT=$(if $(filter 3_% 2_% 1_%,$(STAGE)),0,1) \
	SLOW_LIB_FILES="$(VIEW_LIBS_slow)" FAST_LIB_FILES="$(VIEW_LIBS_fast)" \
	$(PNR_SCRIPT_RUN) flow/check_layout.tcl > $(BUILD)/reports/$(STAGE)_checks.log 2>&1 || { tail -20 $(BUILD)/reports/$(STAGE)_checks.log; exit 1; }
	$(PYTHON) scripts/ci_gate.py $(LEVEL) $(BUILD)/reports/$(STAGE) \
	  $(if $(filter 5_% 6_%,$(STAGE)),$(ORFS_WORK)/reports/asap7/$(LEVEL)/base/5_route_drc.rpt)

# ---------------------------------------------------------------------------------------------
# Flat timing of the top, each engine copy taken in by its netlist and SPEF rather than its
# Liberty view: make flat-timing [CORNER=slow|fast] [TOP_STAGE=6_final|5_route|4_cts]
# A stage before 6_final needs its netlist (make netlist LEVEL=ecr_top STAGE=...) and is timed
# without the top's parasitics where it has none. FLAT_LEVEL=ecr_engine times the engine alone.

FLAT_LEVEL ?= ecr_top
TOP_STAGE ?= 6_final
CORNER ?= slow fast
FLAT_TOP_RESULTS := $(ROOT)/build/flow/ecr_top/orfs/results/asap7/ecr_top/base
FLAT_MACRO_LIBS := $(foreach macro,$(MACROS_ecr_engine) $(MACROS_ecr_top),$(LIB_DIR)/$(macro).lib)
FLAT_LIBS_slow := $(foreach vt,$(VT_TAGS),$(call ss_libs,$(vt))) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast := $(foreach vt,$(VT_TAGS),$(call ff_libs,$(vt))) $(FLAT_MACRO_LIBS)
FLAT_ENGINE_ARGS := --block-module ecr_engine --block-netlist $(ENGINE_VIEWS)/ecr_engine.v \
  --block-spef $(ENGINE_VIEWS)/ecr_engine.spef --block-sdc constraints/ecr_engine/derates.sdc
FLAT_COMMON = --libs-slow "$(FLAT_LIBS_slow)" --libs-fast "$(FLAT_LIBS_fast)" --run "$(PNR_SCRIPT_RUN)"

ifeq ($(FLAT_LEVEL),ecr_engine)
FLAT_STAGE := final
FLAT_ARGS := --design ecr_engine --stage final --netlist $(ENGINE_VIEWS)/ecr_engine.v \
  --spef $(ENGINE_VIEWS)/ecr_engine.spef --sdc-dir constraints/ecr_engine
else
FLAT_STAGE := $(TOP_STAGE)
FLAT_ARGS := --design ecr_top --stage $(TOP_STAGE) --sdc-dir constraints/ecr_top \
  --netlist $(if $(filter 6_final,$(TOP_STAGE)),$(FLAT_TOP_RESULTS)/6_final.v,$(ROOT)/build/flow/ecr_top/netlist/$(TOP_STAGE).v) \
  --spef $(FLAT_TOP_RESULTS)/$(TOP_STAGE).spef $(if $(filter 6_final,$(TOP_STAGE)),,--spef-optional) \
  $(FLAT_ENGINE_ARGS) --instances u_engine0 u_engine1 u_engine2 u_engine3
endif

.PHONY: flat-timing flat-timing-cases
flat-timing: PNR_THREADS := 4
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGS) $(FLAT_COMMON) --corners $(CORNER) \
	  --out build/flat_timing/$(FLAT_LEVEL)_$(FLAT_STAGE)

# Bad inputs of the flat timing: each case folder holds the options that make it bad (args) and
# the failure that it must give (expect)
FLAT_CASES := $(patsubst %/args,%,$(wildcard tests/cases/flat_timing/*/args))
flat-timing-cases: PNR_THREADS := 4
flat-timing-cases:
	@mkdir -p build/flat_timing/cases
	@for case in $(FLAT_CASES); do \
	  name=$$(basename $$case); log=build/flat_timing/cases/$$name.log; \
	  if $(PYTHON) scripts/flat_timing.py $(FLAT_COMMON) --corners slow @$$case/args \
	      --out build/flat_timing/cases/$$name > $$log 2>&1; then \
	    cat $$log; echo "flat timing passed its bad case $$name"; exit 1; \
	  fi; \
	  grep -E "^FAIL .*$$(cat $$case/expect)" $$log || { cat $$log; echo "bad case $$name failed for another reason"; exit 1; }; \
	done

# ---------------------------------------------------------------------------------------------
# Targets of the requirements that sign-off does not measure (Vt mix, routing layers, spine band,
# static drop at 1.25 times peak): make check-targets LEVEL=ecr_engine|ecr_top
# TARGET_CHECKS picks some of vt, layers, band and ir; TARGET_DEF another routed DEF of the level;
# PEAK_MW a peak power of the level other than its workload run's.

TARGET_CHECKS ?= vt layers band ir
TARGET_DEF ?= $(FINAL_DEF)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# every sign-off report under build/: the script takes the one of the level made on its DEF
TARGET_REPORTS := $(wildcard build/signoff*/report.json build/signoff*/*/report.json)
TARGET_ARGS_ecr_top := --engine-lef $(ENGINE_VIEWS)/ecr_engine.lef --engine-def build/flow/ecr_engine/final/ecr_engine.def \
  --engine-reports $(TARGET_REPORTS)

.PHONY: check-targets check-targets-cases
check-targets:
	$(PYTHON) scripts/check_targets.py --level $(LEVEL) --def $(TARGET_DEF) --tech-lef $(TECH_LEF) \
	  --reports $(TARGET_REPORTS) $(TARGET_ARGS_$(LEVEL)) $(if $(PEAK_MW),--peak-mw $(PEAK_MW)) \
	  --checks $(TARGET_CHECKS) --out build/targets/$(LEVEL)

# Bad inputs of the target checks: each case folder holds its options (args) and the failure that
# it must give (expect)
TARGET_CASES := $(patsubst %/args,%,$(wildcard tests/cases/targets/*/args))
check-targets-cases:
	@mkdir -p build/targets/cases
	@for case in $(TARGET_CASES); do \
	  name=$$(basename $$case); log=build/targets/cases/$$name.log; \
	  if $(PYTHON) scripts/check_targets.py --tech-lef $(TECH_LEF) $$(cat $$case/args) > $$log 2>&1; then \
	    cat $$log; echo "target checks passed their bad case $$name"; exit 1; \
	  fi; \
	  grep -E "^FAIL .*$$(cat $$case/expect)" $$log || { cat $$log; echo "bad case $$name failed for another reason"; exit 1; }; \
	done
