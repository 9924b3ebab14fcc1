source flow/common.tcl

load_stage

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows alternate from R0 at the core's bottom edge, so VSS rails lie on even row edges and
# VDD rails on odd ones. Each Metal5 pair is centred on a VDD and the VSS rail above it,
# so that the rail stacks at TopMetal1 crossings land on a Metal5 strap of their own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set pair_pitch [expr {$::env(PDN_STRAP_PITCH) / (2 * $row_height)}]
if {abs($pair_pitch - round($pair_pitch)) > 1e-6} {
    error "pdn: strap pitch $::env(PDN_STRAP_PITCH) is not a whole number of row pairs"
}
set strap_spacing [expr {$row_height - $::env(PDN_STRAP_WIDTH)}]

# Metal1 rails and TopMetal1 straps, which carry the block's supply pins; nothing on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
    -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps run parallel to the rails, where the grid builder takes every rail
# between two straps for an unconnected channel. They form a second grid on the same
# TopMetal1 straps, and join the rails through the rail stacks.
define_pdn_grid -name straps -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid straps -layer Metal5 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $row_height -spacing $strap_spacing -starts_with POWER
add_pdn_stripe -grid straps -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
    -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Metal5 straps across the memories' upright Metal4 pins VDD!, VDDARRAY! and VSS!
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_stripe -grid memories -layer Metal5 -width $::env(PDN_STRAP_WIDTH) \
    -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# every port of every memory supply pin under a Via4
proc via_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            foreach via_box [$via getBoxes] {
                if {[[$via_box getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    break
                }
            }
        }
    }
    return $boxes
}
set cuts [dict create]
foreach name {VDD VSS} {
    dict set cuts $name [via_boxes [$block findNet $name] Via4]
}
set ports 0
set unreached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net_cuts [dict get $cuts [[$iterm getNet] getName]]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                set rect [$pin_box getBox]
                $transform apply $rect
                incr ports
                set found 0
                foreach cut $net_cuts {
                    lassign $cut left bottom right top
                    if {$left >= [$rect xMin] && $right <= [$rect xMax] && $bottom >= [$rect yMin] && $top <= [$rect yMax]} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    lappend unreached "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}
set report [open [report_file pdn.rpt] w]
puts $report "memory_supply_ports $ports"
puts $report "unreached_ports [llength $unreached]"
close $report
if {[llength $unreached]} {
    error "pdn: [llength $unreached] memory supply ports have no via, such as [lindex $unreached 0]"
}

save_stage
