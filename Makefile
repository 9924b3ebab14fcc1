include flow/config.mk
include tools/tools.mk
include tools/equiv.mk
include tools/scan.mk
-include tools/sim.mk

SIGNOFF_CONFIG = signoff/riser_prx.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_JOBS ?= 8
CASES = workload peak_spread one_emitter tracking regs_errors agc reacquire reuse replace_adjacent bpsk_sides

.DEFAULT_GOAL := help

help:
	@echo "make cases      regenerate the bench cases from the reference model"
	@echo "make model      model self-test and a check of every committed case"
	@echo "make bench      sign-off's lock, design and bench checks"
	@echo "make mutants    sign-off's mutant check"
	@echo "make synth | place | cts | route | final | eco | picture"
	@echo "make check-floorplan   floorplan and scan targets on the placed design"
	@echo "make worst-paths       worst setup and hold paths of the final layout, by unit"
	@echo "make early      sign-off's early check on the placed design"
	@echo "make equiv      equivalence of the placed netlist with the RTL"
	@echo "make ci         what CI runs"
	@echo "make signoff    everything from a clean checkout to GDS, then sign-off"

# reference model
cases:
	python3 model/make_cases.py
	rm -rf model/__pycache__

model:
	python3 model/selftest.py
	for name in $(CASES); do python3 model/riser_model.py --check tests/cases/$$name || exit 1; done
	rm -rf model/__pycache__

# sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/detail_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# sign-off checks that CI runs on the sources, in one run so the bench is built once
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

ci: model function-checks place check-floorplan equiv early

# the whole sign-off, after the project's own checks on the final layout
signoff:
	$(MAKE) final
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD_DIR)/final/riser_prx.def
	$(MAKE) check-clock
	$(MAKE) scan-check
	$(MAKE) sim-xcheck
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

.PHONY: help cases model bench mutants coverage function-checks early ci signoff

# clock targets that sign-off does not judge: clk_core insertion and skew, SRAM pins included
CLOCK_DEF ?= $(BUILD_DIR)/final/riser_prx.def
CLOCK_SPEF ?= $(BUILD_DIR)/final/riser_prx_slow.spef

CLOCK_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW MACRO_LIBS_SLOW SDC_FUNC

check-clock:
	env $(call settings_env,$(CLOCK_SETTINGS)) CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) openroad -exit -no_splash -threads 4 scripts/check_clock.tcl

.PHONY: check-clock

# worst paths of the final layout in the func mode, setup at the slow corner and hold at
# the fast one, by default on the flow's own extraction
PATHS_DEF ?= $(BUILD_DIR)/final/riser_prx.def
PATHS_SPEF_SLOW ?= $(BUILD_DIR)/final/riser_prx_slow.spef
PATHS_SPEF_FAST ?= $(BUILD_DIR)/final/riser_prx_fast.spef
PATHS_SETTINGS = TECH_LEF CELL_LEF MACRO_LEFS CELL_LIB_SLOW CELL_LIB_FAST MACRO_LIBS_SLOW MACRO_LIBS_FAST SDC_FUNC

worst-paths:
	@mkdir -p $(BUILD_DIR)/reports/worst_paths
	env $(call settings_env,$(PATHS_SETTINGS)) PATHS_CORNER=slow PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF_SLOW) \
		openroad -exit -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $(BUILD_DIR)/reports/worst_paths/slow.rpt
	env $(call settings_env,$(PATHS_SETTINGS)) PATHS_CORNER=fast PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF_FAST) \
		openroad -exit -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $(BUILD_DIR)/reports/worst_paths/fast.rpt
	@grep -h -A5 "five worst" $(BUILD_DIR)/reports/worst_paths/slow.rpt $(BUILD_DIR)/reports/worst_paths/fast.rpt

.PHONY: worst-paths

# the same check on the placed design, before its clock tree, must fail
check-clock-broken:
	! $(MAKE) check-clock CLOCK_DEF=$(BUILD_DIR)/detail_place.def

.PHONY: check-clock-broken

# the kit's density rules on the filled GDS (about 30 minutes); TopMetal2 is the chip's
density: $(FINAL_GDS)
	python3 scripts/density_check.py $(FINAL_GDS) --topcell $(DESIGN) --run-dir $(BUILD_DIR)/density --threads 4

# the merged GDS before the fill must fail them
density-broken: $(MERGED_GDS)
	! python3 scripts/density_check.py $(MERGED_GDS) --topcell $(DESIGN) --run-dir $(BUILD_DIR)/density_unfilled --threads 4

.PHONY: density density-broken
