# The functional ECO riser_prx32_eco1: riser_prx32's RTL with the patches of
# eco/riser_prx32_eco1, synthesized in a copy and brought into riser_prx32's released
# routed database. The top cell stays riser_prx32, so DESIGN names the cell and LEVEL
# the build folder and sign-off configuration. Every other setting is riser_prx32's.
include flow/riser_prx32.mk
override DESIGN = riser_prx32
LEVEL = riser_prx32_eco1
BUILD_DIR = build/$(LEVEL)

# patched copy of the sources
ECO_BASE = riser_prx32
ECO_PATCHES = $(sort $(wildcard eco/$(LEVEL)/*.patch))
ECO_SOURCE_DIR = $(BUILD_DIR)/src
ECO_SOURCE_FOLDERS = rtl model tb tests
DESIGN_JSON = designs/$(LEVEL).json
CASE_DIR = $(ECO_SOURCE_DIR)/tests/cases32
MODEL_DIR = $(ECO_SOURCE_DIR)/model
# the late-stamp cases that the patch adds, checked against the model with the others
LEVEL_CASES = lock_burst late_length
# runs at a 6.25 ns clk_core, on the patched copy's cases made for that period
BENCH_160_CASES = $(ECO_SOURCE_DIR)/tests/cases32_160

# released layout and netlist of the base level
ECO_BASE_DIR = build/$(ECO_BASE)
ECO_BASE_ODB = $(ECO_BASE_DIR)/final/$(DESIGN).odb
ECO_BASE_DEF = $(ECO_BASE_DIR)/final/$(DESIGN).def
ECO_BASE_SPEF = $(ECO_BASE_DIR)/final/$(DESIGN).spef
ECO_BASE_LEF = $(ECO_BASE_DIR)/final/$(DESIGN).lef

# The final stage reads the ECO's database in place of the flow's eco stage.
FINAL_INPUT = $(BUILD_DIR)/functional_eco.odb

# The outline and rows are riser_prx32's, frozen at the starting utilization of its
# scan-inserted netlist, which the floorplan check holds to the target. The patched
# netlist with its flops swapped, on the same floorplan, gives the ECO's own figure.
CHECK_SCAN_DEF = $(ECO_BASE_DIR)/scan_swap.def
CHECK_ECO_SCAN_DEF = $(BUILD_DIR)/scan_swap.def
CHECK_LAYOUT = $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_swap.odb
EQUIV_ODB = $(BUILD_DIR)/final.odb

# new cells spread to this density around their first place, and find room within
# this distance of it, in um
ECO_PLACE_DENSITY = 0.9
ECO_PLACE_DISPLACEMENT = 200
# rounds of repair, routing and extraction at most, while timing misses the margins
ECO_REPAIR_ROUNDS = 3
# buffer behind a new clock gate, as the tree gave the released ones
ECO_CLOCK_BUFFER = sg13g2_buf_2
# most loads that a new pin may join on a net of the layout, the kit's fanout limit
ECO_MAX_FANOUT = 8

# The ECO has no placement stage of its own, so its picture is the routed layout with
# the changed cells marked.
ECO_CHANGED_CELLS = $(BUILD_DIR)/reports/functional_eco/changed_cells.txt
PICTURES = $(BUILD_DIR)/pictures/routed.png
PICTURE_MARKS = $(ECO_CHANGED_CELLS)

# CI takes the patched sources through the model, the function checks, the runs at
# 6.25 ns and the early check on the synthesized netlist; the layout is made by make
# signoff.
CI_STEPS = eco-sources model function-checks bench-160 early
EARLY_STEP = synth
EARLY_INPUT = $(NETLIST)
