source flow/common.tcl

# behind the tree, clocks are propagated and port budgets count from the mean arrival
set ::clock_tree_built 1
load_stage
set_routing
set_routing_capacity

# Fill cells go in ahead of the router, which then keeps clear of them. Decap cells
# are left out, because they break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc [report_file drc.rpt] -verbose 1
check_antennas -report_file [report_file antenna.rpt]
save_stage

# timing on extracted wires
write_parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
read_parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
report_timing_state
