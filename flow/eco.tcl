source flow/common.tcl

# behind the tree, clocks are propagated and port budgets count from the mean arrival
set ::clock_tree_built 1
load_stage
set_routing
set_routing_capacity
read_parasitics $::env(BUILD_DIR)/detail_route.spef
report_timing_state
file rename -force [report_file timing.rpt] [report_file timing_before.rpt]

# misses against the margins that the routed design is held to
set scenes {func_slow func_fast shift_slow shift_fast}
set misses {}
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < $::env(ECO_SETUP_MARGIN)} {
        lappend misses "$scene setup"
    }
    if {[worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} {
        lappend misses "$scene hold"
    }
}
set limits [file size [report_file electrical.rpt]]
if {$limits} {
    lappend misses "slew, capacitance or fanout"
}

set report [open [report_file eco.rpt] w]
puts $report "misses [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

if {[llength $misses]} {
    # every cell as it stands, to find those that the repair adds, resizes or moves
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    remove_fillers
    global_route -start_incremental
    repair_design {*}$::env(REPAIR_TOOL_OPTIONS)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement

    # nets of changed cells lose their wires and are routed again
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts $report "changed_cells $changed"
    puts $report "rerouted_nets [dict size $touched]"

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    detailed_route -output_drc [report_file drc.rpt] -verbose 1
    check_antennas -report_file [report_file antenna.rpt]
}
close $report
save_stage

write_parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
read_parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
report_timing_state
