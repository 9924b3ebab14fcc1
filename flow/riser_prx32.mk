# The derivative riser_prx32: the same design at two lanes (seven SRAMs, 32 channels),
# under its own top name, design file, build folder and outline. Every other setting is
# riser_prx's, from flow/config.mk.
DESIGN = riser_prx32
DESIGN_JSON = designs/riser_prx32.json
include flow/config.mk

# outline: derived by the floorplan from the first netlist (1.4:1, 53% over the core
# less the keep-out) until the derivative's RTL freeze
FROZEN_DIE_HEIGHT =
