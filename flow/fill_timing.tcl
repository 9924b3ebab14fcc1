source flow/common.tcl

set ::clock_tree_built 1
load_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(BUILD_DIR)/fill_timing
file mkdir $folder

# worst slack of every endpoint, by scene and check
proc endpoint_slacks {name} {
    set slacks [dict create]
    foreach {scene delay} {func_slow max func_fast min shift_slow max shift_fast min} {
        set path $::folder/${name}_endpoints_$scene.txt
        report_checks -scenes $scene -path_delay $delay -format end -digits 4 -group_path_count 1000000 \
            -endpoint_path_count 1 > $path
        set file [open $path]
        set lines [split [read $file] \n]
        close $file
        foreach line $lines {
            if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
                set key [list $scene $delay $endpoint]
                if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                    dict set slacks $key $slack
                }
            }
        }
    }
    if {[dict size $slacks] == 0} {
        error "no endpoint slack could be read"
    }
    return $slacks
}

proc scene_slacks {} {
    set result {}
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        lappend result [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
    }
    return $result
}

proc extract_case {name} {
    write_parasitics $::folder/$name.spef
    read_parasitics $::folder/$name.spef
    return [list [scene_slacks] [endpoint_slacks $name]]
}

# fill boxes from the filled GDS
set boxes {}
set file [open $::env(FILL_SHAPES)]
while {[gets $file line] >= 0} {
    lassign $line name left bottom right top
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "fill layer $name is not in the technology"
    }
    lappend boxes [list $layer {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]]
}
close $file
if {[llength $boxes] == 0} {
    error "no fill boxes in $::env(FILL_SHAPES)"
}
puts "fill_timing: [llength $boxes] fill boxes"

# routed layout alone, as signed off
set cases [dict create]
dict set cases bare [extract_case bare]

# Fill as the database holds it. The extraction counts such shapes, but only at part of
# the capacitance of grounded metal, and sign-off's own extraction drops them.
foreach box $boxes {
    odb::dbFill_create $block 0 0 {*}$box
}
dict set cases fill [extract_case fill]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# Fill as the wires of a grounded net. Real fill floats and couples less, so this
# bounds its effect from above.
set ground [odb::dbNet_create $block FILL_GROUNDED]
$ground setSpecial
$ground setSigType GROUND
set swire [odb::dbSWire_create $ground ROUTED]
foreach box $boxes {
    odb::dbSBox_create $swire {*}$box FILLWIRE
}
dict set cases grounded [extract_case grounded]

# worst slack by scene
set report [open [report_file fill_timing.rpt] w]
puts $report "fill boxes [llength $boxes]"
puts $report [format "%-10s %-6s %9s %9s %9s %9s %9s" scene check bare fill grounded "d fill" "d ground"]
set index 0
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach check {setup hold} {
        set values [lmap name {bare fill grounded} {lindex [dict get $cases $name] 0 $index}]
        lassign $values bare fill grounded
        puts $report [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f" $scene $check {*}$values \
            [expr {$fill - $bare}] [expr {$grounded - $bare}]]
        incr index
    }
}

# largest loss of slack at any endpoint, and at those within 1 ns of failing
proc largest_loss {bare_slacks slacks scene bound} {
    set loss 0.0
    set where -
    dict for {key slack} $bare_slacks {
        if {[lindex $key 0] ne $scene || $slack >= $bound || ![dict exists $slacks $key]} {
            continue
        }
        set change [expr {[dict get $slacks $key] - $slack}]
        if {$change < $loss} {
            set loss $change
            set where $key
        }
    }
    return [list $loss $where]
}

puts $report ""
puts $report [format "%-10s %-6s %-8s %9s %9s %9s  %s" scene check endpoints "d fill" "d ground" \
    "bare" "endpoint of the largest grounded loss"]
set bare_slacks [lindex [dict get $cases bare] 1]
foreach {scene check} {func_slow setup func_fast hold shift_slow setup shift_fast hold} {
    foreach {range bound} {all 1e30 "< 1 ns" 1.0} {
        lassign [largest_loss $bare_slacks [lindex [dict get $cases fill] 1] $scene $bound] fill_loss
        lassign [largest_loss $bare_slacks [lindex [dict get $cases grounded] 1] $scene $bound] loss key
        set slack -
        if {$key ne "-"} {
            set slack [format %.3f [dict get $bare_slacks $key]]
        }
        puts $report [format "%-10s %-6s %-8s %9.3f %9.3f %9s  %s" $scene $check $range $fill_loss $loss \
            $slack [lindex $key 2]]
    }
}
close $report
