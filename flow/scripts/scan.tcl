# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# Flops whose instance name matches one of these stay out of the chains:
# the synchronizers' stages, so that no chain ends on a first stage.
set ::scan_excluded {*_sync.meta* *_sync.q*}

proc scan_flop_size {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
        return [list $size $flavour]
    }
    return {}
}

proc scan_is_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ============================================================================
# Swap
# ============================================================================

# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour with the same D, CLK
# and QN nets; SE goes to scan_en, SI is left for the stitch.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set excluded 0
    foreach inst [$block getInsts] {
        set sizes [scan_flop_size [[$inst getMaster] getName]]
        if {$sizes eq ""} continue
        set name [$inst getName]
        if {[scan_is_excluded $name]} {
            incr excluded
            continue
        }
        lassign $sizes size flavour
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan_swap: $swapped flops swapped, $excluded synchronizer flops left out"
}

# ============================================================================
# Clock domains
# ============================================================================

# Follows a clock pin's net up through clock gates and buffers to a port.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# ============================================================================
# Stitch
# ============================================================================

# Removes a net without loads and, cone by cone, the buffers, inverters and
# tie cells that then drive nothing.
proc scan_drop_cone {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads} continue
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {![$iterm isOutputSignal] && $input ne "NULL" && ![$input isSpecial]} { lappend queue $input }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# chains is a list of {clock_port count}. The flops of one clock are kept
# together by clock gate, since neighbours on one gated branch see little
# skew and their shift path then needs no hold buffer: the gates' groups
# are taken in order of their centre's x, the flops of a group in bands of
# four rows up and down, and the sequence is cut into count chains of equal
# length.
proc scan_stitch {chains report} {
    set block [ord::get_db_block]
    set band [expr {round(4 * 0.27 * [$block getDbUnitsPerMicron])}]

    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {$clock eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
        lassign [$inst getLocation] x y
        set gate [[$inst findITerm CLK] getNet]
        dict lappend flops $clock [list $inst $x $y [$gate getName]]
    }
    foreach {clock count} [concat {*}$chains] {
        if {![dict exists $flops $clock]} { error "scan_stitch: no scan flops on $clock" }
    }
    if {[llength [dict keys $flops]] != [llength $chains]} {
        error "scan_stitch: scan flops on clocks [dict keys $flops], chains planned on [join $chains]"
    }

    set chain 0
    set lines {}
    foreach entry $chains {
        lassign $entry clock count
        set groups [dict create]
        foreach flop [dict get $flops $clock] {
            dict lappend groups [lindex $flop 3] $flop
        }
        set centres {}
        dict for {gate members} $groups {
            set sum 0
            foreach flop $members { incr sum [lindex $flop 1] }
            lappend centres [list $gate [expr {$sum / [llength $members]}]]
        }
        set sequence {}
        foreach centre [lsort -integer -index 1 $centres] {
            set ordered {}
            foreach flop [dict get $groups [lindex $centre 0]] {
                lassign $flop inst x y
                set row [expr {$y / $band}]
                set key [expr {$row % 2 ? -$x : $x}]
                lappend ordered [list $inst $row $key]
            }
            set ordered [lsort -integer -index 2 $ordered]
            set ordered [lsort -integer -index 1 $ordered]
            lappend sequence {*}$ordered
        }
        set total [llength $sequence]
        for {set column 0} {$column < $count} {incr column} {
            set first [expr {$column * $total / $count}]
            set last [expr {($column + 1) * $total / $count - 1}]
            set ordered [lrange $sequence $first $last]

            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            set previous [$scan_in getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                $scan_in connect $previous
            }
            foreach flop $ordered {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # The RTL ties scan_out low through a buffer and a tie cell, which
            # would keep driving a net of the port's name: the cone is dropped.
            set tied [$scan_out getNet]
            $scan_out disconnect
            scan_drop_cone $tied
            $scan_out connect $previous

            set length [llength $ordered]
            lappend lines "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length $length inversions $length"
            incr chain
        }
    }

    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts "scan_stitch: $chain chains\n[join $lines \n]"
}

# ============================================================================
# Output gates
# ============================================================================

# Each scan_out port is driven through an AND gate with scan_en, so that in
# the functional mode (scan_en low) the port holds at 0, as the RTL's tie
# does: it neither toggles nor carries a functional timing path. Without
# it, the slice's last flop of chain 5 missed its output budget by 38.4 ps
# in sign-off (run R10), and the top's ports behind the slices' chains by
# up to 420 ps after the tree, as the slices' clock arrives after the top's
# registers. The gate sits at the port and drives it alone.
proc scan_gate_outputs {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster AND2x2_ASAP7_75t_R]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set gated 0
    foreach term [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$term getName] -> chain]} continue
        set chain_net [$term getNet]
        if {$chain_net eq "NULL"} { error "scan_gate_outputs: [$term getName] has no net" }
        set gate [odb::dbInst_create $block $master scan_out_gate_$chain]
        set own [odb::dbNet_create $block scan_out_gated_$chain]
        $term disconnect
        [$gate findITerm A] connect $chain_net
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm Y] connect $own
        $term connect $own
        set box [$term getBBox]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED
        incr gated
    }
    puts "scan_gate_outputs: $gated scan_out ports gated by scan_en"
}

# The top's ports 8 to 39 run through the slices' chains, four copies of
# the slice's own eight.
proc scan_report_slices {slice_report report} {
    set file [open $slice_report]
    set slice_lines [split [string trim [read $file]] \n]
    close $file
    set lines {}
    for {set copy 0} {$copy < 4} {incr copy} {
        foreach line $slice_lines {
            if {![regexp {^chain (\d+) clock (\S+) .* length (\d+) inversions (\d+)$} $line -> index clock length inversions]} {
                error "scan_report_slices: cannot read '$line' in $slice_report"
            }
            set chain [expr {8 + 8 * $copy + $index}]
            lappend lines "chain $chain clock $clock in scan_in\[$chain\] out scan_out\[$chain\] length $length inversions $inversions through u_slice$copy"
        }
    }
    set file [open $report a]
    puts $file [join $lines \n]
    close $file
}
