# worst paths of the routed layout in the func mode, one corner a session: setup at
# the slow corner, hold at the fast one

foreach file [list $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(SDC_FUNC)] {
    if {![file exists $file]} {
        puts "PATHS FAIL: the report could not run, $file is missing"
        exit 1
    }
}
set corner $::env(PATHS_CORNER)
if {$corner eq "slow"} {
    set side max
    set libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
} elseif {$corner eq "fast"} {
    set side min
    set libs [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)]
} else {
    puts "PATHS FAIL: corner $corner is neither slow nor fast"
    exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)

# port budgets count from the built tree's mean arrival, so the SDC comes after the SPEF
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# the unit is the register's instance path, less the register's own name
proc unit {pin} {
    if {[get_cells -quiet -of_objects $pin] eq ""} {
        return port
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(.*)\.[^.]+$} $name -> prefix]} {
        return $prefix
    }
    return top
}

proc show {title paths {count 1}} {
    puts "\n$title"
    set shown 0
    foreach path $paths {
        if {$shown == $count} {
            break
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts [format "  %8.3f  %s (%s) -> %s (%s)" [get_property $path slack] \
            [get_full_name $start] [unit $start] [get_full_name $end] [unit $end]]
        incr shown
    }
    if {$shown == 0} {
        puts "  no path"
    }
}

puts "func mode, $corner corner, $side paths, $::env(PATHS_DEF), $::env(PATHS_SPEF)"

# The clock groups hold the setup and hold checks. Recovery and removal at the reset
# pins and the crossings' bounds are groups of their own.
proc worst {args} {
    return [find_timing_paths -path_delay $::side -path_group {clk_core clk_fabric} -sort_by_slack {*}$args]
}

show "five worst endpoints" [worst -group_path_count 5 -endpoint_path_count 1] 5

# peak-list insertion loop: entry flags, compare results, order matrix and entry gates
set peaks [get_cells u_peaks.*]
set loop [get_cells {u_peaks.entry_valid* u_peaks.entry_handed* u_peaks.near_q* u_peaks.not_weaker_q*
    u_peaks.stronger_q* u_peaks.power_order* u_peaks.g_entry*}]
show "peak list, worst three" [worst -to $peaks -group_path_count 3] 3
show "peak list, insertion loop" [worst -to $loop]

# butterfly round trip through the two-port banks
set banks [get_cells {u_acq.u_bank_a.u_macro u_acq.u_bank_b.u_macro}]
set butterfly [get_cells u_acq.u_butterfly.*]
set write_data [get_cells u_acq.bank_*_wdata*]
show "bank read to its capture register" [worst -from $banks]
show "butterfly" [worst -to $butterfly]
show "butterfly to the bank write registers" [worst -from $butterfly -to $write_data]
show "bank write" [worst -to $banks]

# crossings, bounded by set_max_delay and without a hold check
if {$side eq "max"} {
    set sync_inputs [get_pins -hierarchical {*.stage_q[0]*/D}]
    show "fabric to core synchronizers" [find_timing_paths -from [get_clocks clk_fabric] -to $sync_inputs]
    show "core to fabric synchronizers" [find_timing_paths -from [get_clocks clk_core] -to $sync_inputs]
    show "command words to the core" [find_timing_paths -from [get_cells u_host.u_cmd_fifo.g_word*] -to [get_clocks clk_core]]
    show "result words to the fabric" [find_timing_paths -from [get_cells u_host.u_res_fifo.g_word*] -to [get_clocks clk_fabric]]
}
