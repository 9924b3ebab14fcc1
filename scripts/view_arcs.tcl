set suffix [string toupper $::env(VIEW_CORNER)]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CELL_LIB_$suffix)
foreach lib $::env(MACRO_LIBS_$suffix) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(RC_SETTINGS)
read_spef $::env(VIEW_SPEF)

proc nanoseconds {seconds} {
    return [expr {$seconds * 1e9}]
}

# delay from the port to the endpoint, less the input delay at the port
proc data_delay {path_end} {
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    return [expr {$end - $start}]
}

# arcs as the timing model counts them, from the clock port's edge and without the
# port delays of the constraints
proc arc_value {kind path_end} {
    set latency [nanoseconds [$path_end target_clk_delay]]
    set margin [nanoseconds [$path_end margin]]
    switch $kind {
        setup {
            return [expr {[data_delay $path_end] + $margin - $latency}]
        }
        hold {
            return [expr {$latency + $margin - [data_delay $path_end]}]
        }
        default {
            return [nanoseconds [$path_end data_arrival_time]]
        }
    }
}

# An input's constraint arc is the largest over every endpoint that it reaches. The
# worst slack marks that endpoint only where all of them share one constraint, which
# an input under set_max_delay, such as a reset in scan shift, does not.
set output [open $::env(ARCS_OUTPUT) w]
foreach arc $::env(VIEW_ARCS) {
    lassign [split $arc :] port kind
    switch $kind {
        setup - hold {
            set side [expr {$kind eq "setup" ? "max" : "min"}]
            set path_ends [find_timing_paths -from [get_ports $port] -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1]
        }
        output_max - output_min {
            set side [expr {$kind eq "output_max" ? "max" : "min"}]
            set path_ends [lrange [find_timing_paths -to [get_ports $port] -path_delay $side] 0 0]
        }
        default {
            error "view_arcs: unknown arc kind $kind"
        }
    }
    if {![llength $path_ends]} {
        error "view_arcs: no $kind path at $port"
    }
    set worst ""
    foreach path_end $path_ends {
        # A path from an input to an output port is a combinational arc of the model,
        # not part of the input's setup or hold, as at the ECO levels' rst_core_n to
        # cmd_ready.
        if {$kind in {setup hold}} {
            set end_pin [get_property [lindex [get_property $path_end points] end] pin]
            if {[llength [get_ports -quiet [get_full_name $end_pin]]]} {
                continue
            }
        }
        set value [arc_value $kind $path_end]
        if {$worst eq "" || $value > $worst} {
            set worst $value
            set clock [get_name [$path_end target_clk]]
        }
    }
    if {$worst eq ""} {
        error "view_arcs: no $kind path from $port to a register"
    }
    puts $output [format "%s %s %s %.4f" $port $kind $clock $worst]
}
close $output
