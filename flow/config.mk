# design
DESIGN ?= riser_prx
DESIGN_JSON ?= design.json
BUILD_DIR = build/$(DESIGN)
THREADS ?= 8
# lanes and the bench cases made for them
LANES = 1
CASE_DIR = tests/cases

# kit, with the views that sign-off reads: the flow platform's technology and cells, and
# its memories' LEF and GDS where it has them, else the kit's
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
CELL_LIB_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map

# memories
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(KIT_DIR)/sg13g2_sram/$(2)/$(1)$(3)))
MACRO_LEFS = $(foreach macro,$(MACROS),$(call macro_view,$(macro),lef,.lef))
MACRO_GDS = $(foreach macro,$(MACROS),$(call macro_view,$(macro),gds,.gds))
# The memories' timing comes from the kit. The platform's copies of the single-port views
# differ only in the output capacitance limit, which they give as 6.4e-14 pF, so that no
# load could meet it.
MACRO_LIBS_SLOW = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_TYP = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
MACRO_LIBS_FAST = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# synthesis reads the kit's own release of the slow views
SYNTH_CELL_LIB = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_MACRO_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_TECH_LEF = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef

# constraints
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/scan_shift.sdc
SDC_HELPER_DIR = /opt/signoff

# cells
# clock gates come only through clock_gate, and scan flops only by the swap after the floorplan
DONT_USE_CELLS = sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# floorplan
CORE_UTILIZATION = 53
DIE_ASPECT = 1.4
CORE_MARGIN = 4.0
KEEPOUT_SHARE = 0.25
# the fill's keep-out side, rounded up to 10 nm
FILL_KEEPOUT = $(shell python3 -c 'import math; print("%.2f" % (math.ceil($(KEEPOUT_SHARE) * $(FROZEN_DIE_HEIGHT) * 100 - 1e-6) / 100))')
# outline frozen at RTL freeze: 1,757.98 x 1,255.70 um, derived from that netlist at 53%
FROZEN_DIE_HEIGHT = 1255.7
PIN_LAYER_HORIZONTAL = Metal3
PIN_LAYER_VERTICAL = Metal2
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42

# scan
SCAN_CELL_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
SCAN_ENABLE = scan_en
SCAN_CHAINS = clk_core:7 clk_fabric:1

# power grid
PDN_RAIL_WIDTH = 0.44
PDN_STRAP_WIDTH = 2.0
PDN_STRAP_PITCH = 30.24
PDN_TOP_WIDTH = 3.2
PDN_TOP_PITCH = 75.6
PDN_TOP_OFFSET = 18.0
PDN_MACRO_STRAP_PITCH = 10.0

# placement
PLACE_DENSITY = 0.62
PLACE_SEED = 1
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# clock tree
CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_MAX_SKEW = 0.3
SETUP_SLACK_MARGIN = 0.05
HOLD_SLACK_MARGIN = 0.1

# routing
# capacity cut by layer, and over the rows alone for pin access
ROUTING_ADJUSTMENT = Metal3:0.5 Metal4:0.15 Metal5:0.15
ROW_ROUTING_ADJUSTMENT = Metal2:0.65
ANTENNA_CELL = sg13g2_antennanp
ANTENNA_MARGIN = 10
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# routed repair, against these margins
ECO_SETUP_MARGIN = 0.0
ECO_HOLD_MARGIN = 0.05

# hand-off views
VIEW_CORNERS = slow typ fast
# capacitance by corner against the nominal extraction, the RC spread of about 11% each
# way rounded up
EXTRACTION_SPREAD = slow:1.12 typ:1.0 fast:0.88
VIEW_MODES = func scan_shift
# the scan_shift mode's timing models, at the corners that sign-off times
VIEW_SHIFT_CORNERS = slow fast
SDC_MODE_func = $(SDC_FUNC)
SDC_MODE_scan_shift = $(SDC_SHIFT)
# The abstract covers every layer that the block draws or fills, and leaves the
# keep-out square free on the layers of the monitor. TopMetal2 is the chip's.
ABSTRACT_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
KEEPOUT_LAYERS = Metal1 Metal2 Metal3 Metal4
SUPPLY_PIN_LAYER = TopMetal1
CHIP_LAYERS = TopMetal2
# model arcs compared with the block's own timing, port:arc
VIEW_COMPARE_ARCS = fe_sample_data[0]:setup fe_sample_valid:hold cmd_data[0]:setup res_ready:hold \
    fe_agc_gain[0]:output_max res_data[0]:output_min
# the commit that the stand-alone constraints name as their run
VIEW_RUN = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
