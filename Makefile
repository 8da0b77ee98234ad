# Coupling streamer build
#
# Targets, for each level (slice, streamer):
#   make slice-synth         synthesis of the slice alone
#   make slice-floorplan     floorplan, taps, power grid and pins
#   make slice-place         global placement, repair and legalisation
#   make slice-abstract      LEF abstract and slow-corner timing view, for the top
#   make slice-image         picture of the placed level
#   make streamer-synth      synthesis of the top, the slice as a black box
#   make streamer-floorplan  (builds the slice's views first)
#   make streamer-place
#   make streamer-image
#   make images              pictures of both placed levels
#   make ci-flow             slice through placement, then the checks that CI needs
#   make clean-flow          removes both levels' results
#
# Variables:
#   THREADS=8                threads for each tool (default 4)
#   SLICE_RTL, STREAMER_RTL  source lists in compile order (default the files under rtl/)
#
# Each stage leaves its database and DEF in build/flow/LEVEL/. A stage runs again only when
# the content of one of its inputs changes: build/flow/LEVEL/STAGE.stamp holds their sums.

THREADS ?= 4
export THREADS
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

# Cells kept out: the platform's list, and DFFHQx4, which has no scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: FORCE images ci-flow clean-flow
FORCE:

ifndef LEVEL

slice-% streamer-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(subst -, ,$@)) $*

images:
	@$(MAKE) --no-print-directory LEVEL=slice image
	@$(MAKE) --no-print-directory LEVEL=streamer image

ci-flow:
	@$(MAKE) --no-print-directory LEVEL=slice THREADS=4 checks

clean-flow:
	rm -rf $(BUILD)/slice $(BUILD)/streamer

else

# Level settings; blocks and black boxes are cleared first so that none leaks from a parent make
BLOCKS :=
SYNTH_BLACKBOXES :=
include flow/$(LEVEL)/config.mk

D := $(BUILD)/$(LEVEL)
export RESULTS_DIR := $(D)
export REPORTS_DIR := $(D)/reports
LOG_DIR := $(D)/logs

MACRO_LEFS := $(foreach macro,$(filter fakeram%,$(MACRO_NAMES)),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(filter fakeram%,$(MACRO_NAMES)),$(LIB_DIR)/$(macro).lib)
BLOCK_LEFS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef)
BLOCK_LIBS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block)_ss.lib)
export ADDITIONAL_LEFS := $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)
export LIB_FILES := $(SS_LIBS) $(MACRO_LIBS) $(BLOCK_LIBS)
export SYNTH_LIB_FILES := $(SS_LIBS) $(MACRO_LIBS)
export SYNTH_BLACKBOXES SYNTH_EFFORT
export SYNTH_NETLIST := $(D)/1_synth.v
export SYNTH_DIR := $(D)/synth

# Stage inputs; the flow's settings count as one more input
SETUP := flow/common/setup.tcl flow/$(LEVEL)/config.mk $(SDC_FILE) $(wildcard tools/hooks/*.tcl)
FLOW_VARS := $(LIB_FILES) $(ADDITIONAL_LEFS) $(DONT_USE_CELLS) $(DIE_WIDTH) $(DIE_HEIGHT) \
  $(CORE_MARGIN) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
synth_inputs := $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk flow/$(LEVEL)/config.mk
synth_vars := $(SYNTH_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_BLACKBOXES) $(SYNTH_EFFORT)
floorplan_inputs := $(D)/1_synth.v $(SETUP) flow/common/floorplan.tcl flow/$(LEVEL)/floorplan.tcl \
  $(BLOCK_LEFS) $(BLOCK_LIBS)
tapcell_inputs := $(D)/2_1_floorplan.odb $(SETUP) flow/common/tapcell.tcl
pdn_inputs := $(D)/2_2_tapcell.odb $(SETUP) flow/common/pdn.tcl flow/$(LEVEL)/pdn.tcl
io_inputs := $(D)/2_3_pdn.odb $(SETUP) flow/common/io.tcl flow/$(LEVEL)/pins.tcl \
  $(wildcard flow/$(LEVEL)/pin_order.tcl)
place_inputs := $(D)/2_4_io.odb $(SETUP) flow/common/place.tcl
abstract_inputs := $(D)/3_place.odb $(SETUP) flow/common/abstract.tcl
$(foreach stage,floorplan tapcell pdn io place abstract,$(eval $(stage)_vars := $(FLOW_VARS)))

# Rewrite a stamp only when the sums of its inputs change, so that make sees a new date only then
.SECONDEXPANSION:
$(D)/%.stamp: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@{ md5sum $($*_inputs) && echo '$($*_vars)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $(LEVEL) $* inputs changed"; fi

# Run one stage of the layout flow with its log
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "flow: $(LEVEL) $(1) with $(THREADS) threads, log $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(PNR) flow/common/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; \
	grep '^flow: \|^floorplan: \|^io: \|^abstract: ' $(LOG_DIR)/$(1).log || true; \
	echo "flow: $(LEVEL) $(1) done in $$(( $$(date +%s) - start )) s"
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
$(D)/$(LEVEL).lef $(D)/$(LEVEL)_ss.lib &: $(D)/abstract.stamp
	$(call run_stage,abstract)

# Views of the blocks that this level places, from their own flow
$(BLOCK_LEFS) $(BLOCK_LIBS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=$(notdir $(@D)) abstract

# Picture of the placed level, drawn from its DEF
$(D)/$(LEVEL)_place.png: $(D)/3_place.def flow/common/image.tcl
	@echo "flow: $(LEVEL) picture $@"
	@IMAGE_DEF=$(D)/3_place.def IMAGE_FILE=$@ $(IMAGE) flow/common/image.tcl > $(LOG_DIR)/image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/image.log; exit 1; }

.PHONY: synth floorplan place abstract image checks
synth: $(D)/1_synth.v
floorplan: $(D)/2_4_io.odb
place: $(D)/3_place.odb
abstract: $(D)/$(LEVEL).lef $(D)/$(LEVEL)_ss.lib
image: $(D)/$(LEVEL)_place.png

# Checks on the placed level: constraints, macros and supplies
checks: $(D)/3_place.odb
	$(call run_stage,checks)
	@$(CHECK_SDC_LOGS) $(LOG_DIR)/synth.log $(LOG_DIR)/floorplan.log $(LOG_DIR)/checks.log

endif
