set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "ok   $text"
}
proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# targets
set target_utilization 53.0
set target_aspect 1.4
set target_keepout_share 0.25
set keepout_layers {Metal1 Metal2 Metal3 Metal4}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set west_ports {clk_core rst_core_n fe_sample_valid fe_sample_data* fe_agc_gain*}
set south_ports {clk_fabric rst_fabric_n cmd_* res_* scan_en test_mode scan_in* scan_out*}
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fabric}
set bank_fit 1436.0
set keepout_clearance 60.0
set channel_shortfall 77.0
set band_west_inset 120.0
set band_east_inset 100.0
set macro_halo 20.0
set pin_channel 60.0

proc read_layout {def} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $def
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}]
}

# DEF text of one section, as statements without the trailing semicolon
proc def_section {def section} {
    set file [open $def]
    set text [read $file]
    close $file
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text]
    if {$start < 0 || $end < 0} {
        return {}
    }
    set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
    return [lrange [split $body ";"] 0 end-1]
}

# instance and master of each component
proc def_components {def} {
    set found {}
    foreach statement [def_section $def COMPONENTS] {
        set words [regexp -all -inline {\S+} $statement]
        if {[lindex $words 0] eq "-"} {
            lappend found [lindex $words 1] [lindex $words 2]
        }
    }
    if {![llength $found]} {
        error "no components in $def"
    }
    return $found
}

# net, layer and box in database units of every routed segment and via of the signal nets
proc def_wires {def tech block} {
    set shapes {}
    foreach statement [def_section $def NETS] {
        set words [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $statement]]
        set net [lindex $words 1]
        set layer ""
        set x ""
        set y ""
        for {set i 2} {$i < [llength $words]} {incr i} {
            set word [lindex $words $i]
            if {$word in {ROUTED NEW FIXED COVER NOSHIELD}} {
                incr i
                set layer [lindex $words $i]
                set x ""
                set y ""
            } elseif {$word eq "(" && $layer ne ""} {
                set new_x [lindex $words [expr {$i + 1}]]
                set new_y [lindex $words [expr {$i + 2}]]
                if {$new_x eq "*"} {
                    set new_x $x
                }
                if {$new_y eq "*"} {
                    set new_y $y
                }
                if {$x ne "" && [string is double $new_x]} {
                    lappend shapes $net $layer [expr {min($x, $new_x)}] [expr {min($y, $new_y)}] \
                        [expr {max($x, $new_x)}] [expr {max($y, $new_y)}]
                }
                set x $new_x
                set y $new_y
                set i [lsearch -start $i $words ")"]
            } elseif {$layer ne "" && $x ne "" && ![string is double $word]
                      && $word ni {RECT VIRTUAL MASK TAPER TAPERRULE STYLE SHAPE + -}} {
                set via [$tech findVia $word]
                if {$via eq "NULL"} {
                    set via [$block findVia $word]
                }
                if {$via ne "NULL"} {
                    foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                        lappend shapes $net [$via_layer getName] $x $y $x $y
                    }
                }
            } elseif {$word eq "+" && [lindex $words [expr {$i + 1}]] ni {ROUTED FIXED COVER NOSHIELD}} {
                set layer ""
            }
        }
    }
    return $shapes
}

proc run_checks {} {
    # settings of the flow
    if {$::env(CORE_UTILIZATION) != $::target_utilization} {
        fail "setting CORE_UTILIZATION is $::env(CORE_UTILIZATION), target $::target_utilization"
    }
    if {$::env(DIE_ASPECT) != $::target_aspect} {
        fail "setting DIE_ASPECT is $::env(DIE_ASPECT), target $::target_aspect"
    }
    if {$::env(KEEPOUT_SHARE) != $::target_keepout_share} {
        fail "setting KEEPOUT_SHARE is $::env(KEEPOUT_SHARE), target $::target_keepout_share"
    }
    foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {$::env($name) ni $::signal_layers} {
            fail "setting $name is $::env($name), outside Metal1 to Metal5"
        }
    }
    set chain_count 0
    foreach entry $::env(SCAN_CHAINS) {
        incr chain_count [lindex [split $entry :] 1]
    }
    if {$chain_count != [llength $::chain_clocks]} {
        fail "setting SCAN_CHAINS gives $chain_count chains, target [llength $::chain_clocks]"
    }

    # utilization as defined, scan-inserted cells and macros over the core less the keep-out
    read_layout $::env(CHECK_DEF)
    set db [ord::get_db]
    set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach {name master_name} [def_components $::env(CHECK_SCAN_DEF)] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no view of $master_name, which $::env(CHECK_SCAN_DEF) uses"
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set ::signal_shapes [def_wires $::env(CHECK_DEF) $tech $block]
    set die [$block getDieArea]
    # a DEF holds no core box, and rows stop at every macro's halo, so the core is taken
    # as the rows and the macros together
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set core_box [list [expr {min([lindex $core_box 0], [$box xMin])}] [expr {min([lindex $core_box 1], [$box yMin])}] \
                [expr {max([lindex $core_box 2], [$box xMax])}] [expr {max([lindex $core_box 3], [$box yMax])}]]
        }
    }
    lassign $core_box core_left core_bottom core_right core_top
    set width [um [$die dx]]
    set height [um [$die dy]]

    # outline
    set aspect [expr {$width / $height}]
    if {[near $aspect $::target_aspect 0.002]} {
        pass "outline [format %.2f $width] x [format %.2f $height] um, [format %.4f $aspect]:1"
    } else {
        fail "outline [format %.2f $width] x [format %.2f $height] um is [format %.4f $aspect]:1, target $::target_aspect:1"
    }

    # keep-out square at the north-east corner of the die
    set side [expr {$::target_keepout_share * $height}]
    set keepout_left [expr {round(([um [$die xMax]] - $side) * $::dbu)}]
    set keepout_bottom [expr {round(([um [$die yMax]] - $side) * $::dbu)}]
    set keepout [list $keepout_left $keepout_bottom [$die xMax] [$die yMax]]
    set core_keepout [expr {max(0, [um $core_right] - [um $keepout_left]) * max(0, [um $core_top] - [um $keepout_bottom])}]
    set free [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]] - $core_keepout}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $free}]
    if {[near $utilization $::target_utilization 0.5]} {
        pass "utilization [format %.2f $utilization] % ([format %.0f $cell_area] um2 cells, [format %.0f $macro_area] um2 macros)"
    } else {
        fail "utilization [format %.2f $utilization] %, target $::target_utilization %"
    }

    # A functional ECO adds its cells into the outline frozen at that utilization, so
    # its own figure is reported and not held to the target.
    if {[info exists ::env(CHECK_ECO_SCAN_DEF)] && $::env(CHECK_ECO_SCAN_DEF) ne ""} {
        set eco_cell_area 0.0
        foreach {name master_name} [def_components $::env(CHECK_ECO_SCAN_DEF)] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no view of $master_name, which $::env(CHECK_ECO_SCAN_DEF) uses"
            }
            if {![$master isBlock]} {
                set eco_cell_area [expr {$eco_cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        set eco_utilization [expr {100 * ($eco_cell_area + $macro_area) / $free}]
        puts "     utilization [format %.2f $eco_utilization] % with the ECO's own scan-inserted cells\
            ([format %.0f $eco_cell_area] um2), in the outline frozen at the figure above"
    }

    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}$keepout]} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside]} {
        fail "keep-out holds [llength $inside] instances, such as [lindex $inside 0]"
    } else {
        pass "keep-out [format %.2f $side] um square holds no instance"
    }

    set shapes 0
    set example ""
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {[llength [lmap name $layers {expr {$name in $::keepout_layers ? $name : [continue]}}]]
                    && [overlaps $box {*}$keepout]} {
                    incr shapes
                    set example "[$net getName] on $layers"
                }
            }
        }
    }
    foreach {net_name layer_name left bottom right top} $::signal_shapes {
        if {$layer_name in $::keepout_layers
            && $left < [lindex $keepout 2] && $right > [lindex $keepout 0]
            && $bottom < [lindex $keepout 3] && $top > [lindex $keepout 1]} {
            incr shapes
            set example "$net_name on $layer_name"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $::keepout_layers && [overlaps $box {*}$keepout]} {
                    incr shapes
                    set example "pin [$bterm getName]"
                }
            }
        }
    }
    if {$shapes} {
        fail "keep-out holds $shapes shapes on Metal1 to Metal4, such as $example"
    } else {
        pass "keep-out holds no shape on Metal1 to Metal4"
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom
            && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    foreach layer $::keepout_layers {
        if {$layer ni $blocked} {
            fail "keep-out has no routing blockage on $layer"
        }
    }
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom
            && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set placement_blocked 1
        }
    }
    if {!$placement_blocked} {
        fail "keep-out has no placement blockage"
    }

    # macros
    set bad {}
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macros
            if {[$inst getOrient] ni {R0 MX}} {
                lappend bad "[$inst getName] [$inst getOrient]"
            }
        }
    }
    if {[llength $bad]} {
        fail "macros turned other than R0 or MX: [join $bad {, }]"
    } else {
        pass "$macros macros, all R0 or MX"
    }

    check_macro_plan $block $die $keepout_bottom $core_bottom

    # pins by side, on signal layers only
    set misplaced {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set side ""
        foreach pattern $::west_ports {
            if {[string match $pattern $name]} {
                set side west
            }
        }
        foreach pattern $::south_ports {
            if {[string match $pattern $name]} {
                set side south
            }
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr counted
                set layer [[$box getTechLayer] getName]
                set edge ""
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                }
                if {$side eq "" || $edge ne $side || $layer ni $::signal_layers} {
                    lappend misplaced "$name on $edge $layer"
                }
            }
        }
    }
    if {[llength $misplaced]} {
        fail "[llength $misplaced] pins off their side or layer, such as [lindex $misplaced 0]"
    } else {
        pass "$counted signal pins, front end west and processor and test south"
    }

    # signal wires up to Metal5 and nothing on TopMetal2
    set high {}
    foreach {net_name layer_name left bottom right top} $::signal_shapes {
        if {$layer_name ni $::signal_layers} {
            lappend high "$net_name $layer_name"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {![$box isVia] && [$layer getName] eq "TopMetal2"} {
                    lappend high "[$net getName] TopMetal2"
                }
            }
        }
    }
    if {[llength $high]} {
        fail "[llength $high] shapes above the signal layers or on TopMetal2, such as [lindex $high 0]"
    } else {
        pass "routing within $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), nothing on TopMetal2"
    }

    check_chains $block
}

# the macro bands, channels and halos of the floorplan
proc edges {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc check_macro_plan {block die keepout_bottom core_bottom} {
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach role {u_bank_a u_bank_b u_spectrum u_surface u_ring u_state} {
            if {[string match *$role* [$inst getName]]} {
                dict lappend macros $role $inst
            }
        }
    }
    foreach role {u_bank_a u_bank_b u_spectrum u_surface u_ring} {
        set found [expr {[dict exists $macros $role] ? [llength [dict get $macros $role]] : 0}]
        if {$found != 1} {
            fail "floorplan holds $found macros named $role, expected one"
            return
        }
    }
    set width [um [$die dx]]
    set height [um [$die dy]]
    set keepout_bottom [um $keepout_bottom]
    set core_bottom [um $core_bottom]
    lassign [edges [dict get $macros u_bank_a]] bank_left bank_bottom
    lassign [edges [dict get $macros u_bank_b]] - - bank_right bank_top
    lassign [edges [dict get $macros u_spectrum]] spectrum_left - spectrum_right spectrum_top
    lassign [edges [dict get $macros u_surface]] surface_left - surface_right surface_top
    set band_left [expr {min($spectrum_left, $surface_left)}]
    set band_right [expr {max($spectrum_right, $surface_right)}]
    set band_top [expr {max($spectrum_top, $surface_top)}]
    set band_bottom [expr {min([lindex [edges [dict get $macros u_spectrum]] 1], [lindex [edges [dict get $macros u_surface]] 1])}]

    # bank pair north-west of the keep-out while it fits, else in a band under it
    set fits [expr {$width - $height / 4 >= $::bank_fit}]
    set north [expr {$bank_top > $keepout_bottom && $bank_right <= $width - $::target_keepout_share * $height}]
    if {$fits && !$north} {
        fail "bank pair fits west of the keep-out ([format %.1f [expr {$width - $height / 4}]] um) but is not there"
    } elseif {!$fits && $north} {
        fail "bank pair is west of the keep-out, which holds it only from $::bank_fit um"
    } elseif {!$north && $bank_top > $keepout_bottom - $::keepout_clearance} {
        fail "bank band ends [format %.1f [expr {$keepout_bottom - $bank_top}]] um under the keep-out"
    } else {
        pass "bank pair [expr {$north ? {north-west of the keep-out} : {under the keep-out}}]"
    }

    # second band under the butterfly channel, set in from both sides
    set band_gaps [list [expr {$band_left - [um [$die xMin]]}] [expr {[um [$die xMax]] - $band_right}]]
    set channel [expr {$bank_bottom - $band_top}]
    if {$keepout_bottom - $band_top < $::keepout_clearance - 0.01} {
        fail "second band ends [format %.1f [expr {$keepout_bottom - $band_top}]] um under the keep-out"
    } elseif {[lindex $band_gaps 0] < $::band_west_inset || [lindex $band_gaps 1] < $::band_east_inset} {
        fail "second band leaves [format %.1f [lindex $band_gaps 0]] um west and [format %.1f [lindex $band_gaps 1]] um east"
    } elseif {$north && $channel < $height / 4 - $::channel_shortfall} {
        fail "butterfly channel is [format %.1f $channel] um deep"
    } else {
        pass "second band [format %.1f [expr {$keepout_bottom - $band_top}]] um under the keep-out,\
            [format %.1f [lindex $band_gaps 0]] um west and [format %.1f [lindex $band_gaps 1]] um east"
    }

    # halos between macros, and a clear channel in front of every pin edge
    set all [concat {*}[dict values $macros]]
    set crowded {}
    foreach inst $all {
        lassign [edges $inst] left bottom right top
        foreach other $all {
            if {$other eq $inst} {
                continue
            }
            lassign [edges $other] other_left other_bottom other_right other_top
            set gap_x [expr {max($other_left - $right, $left - $other_right)}]
            set gap_y [expr {max($other_bottom - $top, $bottom - $other_top)}]
            if {max($gap_x, $gap_y) < $::macro_halo - 0.01} {
                lappend crowded "[$inst getName] and [$other getName]"
            }
        }
        if {[$inst getOrient] eq "R0"} {
            set near [expr {$bottom - $::pin_channel}]
            set far $bottom
        } else {
            set near $top
            set far [expr {$top + $::pin_channel}]
        }
        if {$near < $core_bottom - 0.01} {
            lappend crowded "[$inst getName] pins and the core edge"
        }
        foreach other $all {
            lassign [edges $other] other_left other_bottom other_right other_top
            if {$other ne $inst && $other_left < $right && $other_right > $left && $other_bottom < $far && $other_top > $near} {
                lappend crowded "[$inst getName] pins and [$other getName]"
            }
        }
    }
    if {[llength $crowded]} {
        fail "[llength $crowded] macro halos or pin channels too small, such as [lindex $crowded 0]"
    } else {
        pass "[llength $all] macros [format %.0f $::macro_halo] um apart, pin edges facing $::pin_channel um channels"
    }

    # lane memories south-east, two of them facing each other across the lane channel
    set lanes {}
    if {[dict exists $macros u_state]} {
        set lanes [lsort -command by_bottom [dict get $macros u_state]]
    }
    set misplaced {}
    foreach inst $lanes {
        lassign [edges $inst] left bottom right top
        if {$left < [um [$die xMax]] / 2 || $top > $band_bottom} {
            lappend misplaced "[$inst getName] outside the south-east, under the band"
        }
    }
    if {[llength $lanes] ni {1 2}} {
        fail "floorplan holds [llength $lanes] lane memories, expected one or two"
    } elseif {[llength $misplaced]} {
        fail "lane memory [lindex $misplaced 0]"
    } elseif {[[lindex $lanes 0] getOrient] ne "MX"} {
        fail "lowest lane memory is [[lindex $lanes 0] getOrient], its pins must face north (MX)"
    } elseif {[llength $lanes] == 2 && [[lindex $lanes 1] getOrient] ne "R0"} {
        fail "upper lane memory is [[lindex $lanes 1] getOrient], its pins must face south (R0)"
    } else {
        pass "[llength $lanes] lane memories in the south-east[expr {[llength $lanes] == 2 ? {, pins facing each other} : {}}]"
    }
}

proc by_bottom {first second} {
    return [expr {[lindex [edges $first] 1] < [lindex [edges $second] 1] ? -1 : 1}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a net, through single-input cells and the CLK pin of gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        if {[$inst findITerm CLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# next scan element behind a net, an SCD pin or a scan_out port, through buffers
proc follow {net} {
    set nets [list $net]
    set found {}
    for {set i 0} {$i < [llength $nets] && $i < 256} {incr i} {
        set net [lindex $nets $i]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
                continue
            }
            set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $outputs] == 1 && [llength $inputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        return {}
    }
    return [lindex $found 0]
}

proc check_chains {block} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
    set lengths [dict create]
    set stitched 0
    for {set index 0} {$index < [llength $::chain_clocks]} {incr index} {
        set clock [lindex $::chain_clocks $index]
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "chain $index has no scan_in port"
            continue
        }
        set step [follow [$bterm getNet]]
        set length 0
        set last NULL
        set clocks {}
        while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
            set last [lindex $step 1]
            incr length
            dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
            set q_net [[$last findITerm Q] getNet]
            if {$q_net eq "NULL"} {
                set step {}
                break
            }
            set step [follow $q_net]
        }
        if {$step ne [list port "scan_out\[$index\]"]} {
            fail "chain $index from scan_in\[$index\] does not reach scan_out\[$index\] (stops after $length flops)"
            continue
        }
        if {[dict keys $clocks] ne [list $clock]} {
            fail "chain $index mixes or misses its clock: [dict keys $clocks], expected $clock"
        }
        set driver [driver_of [[$last findITerm D] getNet]]
        if {$driver ne "NULL" && [[$driver getInst] getMaster] ne "NULL"
            && [[[$driver getInst] getMaster] findMTerm SCD] ne "NULL"
            && [clock_port [[[$driver getInst] findITerm CLK] getNet]] ne $clock} {
            fail "chain $index ends on [$last getName], a synchronizer's first stage"
        }
        dict lappend lengths $clock $length
        incr stitched $length
        puts "     chain $index on $clock: $length flops"
    }
    if {$stitched != $scan_flops} {
        fail "chains hold $stitched of $scan_flops scan flops"
    } else {
        pass "[llength $::chain_clocks] chains hold all $scan_flops scan flops"
    }
    dict for {clock values} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$spread > max(2, 0.01 * [tcl::mathfunc::max {*}$values])} {
            fail "chains on $clock differ by $spread flops"
        } else {
            pass "chains on $clock balanced within $spread flops"
        }
    }
}

if {[catch {run_checks} message]} {
    puts "FAIL the check could not run: $message"
    exit 1
}
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
exit 0
