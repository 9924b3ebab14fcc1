source flow/common.tcl

load_stage
set_routing

# a buffer at every port that switches
buffer_ports

# electrical repair, with the scan enable and test mode trees that case analysis would skip
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_TOOL_OPTIONS)
detailed_placement
improve_placement
check_placement

# timing at placement, ideal clocks
estimate_parasitics -placement
report_timing_state

save_stage
