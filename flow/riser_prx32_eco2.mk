# The functional ECO riser_prx32_eco2: riser_prx32_eco1's sources with the patches of
# eco/riser_prx32_eco2 on top (the core reset at the command port, and the late
# stamp's symbol room), synthesized in a copy and brought into riser_prx32_eco1's
# released routed database. The top cell stays riser_prx32. Every other setting is
# riser_prx32's.
include flow/riser_prx32.mk
override DESIGN = riser_prx32
LEVEL = riser_prx32_eco2
BUILD_DIR = build/$(LEVEL)

ECO_BASE = riser_prx32_eco1
ECO_PATCHES = $(sort $(wildcard eco/riser_prx32_eco1/*.patch)) $(sort $(wildcard eco/$(LEVEL)/*.patch))
CASE_DIR = $(ECO_SOURCE_DIR)/tests/cases32
# the late-stamp cases of riser_prx32_eco1's patch, checked against the model with the others
LEVEL_CASES = lock_burst late_length
BENCH_160_CASES = $(ECO_SOURCE_DIR)/tests/cases32_160

# riser_prx32_eco1's new cells and nets are named eco_*, so this round's are eco2_*
ECO_NAME_PREFIX = eco2_

include flow/eco_level.mk
