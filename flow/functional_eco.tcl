source flow/common.tcl

# behind the tree, clocks are propagated and port budgets count from the mean arrival
set ::clock_tree_built 1
load_stage
set_routing
set_routing_capacity
set block [ord::get_db_block]
set db [ord::get_db]
file delete -force [file dirname [report_file eco.rpt]]

# timing of the released layout on its own extraction
read_parasitics $::env(ECO_BASE_SPEF)
report_scenes timing_released.rpt

# every cell as released, to find those that the ECO adds, removes, resizes or moves
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# released cells that a step moved, kept by step for the record
proc note_moves {step} {
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} {
            continue
        }
        lassign [dict get $::released $name] master x y orientation
        if {$master eq [[$inst getMaster] getName] && $master ni $::env(FILL_CELLS)
            && [list $x $y $orientation] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    set file [open [report_file moves.rpt] a]
    puts $file "$step $moved"
    close $file
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "functional_eco: no cell $name"
    }
    return $inst
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "functional_eco: no port $name"
    }
    return [$bterm getNet]
}

set buffer_masters [dict create]
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [lindex [get_lib_cells -quiet $name] 0]
        dict set ::buffer_masters $name [expr {[llength $cell] && [get_property $cell is_buffer]}]
    }
    return [dict get $::buffer_masters $name]
}

set inverter_masters [dict create]
proc is_inverter {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::inverter_masters $name]} {
        set cell [lindex [get_lib_cells -quiet $name] 0]
        dict set ::inverter_masters $name [expr {[llength $cell] && [get_property $cell is_inverter]}]
    }
    return [dict get $::inverter_masters $name]
}

proc is_antenna {inst} {
    return [expr {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# input pins on a net, antenna diodes aside
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc drives_buffer {net} {
    foreach iterm [loads_of $net] {
        if {[is_buffer [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# nets that carry the signal of a net, through buffers
proc copies {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [loads_of [lindex $found $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[output_pin $inst] getNet]
                if {$next ne "NULL"} {
                    lappend found $next
                }
            }
        }
    }
    return $found
}

# centre of a net's driver, a cell or a port, in database units
proc source_location {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The copy of a net nearest to a point that has room for one more load. A clock pin
# joins a copy of its clock that drives pins of its own kind, flops or clock gates, so
# that it sits as deep in the tree as its neighbours. Leaves of memories are taken
# early by the tree, and a flop there would be early too.
proc clocks_kind {net kind} {
    set loads [loads_of $net]
    if {[llength $loads] == 0} {
        return 0
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {$kind eq "gate" && [$inst findITerm GCLK] ne "NULL"} {
            return 1
        }
        if {$kind eq "flop" && [$inst findITerm Q] eq "NULL"} {
            return 0
        }
    }
    return [expr {$kind eq "flop"}]
}

proc nearest_copy {net x y sink} {
    set best NULL
    set best_distance 1e18
    set fallback NULL
    set fallback_distance 1e18
    foreach copy [copies $net] {
        if {[llength [$copy getBTerms]] && [llength [copies $net]] > 1} {
            continue
        }
        if {$sink ne "data" && ![clocks_kind $copy $sink]} {
            continue
        }
        lassign [source_location $copy] copy_x copy_y
        set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
        if {[llength [loads_of $copy]] < $::env(ECO_MAX_FANOUT) && $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
        if {$distance < $fallback_distance} {
            set fallback $copy
            set fallback_distance $distance
        }
    }
    if {$best ne "NULL"} {
        return $best
    }
    if {$sink ne "data"} {
        return [new_leaf $net $x $y]
    }
    return $fallback
}

# Where every leaf of a tree is full, a branch with room gets one more leaf buffer,
# like those it already drives. A new clock gate gets its first buffer so.
set leaf_count 0
proc new_leaf {net x y} {
    set best NULL
    set best_distance 1e18
    foreach copy [copies $net] {
        set loads [llength [loads_of $copy]]
        if {($loads > 0 && ![drives_buffer $copy]) || $loads >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        lassign [source_location $copy] copy_x copy_y
        set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "functional_eco: no branch of [$net getName] has room for another leaf"
    }
    set master [$::db findMaster $::env(ECO_CLOCK_BUFFER)]
    foreach iterm [loads_of $best] {
        if {[is_buffer [$iterm getInst]]} {
            set master [[$iterm getInst] getMaster]
        }
    }
    set buffer [odb::dbInst_create $::block $master "$::env(ECO_NAME_PREFIX)clock_leaf_$::leaf_count"]
    set leaf [new_net "$::env(ECO_NAME_PREFIX)clock_leaf_net_$::leaf_count"]
    incr ::leaf_count
    [input_pin $buffer] connect $best
    [output_pin $buffer] connect $leaf
    dict set ::touched [$best getName] 1
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set ::new_insts [$buffer getName] $buffer
    return $leaf
}

# the plan, from the comparison of the two synthesized netlists
set plan {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
    lappend plan $line
}
close $file

set scan_twin [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_twin $plain $scan
}

# new registers as scan flops, and the new logic with its own nets
set new_insts [dict create]
set new_registers {}
set touched [dict create]
proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched $name 1
    return $net
}
foreach entry $plan {
    switch -- [lindex $entry 0] {
        register {
            lassign $entry - name master clock
            if {![dict exists $scan_twin $master]} {
                error "functional_eco: register $name is a $master, which has no scan twin"
            }
            set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
            dict set new_insts $name $inst
            lappend new_registers [list $inst $clock]
        }
        cell - gate {
            lassign $entry - name master
            set cell_master [$db findMaster $master]
            if {$cell_master eq "NULL"} {
                error "functional_eco: no cell $master"
            }
            dict set new_insts $name [odb::dbInst_create $block $cell_master $name]
        }
    }
}
foreach entry $plan {
    if {[lindex $entry 0] eq "connect" && [lindex $entry 3] eq "new"} {
        lassign $entry - name pin - net_name
        [[dict get $new_insts $name] findITerm $pin] connect [new_net $net_name]
    }
}

# references of the plan: a released cell's pin, a port, a constant or a new net
proc reference_net {reference} {
    switch -- [lindex $reference 0] {
        pin {
            set inst [$::block findInst [lindex $reference 1]]
            if {$inst eq "NULL"} {
                error "functional_eco: no cell [lindex $reference 1]"
            }
            set iterm [$inst findITerm [lindex $reference 2]]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [new_net "[lindex $reference 1]_[lindex $reference 2]"]
            }
            return [$iterm getNet]
        }
        port {
            return [port_net [lindex $reference 1]]
        }
        new {
            return [new_net [lindex $reference 1]]
        }
    }
    return NULL
}

# First places: each new cell at the mean of the released cells and ports that it
# reads or feeds, and of its new neighbours. Nets that drive a buffer tree are not
# counted, since the cell will join the copy of such a net nearest to it.
set anchors [dict create]
# new cells on each new net
set net_cells [dict create]
foreach entry $plan {
    if {[lindex $entry 0] eq "connect" && [lindex $entry 3] eq "new"} {
        dict lappend net_cells [lindex $entry 4] [lindex $entry 1]
    }
}
foreach entry $plan {
    set kind [lindex $entry 0]
    if {$kind ni {connect endpoint clock}} {
        continue
    }
    set name [lindex $entry 1]
    set reference [lrange $entry 3 end]
    if {$kind eq "endpoint" && [dict exists $new_insts $name]} {
        set kind connect
    }
    if {$kind eq "connect"} {
        if {[lindex $reference 0] eq "pin" && [dict exists $new_insts [lindex $reference 1]]} {
            set net [reference_net $reference]
            if {![dict exists $net_cells [$net getName]]} {
                dict set net_cells [$net getName] [list [lindex $reference 1]]
            }
            dict lappend net_cells [$net getName] $name
        } elseif {[lindex $reference 0] in {pin port}} {
            set net [reference_net $reference]
            if {![drives_buffer $net]} {
                dict lappend anchors $name [source_location $net]
            }
        }
    } elseif {$kind eq "endpoint" && [lindex $reference 0] eq "new"} {
        dict lappend anchors "net [lindex $reference 1]" [inst_location [find_inst $name]]
    } elseif {$kind eq "endpoint" && [lindex $reference 0] eq "pin" && [dict exists $new_insts [lindex $reference 1]]} {
        dict lappend anchors [lindex $reference 1] [inst_location [find_inst $name]]
    }
}
set positions [dict create]
set all_x 0
set all_y 0
set count 0
dict for {name points} $anchors {
    foreach point $points {
        set all_x [expr {$all_x + [lindex $point 0]}]
        set all_y [expr {$all_y + [lindex $point 1]}]
        incr count
    }
}
set centre [list [expr {$all_x / max($count, 1)}] [expr {$all_y / max($count, 1)}]]
dict for {name inst} $new_insts {
    dict set positions $name $centre
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    dict for {name inst} $new_insts {
        set points {}
        if {[dict exists $anchors $name]} {
            set points [dict get $anchors $name]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $net_cells [$net getName]]} {
                continue
            }
            foreach other [dict get $net_cells [$net getName]] {
                if {$other ne $name} {
                    lappend points [dict get $positions $other]
                }
            }
            if {[dict exists $anchors "net [$net getName]"]} {
                lappend points {*}[dict get $anchors "net [$net getName]"]
            }
        }
        if {[llength $points] == 0} {
            dict set next $name [dict get $positions $name]
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set positions $next
}
dict for {name inst} $new_insts {
    lassign [dict get $positions $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# A constant gets a tie cell of its own beside the pin, as the released layout ties
# every pin.
set tie_count 0
proc tie_net {value inst} {
    set master [$::db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $::block $master "$::env(ECO_NAME_PREFIX)tie_$::tie_count"]
    set net [new_net "$::env(ECO_NAME_PREFIX)tie_net_$::tie_count"]
    incr ::tie_count
    [output_pin $tie] connect $net
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    dict set ::new_insts [$tie getName] $tie
    return $net
}

# a pin joins the net of a reference, at the copy of that net nearest to it
proc join_pin {inst pin reference sink} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional_eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {[lindex $reference 0] eq "const"} {
        set net [tie_net [lindex $reference 1] $inst]
    } else {
        set net [reference_net $reference]
        if {[lindex $reference 0] ne "new"} {
            lassign [inst_location $inst] x y
            set net [nearest_copy $net $x $y $sink]
        }
    }
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        $iterm disconnect
        dict set ::touched [$old getName] 1
        lappend ::freed [$old getName]
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# leaves of the new logic, changed endpoints and the clock pins of new registers
set freed {}
set endpoints 0
foreach entry $plan {
    set kind [lindex $entry 0]
    set reference [lrange $entry 3 end]
    switch -- $kind {
        connect {
            if {[lindex $reference 0] ne "new"} {
                join_pin [dict get $new_insts [lindex $entry 1]] [lindex $entry 2] $reference data
            }
        }
        endpoint {
            join_pin [find_inst [lindex $entry 1]] [lindex $entry 2] $reference data
            incr endpoints
        }
        clock {
            set inst [find_inst [lindex $entry 1]]
            join_pin $inst [lindex $entry 2] $reference [expr {[$inst findITerm GCLK] eq "NULL" ? "flop" : "gate"}]
        }
        output {
            # the port keeps its buffers, and the first of them takes the new logic
            set driver [driver_of [port_net [lindex $entry 1]]]
            set buffer NULL
            while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
                set buffer [$driver getInst]
                set driver [driver_of [[input_pin $buffer] getNet]]
            }
            if {$buffer eq "NULL"} {
                error "functional_eco: output [lindex $entry 1] has no buffer"
            }
            # an output entry names no pin, so its reference starts one field earlier
            join_pin $buffer [[[input_pin $buffer] getMTerm] getName] [lrange $entry 2 end] data
            incr endpoints
        }
    }
}

# scan enable of the new flops from the nearest copy of the port's net
set scan_enable [port_net $::env(SCAN_ENABLE)]
foreach pair $new_registers {
    set inst [lindex $pair 0]
    lassign [inst_location $inst] x y
    set net [nearest_copy $scan_enable $x $y data]
    [$inst findITerm SCE] connect $net
    dict set touched [$net getName] 1
}

# scan chains as stitched, each from its scan_in port through buffers to scan_out
# The next scan input behind a net, through buffers and inverters, since repair may
# have put either on the scan path.
proc scan_next {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $iterm]
            }
            if {[is_buffer $inst] || [is_inverter $inst]} {
                set next [[output_pin $inst] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
    }
    return {}
}
set chain_clocks {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    lappend chain_clocks {*}[lrepeat $count $clock]
}
set chains {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set members {}
    set step [scan_next [port_net "scan_in\[$index\]"]]
    while {[lindex $step 0] eq "flop" && [llength $members] < 100000} {
        set inst [[lindex $step 1] getInst]
        lappend members $inst
        set step [scan_next [[$inst findITerm Q] getNet]]
    }
    if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$index\]"} {
        error "functional_eco: chain $index does not reach scan_out\[$index\]"
    }
    lappend chains $members
}

# removed registers leave their chain, which closes behind them
foreach entry $plan {
    if {[lindex $entry 0] ne "remove"} {
        continue
    }
    set inst [find_inst [lindex $entry 1]]
    set scan_input [[$inst findITerm SCD] getNet]
    lassign [scan_next [[$inst findITerm Q] getNet]] kind after
    if {$kind ne "flop"} {
        error "functional_eco: removed register [lindex $entry 1] ends its chain"
    }
    $after disconnect
    $after connect $scan_input
    dict set touched [$scan_input getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
            lappend freed [[$iterm getNet] getName]
        }
    }
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lset chains $index [lsearch -all -inline -not -exact [lindex $chains $index] $inst]
    }
    odb::dbInst_destroy $inst
}

# New flops go to the chains of their clock, each chain taking its share so that the
# chains stay balanced, and each flop to the chain whose flops lie nearest.
foreach clock [lsort -unique $chain_clocks] {
    set flops {}
    foreach pair $new_registers {
        if {[lindex $pair 1] eq $clock} {
            lappend flops [lindex $pair 0]
        }
    }
    set indices [lsearch -all -exact $chain_clocks $clock]
    set share [dict create]
    foreach index $indices {
        dict set share $index 0
    }
    foreach inst $flops {
        set shortest [lindex $indices 0]
        foreach index $indices {
            if {[llength [lindex $chains $index]] + [dict get $share $index]
                < [llength [lindex $chains $shortest]] + [dict get $share $shortest]} {
                set shortest $index
            }
        }
        dict incr share $shortest
    }
    set pairs {}
    set member_locations [dict create]
    foreach index $indices {
        foreach member [lindex $chains $index] {
            dict set member_locations $member [inst_location $member]
        }
    }
    foreach inst $flops {
        lassign [inst_location $inst] x y
        foreach index $indices {
            set best 1e18
            set nearest NULL
            foreach member [lindex $chains $index] {
                lassign [dict get $member_locations $member] member_x member_y
                set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $member
                }
            }
            lappend pairs [list $best $inst $index $nearest]
        }
    }
    set placed [dict create]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance inst index nearest
        if {[dict exists $placed $inst] || [dict get $share $index] == 0} {
            continue
        }
        dict incr share $index -1
        dict set placed $inst 1

        # The flop goes in ahead of its nearest neighbour on the chain, so that every
        # chain keeps its last flop.
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [new_net "[$inst getName]_scan"]
            [$inst findITerm Q] connect $output
        }
        set before [$nearest findITerm SCD]
        set scan_input [$before getNet]
        $before disconnect
        $before connect $output
        [$inst findITerm SCD] connect $scan_input
        dict set touched [$scan_input getName] 1
        dict set touched [$output getName] 1
        set position [lsearch -exact [lindex $chains $index] $nearest]
        lset chains $index [linsert [lindex $chains $index] $position $inst]
    }
}

# logic that fed only the changed endpoints, swept back from the nets they left
set removed_cells 0
while {[llength $freed]} {
    set freed [lassign $freed name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        if {[is_antenna [$iterm getInst]]} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed_cells
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                lappend freed [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
global_connect

# New cells go into the gaps next to their first place. Released cells are locked, so
# that the placer moves none of them.
proc lock_released {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::released $name]
            && [lindex [dict get $::released $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Released cells that a repair shifted to make room go back to their places, locked,
# and the legalizer finds room for the new and resized cells around them.
proc legalize {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [dict get $::released $name] master x y orientation
        if {$master eq [[$inst getMaster] getName]} {
            $inst setOrient $orientation
            $inst setLocation $x $y
        }
    }
    set locked [lock_released]
    detailed_placement -max_displacement $::env(ECO_PLACE_DISPLACEMENT)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# The placer then spreads the new cells from their first places over the free sites
# around them, with every released cell locked.
set locked [lock_released]
global_placement -incremental -density $::env(ECO_PLACE_DENSITY)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
legalize
note_moves placement

# First repair, before routing, on the released wires' parasitics and the estimated
# wires of the new nets, so that the long nets of the new logic are buffered ahead of
# the router.
set_opt_config {*}$::env(ECO_OPT_CONFIG)
repair_design {*}$::env(REPAIR_TOOL_OPTIONS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_TOOL_OPTIONS)
legalize
note_moves repair_before_routing

# Nets whose pins changed or moved lose their wires and are routed again, first by
# the global router and then by the detailed router.
proc reroute {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $::released $name] && [dict get $::released $name] eq $state} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set ::touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $::touched] {
        dict set ::rerouted $name 1
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    detailed_route -output_drc [report_file drc.rpt] -verbose 1
}
set rerouted [dict create]
reroute
note_moves routing

# antenna repair, once more for each round that leaves faults
for {set round 0} {$round < 3} {incr round} {
    set faults [check_antennas -report_file [report_file antenna.rpt]]
    if {$faults == 0} {
        break
    }
    set touched [dict create]
    remove_fillers
    global_route -start_incremental
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    legalize
    reroute
    note_moves "antenna round $round"
}

# timing on extracted wires, and repair rounds against the routed margins while it misses
proc timing_misses {} {
    set misses {}
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        if {[worst_slack -max -scene $scene] < $::env(ECO_SETUP_MARGIN)} {
            lappend misses "$scene setup"
        }
        if {[worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} {
            lappend misses "$scene hold"
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file electrical.rpt]
    if {[file size [report_file electrical.rpt]]} {
        lappend misses "slew, capacitance or fanout"
    }
    return $misses
}
proc extract {name} {
    save_stage
    write_parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
    read_parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
    report_scenes $name.rpt
}

extract timing_after_patch
set misses [timing_misses]
set first_misses $misses
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS) && [llength $misses]} {incr round} {
    set touched [dict create]
    remove_fillers
    global_route -start_incremental
    repair_design {*}$::env(REPAIR_TOOL_OPTIONS)
    note_moves "round $round design repair"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_TOOL_OPTIONS)
    note_moves "round $round setup repair"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    note_moves "round $round hold repair"
    legalize
    reroute
    note_moves "round $round routing"
    check_antennas -report_file [report_file antenna.rpt]
    extract timing_round_$round
    set misses [timing_misses]
}

# a routed repair of the place-and-route tool's own, where the settings name one
if {$::env(ECO_REPAIR_HOOK) ne ""} {
    remove_fillers
    source $::env(ECO_REPAIR_HOOK)
    note_moves "routed repair"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    check_antennas -report_file [report_file antenna.rpt]
    extract timing_routed_repair
    set misses [timing_misses]
}
report_timing_state

# what changed against the released layout
set added 0
set resized 0
set moved 0
set kept [dict create]
set changed_cells [open [report_file changed_cells.txt] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        continue
    }
    if {![dict exists $released $name]} {
        incr added
        puts $changed_cells $name
        continue
    }
    dict set kept $name 1
    lassign [dict get $released $name] master x y orientation
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        puts $changed_cells $name
    } elseif {[list $x $y $orientation] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts $changed_cells $name
    }
}
close $changed_cells
set removed 0
dict for {name state} $released {
    if {![dict exists $kept $name] && [lindex $state 0] ni $::env(FILL_CELLS)} {
        incr removed
    }
}
set report [open [report_file eco.rpt] w]
puts $report "registers_added [llength $new_registers]"
puts $report "clock_gates_added [llength [lsearch -all -index 0 $plan gate]]"
puts $report "endpoints_changed $endpoints"
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_resized $resized"
puts $report "cells_moved $moved"
puts $report "nets_rerouted [dict size $rerouted]"
puts $report "misses_after_patch [expr {[llength $first_misses] ? [join $first_misses {, }] : {none}}]"
puts $report "repair_rounds [expr {$round - 1}]"
puts $report "misses [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
close $report
