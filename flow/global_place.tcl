source flow/common.tcl

load_stage
set_routing

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_scenes timing.rpt

save_stage
