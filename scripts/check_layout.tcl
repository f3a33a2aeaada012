# ============================================================================
# check_layout.tcl
# Vt mix, utilization and clock trunk layers of a level
# ============================================================================

# Environment: CHECK_LEVEL (wb_slice or wb_top), CHECK_DESIGN (.odb, or a .def
# read over the kit's LEFs), CHECK_REPORT (default build/handoff/layout_LEVEL.txt)
# and CHECK_CLOCKS (clock ports, default core_clk).
set lines {}
set failures 0

proc say {text} {
    puts $text
    lappend ::lines $text
}

proc verdict {ok text} {
    if {$ok} {
        say "PASS $text"
    } else {
        say "FAIL $text"
        incr ::failures
    }
}

# Date of an input file, to tell runs of one stage apart
proc input_date {path} {
    if {![file exists $path]} { return "" }
    return " (written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}

proc finish {} {
    if {$::failures} {
        say "FAIL check_layout $::level on $::design: $::failures failures"
    } else {
        say "PASS check_layout $::level on $::design"
    }
    file mkdir [file dirname $::report]
    set file [open $::report w]
    puts $file [join $::lines \n]
    close $file
    exit [expr {$::failures ? 1 : 0}]
}

set level  [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : ""}]
set report build/handoff/layout_$level.txt
if {[info exists ::env(CHECK_REPORT)]} { set report $::env(CHECK_REPORT) }
set clock_ports core_clk
if {[info exists ::env(CHECK_CLOCKS)]} { set clock_ports $::env(CHECK_CLOCKS) }

say "Layout check of $level"
say "Input: $design[input_date $design]"
say ""

if {$level ni {wb_slice wb_top}} {
    verdict 0 "CHECK_LEVEL is '$level', not wb_slice or wb_top"
    finish
}
if {$design eq "" || ![file readable $design]} {
    verdict 0 "input '$design' is missing"
    finish
}

# ============================================================================
# Limits
# ============================================================================

set slvt_limit 35.0

# The plan gives 52% with no tolerance. The check allows a tenth of the target
# either way, which covers the growth of the cell area from synthesis to the
# routed block (up to about four points) and still flags a drifted outline.
set utilization_target 52.0
set utilization_low    [expr {0.9 * $utilization_target}]
set utilization_high   [expr {1.1 * $utilization_target}]

set trunk_layers [dict get {wb_slice {M5 M6} wb_top {M6 M7}} $level]

# Wire off the trunk layers counts as a pin stub only if it lies within this
# distance of one of the net's pins.
set stub_reach 2.0

# Any error below ends the check with a failure.
if {[catch {

    # ========================================================================
    # Design
    # ========================================================================

    if {[catch {
        if {[file extension $design] eq ".def"} {
            # A hand-written DEF holds kit cells only, so the kit is read
            # as for the slice, which needs no view of another level.
            array unset ::env FLOW_CORNERS
            set checked_level $level
            set level wb_slice
            source [file join [file dirname [info script]] ../flow/scripts/libraries.tcl]
            set level $checked_level
            read_def $design
        } else {
            read_db $design
        }
    } message]} {
        verdict 0 "cannot read $design: $message"
        finish
    }

    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        verdict 0 "$design holds no block"
        finish
    }
    set tech [ord::get_db_tech]
    set dbu  [$tech getDbUnitsPerMicron]

    proc microns {value} { return [expr {double($value) / $::dbu}] }

    # ========================================================================
    # Cells
    # ========================================================================

    # Taps, fillers, decaps and macros are left out of every share.
    set cells 0
    set cell_area 0.0
    set slvt 0
    set slvt_area 0.0
    set macros 0
    set macro_area 0.0
    set left_out 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
            [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            incr left_out
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} {
            incr slvt
            set slvt_area [expr {$slvt_area + $area}]
        }
    }

    say "Standard cells    [format %9d $cells]  [format %10.1f $cell_area] um2"
    say "SLVT cells        [format %9d $slvt]  [format %10.1f $slvt_area] um2"
    say "Macros            [format %9d $macros]  [format %10.1f $macro_area] um2"
    say "Taps and fill     [format %9d $left_out]  (left out)"
    say ""

    # ========================================================================
    # SLVT share
    # ========================================================================

    if {$cells == 0} {
        verdict 0 "no standard cell found in $design"
    } else {
        set share [expr {100.0 * $slvt / $cells}]
        set area_share [expr {100.0 * $slvt_area / $cell_area}]
        verdict [expr {$share <= $slvt_limit}] \
            [format "SLVT share %.1f%% of cells (%d of %d; %.1f%% of area), at most %.0f%%" \
                $share $slvt $cells $area_share $slvt_limit]
    }

    # ========================================================================
    # Utilization
    # ========================================================================

    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    if {$core_area <= 0} {
        verdict 0 "core area of $design is empty"
    } else {
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        set text [format "utilization %.1f%% (cells %.1f + macros %.1f um2 over a core of %.1f x %.1f um)" \
            $utilization $cell_area $macro_area [microns [$core dx]] [microns [$core dy]]]
        if {$level eq "wb_slice"} {
            verdict [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
                [format "%s, within %.1f to %.1f%%" $text $utilization_low $utilization_high]
        } else {
            say "INFO $text, not judged at the top"
        }
    }
    say ""

    # ========================================================================
    # Clock trunk
    # ========================================================================

    proc is_gate {master} { string match ICG* [$master getName] }
    proc is_repeater {master} { regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName] }

    # Output nets of an instance
    proc driven_nets {inst} {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        return $nets
    }

    # Walk down from the ports through repeaters and gates. Each net records
    # its child nets and whether it feeds a gate's clock pin or a macro.
    set start_nets {}
    foreach port $clock_ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            verdict 0 "clock port $port not found in $design"
            continue
        }
        lappend start_nets [$bterm getNet]
    }

    set queue $start_nets
    set seen {}
    array set children {}
    array set feeds_gate {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set children($net) {}
        set feeds_gate($net) 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set feeds_gate($net) 1
            } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set feeds_gate($net) 1
                lappend children($net) {*}[driven_nets $inst]
            } elseif {[is_repeater $master]} {
                lappend children($net) {*}[driven_nets $inst]
            }
        }
        lappend queue {*}$children($net)
    }

    # A net belongs to the trunk if a gate or a macro lies below it.
    array set trunk {}
    proc reaches_gate {net} {
        if {[info exists ::trunk($net)]} { return $::trunk($net) }
        set ::trunk($net) 0
        set result $::feeds_gate($net)
        foreach child $::children($net) {
            if {[reaches_gate $child]} { set result 1 }
        }
        set ::trunk($net) $result
        return $result
    }
    foreach net [dict keys $seen] { reaches_gate $net }
    set trunk_nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap net [dict keys $seen] { if {$trunk($net)} { set net } else { continue } }]]

    # Pin boxes of a net, grown by the stub reach
    proc pin_boxes {net} {
        set reach [expr {round($::stub_reach * $::dbu)}]
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        return $boxes
    }

    proc within_any {shape boxes} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
                return 1
            }
        }
        return 0
    }

    # Wire length by layer, and the length off the trunk layers that is not a
    # stub. A segment's length is its long side less its width, which removes
    # the end extensions.
    proc wire_lengths {net} {
        set lengths {}
        set stray 0.0
        set wire [$net getWire]
        if {$wire eq "NULL"} { return [list {} 0.0 0] }
        set boxes [pin_boxes $net]
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                set long  [expr {max([$shape getDX], [$shape getDY])}]
                set short [expr {min([$shape getDX], [$shape getDY])}]
                set length [microns [expr {$long - $short}]]
                if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
                if {$layer ni $::trunk_layers && ![within_any $shape $boxes]} {
                    set stray [expr {$stray + $length}]
                }
            }
        }
        return [list $lengths $stray 1]
    }

    say "Clock trunk from [join $clock_ports {, }] to the clock gates and macros"
    say "Rule: routed on [join $trunk_layers { and }], other layers only within $stub_reach um of a pin of the net"
    say "Stray is wire off [join $trunk_layers { and }] that lies farther from every pin (um)"
    say ""

    set layer_names {M1 M2 M3 M4 M5 M6 M7 M8 M9}
    set header [format "%-48s %5s %9s" Net Pins Total]
    foreach layer $layer_names { append header [format " %7s" $layer] }
    append header [format " %8s  %s" Stray Verdict]
    say $header

    set bad_nets 0
    set unrouted 0
    set trunk_length 0.0
    set off_pair_length 0.0
    foreach net $trunk_nets {
        lassign [wire_lengths $net] lengths stray routed
        set total 0.0
        foreach layer [dict keys $lengths] { set total [expr {$total + [dict get $lengths $layer]}] }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set row [format "%-48s %5d %9.1f" [$net getName] $pins $total]
        foreach layer $layer_names {
            set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
            append row [format " %7.1f" $length]
            if {$layer ni $trunk_layers} { set off_pair_length [expr {$off_pair_length + $length}] }
        }
        set trunk_length [expr {$trunk_length + $total}]
        if {!$routed} {
            incr unrouted
            append row [format " %8s  %s" - "FAIL not routed"]
        } elseif {$stray > 0.0} {
            incr bad_nets
            append row [format " %8.2f  %s" $stray FAIL]
        } else {
            append row [format " %8.2f  %s" $stray ok]
        }
        say $row
    }
    say ""

    verdict [expr {[llength $trunk_nets] > 0}] "[llength $trunk_nets] trunk nets found below [join $clock_ports {, }]"
    verdict [expr {$unrouted == 0}] "$unrouted trunk nets without wires"
    verdict [expr {$bad_nets == 0}] [format "%d trunk nets with wire off %s beyond the pin stubs (%.1f of %.1f um off the pair, stubs included)" \
        $bad_nets [join $trunk_layers /] $off_pair_length $trunk_length]

} message]} {
    verdict 0 "check stopped: $message"
}
finish
