# a hand-off SDC must stand alone, and read cleanly against the hand-off netlist
set sdc $::env(CHECK_SDC)
set failures {}

set file [open $sdc]
set number 0
foreach line [split [read $file] \n] {
    incr number
    if {[regexp {(^|[[;])\s*source\s} [string trim $line]]} {
        lappend failures "line $number sources a file: [string trim $line]"
    }
}
close $file

read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)

# every warning and error of the reader counts
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
    lappend failures "read_sdc stopped: $message"
}
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        lappend failures $line
    }
}
if {![llength [all_clocks]]} {
    lappend failures "no clock defined"
}

foreach failure $failures {
    puts "SDC FAIL: $sdc: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "SDC PASS: $sdc reads alone against $::env(CHECK_NETLIST), [llength [all_clocks]] clocks"
