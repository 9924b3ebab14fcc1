# a scan_shift timing model must read cleanly, match the hand-off netlist's ports and
# carry every chain's arcs on that chain's clock
set model $::env(CHECK_MODEL)
set library $::env(CHECK_LIBRARY)
set failures {}

sta::redirect_string_begin
set status [catch {read_liberty $model} message]
set messages [sta::redirect_string_end]
if {$status} {
    lappend failures "read_liberty stopped: $message"
}
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures $line
    }
}
if {![llength [get_libs -quiet $library]]} {
    set names [lmap lib [get_libs *] {get_name $lib}]
    lappend failures "no library $library, the file holds [join $names {, }]"
    foreach failure $failures {
        puts "MODEL FAIL: $model: $failure"
    }
    exit 1
}
set cell [get_lib_cells -quiet $library/$::env(DESIGN)]
if {![llength $cell]} {
    puts "MODEL FAIL: $model: no cell $::env(DESIGN) in $library"
    exit 1
}

# ports against the netlist, bit by bit
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)

set model_pins [dict create]
foreach pin [get_lib_pins -quiet $library/$::env(DESIGN)/*] {
    if {![$pin is_bus]} {
        dict set model_pins [get_name $pin] [get_property $pin direction]
    }
}
set ports [get_ports *]
foreach port $ports {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {![dict exists $model_pins $name]} {
        lappend failures "netlist port $name is not a pin of the model"
    } elseif {[dict get $model_pins $name] ne $direction} {
        lappend failures "pin $name is [dict get $model_pins $name] in the model, $direction in the netlist"
    }
    dict unset model_pins $name
}
foreach name [dict keys $model_pins] {
    lappend failures "model pin $name is not a port of the netlist"
}

# arcs by port and the clock they are related to
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
    # clock tree arcs have no related pin
    if {[$arc_set from] eq "NULL"} {
        continue
    }
    dict lappend arcs [get_name [$arc_set to]] [list [get_name [$arc_set from]] [$arc_set role]]
}
proc has_arc {arcs port clock role} {
    if {![dict exists $arcs $port]} {
        return 0
    }
    return [expr {[lsearch -exact [dict get $arcs $port] [list $clock $role]] >= 0}]
}

# chains in order, as the stitch numbers them
set chain 0
set chain_clocks {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    for {set index 0} {$index < $count} {incr index} {
        foreach role {setup hold} {
            if {![has_arc $arcs scan_in\[$chain\] $clock $role]} {
                lappend failures "scan_in\[$chain\] has no $role arc to $clock"
            }
        }
        if {![has_arc $arcs scan_out\[$chain\] $clock "Reg Clk to Q"]} {
            lappend failures "scan_out\[$chain\] has no clock-to-output arc from $clock"
        }
        lappend chain_clocks $clock
        incr chain
    }
}

# no chain port may be related to a clock other than its own
set chain 0
foreach clock $chain_clocks {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        if {![dict exists $arcs $port]} {
            continue
        }
        foreach arc [dict get $arcs $port] {
            if {[lindex $arc 0] ne $clock} {
                lappend failures "$port has a [lindex $arc 1] arc on [lindex $arc 0], its chain is on $clock"
            }
        }
    }
    incr chain
}
if {[llength [get_ports -quiet scan_out\[$chain\]]]} {
    lappend failures "the netlist has more chains than the $chain that SCAN_CHAINS gives"
}

foreach failure $failures {
    puts "MODEL FAIL: $model: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "MODEL PASS: $model ($library) reads against $::env(CHECK_NETLIST), [llength $ports] ports,\
    setup and hold at scan_in and clock to output at scan_out of $chain chains on their clocks"
