source flow/common.tcl

read_views
read_timing_views
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# measured area, with every flop counted as its scan twin
set scan_twin [dict create]
foreach pair $::env(SCAN_CELL_MAP) {
    dict set scan_twin {*}[split $pair :]
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline from the utilization over the core less the keep-out
set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} {
        set site $found
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
set share $::env(KEEPOUT_SHARE)

# core on the site grid inside the margin
proc core_box {height} {
    set width [expr {$::aspect * $height}]
    set left [expr {ceil($::margin / $::site_width) * $::site_width}]
    set bottom [expr {ceil($::margin / $::row_height) * $::row_height}]
    set right [expr {$left + floor(($width - $::margin - $left) / $::site_width) * $::site_width}]
    set top [expr {$bottom + floor(($height - $::margin - $bottom) / $::row_height) * $::row_height}]
    return [list $left $bottom $right $top]
}
proc free_core {height} {
    lassign [core_box $height] left bottom right top
    set keepout_left [expr {$::aspect * $height - $::share * $height}]
    set keepout_bottom [expr {$height - $::share * $height}]
    set keepout [expr {max(0, $right - $keepout_left) * max(0, $top - $keepout_bottom)}]
    return [expr {($right - $left) * ($top - $bottom) - $keepout}]
}
set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {($cell_area + $macro_area) / [free_core $middle] > $utilization} {
        set low $middle
    } else {
        set high $middle
    }
}
# height on a 0.1 um step keeps both sides on the manufacturing grid at 1.4:1
set die_height [expr {ceil($high * 10) / 10.0}]
while {($cell_area + $macro_area) / [free_core $die_height] > $utilization} {
    set die_height [expr {$die_height + 0.1}]
}

# the outline is frozen with the RTL, so later netlists keep it
if {$::env(FROZEN_DIE_HEIGHT) ne ""} {
    puts "outline frozen at a height of $::env(FROZEN_DIE_HEIGHT) um, [format %.1f $die_height] um derived"
    set die_height $::env(FROZEN_DIE_HEIGHT)
}
set die_width [expr {$aspect * $die_height}]
set keepout_side [expr {$share * $die_height}]
lassign [core_box $die_height] core_left core_bottom core_right core_top
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $::env(TRACK_PITCH_X) -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1

# macros by master and instance name
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc one_macro {pattern} {
    set found [find_macro $pattern]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}
set ring [one_macro *u_ring*]
set bank_a [one_macro *u_bank_a*]
set bank_b [one_macro *u_bank_b*]
set surface [one_macro *u_surface*]
set spectrum [one_macro *u_spectrum*]
set lanes [find_macro *u_state*]
if {[llength $lanes] ni {1 2}} {
    error "floorplan: [llength $lanes] lane memories found, the plan places one or two"
}
set placed_macros [list $ring $bank_a $bank_b $surface $spectrum {*}$lanes]
if {[llength [find_macro *]] != [llength $placed_macros]} {
    error "floorplan: the netlist holds macros that the plan does not place"
}

proc width {inst} {
    return [um [[$inst getMaster] getWidth]]
}
proc height {inst} {
    return [um [[$inst getMaster] getHeight]]
}

# x on the site grid and y on the row grid, so that pins meet the tracks
proc put {inst x y orientation} {
    set x [expr {$::core_left + [snap [expr {$x - $::core_left}] $::site_width]}]
    $inst setOrient $orientation
    place_at $inst $x $y
}

# a macro east of another keeps the full gap, so its x is rounded up to the site grid
proc put_east_of {inst neighbour gap y orientation} {
    set x [expr {[um [[$neighbour getBBox] xMax]] + $gap}]
    set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
    $inst setOrient $orientation
    place_at $inst $x $y
}

proc place_at {inst x y} {
    set y [expr {$::core_bottom + [snap [expr {$y - $::core_bottom}] $::row_height]}]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

# the bank pair north-west of the keep-out while it fits
set macro_gap 20.0
set keepout_bottom [expr {$die_height - $keepout_side}]
set keepout_left [expr {$die_width - $keepout_side}]
set pair_width [expr {[width $bank_a] + $macro_gap + [width $bank_b]}]
set fits [expr {$die_width - $die_height / 4 >= 1436.0}]
if {$fits} {
    set north_bottom [expr {$core_top - [height $bank_a]}]
    put $bank_a $core_left $north_bottom R0
    put_east_of $bank_b $bank_a $macro_gap $north_bottom R0
} else {
    # the ring takes the strip west of the keep-out, the banks a band under it
    put $ring $core_left [expr {$core_top - [height $ring]}] R0
    set bank_top [expr {$keepout_bottom - 60.0}]
    set bank_bottom [expr {$bank_top - [height $bank_a]}]
    set bank_left [expr {$core_left + ($core_right - $core_left - $pair_width) / 2}]
    put $bank_a $bank_left $bank_bottom R0
    put_east_of $bank_b $bank_a $macro_gap $bank_bottom R0
}
set channel_top [um [[$bank_a getBBox] yMin]]

# butterfly channel deep enough to drop the second band 60 um under the keep-out
set channel_depth [expr {$die_height / 4 - 77.0}]
set band_top [expr {min($channel_top - $channel_depth, $keepout_bottom - 60.0)}]

# The band is held 120 um off the west edge, which takes the clock trunk, and leaves a
# passage of at least 100 um at the east. Nets between the butterfly channel and the
# south also cross the band between its two macros, so that gap takes the width that
# is left, and at least both macros' halos.
set band_inset 120.0
set band_east_least 100.0
set band_left [expr {$core_left + ceil(($band_inset - $core_left) / $site_width - 1e-6) * $site_width}]
set band_gap [expr {$core_right - $band_east_least - $band_left - [width $spectrum] - [width $surface]}]
if {$band_gap < 2 * $macro_gap} {
    error "floorplan: the second band leaves [format %.1f $band_gap] um between its macros, [expr {2 * $macro_gap}] needed"
}
set band_gap [expr {floor($band_gap / $site_width) * $site_width}]

# The surface goes west, over the ring, and the spectrum east. In the other order the
# gap between them overflowed global routing by 160 to 400 tracks over three placements.
# The shorter spectrum stands on the surface's bottom line, so that its pin channel,
# whose east end lies under the keep-out and also leads to the east passage, is 15 um
# deeper than with both tops level.
put $surface $band_left [expr {$band_top - [height $surface]}] MX
set band_bottom [um [[$surface getBBox] yMin]]
put_east_of $spectrum $surface $band_gap $band_bottom MX

# ring at mid-height, set in like the band so the west trunk passes beside it
if {$fits} {
    set ring_bottom [expr {$die_height / 2 - [height $ring] / 2}]
    set ring_top_limit [expr {$band_top - max([height $spectrum], [height $surface]) - $macro_gap}]
    if {$ring_bottom + [height $ring] > $ring_top_limit} {
        set ring_bottom [expr {$ring_top_limit - [height $ring]}]
    }
    put $ring $band_left $ring_bottom R0
}

# One lane memory stands in the south-east corner, pins facing north. Two stand under
# the spectrum, the upper one against the band with its pins facing south, so the lanes'
# logic lies between them. An upper memory lower down was a wall across the south-east
# that every north-south net had to pass at its west end, which overflowed there.
if {[llength $lanes] == 1} {
    set lane_left [expr {$core_right - [width [lindex $lanes 0]]}]
    put [lindex $lanes end] $lane_left $core_bottom MX
} else {
    set lane_left [um [[$spectrum getBBox] xMin]]
    put [lindex $lanes end] $lane_left $core_bottom MX
    set upper_bottom [expr {$core_bottom + [snap [expr {$band_bottom - $macro_gap - [height [lindex $lanes 0]] - $core_bottom}] $row_height]}]
    put [lindex $lanes 0] $lane_left $upper_bottom R0
}

# every pin edge faces a channel of at least 60 um, clear of other macros
set pin_channel 60.0
foreach inst $placed_macros {
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
        set near [expr {[um [$box yMin]] - $pin_channel}]
        set far [um [$box yMin]]
    } else {
        set near [um [$box yMax]]
        set far [expr {[um [$box yMax]] + $pin_channel}]
    }
    if {$near < $core_bottom || $far > $core_top} {
        error "floorplan: the pins of [$inst getName] face the core edge"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [um [$other_box xMin]] < $right && [um [$other_box xMax]] > $left
            && [um [$other_box yMin]] < $far && [um [$other_box yMax]] > $near} {
            error "floorplan: [$other getName] stands in the pin channel of [$inst getName]"
        }
    }
}

# rows stop at the macros and at the keep-out
cut_rows -halo_width_x $macro_gap -halo_width_y 1.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $keepout_bottom || [um [$box xMax]] <= $keepout_left} {
        continue
    }
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set sites [expr {(round($keepout_left * $dbu) - [$box xMin]) / $step}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site {*}$origin $orientation HORIZONTAL $sites $step
    }
}

# rows cut out of a box, in um, keeping what lies west and east of it
proc cut_rows_in {left bottom right top} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[um [$box yMax]] <= $bottom || [um [$box yMin]] >= $top
            || [um [$box xMax]] <= $left || [um [$box xMin]] >= $right} {
            continue
        }
        set row_site [$row getSite]
        set step [$row_site getWidth]
        set name [$row getName]
        lassign [$row getOrigin] origin_x origin_y
        set orientation [$row getOrient]
        set west_sites [expr {(round($left * $::dbu) - [$box xMin]) / $step}]
        set east_x [expr {[$box xMin] + int(ceil((round($right * $::dbu) - [$box xMin]) / double($step))) * $step}]
        set east_sites [expr {([$box xMax] - $east_x) / $step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $::block $name $row_site $origin_x $origin_y $orientation HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_east $row_site $east_x $origin_y $orientation HORIZONTAL $east_sites $step
        }
    }
}

# Rows under a halo hold no cells, yet their Metal2 cut and the rail via stacks under
# the TopMetal1 straps take up to half of the upright tracks. Under the band's south
# halo and in the gap between its macros that is where the gap's nets turn south, and
# the first global route overflowed there. Rows stop at the full halo on every edge
# but the pin edge, and the gap holds none from the band's south halo to its top.
foreach inst $placed_macros {
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $macro_gap}]
    set right [expr {[um [$box xMax]] + $macro_gap}]
    if {[$inst getOrient] eq "R0"} {
        cut_rows_in $left [um [$box yMax]] $right [expr {[um [$box yMax]] + $macro_gap}]
    } else {
        cut_rows_in $left [expr {[um [$box yMin]] - $macro_gap}] $right [um [$box yMin]]
    }
}
set gap_left [um [[$surface getBBox] xMax]]
set gap_right [um [[$spectrum getBBox] xMin]]
cut_rows_in $gap_left [expr {$band_bottom - $macro_gap}] $gap_right $band_top

# keep-out for the monitor, with no cells and nothing on Metal1 to Metal4
set keepout_box [list [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# halos, small on the pin edge so capture flops sit at the pins
# a 2 um pin-edge halo let a flipped row's n-well come within 1.8 um of the
# SRAM's own n-well (rule NW.b1), so the pin edge keeps one row free
set pin_halo 4.0
foreach inst $placed_macros {
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $macro_gap}]
    set right [expr {[um [$box xMax]] + $macro_gap}]
    set bottom [expr {[um [$box yMin]] - $macro_gap}]
    set top [expr {[um [$box yMax]] + $macro_gap}]
    if {[$inst getOrient] eq "R0"} {
        set bottom [expr {[um [$box yMin]] - $pin_halo}]
    } else {
        set top [expr {[um [$box yMax]] + $pin_halo}]
    }
    set left [expr {max($left, 0)}]
    set bottom [expr {max($bottom, 0)}]
    set right [expr {min($right, $die_width)}]
    set top [expr {min($top, $die_height)}]
    odb::dbBlockage_create $block {*}[lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
}

# The passages beside and between the band's macros carry the nets between the
# butterfly channel and the south. A soft blockage over the band's height keeps the
# placer's cells out of them, and repair may still buffer there.
set band_right [um [[$spectrum getBBox] xMax]]
foreach span [list [list $core_left $band_left] [list $gap_left $gap_right] [list $band_right $core_right]] {
    lassign $span left right
    set passage [odb::dbBlockage_create $block {*}[lmap value [list $left $band_bottom $right $band_top] \
        {expr {round($value * $dbu)}}]]
    $passage setSoft
}

# pins, west for the front end and south for the processor and test
proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
set ring_box [$ring getBBox]
# front-end pins level with the ring's pin edge, so the capture logic sits south-west of
# the ring and leaves the west passage past the band to the clock trunk and channel nets
set west_low [expr {max($core_bottom + 20, [um [$ring_box yMin]] - 150)}]
set west_high [expr {min($core_top - 20, [um [$ring_box yMin]] + 100)}]
set_io_pin_constraint -pin_names [concat clk_core rst_core_n [ports fe_sample_valid] [ports fe_sample_data*] [ports fe_agc_gain*]] \
    -region left:[format %.2f $west_low]-[format %.2f $west_high]
set_io_pin_constraint -group -order -pin_names [concat fe_sample_valid [ports fe_sample_data*]]
set_io_pin_constraint -group -order -pin_names [ports fe_agc_gain*]

set south_high [expr {$lane_left - 40}]
set south_ports [concat clk_fabric rst_fabric_n [ports cmd_*] [ports res_*] scan_en test_mode [ports scan_in*] [ports scan_out*]]
set_io_pin_constraint -pin_names $south_ports -region bottom:[format %.2f [expr {$core_left + 20}]]-[format %.2f $south_high]
set_io_pin_constraint -group -order -pin_names [concat cmd_valid cmd_ready [ports cmd_data*]]
set_io_pin_constraint -group -order -pin_names [concat res_valid res_ready [ports res_data*]]
set_io_pin_constraint -group -order -pin_names [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -exclude top:* -exclude right:* -corner_avoidance 20

# floorplan figures
set free [free_core $die_height]
set report [open [report_file floorplan.rpt] w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "keepout_um [format %.2f $keepout_side]"
puts $report "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $free}]]"
puts $report "bank_pair_north [expr {$fits ? "yes" : "no, fallback"}] (W - H/4 = [format %.1f [expr {$die_width - $die_height / 4}]] um)"
set band_box [$surface getBBox]
puts $report "butterfly_channel_um [format %.2f [expr {$channel_top - max([um [$band_box yMax]], [um [[$spectrum getBBox] yMax]])}]]"
puts $report "band_gaps_um [format %.1f $band_left] [format %.1f $band_gap] [format %.1f [expr {$core_right - [um [[$spectrum getBBox] xMax]]}]]"
foreach inst $placed_macros {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $report

save_stage
