# included after tools/tools.mk

POPPY ?= poppy
SCAN_CHECK_DIR = $(BUILD_DIR)/scan_check
SCAN_LAYOUT ?= $(FINAL_DIR)/$(DESIGN).odb
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN).v
SCAN_THREADS ?= 4
SCAN_SEED ?= 1

# chain and position of the two flops whose scan inputs the broken copy exchanges
SCAN_BREAK ?= 1:100 4:500

SCAN_MODELS = $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Poppy in four states, with the memories' functional models and without the cells'
# specify blocks, so the run has no delays
SCAN_POPPY_FLAGS = -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed $(SCAN_SEED) \
    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

# the chain walker in laypnr; $(1) database, DEF or netlist, $(2) folder for its files
define scan_walk
env SCAN_LAYOUT=$(1) SCAN_LENGTHS=$(2)/chains.hex SCAN_LISTING=$(2)/chains.txt \
    SCAN_CELL_LIB=$(CELL_LIB_SLOW) SCAN_CHAINS='$(SCAN_CHAINS)' DESIGN=$(DESIGN) \
    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS='$(MACRO_LEFS)' \
    $(LAYPNR) -threads $(SCAN_THREADS) -exit scripts/scan_chains.tcl > $(2)/walk.log 2>&1
endef

# the shift simulation; $(1) netlist, $(2) folder for its log and cache
define scan_shift
$(POPPY) sim $(1) $(SCAN_MODELS) tb/scan_shift_tb.sv $(SCAN_POPPY_FLAGS) --cache $(2)/cache \
    +chains=$(SCAN_CHECK_DIR)/chains.hex > $(2)/shift.log 2>&1
endef

scan-walk:
	@mkdir -p $(SCAN_CHECK_DIR)
	@rm -f $(SCAN_CHECK_DIR)/chains.hex $(SCAN_CHECK_DIR)/chains.txt
	@test -f $(SCAN_LAYOUT) || { echo "SCAN FAIL no layout $(SCAN_LAYOUT)"; exit 1; }
	@$(call scan_walk,$(SCAN_LAYOUT),$(SCAN_CHECK_DIR)) \
	    || { grep -e '^FAIL' -e 'ERROR' -e '^Error' $(SCAN_CHECK_DIR)/walk.log; \
	         echo "SCAN FAIL chain walk on $(SCAN_LAYOUT), log $(SCAN_CHECK_DIR)/walk.log"; exit 1; }
	@grep '^scan chains:' $(SCAN_CHECK_DIR)/walk.log

scan-check: scan-walk
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@start=$$(date +%s); \
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHECK_DIR)); \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep '^chain ' $(SCAN_CHECK_DIR)/shift.log; \
	last=$$(tail -n 1 $(SCAN_CHECK_DIR)/shift.log); \
	echo "shift simulation: $$seconds s, log $(SCAN_CHECK_DIR)/shift.log"; \
	if [ $$code -eq 0 ] && [ "$$last" = "SCAN PASS" ]; then \
	    echo "SCAN PASS"; \
	else \
	    case "$$last" in "SCAN FAIL"*) echo "$$last" ;; *) echo "SCAN FAIL simulation ended with: $$last (exit $$code)" ;; esac; \
	    exit 1; \
	fi

# A copy of the netlist whose two flops take each other's scan input. Both the walker
# and the simulation must fail on it, the simulation on exactly the two chains.
SCAN_BROKEN_DIR = $(SCAN_CHECK_DIR)/broken
SCAN_BROKEN_CHAINS = $(sort $(foreach flop,$(SCAN_BREAK),$(firstword $(subst :, ,$(flop)))))

scan-check-broken: scan-walk
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BROKEN_DIR)
	@set -- $(subst :, ,$(SCAN_BREAK)); \
	first=$$(awk -v chain=$$1 -v position=$$2 '$$1 == chain && $$2 == position {print $$3}' $(SCAN_CHECK_DIR)/chains.txt | tr -d '\\'); \
	second=$$(awk -v chain=$$3 -v position=$$4 '$$1 == chain && $$2 == position {print $$3}' $(SCAN_CHECK_DIR)/chains.txt | tr -d '\\'); \
	test -n "$$first" -a -n "$$second" || { echo "no flops at $(SCAN_BREAK) in $(SCAN_CHECK_DIR)/chains.txt"; exit 1; }; \
	awk -v first="$$first" -v second="$$second" ' \
	    FNR == 1 { pass++ } \
	    $$1 ~ /^sg13g2_/ { name = $$2; sub(/^\\/, "", name) } \
	    /\.SCD\(/ && (name == first || name == second) { \
	        match($$0, /\.SCD\([^)]*\)/); pin = substr($$0, RSTART, RLENGTH); \
	        if (pass == 1) { scan_input[name] = pin; next } \
	        other = scan_input[name == first ? second : first]; \
	        $$0 = substr($$0, 1, RSTART - 1) other substr($$0, RSTART + RLENGTH); swapped++ } \
	    pass == 2 { print } \
	    END { if (swapped != 2) { print "scan inputs of " first " and " second " not found" > "/dev/stderr"; exit 1 } }' \
	    $(SCAN_NETLIST) $(SCAN_NETLIST) > $(SCAN_BROKEN_DIR)/$(DESIGN).v || exit 1; \
	echo "broken copy: $$first and $$second exchange their scan inputs"
	@if $(call scan_walk,$(SCAN_BROKEN_DIR)/$(DESIGN).v,$(SCAN_BROKEN_DIR)); then \
	    echo "scan-check-broken: the chain walker passed the broken copy"; exit 1; \
	fi; \
	grep '^FAIL' $(SCAN_BROKEN_DIR)/walk.log || { tail -5 $(SCAN_BROKEN_DIR)/walk.log; exit 1; }
	@$(call scan_shift,$(SCAN_BROKEN_DIR)/$(DESIGN).v,$(SCAN_BROKEN_DIR)); \
	grep '^chain ' $(SCAN_BROKEN_DIR)/shift.log; \
	last=$$(tail -n 1 $(SCAN_BROKEN_DIR)/shift.log); echo "$$last"; \
	failed=$$(sed -n 's/^chain \([0-9]*\):.* \([0-9][0-9]*\) mismatches.*/\1 \2/p' $(SCAN_BROKEN_DIR)/shift.log \
	    | awk '$$2 > 0 {print $$1}' | sort | tr '\n' ' ' | sed 's/ $$//'); \
	case "$$last" in \
	    "SCAN FAIL"*) ;; \
	    *) echo "scan-check-broken: the simulation did not fail on the broken copy"; exit 1 ;; \
	esac; \
	if [ "$$failed" != "$(SCAN_BROKEN_CHAINS)" ]; then \
	    echo "scan-check-broken: chains $$failed failed, expected $(SCAN_BROKEN_CHAINS)"; exit 1; \
	fi; \
	echo "scan-check-broken: chains $$failed fail on the broken copy, as they must"

.PHONY: scan-walk scan-check scan-check-broken
