# clk_core insertion and skew over every register and SRAM clock pin, slow corner

set limit_latency [expr {[info exists ::env(CLOCK_LATENCY_LIMIT)] ? $::env(CLOCK_LATENCY_LIMIT) : 2.7}]
set limit_skew [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]

foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(SDC_FUNC)] {
    if {![file exists $file]} {
        puts "CLOCK FAIL: the check could not run, $file is missing"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# sinks: clock pins of flops, latches and SRAMs on clk_core
set sinks [all_registers -clock clk_core -clock_pins]
set count 0
set macro_count 0
set earliest 1e9
set latest -1e9
foreach pin $sinks {
    # late arrival against early arrival, so the skew carries the derates
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $early eq "" || [string match *INF $arrival] || [string match *INF $early]} {
        puts "CLOCK FAIL: no arrival at [get_full_name $pin]"
        exit 1
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master]} {
        incr macro_count
    }
    incr count
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $arrival)}]
}
if {$count == 0 || $macro_count == 0} {
    puts "CLOCK FAIL: $count clock pins found, $macro_count of them on SRAMs"
    exit 1
}

set skew [expr {$latest - $earliest}]
puts [format "clk_core sinks %d (SRAM %d), insertion %.3f to %.3f ns, skew %.3f ns" \
    $count $macro_count $earliest $latest $skew]
set failed 0
if {$latest > $limit_latency} {
    puts [format "insertion %.3f ns over the limit %.3f ns" $latest $limit_latency]
    set failed 1
}
if {$skew > $limit_skew} {
    puts [format "skew %.3f ns over the limit %.3f ns" $skew $limit_skew]
    set failed 1
}
if {$failed} {
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
