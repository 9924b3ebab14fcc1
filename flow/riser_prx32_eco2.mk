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
# the late-stamp cases of riser_prx32_eco1's patch and the clean-emitter cases of this level's
# bench patches, checked against the model with the others
LEVEL_CASES = lock_burst late_length clean_emitter clean_length4 clean_length64 loop_rounding
BENCH_160_CASES = $(ECO_SOURCE_DIR)/tests/cases32_160

# riser_prx32_eco1's new cells and nets are named eco_*, so this round's are eco2_*
ECO_NAME_PREFIX = eco2_
# The owed marks of riser_prx32_eco1's loop filter take the stamp's admission, which
# changes only where a late stamp meets a narrow band of room with other records in
# its cycle. The random patterns of the comparison did not reach that band, and
# sign-off's equivalence check then found 92 of these registers unchanged in the
# layout, so their inputs are taken as changed.
ECO_FORCE_ENDPOINTS = u_loop\.g_owed\[[0-9]+\]\.mark_.*
# Forced so, the new cones join nets of riser_prx32_eco1's loop filter and result path
# whose single-drive gates then carried five to eight loads and 0.07 pF, and the
# paths through them missed by up to 0.37 ns. New inputs on a released net therefore
# go behind a buffer of that net.
ECO_TAP_BUFFER = sg13g2_buf_2
# The loop arithmetic rebuilds the input cone of the loop filter's error register, and
# its routed delay came out 0.2 to 0.3 ns above the placed estimate that the first
# repair works on, so the repair keeps this much setup margin here.
ECO_SETUP_MARGIN = 0.15

include flow/eco_level.mk

# With the frequency discriminator's registers the stage's rounds were still gaining at
# the third (0.19 ns, then 0.02 ns), so it makes five here.
ECO_REPAIR_ROUNDS = 5
