# ============================================================================
# checks.tcl
# Constraint reading and checks shared by the stages
# ============================================================================

# Reads an SDC and stops on any name that matches nothing, because OpenSTA
# only warns and the constraint is then silently lost.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    set missing [regexp -all -line -inline {^.*WARNING STA-[0-9]+.*(not found|no valid objects|no matching).*$} $text]
    if {[llength $missing]} {
        error "read_constraints: $file names objects that do not exist:\n[join $missing \n]"
    }
}

# Stops on unconstrained endpoints, unclocked registers, missing port
# delays, loops and other check_setup findings. Two kinds of item are let
# through by name: asynchronous inputs that the SDC lists in
# ::asynchronous_inputs (bounded by set_max_delay, with no input delay),
# and endpoints that the level's settings waive, each with its reason.
proc check_constraints {{waived {}}} {
    set asynchronous [expr {[info exists ::asynchronous_inputs] ? $::asynchronous_inputs : {}}]
    utl::teeStringBegin
    check_setup -verbose
    set text [utl::teeStringEnd]

    set findings {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> kind]} {
            continue
        }
        set item [string trim $line]
        if {$item eq ""} continue
        if {[string match "*missing set_input_delay*" $kind] && $item in $asynchronous} continue
        if {[string match "*unconstrained endpoints*" $kind] && $item in $waived} continue
        lappend findings "$kind: $item"
    }
    if {[llength $findings]} {
        error "check_constraints: check_setup is not clean:\n[join [lrange $findings 0 40] \n]"
    }
    puts "check_setup: clean ([llength $waived] endpoints waived by the settings)"
}

# Reads a SPEF for every corner that the session loaded.
proc read_parasitics {spef} {
    if {[llength $::corners] > 1} {
        foreach corner $::corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
}

# Extracts the routed level, writes the SPEF and reads it back. In this
# OpenROAD, extract_parasitics alone leaves the timer on its earlier
# estimates: on run R09's routed slice the session then read setup +87 ps
# and no transition miss, where the same SPEF read back gave -2.2 ps and 42
# pins over the limit, as the sign-off run did. Extraction also rewrites the
# wires, so nothing may be routed or written after it.
proc annotate_parasitics {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_parasitics $spef
}

# Extracts a database file in a child session and reads its SPEF, leaving
# this session's wires as they are for routing.
proc read_extracted {odb spef} {
    exec -ignorestderr env FLOW_EXTRACT_DB=$odb FLOW_EXTRACT_SPEF=$spef FLOW_CORNER=SS FLOW_LEVEL=$::level \
        openroad -no_init -threads $::env(FLOW_THREADS) -exit $::repository/flow/scripts/extract.tcl >@ stdout
    if {![file exists $spef]} { error "read_extracted: no SPEF from $odb" }
    read_parasitics $spef
}

# Flow sessions give scan_in eight cycles, which holds only while every
# load that it reaches through buffers is a scan input: a flop's SI or a
# slice's scan_in pin. Stops on any other load.
proc check_scan_inputs {} {
    set block [ord::get_db_block]
    set nets [lmap term [$block getBTerms] {
        if {![string match scan_in* [$term getName]] || [$term getNet] eq "NULL"} continue
        $term getNet
    }]
    set others {}
    set loads 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[string match */SI $name] || ([$master getName] eq "wb_slice" && [string match scan_in* [[$iterm getMTerm] getName]])} {
                incr loads
            } else {
                lappend others $name
            }
        }
    }
    if {[llength $others] || !$loads} {
        error "check_scan_inputs: scan_in reaches [llength $others] other loads, e.g. [lrange $others 0 4]"
    }
    puts "check_scan_inputs: all $loads loads of scan_in are scan inputs"
}

# Flow sessions give scan_out eight cycles, which holds only while each
# scan_out port is driven, through buffers alone, by an AND gate one of
# whose inputs comes from scan_en through buffers alone: sign-off's
# functional mode then holds the port at 0. Stops on any other driver.
proc scan_trace_back {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] && [string match scan_en [[lindex [$net getBTerms] 0] getName]]} { return scan_en }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc check_scan_outputs {} {
    set block [ord::get_db_block]
    set bad {}
    set gated 0
    foreach term [$block getBTerms] {
        if {![string match scan_out* [$term getName]]} continue
        set net [$term getNet]
        set gate [expr {$net eq "NULL" ? "" : [scan_trace_back $net]}]
        if {$gate eq "" || $gate eq "scan_en" || ![string match AND2* [[$gate getMaster] getName]]} {
            lappend bad [$term getName]
            continue
        }
        set enabled 0
        foreach pin {A B} {
            set input [[$gate findITerm $pin] getNet]
            if {$input ne "NULL" && [scan_trace_back $input] eq "scan_en"} { set enabled 1 }
        }
        if {$enabled} { incr gated } else { lappend bad [$term getName] }
    }
    if {[llength $bad] || !$gated} {
        error "check_scan_outputs: [llength $bad] scan_out ports without a scan_en gate, e.g. [lrange $bad 0 4]"
    }
    puts "check_scan_outputs: all $gated scan_out ports are gated by scan_en"
}
