# The functional ECO riser_prx_eco1: riser_prx's RTL with the patches of
# eco/riser_prx_eco1 (the core reset at the command port), synthesized in a copy and
# brought into riser_prx's released routed database. The top cell stays riser_prx, so
# DESIGN names the cell and LEVEL the build folder and sign-off configuration. Every
# other setting is riser_prx's.
include flow/config.mk
override DESIGN = riser_prx
LEVEL = riser_prx_eco1
BUILD_DIR = build/$(LEVEL)

ECO_BASE = riser_prx
ECO_PATCHES = $(sort $(wildcard eco/$(LEVEL)/*.patch))
CASE_DIR = $(ECO_SOURCE_DIR)/tests/cases
# the clean-emitter cases of the level's bench patches, checked against the model with the others
LEVEL_CASES = clean_emitter clean_length4 clean_length64 loop_rounding
BENCH_160_CASES = $(ECO_SOURCE_DIR)/tests/cases_160

# Sign-off's equivalence check leaves 114 registers of the butterfly and the NCO
# undecided against the resynthesized netlist (signoff/pending), so make signoff has the
# equivalence checker of tools/ prove the final netlist against the patched RTL.
OWN_EQUIV = yes

include flow/eco_level.mk
