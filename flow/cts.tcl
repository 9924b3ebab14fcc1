source flow/common.tcl

load_stage
set_routing

# One tree per clock, memory clock pins on the core tree with the flops. The kit's
# fanout limit of 8 binds clock nets too, so leaves take at most 8 sinks. The tree is
# balanced for skew alone and repair takes the data paths afterwards, because a tree
# that trades skew for slack spends the whole skew bound and leaves no margin under
# the 0.6 ns target.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_TOOL_OPTIONS)

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode scan_shift $::env(SDC_SHIFT)

estimate_parasitics -placement
report_clock_latency -scenes func_slow > [report_file latency_before_repair.rpt]
report_scenes timing_before_repair.rpt

# Setup first, then hold at both corners. Hold into the memories needs margin at the
# fast corner, where their address and data hold reaches 1 ns.
repair_design {*}$::env(REPAIR_TOOL_OPTIONS)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_state
report_clock_latency -scenes func_slow > [report_file latency.rpt]
report_clock_latency -scenes func_fast > [report_file latency_fast.rpt]
report_clock_skew -scenes func_slow > [report_file skew.rpt]

save_stage
