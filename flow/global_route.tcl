source flow/common.tcl

# behind the tree, clocks are propagated and port budgets count from the mean arrival
set ::clock_tree_built 1
load_stage
set_routing
set_routing_capacity

# the router writes the congestion report only where it finds congestion
file delete -force [report_file congestion.rpt]
global_route -congestion_iterations 100 -congestion_report_file [report_file congestion.rpt] -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_scenes timing_before_repair.rpt

# repair on the global routes, rerouting the nets it touches
global_route -start_incremental
repair_design {*}$::env(REPAIR_TOOL_OPTIONS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# antennas, with a margin below the rule
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement
check_antennas -report_file [report_file antenna.rpt]

estimate_parasitics -global_routing
report_timing_state

save_stage
