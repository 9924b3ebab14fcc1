# The derivative riser_prx32: the same design at two lanes (seven SRAMs, 32 channels),
# under its own top name, design file, build folder and outline. Every other setting is
# riser_prx's, from flow/config.mk.
DESIGN = riser_prx32
DESIGN_JSON = designs/riser_prx32.json
include flow/config.mk

LANES = 2
CASE_DIR = tests/cases32
# cases of this level only, checked against the model with the others
LEVEL_CASES = lock_burst

# outline frozen at the derivative's RTL freeze: 1,900.22 x 1,357.30 um, derived from its
# first netlist (commit d7bc74f) at 53%
FROZEN_DIE_HEIGHT = 1357.3

