proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

proc set_routing {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Routing capacity is cut on the lower layers for the router only. The placer reads the
# same setting and would spread cells for it, so placement stages leave it out. Metal2
# is held back for pin access over the rows alone, since the macros' halos and the gaps
# between them hold no cells, and the nets from the butterfly channel to the south
# cross the band there.
proc set_routing_capacity {} {
    foreach setting $::env(ROUTING_ADJUSTMENT) {
        lassign [split $setting :] layer share
        set_global_routing_layer_adjustment $layer $share
    }

    # rows of one span merged into boxes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    }
    set regions {}
    dict for {span bands} $spans {
        lassign $span left right
        set bands [lsort -integer -index 0 $bands]
        lassign [lindex $bands 0] bottom top
        foreach band [lrange $bands 1 end] {
            lassign $band low high
            if {$low <= $top} {
                set top [expr {max($top, $high)}]
            } else {
                lappend regions [list $left $bottom $right $top]
                lassign $band bottom top
            }
        }
        lappend regions [list $left $bottom $right $top]
    }
    foreach setting $::env(ROW_ROUTING_ADJUSTMENT) {
        lassign [split $setting :] layer share
        foreach region $regions {
            set_global_routing_region_adjustment [lmap value $region {expr {double($value) / $dbu}}] \
                -layer $layer -adjustment $share
        }
    }
}

proc load_stage {} {
    read_timing_views
    read_db $::env(STAGE_INPUT)
    read_constraints
}

proc read_timing_views {} {
    set ::slow_libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
    set ::fast_libs [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
}

# Both modes are timed at both corners, so that repair sees shift paths and hold at
# the fast corner. The scenes come first, so that the constraints measure clock
# arrivals in each of them.
proc read_constraints {} {
    set_mode func
    set_mode scan_shift
    define_scene func_slow -mode func -liberty $::slow_libs
    define_scene func_fast -mode func -liberty $::fast_libs
    define_scene shift_slow -mode scan_shift -liberty $::slow_libs
    define_scene shift_fast -mode scan_shift -liberty $::fast_libs
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode scan_shift $::env(SDC_SHIFT)
    source $::env(RC_SETTINGS)
    set_dont_use $::env(DONT_USE_CELLS)
}

# One extraction with the kit's rules, written as SPEF, and a copy for each corner whose
# capacitance is scaled by the corner's spread. Write the database before extracting,
# because extraction drops the router's patches.
proc write_parasitics {spef} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    foreach setting $::env(EXTRACTION_SPREAD) {
        lassign [split $setting :] role scale
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit in $spef"
        }
        set file [open [corner_spef $spef $role] w]
        puts -nonewline $file $scaled
        close $file
    }
}

proc corner_spef {spef role} {
    return [file rootname $spef]_$role.spef
}

proc read_parasitics {spef} {
    foreach scene {func_slow shift_slow} {
        read_spef -corner $scene [corner_spef $spef slow]
    }
    foreach scene {func_fast shift_fast} {
        read_spef -corner $scene [corner_spef $spef fast]
    }
}

proc save_stage {} {
    set base $::env(BUILD_DIR)/$::env(STAGE)
    write_db $base.odb
    write_def $base.def
}

proc report_scenes {name} {
    set report [open [report_file $name] w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts $report [format "%-10s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $report
}

# slack by scene, the worst paths at both corners and the limits
proc report_timing_state {} {
    report_scenes timing.rpt
    report_checks -scenes func_slow -path_delay max -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} > [report_file func_slow_setup.rpt]
    report_checks -scenes func_fast -path_delay min -group_path_count 5 -sort_by_slack > [report_file func_fast_hold.rpt]
    report_checks -scenes shift_fast -path_delay min -group_path_count 5 -sort_by_slack > [report_file shift_fast_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.rpt]
    report_design_area > [report_file area.rpt]
}

proc report_file {name} {
    set folder $::env(BUILD_DIR)/reports/$::env(STAGE)
    file mkdir $folder
    return $folder/$name
}
