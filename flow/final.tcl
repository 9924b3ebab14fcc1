source flow/common.tcl

# behind the tree, clocks are propagated and port budgets count from the mean arrival
set ::clock_tree_built 1
load_stage
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
set base $final_dir/$::env(DESIGN)

# database, DEF and netlist, written before any extraction
write_db $base.odb
write_def $base.def
write_verilog -remove_cells $::env(FILL_CELLS) $base.v
save_stage

# parasitics for each corner
write_parasitics $base.spef
read_parasitics $base.spef
report_timing_state
report_clock_latency -scenes func_slow > [report_file latency.rpt]
report_clock_latency -scenes func_fast > [report_file latency_fast.rpt]
report_clock_skew -scenes func_slow > [report_file skew.rpt]
report_clock_skew -hold -scenes func_fast > [report_file skew_hold.rpt]

# the layout's own checks
check_antennas -report_file [report_file antenna.rpt]
check_power_grid -net VDD
check_power_grid -net VSS
# static drop with the tool's default activity, fed along the TopMetal1 straps that
# carry the supply pins
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner func_slow -source_type STRAPS -voltage_file [report_file ir_$net.csv]
}

# cells and area, without fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {cell 0 macro 0 fill 0}
array set area {cell 0.0 macro 0.0 fill 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getName] in $::env(FILL_CELLS)} {
        set kind fill
    } else {
        set kind cell
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open [report_file cells.rpt] w]
foreach kind {cell macro fill} {
    puts $report [format "%-6s %6d %12.1f um2" $kind $count($kind) $area($kind)]
}
close $report
