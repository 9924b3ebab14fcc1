set_thread_count $::env(THREADS)

read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# registers pair by name with the RTL for the sign-off proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources [split [string trim [read [set list [open $::env(SYNTH_SOURCES)]]]] \n]
close $list
set includes {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend includes -include $folder
}
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $::env(DESIGN) {*}$includes {*}$defines {*}$sources
link_design $::env(DESIGN)

# instantiated clock gates stay, an always-enabled one too
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name == sg13g2_slgcp_1} *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)
synthesize
report_results

set count 0
set area 0.0
set macro_count 0
set macro_area 0.0
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_name $lib_cell] in $::env(MACROS)} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $lib_cell area]}]
    } else {
        incr count
        set area [expr {$area + [get_property $lib_cell area]}]
    }
}
set report [open $::env(SYNTH_DIR)/synth_area.rpt w]
puts $report "cells $count"
puts $report "cell_area_um2 [format %.1f $area]"
puts $report "registers [expr {[llength [all_registers -edge_triggered]] - $macro_count}]"
puts $report "clock_gates [llength [get_cells -filter {ref_name == sg13g2_slgcp_1} *]]"
puts $report "macros $macro_count"
puts $report "macro_area_um2 [format %.1f $macro_area]"
close $report

write_netlist $::env(SYNTH_DIR)/$::env(DESIGN).v
