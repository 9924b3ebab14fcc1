set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# layout or netlist, and the cell library for the buffer and inverter functions
read_liberty $::env(SCAN_CELL_LIB)
set layout $::env(SCAN_LAYOUT)
switch -- [file extension $layout] {
    .odb {
        read_db $layout
    }
    .def {
        read_views
        read_def $layout
    }
    .v {
        read_views
        read_verilog $layout
        link_design $::env(DESIGN)
    }
    default {
        error "scan chains: cannot read $layout"
    }
}
set block [ord::get_db_block]

set scan_data_pin SCD
set data_out_pin Q
set clock_pin CLK

# expected clock port of each chain, in chain order
set chain_clocks {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    lappend chain_clocks {*}[lrepeat $count $clock]
}

set cell_kinds [dict create]
proc cell_kind {master} {
    set name [$master getName]
    if {![dict exists $::cell_kinds $name]} {
        set kind other
        set cell [get_lib_cells -quiet $name]
        if {[llength $cell] && [get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] && [get_property $cell is_inverter]} {
            set kind inverter
        }
        dict set ::cell_kinds $name $kind
    }
    return [dict get $::cell_kinds $name]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm $::scan_data_pin] ne "NULL"}]
}

# Scan elements that a net reaches through buffers and inverters: the scan data pin
# of a flop or a scan_out port, each with the number of inversions on the way (mod 2).
# Functional loads are passed over, since a Q net feeds its own logic too.
proc scan_loads {start} {
    set queue [list [list $start 0]]
    set seen [dict create [$start getName] 1]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [is_scan_flop $inst]} {
                lappend found [list flop $inst $parity]
                continue
            }
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "other"} {
                continue
            }
            foreach output [signal_pins $inst out] {
                set next [$output getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue [list $next [expr {$parity ^ ($kind eq "inverter")}]]
                }
            }
        }
    }
    return $found
}

# clock port behind a clock pin, through buffers, inverters and clock gates; a leading
# ! marks an inverted clock
set clock_roots [dict create]
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::clock_roots $start]} {
        return [dict get $::clock_roots $start]
    }
    set parity 0
    set root ""
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} {
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind ne "other"} {
            set net [[lindex [signal_pins $inst in] 0] getNet]
            set parity [expr {$parity ^ ($kind eq "inverter")}]
        } elseif {[$inst findITerm $::clock_pin] ne "NULL" && ![is_scan_flop $inst]} {
            set net [[$inst findITerm $::clock_pin] getNet]
        } else {
            break
        }
    }
    if {$root eq ""} {
        set root "none"
    } elseif {$parity} {
        set root "!$root"
    }
    dict set ::clock_roots $start $root
    return $root
}

proc walk_chains {} {
    set block $::block

    # every register must be a scan flop
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            incr scan_flops
        }
    }
    set plain {}
    foreach register [all_registers -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst ne "NULL" && ![is_scan_flop $inst]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        fail "[llength $plain] flops without a scan input, such as [lindex $plain 0]"
    }
    if {$scan_flops == 0} {
        fail "no scan flops in $::layout"
        return {}
    }

    set chains {}
    set on_chain [dict create]
    for {set index 0} {$index < [llength $::chain_clocks]} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "chain $index has no scan_in port"
            continue
        }
        set members {}
        set parity 0
        set end ""
        set loads [scan_loads [$bterm getNet]]
        while {1} {
            if {[llength $loads] != 1} {
                set source [expr {[llength $members] ? "[[lindex $members end] getName]" : "scan_in\[$index\]"}]
                set end [expr {[llength $loads] ? "[llength $loads] scan inputs behind $source" : "no scan input behind $source"}]
                break
            }
            lassign [lindex $loads 0] kind target inversion
            set parity [expr {$parity ^ $inversion}]
            if {$kind eq "port"} {
                set end "reaches $target"
                break
            }
            if {[dict exists $on_chain $target]} {
                set end "[$target getName] reached a second time"
                break
            }
            dict set on_chain $target $index
            lappend members $target
            set q_net [[$target findITerm $::data_out_pin] getNet]
            if {$q_net eq "NULL"} {
                set end "$::data_out_pin of [$target getName] is open"
                break
            }
            set loads [scan_loads $q_net]
        }
        set length [llength $members]
        if {$end ne "reaches scan_out\[$index\]"} {
            fail "chain $index breaks after $length flops: $end"
            continue
        }

        # one clock port and edge for the whole chain, so no lockup latch is needed
        set roots [lsort -unique [lmap inst $members {clock_root [[$inst findITerm $::clock_pin] getNet]}]]
        set expected [lindex $::chain_clocks $index]
        if {$roots ne [list $expected]} {
            fail "chain $index is clocked by [join $roots {, }], expected $expected alone"
        }
        lappend chains [list $index $expected $length $parity $members]
        puts [format "chain %d  %-10s %5d flops%s" $index $expected $length [expr {$parity ? ", inverting" : ""}]]
    }

    set stitched [dict size $on_chain]
    if {$stitched != $scan_flops} {
        fail "chains hold $stitched of $scan_flops scan flops"
    }
    return $chains
}

if {[catch {walk_chains} chains]} {
    puts "FAIL the chain walk could not run: $chains"
    exit 1
}
if {$failures || [llength $chains] != [llength $chain_clocks]} {
    puts "scan chains: $failures failures"
    exit 1
}

# length and inversion of each chain for the testbench, and the flops in shift order
set lengths [open $::env(SCAN_LENGTHS) w]
set listing [open $::env(SCAN_LISTING) w]
set total 0
foreach chain $chains {
    lassign $chain index clock length parity members
    puts $lengths [format "%x %x // chain %d on %s, %d flops" $length $parity $index $clock $length]
    set position 0
    foreach inst $members {
        puts $listing "$index $position [$inst getName]"
        incr position
    }
    incr total $length
}
close $lengths
close $listing
puts "scan chains: $total flops on [llength $chains] chains"
exit 0
