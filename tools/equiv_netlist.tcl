read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# bad input for the check's own test
if {$::env(EQUIV_BREAK) ne ""} {
    lassign [split $::env(EQUIV_BREAK) :] from to
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "equiv: no instance of $from to change"
    }
    set name [lindex [lsort -dictionary $names] 0]
    if {![[$block findInst $name] swapMaster [[ord::get_db] findMaster $to]]} {
        error "equiv: $name cannot take $to"
    }
    puts "equiv: $name changed from $from to $to"
}

if {$::env(EQUIV_PLACED) ne ""} {
    write_verilog $::env(EQUIV_PLACED)
}

# The reference ties the scan outputs low while the chains drive them here, so both
# sides of the proof go without them.
foreach port $::env(EQUIV_REMOVED_PORTS) {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[lindex [split [$bterm getName] {[}] 0] eq $port} {
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {!$removed} {
        error "equiv: the netlist has no port $port"
    }
}
write_verilog $::env(EQUIV_NETLIST)
