source flow/common.tcl

# no constraints here, since they would name the flops that the swap replaces
read_timing_views
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net $::env(SCAN_ENABLE)"
}

set scan_twin [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_twin $plain [$db findMaster $scan]
}

# the scan flop takes the name and the nets of the plain one, SCE joins the scan enable
# and SCD waits for stitching
set swapped 0
set left_plain {}
foreach cell [all_registers -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $scan_twin $name]} {
        lappend left_plain [$inst getName]
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [dict get $scan_twin $name] $inst_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
if {[llength $left_plain]} {
    error "scan_swap: [llength $left_plain] flops without a scan twin, such as [lindex $left_plain 0]"
}

set report [open [report_file scan_swap.rpt] w]
puts $report "scan_flops $swapped"
close $report

save_stage
