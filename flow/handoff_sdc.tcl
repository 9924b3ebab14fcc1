source flow/common.tcl

set mode $::env(VIEW_MODE)
set sdc_input $::env(VIEW_SDC)
read_db $::env(STAGE_INPUT)
set libs [dict create]
foreach corner $::env(VIEW_CORNERS) {
    set suffix [string toupper $corner]
    dict set libs $corner [concat $::env(CELL_LIB_$suffix) $::env(MACRO_LIBS_$suffix)]
    foreach lib [dict get $libs $corner] {
        read_liberty $lib
    }
}
set_mode $mode
foreach corner $::env(VIEW_CORNERS) {
    define_scene $corner -mode $mode -liberty [dict get $libs $corner]
}
set ::clock_tree_built 1
read_sdc -mode $mode $sdc_input
source $::env(RC_SETTINGS)
set base $::env(FINAL_DIR)/$::env(DESIGN)
foreach corner $::env(VIEW_CORNERS) {
    read_spef -corner $corner [corner_spef $base.spef $corner]
}

set file [open $sdc_input]
set lines [split [string trimright [read $file] \n] \n]
close $file

# reference register of each clock, and its mean arrival by corner
set references [dict create]
foreach line $lines {
    foreach {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $line] {
        if {[dict exists $references $clock]} {
            continue
        }
        lassign [at_mean_arrival $clock] - - option pin
        if {$option ne "-reference_pin"} {
            error "handoff_sdc: $clock has no propagated arrival at its registers"
        }
        set means {}
        foreach corner $::env(VIEW_CORNERS) {
            lappend means "$corner [format %.3f [mean_clock_arrival $clock $corner]]"
        }
        dict set references $clock [list [get_full_name $pin] [join $means ", "]]
    }
}

set output {}
lappend output "# $mode mode, from $sdc_input and the routed layout of $::env(VIEW_RUN)"
set unwrap 0
foreach line $lines {
    set trimmed [string trim $line]

    # The helper is replaced by the registers that it chose on this layout, so that
    # the file can be read without it.
    if {[regexp {^source\s+(\S+)} $trimmed -> sourced]} {
        if {[file dirname $sourced] ne $::env(SDC_HELPER_DIR)} {
            error "handoff_sdc: $sdc_input sources $sourced"
        }
        continue
    }
    if {[string match {*mean_clock_arrival*} $line]} {
        error "handoff_sdc: a mean arrival differs by corner, so $sdc_input must use at_mean_arrival"
    }
    if {[regexp {\[at_mean_arrival\s+(\S+)\]} $line -> clock]} {
        lassign [dict get $references $clock] pin means
        lappend output "# register nearest the mean $clock arrival at every corner ($means ns)"
        regsub {\[at_mean_arrival\s+(\S+)\]} $line "\[list -clock \\1 -reference_pin \[get_pins {$pin}\]\]" line
        lappend output $line
        continue
    }

    # the layout has its clock tree, so the condition on it goes
    if {[string match {if \{\[info exists ::clock_tree_built\]*} $trimmed]} {
        set unwrap 1
        continue
    }
    if {$unwrap && $trimmed eq "\}"} {
        set unwrap 0
        continue
    }
    if {$unwrap} {
        set line [regsub {^    } $line {}]
    }
    lappend output $line
}

set file [open $::env(VIEW_SDC_OUTPUT) w]
puts $file [join $output \n]
close $file
