source flow/common.tcl

# One corner a session, since with several corners loaded a timing model takes the slow
# corner's clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
set suffix [string toupper $corner]
read_liberty $::env(CELL_LIB_$suffix)
foreach lib $::env(MACRO_LIBS_$suffix) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The mode's constraints without the board's driving cell, which would count the
# driver of every input into the model's arcs.
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] \n]
close $file

# the func models keep the names that they had before the scan_shift models came
set mode $::env(VIEW_MODE)
if {$mode eq "func"} {
    set name $corner
} else {
    set name ${mode}_$corner
}
set sdc $::env(BUILD_DIR)/views_$name.sdc
set file [open $sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $file $line
    }
}
close $file
set ::clock_tree_built 1
read_sdc $sdc
source $::env(RC_SETTINGS)

set base $::env(FINAL_DIR)/$::env(DESIGN)
read_spef [corner_spef $base.spef $corner]
write_timing_model -library_name $::env(DESIGN)_$name $base\_$name.lib
