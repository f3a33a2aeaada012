# ============================================================================
# clock_nets.tcl
# Clock nets below the last gating level, for the global router's layers
# ============================================================================

# The plan keeps clock nets above the last gating level on the clock layers
# (M6 and M7 at the top) and lets the nets below the gates use the lower
# layers. The global router has one layer range for every clock net between
# buffers, so the nets below the gates are routed as signal nets while the
# guides are made, and are clock nets again before the database is written.
#
# A net is below the last gating level when a clock gate's output reaches it
# through buffers and inverters only.
proc below_gate_clock_nets {} {
    set block [ord::get_db_block]
    set seen [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {![string match "ICG*" [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Marks the clock nets below the gates as signal nets and returns their
# names.
proc route_below_gates_as_signals {} {
    set marked {}
    foreach net [below_gate_clock_nets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setSigType SIGNAL
            lappend marked [$net getName]
        }
    }
    set total 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { incr total }
    }
    puts "clock nets: [llength $marked] below the last gating level routed on the signal layers, $total on the clock layers"
    return $marked
}

# Gives the marked nets back their clock type; a net that repair removed
# in between is counted, not restored.
proc restore_clock_nets {names} {
    set block [ord::get_db_block]
    set missing 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { incr missing; continue }
        $net setSigType CLOCK
    }
    puts "clock nets: [expr {[llength $names] - $missing}] restored to clock, $missing no longer present"
}
