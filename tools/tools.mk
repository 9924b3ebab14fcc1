# included after flow/config.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout

SYNTH_DIR = $(BUILD_DIR)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FINAL_DIR = $(BUILD_DIR)/final
export BUILD_DIR SYNTH_DIR FINAL_DIR

design_key = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(value or []))')
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)
# the design's defines as NAME=VALUE
RTL_DEFINES := $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("defines") or {}; print(" ".join("%s=%s" % item for item in sorted(value.items())))')

stage_odb = $(BUILD_DIR)/$(1).odb

# Each step is given, and hashes, only the settings that it reads, so an edit of another
# setting, of this file or of flow/config.mk redoes nothing else. A step that reads a
# setting missing from its list stops with an unknown variable.
settings_env = $(foreach name,$(1),$(name)='$($(name))')
settings_text = $(foreach name,$(1),$(name)=$($(name)))

# A step runs only when the sha256 of its inputs and settings differs from its last run,
# so new dates alone (a checkout, a touched file) redo nothing. Every gate is asked on
# every call (FORCE), because a changed setting changes no file's date. The arguments
# are the output, its input files, its settings, the command and its log.
define content_gate
	@mkdir -p $(dir $(1)) $(BUILD_DIR)/logs
	@sum=$$( { sha256sum $(2); echo '$(call settings_text,$(3))'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ -f $(1).inputs ] && [ "$$(cat $(1).inputs)" = "$$sum" ]; then \
		echo "$(notdir $(1)): inputs unchanged, kept"; touch $(1); \
	else \
		rm -f $(1).inputs; start=$$(date +%s); \
		env $(call settings_env,$(3)) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }; \
		echo $$sum > $(1).inputs; \
		echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_DIR)/logs/runtime.log; \
	fi
endef

# synthesis
SYNTH_SETTINGS = DESIGN RTL_DEFINES SYNTH_CELL_LIB SYNTH_MACRO_LIBS SYNTH_TECH_LEF SYNTH_DONT_USE_CELLS MACROS \
    SDC_FUNC SDC_HELPER_DIR
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC)

$(NETLIST): $(SYNTH_INPUTS) FORCE
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/sources.f
	$(call content_gate,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS),THREADS=$(THREADS) SYNTH_SOURCES=$(SYNTH_DIR)/sources.f SYNTH_INCLUDES='$(RTL_INCLUDES)' $(GATESYN) tools/synth.tcl,$(BUILD_DIR)/logs/synth.log)
	@cat $(SYNTH_DIR)/synth_area.rpt

# Options that only the place-and-route tool has, passed to the layout steps as settings.
# The tree builder takes a skew bound, and balances for skew alone without timing. The
# design repair buffers ports under case analysis too, which gives scan_en and test_mode
# their trees.
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW) -no_timing
REPAIR_TOOL_OPTIONS = -case_ports

# settings of the layout steps, by step
LAYOUT_SETTINGS = DESIGN TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW CELL_LIB_FAST MACRO_LIBS_SLOW \
    MACRO_LIBS_FAST RC_SETTINGS SDC_FUNC SDC_SHIFT DONT_USE_CELLS
floorplan_SETTINGS = CORE_UTILIZATION DIE_ASPECT FROZEN_DIE_HEIGHT CORE_MARGIN KEEPOUT_SHARE PIN_LAYER_HORIZONTAL \
    PIN_LAYER_VERTICAL TRACK_PITCH_X TRACK_PITCH_Y SCAN_CELL_MAP
scan_swap_SETTINGS = SCAN_CELL_MAP SCAN_ENABLE
pdn_SETTINGS = PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_TOP_WIDTH PDN_TOP_PITCH \
    PDN_TOP_OFFSET PDN_MACRO_STRAP_PITCH
global_place_SETTINGS = PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER
scan_stitch_SETTINGS = SCAN_CELL_MAP SCAN_CHAINS
detail_place_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPAIR_TOOL_OPTIONS
cts_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_TOOL_OPTIONS \
    REPAIR_TOOL_OPTIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT ROW_ROUTING_ADJUSTMENT
global_route_SETTINGS = $(ROUTE_SETTINGS) REPAIR_TOOL_OPTIONS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
    ANTENNA_CELL ANTENNA_MARGIN
detail_route_SETTINGS = $(ROUTE_SETTINGS) FILL_CELLS EXTRACTION_RULES EXTRACTION_SPREAD
eco_SETTINGS = $(ROUTE_SETTINGS) REPAIR_TOOL_OPTIONS ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS \
    EXTRACTION_RULES EXTRACTION_SPREAD
final_SETTINGS = EXTRACTION_RULES EXTRACTION_SPREAD FILL_CELLS

# layout steps, each on the database of the one before
define layout_stage
$(call stage_odb,$(1)): $(2) flow/$(1).tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$$(call content_gate,$$@,$(2) flow/$(1).tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT),$(LAYOUT_SETTINGS) $($(1)_SETTINGS),STAGE=$(1) STAGE_INPUT=$(2) BUILD_DIR=$(BUILD_DIR) $(LAYPNR) -threads $(THREADS) -exit flow/$(1).tcl,$(BUILD_DIR)/logs/$(1).log)

$(1): $(call stage_odb,$(1))
.PHONY: $(1)
endef

$(eval $(call layout_stage,floorplan,$(NETLIST)))
$(eval $(call layout_stage,scan_swap,$(call stage_odb,floorplan)))
$(eval $(call layout_stage,pdn,$(call stage_odb,scan_swap)))
$(eval $(call layout_stage,global_place,$(call stage_odb,pdn)))
$(eval $(call layout_stage,scan_stitch,$(call stage_odb,global_place)))
$(eval $(call layout_stage,detail_place,$(call stage_odb,scan_stitch)))
$(eval $(call layout_stage,cts,$(call stage_odb,detail_place)))
$(eval $(call layout_stage,global_route,$(call stage_odb,cts)))
$(eval $(call layout_stage,detail_route,$(call stage_odb,global_route)))
$(eval $(call layout_stage,eco,$(call stage_odb,detail_route)))
# a functional ECO level gives the final stage its own database
FINAL_INPUT ?= $(call stage_odb,eco)
$(eval $(call layout_stage,final,$(FINAL_INPUT)))

# timing views, one session a mode and corner; the arguments are the mode, the corner
# and the file's name after the design
view_settings = $(LAYOUT_SETTINGS) CELL_LIB_TYP MACRO_LIBS_TYP EXTRACTION_SPREAD
define view_model
$(FINAL_DIR)/$(DESIGN)_$(3).lib: $(call stage_odb,final) flow/views.tcl flow/common.tcl $(SDC_MODE_$(1)) FORCE
	$$(call content_gate,$$@,$(call stage_odb,final) flow/views.tcl flow/common.tcl $(SDC_MODE_$(1)),$(view_settings),STAGE=views_$(3) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(SDC_MODE_$(1)) STAGE_INPUT=$(call stage_odb,final) BUILD_DIR=$(BUILD_DIR) FINAL_DIR=$(FINAL_DIR) $(LAYPNR) -threads $(THREADS) -exit flow/views.tcl,$(BUILD_DIR)/logs/views_$(3).log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,func,$(corner),$(corner))))
$(foreach corner,$(VIEW_SHIFT_CORNERS),$(eval $(call view_model,scan_shift,$(corner),scan_shift_$(corner))))
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SHIFT_LIBS = $(foreach corner,$(VIEW_SHIFT_CORNERS),$(FINAL_DIR)/$(DESIGN)_scan_shift_$(corner).lib)

# abstract, with the keep-out's routing obstructions taken out
FINAL_LEF = $(FINAL_DIR)/$(DESIGN).lef
ABSTRACT_SETTINGS = DESIGN ABSTRACT_LAYERS KEEPOUT_LAYERS
$(FINAL_LEF): $(call stage_odb,final) flow/abstract.tcl flow/common.tcl FORCE
	$(call content_gate,$@,$(call stage_odb,final) flow/abstract.tcl flow/common.tcl,$(ABSTRACT_SETTINGS),STAGE=abstract STAGE_INPUT=$(call stage_odb,final) BUILD_DIR=$(BUILD_DIR) FINAL_DIR=$(FINAL_DIR) $(LAYPNR) -threads $(THREADS) -exit flow/abstract.tcl,$(BUILD_DIR)/logs/abstract.log)

# stand-alone constraints, one a mode, timed at every view corner in one session
VIEW_SDC_SETTINGS = DESIGN VIEW_CORNERS CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST MACRO_LIBS_SLOW \
    MACRO_LIBS_TYP MACRO_LIBS_FAST RC_SETTINGS SDC_HELPER_DIR
VIEW_SDC_INPUTS = $(call stage_odb,final) $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).spef) \
    flow/handoff_sdc.tcl flow/common.tcl
define view_sdc
$(FINAL_DIR)/$(DESIGN)_$(1).sdc: $(call stage_odb,final) flow/handoff_sdc.tcl flow/common.tcl $(SDC_MODE_$(1)) FORCE
	$$(call content_gate,$$@,$(VIEW_SDC_INPUTS) $(SDC_MODE_$(1)),$(VIEW_SDC_SETTINGS),STAGE=sdc_$(1) VIEW_MODE=$(1) VIEW_SDC=$(SDC_MODE_$(1)) VIEW_SDC_OUTPUT=$$@ VIEW_RUN=$$(VIEW_RUN) STAGE_INPUT=$(call stage_odb,final) BUILD_DIR=$(BUILD_DIR) FINAL_DIR=$(FINAL_DIR) $(LAYPNR) -threads $(THREADS) -exit flow/handoff_sdc.tcl,$(BUILD_DIR)/logs/sdc_$(1).log)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/$(DESIGN)_$(mode).sdc)

# GDS from the final DEF, the kit's cells and the memories, in KLayout, then the fill
FINAL_DEF = $(FINAL_DIR)/$(DESIGN).def
MERGED_GDS = $(FINAL_DIR)/$(DESIGN)_merged.gds
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds
GDS_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CELL_GDS MACRO_GDS LAYER_MAP DESIGN
$(MERGED_GDS): $(call stage_odb,final) scripts/merge_gds.py FORCE
	$(call content_gate,$@,$(FINAL_DEF) scripts/merge_gds.py,$(GDS_SETTINGS),DEF=$(FINAL_DEF) GDS=$@ $(KLAYOUT) -zz -r scripts/merge_gds.py,$(BUILD_DIR)/logs/gds.log)

# fill in KLayout's Python module, four worker processes
PYTHON_EXE ?= python3
FILL_THREADS ?= 4
FILL_SETTINGS = DESIGN FILL_THREADS FILL_KEEPOUT
$(FINAL_GDS): $(MERGED_GDS) scripts/fill.py scripts/fill_rules.json FORCE
	$(call content_gate,$@,$(MERGED_GDS) scripts/fill.py scripts/fill_rules.json,$(FILL_SETTINGS),$(PYTHON_EXE) scripts/fill.py input=$(MERGED_GDS) output=$@ topcell=$(DESIGN) threads=$(FILL_THREADS) keepout=$(FILL_KEEPOUT),$(BUILD_DIR)/logs/fill.log)

# Slack with the fill counted: the fill's boxes are read from the filled GDS and added
# to the final database, which is extracted with and without them. The database and
# the hand-off views themselves stay without fill.
FILL_SHAPES = $(FINAL_DIR)/$(DESIGN)_fill.txt
FILL_SHAPES_SETTINGS = DESIGN LAYER_MAP
$(FILL_SHAPES): $(FINAL_GDS) scripts/fill_shapes.py FORCE
	$(call content_gate,$@,$(FINAL_GDS) scripts/fill_shapes.py,$(FILL_SHAPES_SETTINGS),$(PYTHON_EXE) scripts/fill_shapes.py input=$(FINAL_GDS) output=$@ topcell=$(DESIGN) layer_map=$(LAYER_MAP),$(BUILD_DIR)/logs/fill_shapes.log)

FILL_TIMING_REPORT = $(BUILD_DIR)/reports/fill_timing/fill_timing.rpt
FILL_TIMING_INPUTS = $(call stage_odb,final) $(FILL_SHAPES) flow/fill_timing.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT)
fill_timing_SETTINGS = EXTRACTION_RULES EXTRACTION_SPREAD
$(FILL_TIMING_REPORT): $(FILL_TIMING_INPUTS) FORCE
	$(call content_gate,$@,$(FILL_TIMING_INPUTS),$(LAYOUT_SETTINGS) $(fill_timing_SETTINGS),STAGE=fill_timing STAGE_INPUT=$(call stage_odb,final) FILL_SHAPES=$(FILL_SHAPES) BUILD_DIR=$(BUILD_DIR) $(LAYPNR) -threads $(THREADS) -exit flow/fill_timing.tcl,$(BUILD_DIR)/logs/fill_timing.log)
	@cat $@

fill-timing: $(FILL_TIMING_REPORT)
.PHONY: fill-timing

# pictures of the placed and the routed layout, with the instances listed in the file
# PICTURE_MARKS (one a line) marked where it is given
PICTURES ?= $(BUILD_DIR)/pictures/placed.png $(BUILD_DIR)/pictures/routed.png
PICTURE_MARKS ?=
PICTURE_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS PICTURE_MARKS
# openroad -gui exits with 0 on a failed script, which then leaves no picture
picture_drawn = @test -s $(1) || { echo "$(notdir $(1)) not drawn:"; tail -5 $(2); exit 1; }
$(BUILD_DIR)/pictures/placed.png: $(call stage_odb,detail_place) scripts/picture.tcl $(PICTURE_MARKS) FORCE
	$(call content_gate,$@,$(BUILD_DIR)/detail_place.def scripts/picture.tcl $(PICTURE_MARKS),$(PICTURE_SETTINGS),QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/detail_place.def PNG=$@ $(OPENROAD) -gui -no_splash scripts/picture.tcl,$(BUILD_DIR)/logs/picture_placed.log)
	$(call picture_drawn,$@,$(BUILD_DIR)/logs/picture_placed.log)
$(BUILD_DIR)/pictures/routed.png: $(call stage_odb,final) scripts/picture.tcl $(PICTURE_MARKS) FORCE
	$(call content_gate,$@,$(FINAL_DEF) scripts/picture.tcl $(PICTURE_MARKS),$(PICTURE_SETTINGS),QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PNG=$@ $(OPENROAD) -gui -no_splash scripts/picture.tcl,$(BUILD_DIR)/logs/picture_routed.log)
	$(call picture_drawn,$@,$(BUILD_DIR)/logs/picture_routed.log)

# floorplan and scan targets on the placed design, in OpenROAD from the DEF
CHECK_DEF ?= $(BUILD_DIR)/detail_place.def
CHECK_SCAN_DEF ?= $(BUILD_DIR)/scan_swap.def
CHECK_ECO_SCAN_DEF ?=
CHECK_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CORE_UTILIZATION DIE_ASPECT KEEPOUT_SHARE \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
CHECK_LAYOUT ?= $(call stage_odb,detail_place)
check-floorplan: $(CHECK_LAYOUT) scripts/check_floorplan.tcl
	env $(call settings_env,$(CHECK_SETTINGS)) CHECK_DEF=$(CHECK_DEF) CHECK_SCAN_DEF=$(CHECK_SCAN_DEF) \
		CHECK_ECO_SCAN_DEF=$(CHECK_ECO_SCAN_DEF) \
		$(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

synth: $(NETLIST)
place: detail_place
route: detail_route
final: $(FINAL_GDS) $(VIEW_LIBS) $(VIEW_SHIFT_LIBS) $(FINAL_LEF)
picture: $(PICTURES)

FORCE:

.PHONY: synth place route final picture check-floorplan FORCE

# the four tools the flow runs must be on PATH
FLOW_TOOLS = $(GATESYN) $(LAYPNR) poppy eqcheck
check-tools:
	@missing=""; for tool in $(FLOW_TOOLS); do command -v $$tool >/dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "tools missing:$$missing"; exit 1; fi; echo "tools present: $(FLOW_TOOLS)"

.PHONY: check-tools
