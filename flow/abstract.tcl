source flow/common.tcl

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The keep-out's routing obstructions only stopped the block's own router. They are
# taken out, so that the abstract leaves the square free to the chip on those layers.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $::env(KEEPOUT_LAYERS)} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
if {$keepout eq ""} {
    error "abstract: no keep-out obstruction on $::env(KEEPOUT_LAYERS)"
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

# The GDS carries fill over the whole outline on every layer of the abstract, and
# none on the keep-out layers inside the square, so each layer is covered likewise.
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set cut_boxes [list \
    [list [$die xMin] [$die yMin] [$die xMax] $keepout_bottom] \
    [list [$die xMin] $keepout_bottom $keepout_left [$die yMax]] \
    [list $keepout_right $keepout_bottom [$die xMax] [$die yMax]] \
    [list $keepout_left $keepout_top $keepout_right [$die yMax]]]
foreach name $::env(ABSTRACT_LAYERS) {
    set layer [$tech findLayer $name]
    if {$name ni $::env(KEEPOUT_LAYERS)} {
        odb::dbObstruction_create $block $layer {*}$die_box
        continue
    }
    foreach box $cut_boxes {
        lassign $box left bottom right top
        if {$right > $left && $top > $bottom} {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
}

write_abstract_lef $::env(FINAL_DIR)/$::env(DESIGN).lef
