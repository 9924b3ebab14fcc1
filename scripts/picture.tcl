# The GUI exits with status 0 whatever the script does, so a failed picture is told by
# its missing file.
file delete -force $::env(PNG)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# supply straps above Metal4 would hide the rest
foreach layer {Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Shape Types/Pins" visible true

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories labelled by function
set functions {
    {^u_capture\.u_ring\.}                      {sample ring}
    {^u_acq\.u_bank_a\.}                        {bank A}
    {^u_acq\.u_bank_b\.}                        {bank B}
    {^u_acq\.u_surface\.}                       {search surface}
    {^u_acq\.u_spectrum\.}                      {code spectrum}
    {^u_lane\\?\[(\d+)\\?\]\.u_corr\.u_state\.} {lane %s memory}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set label ""
    foreach {pattern text} $functions {
        if {[regexp $pattern [$inst getName] - lane]} {
            set label [format $text $lane]
            break
        }
    }
    if {$label eq ""} {
        puts stderr "picture: no function known for macro [$inst getName]"
        exit 1
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color black -size 14 $label
}

# Instances listed in PICTURE_MARKS, one name a line, are drawn in magenta. Names are
# taken as the DEF writes them, or with plain brackets. The nets are hidden in this mode,
# because a cell of a few microns is lost under the routing at this scale.
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
    set marks [open $::env(PICTURE_MARKS)]
    set marked 0
    foreach name [split [read $marks] "\n"] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {$inst eq "NULL"} {
            puts stderr "picture: marked instance $name is not in the layout"
            exit 1
        }
        gui::highlight_inst [$inst getName] 3
        incr marked
    }
    close $marks
    if {$marked == 0} {
        puts stderr "picture: $::env(PICTURE_MARKS) names no instance"
        exit 1
    }
    foreach kind {Signal Power Ground Clock Reset Scan Analog} {
        gui::set_display_controls "Nets/$kind" visible false
    }
    puts "picture: $marked instances marked"
}

set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
    -width 640 $::env(PNG)
exit
