source flow/common.tcl

load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {}
foreach pair $::env(SCAN_CELL_MAP) {
    lappend scan_masters [lindex [split $pair :] 1]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a flop, through buffers, inverters and clock gates
set root_of_net [dict create]
proc clock_root {net} {
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $::root_of_net $name]} {
            return [dict get $::root_of_net $name]
        }
        lappend seen $name
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                foreach visited $seen {
                    dict set ::root_of_net $visited [$bterm getName]
                }
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_input [[$driver getInst] findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: no clock port found behind net [lindex $seen 0]"
}

# scan flops by clock domain
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
        dict set domain $inst [clock_root [[$inst findITerm CLK] getNet]]
    }
}

# A flop whose Q feeds only the D pin of one other flop of its domain is stitched
# just before it. This keeps every synchronizer's first stage followed by its second,
# so no chain ends on a first stage and the scan path adds no load to it.
set next [dict create]
set previous [dict create]
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain $follower] && $follower ne $inst
        && [dict get $domain $follower] eq [dict get $domain $inst]} {
        dict set next $inst $follower
        dict set previous $follower $inst
    }
}

# segments, each placed by its first flop
set segments {}
set in_segment [dict create]
foreach inst $flops {
    if {[dict exists $previous $inst]} {
        continue
    }
    set segment [list $inst]
    while {[dict exists $next [lindex $segment end]]} {
        lappend segment [dict get $next [lindex $segment end]]
    }
    foreach member $segment {
        dict set in_segment $member 1
    }
    lappend segments $segment
}
# a closed ring of shift registers has no head, so it is opened anywhere
foreach inst $flops {
    if {[dict exists $in_segment $inst]} {
        continue
    }
    set segment [list $inst]
    dict set in_segment $inst 1
    while {[dict exists $next [lindex $segment end]] && ![dict exists $in_segment [dict get $next [lindex $segment end]]]} {
        lappend segment [dict get $next [lindex $segment end]]
        dict set in_segment [lindex $segment end] 1
    }
    lappend segments $segment
}

proc location {segment} {
    return [[lindex $segment 0] getLocation]
}
proc by_x {a b} {
    return [expr {[lindex [location $a] 0] - [lindex [location $b] 0]}]
}
proc by_y {a b} {
    return [expr {[lindex [location $a] 1] - [lindex [location $b] 1]}]
}

# Each domain is cut into upright stripes of equal flop count, one a chain. A chain
# climbs the west half of its stripe and comes back down the east half, so that both
# ends lie near the scan pins on the south edge.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    set members {}
    foreach segment $segments {
        if {[dict get $domain [lindex $segment 0]] eq $clock} {
            lappend members $segment
        }
    }
    set members [lsort -command by_x $members]
    set total 0
    foreach segment $members {
        incr total [llength $segment]
    }
    if {$total == 0} {
        error "scan_stitch: no scan flops on $clock"
    }
    set size [expr {double($total) / $count}]
    set stripes [lrepeat $count {}]
    set filled 0
    foreach segment $members {
        set index [expr {min($count - 1, int(($filled + [llength $segment] / 2.0) / $size))}]
        lset stripes $index [concat [lindex $stripes $index] [list $segment]]
        incr filled [llength $segment]
    }
    foreach stripe $stripes {
        set half [expr {[llength $stripe] / 2}]
        set west [lsort -command by_y [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lsort -decreasing -command by_y [lrange $stripe $half end]]
        set order {}
        foreach segment [concat $west $east] {
            lappend order {*}$segment
        }
        lappend chains [list $clock $order]
    }
}

# a chain may not end on a synchronizer's first stage
foreach chain $chains {
    set last [lindex $chain 1 end]
    set driver [driver_of [[$last findITerm D] getNet]]
    if {$driver ne "NULL" && [dict exists $domain [$driver getInst]]
        && [dict get $domain [$driver getInst]] ne [dict get $domain $last]} {
        error "scan_stitch: chain on [lindex $chain 0] would end on [$last getName], which samples another clock"
    }
}

# stitching
proc port_net {name} {
    foreach bterm [$::block getBTerms] {
        if {[$bterm getName] eq $name} {
            return [$bterm getNet]
        }
    }
    error "scan_stitch: no port $name"
}
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}
set buffer_master [$db findMaster sg13g2_buf_1]
set listing [open [report_file scan_chains.txt] w]
set report [open [report_file scan_stitch.rpt] w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set net [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        puts $listing "$index [$inst getName]"
    }

    # the last Q drives scan_out through the buffer that held it low
    set out_net [port_net "scan_out\[$index\]"]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "X" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        set old_net NULL
    }
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
    }
    puts $report "chain $index clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    incr index
}
close $listing
close $report

save_stage
