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
gui::set_display_controls "Shape Types/Pins" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}] \
    -width 640 $::env(PNG)
exit
