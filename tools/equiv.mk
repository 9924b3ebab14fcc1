# included after tools/tools.mk

EQCHECK ?= eqcheck

EQUIV_ODB ?= $(call stage_odb,detail_place)
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_LIBS = $(SYNTH_CELL_LIB) $(SYNTH_MACRO_LIBS)
EQUIV_BUDGET_S ?= 600

# Shift is held off, so the scan path is never compared. The RTL ties the scan outputs
# low and the chains drive them in the netlist, so they are left out on both sides.
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS = scan_out

# one AND of the placed netlist made an OR
EQUIV_BREAK = sg13g2_and2_1:sg13g2_or2_1

EQUIV_REFERENCE = $(EQUIV_DIR)/reference/reference.v
EQUIV_NETLIST = $(EQUIV_DIR)/netlist/netlist.v
EQUIV_BROKEN = $(EQUIV_DIR)/netlist/broken.v

# reference from the RTL; the memories and the clock gate cell stay library cells and
# are compared at their pins
$(EQUIV_REFERENCE): $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_LIBS) tools/equiv.mk
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) \
	    --findings $(dir $@)findings.txt -o $@ $(RTL_FILES) > $(dir $@)reference.log 2>&1 \
	    || { tail -20 $(dir $@)reference.log; rm -f $@; exit 1; }

# netlist of the placed database, as placed and without the scan outputs
$(EQUIV_NETLIST): $(EQUIV_ODB) tools/equiv_netlist.tcl tools/equiv.mk
	@mkdir -p $(dir $@)
	EQUIV_ODB=$(EQUIV_ODB) EQUIV_PLACED=$(dir $@)placed.v EQUIV_NETLIST=$@ \
	    EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' EQUIV_BREAK= \
	    $(LAYPNR) -threads $(THREADS) -exit tools/equiv_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	    || { tail -20 $(dir $@)netlist.log; rm -f $@; exit 1; }

$(EQUIV_BROKEN): $(EQUIV_ODB) tools/equiv_netlist.tcl tools/equiv.mk
	@mkdir -p $(dir $@)
	EQUIV_ODB=$(EQUIV_ODB) EQUIV_PLACED= EQUIV_NETLIST=$@ \
	    EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' EQUIV_BREAK=$(EQUIV_BREAK) \
	    $(LAYPNR) -threads $(THREADS) -exit tools/equiv_netlist.tcl > $(dir $@)broken.log 2>&1 \
	    || { tail -20 $(dir $@)broken.log; rm -f $@; exit 1; }

# The checker refuses a path through a symbolic link and inputs in its own folder, so
# it runs in the resolved folder with its inputs copied one level below.
# $(1) folder of the run, $(2) netlist, $(3) exit code that the run must give (0 equivalent,
# 1 a difference found); any other outcome fails, an undecided or broken run included
define equiv_run
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/out
	@cp $(EQUIV_REFERENCE) $(EQUIV_REFERENCE).boxes $(1)/in/
	@cp $(2) $(1)/in/netlist.v
	@python3 tools/equiv_job.py --design $(DESIGN_JSON) --reference in/reference.v --netlist in/netlist.v \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	    --budget $(EQUIV_BUDGET_S) --threads $(THREADS) > $(1)/job.yaml
	@folder=$$(realpath $(1)); start=$$(date +%s); \
	( cd $$folder && $(EQCHECK) --config job.yaml > out/eqcheck.txt 2>&1 ); code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -h 'Verdict:' $$folder/out/eqcheck.txt | tail -1 | sed 's/.*Verdict: //'); \
	if [ $$code -eq 0 ]; then \
	    echo "EQUIV PASS ($$seconds s): $$verdict"; \
	else \
	    echo "EQUIV FAIL (exit $$code, $$seconds s): $${verdict:-no verdict}"; \
	    grep -h -e 'Found difference for' -e 'diagnosis:' $$folder/out/eqcheck.txt \
	        | sed 's/.*\[eqcheck\] //; s/^diagnosis: //; s/^/  /' | head -8; \
	    echo "  log: $$folder/out/eqcheck.txt"; \
	fi; \
	if [ $$code -ne $(3) ]; then \
	    echo "expected exit $(3) from the equivalence run"; exit 1; \
	fi
endef

equiv: $(EQUIV_REFERENCE) $(EQUIV_NETLIST) tools/equiv_job.py
	$(call equiv_run,$(EQUIV_DIR)/run,$(EQUIV_NETLIST),0)

# passes only when the checker finds the planted difference
equiv-broken: $(EQUIV_REFERENCE) $(EQUIV_BROKEN) tools/equiv_job.py
	@grep '^equiv: ' $(EQUIV_DIR)/netlist/broken.log
	$(call equiv_run,$(EQUIV_DIR)/broken,$(EQUIV_BROKEN),1)
	@echo "equiv-broken: the changed gate was found, as it must be"

.PHONY: equiv equiv-broken
