# included after tools/tools.mk; a functional ECO level sets ECO_BASE
ifneq ($(ECO_BASE),)

# the base level's released layout, built or kept by its own make
eco-base:
	@env -u BUILD_DIR -u SYNTH_DIR -u FINAL_DIR $(MAKE) --no-print-directory DESIGN=$(ECO_BASE) final

$(ECO_BASE_ODB) $(ECO_BASE_DEF) $(ECO_BASE_LEF) $(ECO_BASE_DIR)/final/$(DESIGN).v \
    $(ECO_BASE_SPEF:.spef=_slow.spef) $(ECO_BASE_SPEF:.spef=_fast.spef): eco-base ;

# sources copied and patched; every file of the copy comes with the listing
ECO_SOURCES = $(BUILD_DIR)/sources.txt
ECO_SOURCE_INPUTS = $(ECO_PATCHES) scripts/eco_sources.sh \
    $(shell find $(ECO_SOURCE_FOLDERS) -type f -not -path '*/__pycache__/*' | sort)
ECO_SOURCE_SETTINGS = ECO_SOURCE_FOLDERS ECO_PATCHES
$(ECO_SOURCES): FORCE
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/$(LEVEL)"; exit 1; }
	$(call content_gate,$@,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE_SETTINGS),sh scripts/eco_sources.sh $(ECO_SOURCE_DIR) $@ $(ECO_SOURCE_FOLDERS) -- $(ECO_PATCHES),$(BUILD_DIR)/logs/sources.log)
	@echo "patched: $$(tr '\n' ' ' < $@)"

$(ECO_SOURCE_DIR)/%: $(ECO_SOURCES) ;

eco-sources: $(ECO_SOURCES)
LEVEL_SOURCES = $(ECO_SOURCES)

# the patch of the released layout, from its netlist and the new synthesized one
ECO_PLAN = $(BUILD_DIR)/eco_plan.tcl
# new cells and nets are named with this prefix, which an ECO on an ECO's layout must
# change so that no name meets one of the earlier round's
ECO_NAME_PREFIX ?= eco_
# registers whose inputs count as changed whatever the random patterns show, as regular
# expressions on their names, for a level whose change the patterns may not reach
ECO_FORCE_ENDPOINTS ?=
ECO_COMPARE_SETTINGS = CELL_LIB_SLOW MACRO_LIBS_SLOW SCAN_CELL_MAP ECO_NAME_PREFIX ECO_FORCE_ENDPOINTS
ECO_COMPARE_INPUTS = $(ECO_BASE_DIR)/final/$(DESIGN).v $(NETLIST) scripts/eco_compare.py
$(ECO_PLAN): $(ECO_COMPARE_INPUTS) FORCE
	$(call content_gate,$@,$(ECO_COMPARE_INPUTS),$(ECO_COMPARE_SETTINGS),python3 scripts/eco_compare.py --released $(ECO_BASE_DIR)/final/$(DESIGN).v --new $(NETLIST) $(addprefix --lib ,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) --scan-map '$(SCAN_CELL_MAP)' --skip-port 'scan_out' --prefix $(ECO_NAME_PREFIX) $(foreach pattern,$(ECO_FORCE_ENDPOINTS),--force '$(pattern)') --output $@,$(BUILD_DIR)/logs/eco_compare.log)
	@sed -n '1,3p' $(BUILD_DIR)/logs/eco_compare.log

# The ECO stage on the released routed database. Setup repair leaves released cells
# where they stand, and spends more area and effort than the flow's own repair, since
# it works on a few hundred new cells.
ECO_REPAIR_TOOL_OPTIONS = -skip_cell_moves -skip_placing_again -skip_buffer_removal
ECO_OPT_CONFIG = -effort high -area_per_period 20
# laypnr's own routed repair then closes what the rounds leave
ECO_REPAIR_HOOK = tools/eco_repair.tcl
ECO_ROUTED_REPAIR_AIM = 0.4
functional_eco_SETTINGS = $(ROUTE_SETTINGS) ECO_NAME_PREFIX REPAIR_TOOL_OPTIONS ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS \
    EXTRACTION_RULES EXTRACTION_SPREAD SCAN_CELL_MAP SCAN_ENABLE SCAN_CHAINS ANTENNA_CELL ANTENNA_MARGIN \
    ECO_REPAIR_ROUNDS ECO_PLACE_DENSITY ECO_PLACE_DISPLACEMENT ECO_MAX_FANOUT ECO_CLOCK_BUFFER ECO_REPAIR_TOOL_OPTIONS ECO_OPT_CONFIG ECO_REPAIR_HOOK ECO_ROUTED_REPAIR_AIM THREADS
FUNCTIONAL_ECO_INPUTS = $(ECO_BASE_ODB) $(ECO_BASE_SPEF:.spef=_slow.spef) $(ECO_BASE_SPEF:.spef=_fast.spef) $(ECO_PLAN) \
    $(ECO_REPAIR_HOOK) flow/functional_eco.tcl flow/common.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(call stage_odb,functional_eco): $(FUNCTIONAL_ECO_INPUTS) FORCE
	$(call content_gate,$@,$(FUNCTIONAL_ECO_INPUTS),$(LAYOUT_SETTINGS) $(functional_eco_SETTINGS),STAGE=functional_eco STAGE_INPUT=$(ECO_BASE_ODB) ECO_BASE_SPEF=$(ECO_BASE_SPEF) ECO_PLAN=$(ECO_PLAN) BUILD_DIR=$(BUILD_DIR) $(LAYPNR) -threads $(THREADS) -exit flow/functional_eco.tcl,$(BUILD_DIR)/logs/functional_eco.log)
	@cat $(BUILD_DIR)/reports/functional_eco/eco.rpt

functional_eco: $(call stage_odb,functional_eco)

# the cells that the ECO added, resized or moved, which the routed picture marks
$(ECO_CHANGED_CELLS): $(call stage_odb,functional_eco) ;

# The ECO keeps the block's outline, pins and supplies, so its abstract must equal the
# base level's but for the pins' antenna figures, which follow the wires that the ECO
# joins to a pin (a new flop at the head of a scan chain, for one); those are listed.
ABSTRACT_SHAPES = grep -v 'ANTENNA'
abstract-compare: $(FINAL_LEF) $(ECO_BASE_LEF)
	@mkdir -p $(BUILD_DIR)/reports
	@$(ABSTRACT_SHAPES) $(ECO_BASE_LEF) > $(BUILD_DIR)/reports/abstract_base_shapes.lef
	@$(ABSTRACT_SHAPES) $(FINAL_LEF) > $(BUILD_DIR)/reports/abstract_shapes.lef
	@antenna=$$(diff $(ECO_BASE_LEF) $(FINAL_LEF) | grep -c '^[<>] *ANTENNA'); \
	if cmp -s $(BUILD_DIR)/reports/abstract_base_shapes.lef $(BUILD_DIR)/reports/abstract_shapes.lef; then \
	    echo "ABSTRACT PASS: $(FINAL_LEF) equals $(ECO_BASE_LEF) but for $$antenna lines of antenna figures"; \
	else diff $(BUILD_DIR)/reports/abstract_base_shapes.lef $(BUILD_DIR)/reports/abstract_shapes.lef | head -20; \
	    echo "ABSTRACT FAIL: $(FINAL_LEF) differs from $(ECO_BASE_LEF)"; exit 1; fi

# a copy with one pin moved by a track must fail the comparison
abstract-compare-broken: $(FINAL_LEF) $(ECO_BASE_LEF)
	@mkdir -p $(BUILD_DIR)/broken
	@awk '/^  PIN res_ready/ { pin = 1 } pin && /^ *RECT / && !done { $$2 += 0.48; $$4 += 0.48; done = 1 } { print }' \
	    $(FINAL_LEF) > $(BUILD_DIR)/broken/moved_pin.lef
	@! $(MAKE) --no-print-directory abstract-compare FINAL_LEF=$(BUILD_DIR)/broken/moved_pin.lef \
	    || { echo "NOT CAUGHT: a moved pin in the abstract"; exit 1; }

.PHONY: eco-base eco-sources functional_eco abstract-compare abstract-compare-broken
endif
