POPPY ?= poppy
VERILATOR ?= verilator
SIM_THREADS ?= 2
SIM_SEED ?= 1
DESIGN_JSON ?= design.json
SIM_DIR ?= $(BUILD_DIR)/sim

sim_json = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')

SIM_RTL := $(call sim_json,["files"])
SIM_BENCH := $(call sim_json,["bench"]["files"])
SIM_TOP := $(call sim_json,["bench"]["top"])
SIM_PERIOD := $(call sim_json,["clocks"][0]["period_ns"])
SIM_MACROS := $(call sim_json,["macros"])

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAMS = $(foreach macro,$(SIM_MACROS),$(SRAM_MODELS)/$(macro).v) \
            $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Poppy runs four states and takes the kit's cell models as they are
POPPY_FLAGS = -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache

# Verilator as the sign-off bench check builds it, with unknowns started at random
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                  -DFUNCTIONAL -DUNIT_DELAY= $(addprefix -D,$(RTL_DEFINES)) --x-initial unique --x-assign unique -j $(SIM_THREADS)
# start values: 0 zeros, 1 ones, 2 random (as gate simulation starts)
SIM_START ?= 2
VERILATOR_RUN_FLAGS = +verilator+seed+$(SIM_SEED) +verilator+rand+reset+$(SIM_START)

SIM_SOURCES = $(DESIGN_JSON) $(SIM_RTL) $(SIM_BENCH) tb/xcheck_tb.sv tb/cell_models.sv tools/sim.mk

$(SIM_DIR)/poppy.f: $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	@test -d "$(SRAM_MODELS)" || { echo "no SRAM models under PDK_ROOT=$(PDK_ROOT)"; exit 1; }
	@printf '%s\n' $(SIM_RTL) $(SIM_SRAMS) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v > $@

# one line of plusargs a run, as design.json lists them
$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
	@mkdir -p $(dir $@)
	@python3 -c 'import json, sys; runs = json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]; sys.stdout.write("".join(run + "\n" for run in runs))' > $@
	@test -s $@ || { rm -f $@; echo "design.json lists no bench runs"; exit 1; }

# a run passes when it exits 0 and its last line is BENCH PASS; Verilator's own closing lines start with "- "
define sim_runs
	@mkdir -p $(SIM_DIR)/$(1)
	@test -s $(SIM_DIR)/runs.txt || { echo "no bench runs to make"; exit 1; }
	@status=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/$(1)/$$name.log; \
	  start=$$(date +%s); \
	  $(2) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$name ($$seconds s)"; \
	  else \
	    echo "FAIL $$name ($$seconds s): $$last (exit $$code, $$log)"; status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status
endef

sim-bench: $(SIM_DIR)/poppy.f $(SIM_DIR)/runs.txt
	$(call sim_runs,poppy,$(POPPY) sim -f $(SIM_DIR)/poppy.f $(SIM_BENCH) $(POPPY_FLAGS) --top $(SIM_TOP))

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	@test -d "$(SRAM_MODELS)" || { echo "no SRAM models under PDK_ROOT=$(PDK_ROOT)"; exit 1; }
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(SIM_TOP) -Mdir $(dir $@) -o $(SIM_TOP) \
	  $(SIM_SRAMS) tb/cell_models.sv $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep -A4 '%Error' $(SIM_DIR)/verilator/build.log | head -40; exit 1; }

sim-bench-verilator: $(SIM_DIR)/verilator/$(SIM_TOP) $(SIM_DIR)/runs.txt
	$(call sim_runs,verilator,$(SIM_DIR)/verilator/$(SIM_TOP) $(VERILATOR_RUN_FLAGS))

# one run in Poppy: make sim-run RUN='+test=agc'
sim-run: $(SIM_DIR)/poppy.f
	$(POPPY) sim -f $(SIM_DIR)/poppy.f $(SIM_BENCH) $(POPPY_FLAGS) --top $(SIM_TOP) $(RUN) +period_ns=$(SIM_PERIOD)

# no control output unknown after reset, memories unknown
sim-xcheck: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/xcheck
	@$(POPPY) sim -f $(SIM_DIR)/poppy.f tb/xcheck_tb.sv $(POPPY_FLAGS) --top xcheck_tb +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/xcheck/xcheck.log 2>&1; \
	code=$$?; last=$$(tail -n 1 $(SIM_DIR)/xcheck/xcheck.log); echo "$$last (exit $$code)"; \
	[ $$code -eq 0 ] && [ "$$last" = "XCHECK PASS" ]

# the same check with an unknown driven on cmd_valid must fail
sim-xcheck-broken: $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/xcheck
	@$(POPPY) sim -f $(SIM_DIR)/poppy.f tb/xcheck_tb.sv $(POPPY_FLAGS) --top xcheck_tb +period_ns=$(SIM_PERIOD) \
	  +break=cmd_valid > $(SIM_DIR)/xcheck/broken.log 2>&1; \
	last=$$(tail -n 1 $(SIM_DIR)/xcheck/broken.log); echo "$$last"; \
	case "$$last" in "XCHECK FAIL"*) exit 0 ;; *) echo "the broken input went unseen"; exit 1 ;; esac

.PHONY: sim-bench sim-bench-verilator sim-run sim-xcheck sim-xcheck-broken

# Unit benches in Verilator with the full bench's flags and start values.
# $(call unit_bench_rule,BINARY,TOP,SOURCES,DEFINES) gives the rule that builds one,
# for $(eval); a run's verdict is its last line once Verilator's own closing lines,
# which start with "- ", are left out (UNIT_VERDICT).
define unit_bench_rule
$(1): $(3) tb/cell_models.sv tools/sim.mk
	@mkdir -p $$(dir $$@)
	$$(VERILATOR) $$(VERILATOR_FLAGS) $(addprefix -D,$(4)) --top-module $(2) -Mdir $$(dir $$@) -o $$(notdir $$@) \
	  tb/cell_models.sv $(3) > $$(dir $$@)build.log 2>&1 \
	  || { grep -A4 '%Error' $$(dir $$@)build.log | head -40; exit 1; }
endef
UNIT_RUN_FLAGS = $(VERILATOR_RUN_FLAGS)
UNIT_VERDICT = grep -v '^- '
