# Coupling streamer build
#
# Targets, for each level (slice, streamer):
#   make slice-synth         synthesis of the slice alone
#   make slice-floorplan     floorplan, scan flops, taps, power grid and pins
#   make slice-place         global placement, scan stitching, repair and legalisation
#   make slice-cts           clock tree, repair of setup and hold
#   make slice-grt           global route, repair, antennas
#   make slice-route         detailed route
#   make slice-final         fill, final database, netlist, parasitics
#   make slice-views         abstract LEF and one timing view for each corner, for the top
#   make slice-gds           GDS of the routed level
#   make slice-image         picture of the routed level (slice-place-image: of the placed one)
#   make streamer-...        the same for the top (builds the slice's views and GDS first)
#   make handoff             hand-off views of both levels in build/handoff/, then the read-back of
#                            each grade's SDCs against that grade's sign-off reports (handoff-views:
#                            the views alone)
#   make images              pictures of both routed levels
#   make ci-flow             slice through placement, then the checks that CI needs
#   make clean-flow          removes both levels' results
#
# Variables:
#   THREADS=8                threads for each tool (default 4)
#   GRADE=1250               grade of the core clock for the layout stages and the early runs
#   SLICE_RTL, STREAMER_RTL  source lists in compile order (default the files under rtl/)
#
# Each stage leaves its database and DEF in build/flow/LEVEL/. A stage runs again only when
# the content of one of its inputs changes: build/flow/LEVEL/STAGE.stamp holds their sums.

THREADS ?= 4
export THREADS
# Speed grade of the core clock in MHz (constraints/*.sdc): the layout is built for the 1250 MHz
# grade, and sign-off and the hand-off time it at both
GRADE ?= 1250
export CORE_GRADE_MHZ := $(GRADE)
# Sign-off configurations of each grade: signoff/LEVEL$(GRADE_CONFIG_n).toml
GRADES := 1250 1125
GRADE_CONFIG_1250 := _1250mhz
GRADE_CONFIG_1125 :=
$(if $(filter $(GRADES),$(GRADE)),,$(error GRADE must be one of $(GRADES)))
GRADE_CONFIG := $(GRADE_CONFIG_$(GRADE))
export NUM_CORES := $(THREADS)
BUILD := build/flow

include tools/tools.mk

# Sources
COMMON_RTL := $(addprefix rtl/common/,streamer_pkg.sv clock_gate.sv sync_2ff.sv reset_sync.sv \
  sram_256x128.sv sram_256x64.sv)
SLICE_UNITS := $(addprefix rtl/slice/,bank_reader.sv window_aligner.sv block_decoder.sv \
  field_accumulators.sv output_stage.sv slice.sv)
TOP_UNITS := $(addprefix rtl/top/,flip_port.sv pointer_table.sv broadcast.sv load_port.sv \
  field_merge.sv core_control.sv ahb_regs.sv fabric_core_bridge.sv streamer.sv)
SLICE_RTL ?= $(COMMON_RTL) $(SLICE_UNITS)
STREAMER_RTL ?= $(COMMON_RTL) $(SLICE_UNITS) $(TOP_UNITS)
export SLICE_RTL STREAMER_RTL

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R

# Slow corner, all three thresholds, SLVT last
SS_LIBS := $(foreach vt,R L SL,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)

# Fast and typical corners, for hold repair and the block's views
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))

# Cells kept out: the platform's list, and DFFHQx4, which has no scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Fill cells, and the kit's cell layouts for the GDS
export FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_MERGE := python3
CORNERS := ss ff tt
HANDOFF := build/handoff
ECO_BUILD := build/eco

.PHONY: FORCE images ci-flow clean-flow handoff handoff-views
FORCE:

ifndef LEVEL

slice-% streamer-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(subst -, ,$@)) $*

slice-place-image streamer-place-image: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(subst -, ,$@)) place-image

images:
	@$(MAKE) --no-print-directory LEVEL=slice image
	@$(MAKE) --no-print-directory LEVEL=streamer image

handoff-views:
	@$(MAKE) --no-print-directory LEVEL=slice handoff-level
	@$(MAKE) --no-print-directory LEVEL=streamer handoff-level

# Read back both levels, so that a failure of the slice still shows the top's figures
handoff: handoff-views
	@start=$$(date +%s); status=0; \
	for level in slice streamer; do \
	  $(MAKE) --no-print-directory LEVEL=$$level handoff-readback || status=1; \
	done; \
	echo "handoff: read-back done in $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-flow:
	@$(MAKE) --no-print-directory LEVEL=slice THREADS=4 checks

clean-flow:
	rm -rf $(BUILD)/slice $(BUILD)/streamer

else

# Level settings; blocks and black boxes are cleared first so that none leaks from a parent make
BLOCKS :=
SYNTH_BLACKBOXES :=
SCAN_EXCLUDE :=
BLOCK_CLOCK_OFFSET :=
export BLOCK_NOISE_REPAIR := 1
export HOLD_DELAY_CELLS :=
export SPACED_BLOCK_PINS :=
export SPARE_PITCH :=
export SPARE_FLOPS :=
export SPARE_FLOP_EVERY :=
export SRAM_CLOCK_BUFFER :=
export SYNTH_DONT_USE :=
EARLY_CLOCK_GATES :=
EARLY_CLOCK_LEAD :=
include flow/$(LEVEL)/config.mk

D := $(BUILD)/$(LEVEL)
# A metal-only ECO of the routed level (ECO=1) has a folder of its own and starts from the base's
# routed database
ifdef ECO
D := $(ECO_BUILD)/$(LEVEL)
endif
export RESULTS_DIR := $(D)
export REPORTS_DIR := $(D)/reports
LOG_DIR := $(D)/logs

MACRO_LEFS := $(foreach macro,$(filter fakeram%,$(MACRO_NAMES)),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(filter fakeram%,$(MACRO_NAMES)),$(LIB_DIR)/$(macro).lib)
BLOCK_LEFS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef)
# The layout stages time each block by its budget views, and the views and the hand-off by the real
# ones (see flow/common/budget_view.tcl)
BLOCK_REAL_LIBS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block)_ss.lib)
BLOCK_LIBS := $(BLOCK_REAL_LIBS:_ss.lib=_ss_budget.lib)
BLOCK_VIEWS := $(foreach block,$(BLOCKS),$(foreach corner,$(CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib))
BLOCK_GDS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.gds)
export BLOCK_LATENCY_FILES := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block)_ss.latency)
export ADDITIONAL_LEFS := $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)
export LIB_FILES := $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS)
# The SRAM views are typical only and serve every corner (derated in the SDC)
export SS_LIB_FILES := $(LIB_FILES)
export FF_LIB_FILES := $(FF_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS:_ss_budget.lib=_ff_budget.lib)
export TT_LIB_FILES := $(TT_LIBS) $(MACRO_LIBS) $(BLOCK_REAL_LIBS:_ss.lib=_tt.lib)
REAL_LIB_FILES := $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_REAL_LIBS)
REAL_FF_LIB_FILES := $(FF_LIBS) $(MACRO_LIBS) $(BLOCK_REAL_LIBS:_ss.lib=_ff.lib)
export SYNTH_LIB_FILES := $(SS_LIBS) $(MACRO_LIBS)
export SYNTH_BLACKBOXES SYNTH_EFFORT
export SYNTH_NETLIST := $(D)/1_synth.v
export SYNTH_DIR := $(D)/synth

# Stage inputs; the flow's settings count as one more input
SETUP := flow/common/setup.tcl flow/$(LEVEL)/config.mk $(SDC_FILE) $(wildcard tools/hooks/*.tcl) \
  $(BLOCK_LIBS) $(BLOCK_LIBS:_ss_budget.lib=_ff_budget.lib)
FLOW_VARS := $(LIB_FILES) $(ADDITIONAL_LEFS) $(DONT_USE_CELLS) $(DIE_WIDTH) $(DIE_HEIGHT) \
  $(CORE_MARGIN) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(BLOCK_NOISE_REPAIR) \
  $(HOLD_DELAY_CELLS) $(SPACED_BLOCK_PINS) $(SRAM_CLOCK_BUFFER) $(CORE_GRADE_MHZ)
synth_inputs := $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk flow/$(LEVEL)/config.mk
synth_vars := $(SYNTH_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES) $(SYNTH_EFFORT) \
  $(CORE_GRADE_MHZ)
floorplan_inputs := $(D)/1_synth.v $(SETUP) flow/common/floorplan.tcl flow/$(LEVEL)/floorplan.tcl flow/common/scan_swap.tcl \
  $(BLOCK_LEFS) $(BLOCK_LIBS) $(BLOCK_LIBS:_ss_budget.lib=_ff_budget.lib)
tapcell_inputs := $(D)/2_1_floorplan.odb $(SETUP) flow/common/tapcell.tcl
pdn_inputs := $(D)/2_2_tapcell.odb $(SETUP) flow/common/pdn.tcl flow/$(LEVEL)/pdn.tcl
io_inputs := $(D)/2_3_pdn.odb $(SETUP) flow/common/io.tcl flow/$(LEVEL)/pins.tcl \
  $(wildcard flow/$(LEVEL)/pin_order.tcl)
place_inputs := $(D)/2_4_io.odb $(SETUP) flow/common/place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl \
  flow/common/clock_gates.tcl flow/common/port_buffers.tcl
cts_inputs := $(D)/3_place.odb $(SETUP) flow/common/cts.tcl $(BLOCK_LATENCY_FILES)
grt_inputs := $(D)/4_cts.odb $(SETUP) flow/common/grt.tcl
route_inputs := $(D)/5_1_grt.odb $(SETUP) flow/common/route.tcl
finish_inputs := $(D)/5_2_route.odb $(SETUP) flow/common/finish.tcl flow/common/scan_trace.tcl
extract_inputs := $(D)/6_final.def flow/common/extract.tcl $(BLOCK_LEFS)
extract_vars := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
abstract_inputs := $(D)/6_final.odb $(SETUP) flow/common/abstract.tcl
$(foreach corner,$(CORNERS),$(eval view_$(corner)_inputs := $(D)/6_final.odb $(D)/6_final.spef $(SETUP) flow/common/timing_view.tcl))
gds_inputs := $(D)/6_final.def flow/common/gds.py $(BLOCK_GDS)
$(foreach stage,floorplan tapcell pdn io place cts grt route finish abstract $(addprefix view_,$(CORNERS)),\
  $(eval $(stage)_vars := $(FLOW_VARS) $(FILL_CELLS)))
$(foreach corner,$(CORNERS),$(eval view_$(corner)_vars += $(REAL_LIB_FILES) $(REAL_FF_LIB_FILES)))
gds_vars := $(CELL_GDS) $(KLAYOUT_TECH) $(ADDITIONAL_LEFS)

# Rewrite a stamp only when the sums of its inputs change, so that make sees a new date only then
.SECONDEXPANSION:
.PRECIOUS: $(D)/%.stamp
$(D)/%.stamp: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $($*_inputs) && echo '$($*_vars)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $(LEVEL) $* inputs changed"; fi

# Run one stage of the layout flow with its log; the second argument names the log if the
# script serves several stages
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "flow: $(LEVEL) $(or $(2),$(1)) with $(THREADS) threads, log $(LOG_DIR)/$(or $(2),$(1)).log"
	@start=$$(date +%s); \
	$(or $(3),$(PNR)) flow/common/$(1).tcl > $(LOG_DIR)/$(or $(2),$(1)).log 2>&1 || { tail -40 $(LOG_DIR)/$(or $(2),$(1)).log; exit 1; }; \
	grep '^flow: \|^floorplan: \|^io: \|^abstract: \|^spares: \|^scan: \|^clock gates: \|^extract: ' $(LOG_DIR)/$(or $(2),$(1)).log || true; \
	echo "flow: $(LEVEL) $(or $(2),$(1)) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(D)/1_synth.v: $(D)/synth.stamp
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@echo "flow: $(LEVEL) synthesis, log $(LOG_DIR)/synth.log"
	@DESIGN_NAME=$(DESIGN_NAME) VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(SDC_FILE) \
	  $(SYNTH) > $(LOG_DIR)/synth.log 2>&1 || { tail -40 $(LOG_DIR)/synth.log; exit 1; }
	@grep '^synth: \|FLOW-040' $(LOG_DIR)/synth.log || true

# Layout stages
$(D)/2_1_floorplan.odb: $(D)/floorplan.stamp
	$(call run_stage,floorplan)
$(D)/2_2_tapcell.odb: $(D)/tapcell.stamp
	$(call run_stage,tapcell)
$(D)/2_3_pdn.odb: $(D)/pdn.stamp
	$(call run_stage,pdn)
$(D)/2_4_io.odb: $(D)/io.stamp
	$(call run_stage,io)
$(D)/3_place.odb $(D)/3_place.def &: $(D)/place.stamp
	$(call run_stage,place)
$(D)/4_cts.odb: $(D)/cts.stamp
	$(call run_stage,cts)
$(D)/5_1_grt.odb: $(D)/grt.stamp
	$(call run_stage,grt)
$(D)/5_2_route.odb: $(D)/route.stamp
	$(call run_stage,route)
ifdef ECO
# ECO: the plan rewires spares of the base's routed database, which keeps its cells and fill
BASE := $(BUILD)/$(LEVEL)
eco_inputs := $(BASE)/6_final.odb $(BASE)/scan_chains.txt $(ECO_PLAN) $(SETUP) flow/common/eco.tcl \
  flow/common/scan_trace.tcl
eco_vars := $(FLOW_VARS) $(FILL_CELLS)
$(D)/6_final.odb $(D)/6_final.def $(D)/6_final.v $(D)/6_final_router.spef $(D)/6_final.sdc &: $(D)/eco.stamp
	@cp $(BASE)/scan_chains.txt $(D)/scan_chains.txt
	@ECO_BASE=$(BASE)/6_final.odb ECO_PLAN=$(ECO_PLAN) $(MAKE) --no-print-directory run-eco
run-eco:
	$(call run_stage,eco)
else
$(D)/6_final.odb $(D)/6_final.def $(D)/6_final.v $(D)/6_final_router.spef $(D)/6_final.sdc &: $(D)/finish.stamp
	$(call run_stage,finish)
endif

# Parasitics of the routed level for its views, the hand-off and the checks
$(D)/6_final.spef: $(D)/extract.stamp
	$(call run_stage,extract,,$(EXTRACT))

# Block views from the routed level: the abstract, then each corner's timing view in a session of its own
$(D)/$(LEVEL).lef: $(D)/abstract.stamp
	$(call run_stage,abstract)
$(D)/$(LEVEL)_%.lib $(D)/$(LEVEL)_%.latency &: $(D)/view_%.stamp
	@VIEW_CORNER=$* $(MAKE) --no-print-directory LEVEL=$(LEVEL) run-view-$*
run-view-% run-sdc-%: export LIB_FILES := $(REAL_LIB_FILES)
run-view-% run-sdc-%: export SS_LIB_FILES := $(REAL_LIB_FILES)
run-view-% run-sdc-%: export FF_LIB_FILES := $(REAL_FF_LIB_FILES)
run-view-%:
	$(call run_stage,timing_view,view_$*)

# GDS: the routed DEF with the kit's cell layouts and those of the blocks
$(D)/6_final.gds: $(D)/gds.stamp
	@echo "flow: $(LEVEL) GDS, log $(LOG_DIR)/gds.log"
	@GDS_DEF=$(D)/6_final.def GDS_FILE=$@ GDS_TECH=$(KLAYOUT_TECH) \
	  GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS="$(BLOCK_GDS)" \
	  $(GDS_MERGE) flow/common/gds.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@grep '^gds: ' $(LOG_DIR)/gds.log

# Views and layouts of the blocks that this level places, from their own flow
$(BLOCK_LEFS) $(BLOCK_VIEWS) $(BLOCK_LATENCY_FILES) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(notdir $(@D)) ECO= views
# Budget views of the blocks, for the layout stages only; the margin tightens every port budget
BUDGET_MARGIN_ss := 15
BUDGET_MARGIN_ff := 5
$(BUILD)/%_budget.lib: $(BUILD)/%.lib flow/common/budget_view.tcl scripts/slice_budget_reader.tcl \
    constraints/$$(notdir $$(*D)).sdc $(SDC_FILE)
	@tclsh flow/common/budget_view.tcl $< $(BUILD)/$*.latency constraints/$(notdir $(*D)).sdc \
	  $(lastword $(subst _, ,$*)) $(BUDGET_MARGIN_$(lastword $(subst _, ,$*))) $(SDC_FILE) $@

$(BLOCK_GDS): FORCE
	@$(MAKE) --no-print-directory LEVEL=$(notdir $(@D)) ECO= gds

# Pictures of the level, drawn from its DEF
$(D)/$(LEVEL)_%.png: $(D)/$$(if $$(filter place,$$*),3_place,6_final).def flow/common/image.tcl
	@echo "flow: $(LEVEL) picture $@"
	@IMAGE_DEF=$< IMAGE_FILE=$@ $(IMAGE) flow/common/image.tcl > $(LOG_DIR)/image_$*.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/image_$*.log; exit 1; }

# Hand-off views of the level
# GDS, LEF, Liberty, netlist and SPEF serve both grades. The SDCs are written for each grade, mode
# and corner, and their names carry the grade (LEVEL_1250mhz_func_ss.sdc).
LEVEL_HANDOFF := $(HANDOFF)/$(LEVEL)
HANDOFF_MODES := func shift
READBACK_CORNERS := ss ff
MODE_CORNERS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(READBACK_CORNERS)))
READBACK_RUNS := $(foreach grade,$(GRADES),$(addprefix $(grade)mhz_,$(MODE_CORNERS)))
grade_of = $(patsubst %mhz,%,$(word 1,$(subst _, ,$(1))))
mode_of = $(word 2,$(subst _, ,$(1)))
corner_of = $(word 3,$(subst _, ,$(1)))

# Constraints of each grade and mode at each corner as plain commands, read on the routed level in
# a session of their own with that corner's libraries alone
# They are written in sign-off's timer (HANDOFF_SDC), from the routed DEF, so that each port delay
# counts from the reference register that sign-off takes: the router's own session can take
# another, which put one read-back 1.19 ps off.
HANDOFF_SDC_SESSION = HANDOFF_SIGNOFF_TIMER=1 $(HANDOFF_SDC)
$(foreach run,$(READBACK_RUNS),$(eval sdc_$(run)_inputs := $(D)/6_final.odb $(D)/6_final.spef $(SETUP) \
  flow/common/handoff_sdc.tcl $(D)/6_final.def scripts/liberty_gates.tcl))
$(foreach run,$(READBACK_RUNS),$(eval sdc_$(run)_vars := $(if $(filter %_ss,$(run)),$(REAL_LIB_FILES),$(REAL_FF_LIB_FILES)) \
  $(ADDITIONAL_LEFS)))
# Give the session's make the grade of the SDC. That make must run no layout stage, whose settings
# would then follow the grade.
$(D)/$(LEVEL)_%.sdc: $(D)/sdc_%.stamp
	@HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) GRADE=$(call grade_of,$*) run-sdc-$*
run-sdc-%:
	$(call run_stage,handoff_sdc,sdc_$*,$(HANDOFF_SDC_SESSION))

# Pin assignment from the routed DEF and the ports of the RTL
pins_inputs := $(D)/6_final.def scripts/pin_table.py $(VERILOG_FILES)
$(D)/$(LEVEL)_pins.csv: $(D)/pins.stamp
	@echo "flow: $(LEVEL) pin table"
	@python3 scripts/pin_table.py -design $(DESIGN_NAME) -def $(D)/6_final.def -out $@ $(VERILOG_FILES)

handoff-level: $(D)/6_final.gds $(D)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(D)/$(LEVEL)_$(corner).lib) \
    $(D)/6_final.v $(D)/6_final.spef $(foreach run,$(READBACK_RUNS),$(D)/$(LEVEL)_$(run).sdc) $(D)/$(LEVEL)_pins.csv
	@rm -rf $(LEVEL_HANDOFF)
	@mkdir -p $(LEVEL_HANDOFF)
	@cp $(D)/6_final.gds $(LEVEL_HANDOFF)/$(LEVEL).gds
	@cp $(D)/$(LEVEL).lef $(LEVEL_HANDOFF)/$(LEVEL).lef
	@for corner in $(CORNERS); do cp $(D)/$(LEVEL)_$$corner.lib $(LEVEL_HANDOFF)/$(LEVEL)_$$corner.lib; done
	@cp $(D)/6_final.v $(LEVEL_HANDOFF)/$(LEVEL).v
	@cp $(D)/6_final.spef $(LEVEL_HANDOFF)/$(LEVEL).spef
	@for run in $(READBACK_RUNS); do cp $(D)/$(LEVEL)_$$run.sdc $(LEVEL_HANDOFF)/$(LEVEL)_$$run.sdc; done
	@cp $(D)/6_final_scan_chains.txt $(LEVEL_HANDOFF)/$(LEVEL)_scan_chains.txt
	@cp $(D)/$(LEVEL)_pins.csv $(LEVEL_HANDOFF)/$(LEVEL)_pins.csv
	@python3 scripts/handoff_index.py -level $(LEVEL) -built $(GRADE) -grades "$(GRADES)" $(LEVEL_HANDOFF)
	@echo "flow: $(LEVEL) hand-off views in $(LEVEL_HANDOFF)"; ls $(LEVEL_HANDOFF)

# Read-back of the hand-off: each SDC with the level's netlist and SPEF in a new timing session,
# one grade, mode and corner a session, the top with each block by its view of the corner
READBACK_LIBS_ss = $(SS_LIBS) $(MACRO_LIBS)
READBACK_LIBS_ff = $(FF_LIBS) $(MACRO_LIBS)
READBACK_VIEWS = $(foreach block,$(BLOCKS),$(HANDOFF)/$(block)/$(block)_$(1).lib)
$(foreach run,$(READBACK_RUNS),$(eval readback_$(run)_inputs := scripts/handoff_readback.tcl \
  $(LEVEL_HANDOFF)/$(LEVEL)_$(run).sdc $(LEVEL_HANDOFF)/$(LEVEL).v $(LEVEL_HANDOFF)/$(LEVEL).spef \
  $(call READBACK_VIEWS,$(call corner_of,$(run)))))
$(foreach run,$(READBACK_RUNS),$(eval readback_$(run)_vars := $(READBACK_LIBS_$(call corner_of,$(run)))))

$(REPORTS_DIR)/readback_%.txt: $(D)/readback_%.stamp
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "handoff: $(LEVEL) read-back $*, log $(LOG_DIR)/readback_$*.log"
	@rm -f $@
	@READBACK_DESIGN=$(DESIGN_NAME) READBACK_GRADE=$(call grade_of,$*) READBACK_MODE=$(call mode_of,$*) \
	  READBACK_CORNER=$(call corner_of,$*) READBACK_SDC=$(LEVEL_HANDOFF)/$(LEVEL)_$*.sdc \
	  READBACK_NETLIST=$(LEVEL_HANDOFF)/$(LEVEL).v READBACK_SPEF=$(LEVEL_HANDOFF)/$(LEVEL).spef READBACK_RESULT=$@ \
	  READBACK_LIBS="$(READBACK_LIBS_$(call corner_of,$*)) $(call READBACK_VIEWS,$(call corner_of,$*))" \
	  sta -no_splash -exit scripts/handoff_readback.tcl > $(LOG_DIR)/readback_$*.log 2>&1; \
	  status=$$?; grep '^handoff: ' $(LOG_DIR)/readback_$*.log; exit $$status

# Compare each grade with its own sign-off report, so that a failure at one grade still shows the
# other's figures
handoff-readback:
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) handoff-readback-$$grade || status=1; \
	done; \
	exit $$status

handoff-readback-%: $$(foreach run,$$(MODE_CORNERS),$(REPORTS_DIR)/readback_$$*mhz_$$(run).txt)
	@python3 scripts/handoff_compare.py -grade $* -report build/signoff/$(LEVEL)$(if $(ECO),_eco)$(GRADE_CONFIG_$*)/report.json \
	  -tolerance 1 $^

.PHONY: synth floorplan place cts grt route final views gds image place-image checks handoff-level \
  handoff-readback
synth: $(D)/1_synth.v
floorplan: $(D)/2_4_io.odb
place: $(D)/3_place.odb
cts: $(D)/4_cts.odb
grt: $(D)/5_1_grt.odb
route: $(D)/5_2_route.odb
final: $(D)/6_final.odb
views: $(D)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(D)/$(LEVEL)_$(corner).lib)
	@mkdir -p $(D)/views
	@cp $(D)/$(LEVEL).lef $(D)/views/$(LEVEL).lef
	@for corner in $(CORNERS); do \
	  cp $(D)/$(LEVEL)_$$corner.lib $(D)/views/$(LEVEL)_$$(echo $$corner | tr a-z A-Z).lib; done
gds: $(D)/6_final.gds
image: $(D)/$(LEVEL)_route.png
place-image: $(D)/$(LEVEL)_place.png

# Checks on the placed level: constraints, macros and supplies
checks: $(D)/3_place.odb
	$(call run_stage,checks)
	@$(CHECK_SDC_LOGS) $(LOG_DIR)/synth.log $(LOG_DIR)/floorplan.log $(LOG_DIR)/checks.log

endif

# Project checks and CI
include scripts/eco.mk
include scripts/ci.mk
include scripts/own_checks.mk

# Full sign-off: both levels to GDS and their views, the metal-only ECO on the routed top and its
# views, sign-off of the slice, the top and the ECO'd top at each grade, the read-back of both
# hand-offs against the sign-off reports and the project's own checks on the base and the ECO'd top
# Every step runs even after a failed one, so that a miss at one grade still shows the other
# grade's verdicts and figures. The steps that failed are listed in SIGNOFF_MISSES, and the target
# fails at the end.
SIGNOFF_CONFIGS := $(foreach grade,$(GRADES),slice$(GRADE_CONFIG_$(grade)) streamer$(GRADE_CONFIG_$(grade)) \
  streamer_eco$(GRADE_CONFIG_$(grade)))
SIGNOFF_MISSES := build/signoff/make_signoff_misses.txt

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory handoff-views THREADS=8
	@mkdir -p $(dir $(SIGNOFF_MISSES))
	@rm -f $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory eco THREADS=8 || echo eco >> $(SIGNOFF_MISSES)
	@for config in $(SIGNOFF_CONFIGS); do \
	  echo "signoff run signoff/$$config.toml"; \
	  signoff run signoff/$$config.toml || echo "signoff/$$config.toml" >> $(SIGNOFF_MISSES); \
	done
	@$(MAKE) --no-print-directory handoff THREADS=8 || echo handoff >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory eco-handoff THREADS=8 || echo eco-handoff >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory own-checks || echo own-checks >> $(SIGNOFF_MISSES)
	@$(MAKE) --no-print-directory eco-own-checks || echo eco-own-checks >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: FAIL:" $$(cat $(SIGNOFF_MISSES)); exit 1; fi
	@echo "signoff: every sign-off run, both read-backs and the own checks passed"
