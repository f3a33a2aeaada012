# ============================================================================
# check_ir.tcl
# Static IR drop of a level at its planned feed points
# ============================================================================

# Environment: IR_LEVEL (wb_slice or wb_top), IR_DESIGN (.odb), IR_FEED (feed
# points from scripts/layout/feed_points.tcl), IR_SPEF (if unset, wires are
# estimated from placement), IR_SLICE_REPORT (the slice's report, which gives
# the top its slice load, by default build/handoff/ir_wb_slice.txt), IR_REPORT
# (build/handoff/ir_LEVEL.txt) and IR_SCRATCH (build/h_layout).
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
        say "FAIL check_ir $::level on $::design: $::failures failures"
    } else {
        say "PASS check_ir $::level on $::design"
    }
    file mkdir [file dirname $::report]
    set file [open $::report w]
    puts $file [join $::lines \n]
    close $file
    exit [expr {$::failures ? 1 : 0}]
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set level  [setting IR_LEVEL ""]
set design [setting IR_DESIGN ""]
set feed   [setting IR_FEED ""]
set spef   [setting IR_SPEF ""]
set slice_report [setting IR_SLICE_REPORT build/handoff/ir_wb_slice.txt]
set report [setting IR_REPORT build/handoff/ir_$level.txt]
set scratch [setting IR_SCRATCH build/h_layout]

say "Static IR drop of $level at SS"
say "Input: $design[input_date $design]"
say "Feed points: $feed[input_date $feed]"
say ""

if {$level ni {wb_slice wb_top}} {
    verdict 0 "IR_LEVEL is '$level', not wb_slice or wb_top"
    finish
}
if {$feed eq "" || ![file readable $feed]} {
    verdict 0 "IR_FEED '$feed' is missing"
    finish
}

# ============================================================================
# Limits and loads
# ============================================================================

set supply     0.63
set limit_pct  [dict get {wb_slice 0.5 wb_top 2.0} $level]
set macro_mw   1.5
set nets       {VDD VSS}

# Any error below ends the check with a failure.
if {[catch {

    # ========================================================================
    # Feed points
    # ========================================================================

    set points {}
    set file [open $feed]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 4 || ![string is double [lindex $line 1]] ||
            ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
            error "$feed line $number is not 'net x y pad': $line"
        }
        lassign $line net x y pad
        dict lappend points $net [list $x $y $pad]
    }
    close $file

    set fed {}
    foreach net $nets {
        set count [expr {[dict exists $points $net] ? [llength [dict get $points $net]] : 0}]
        verdict [expr {$count > 0}] "$net has $count feed points"
        if {$count} { lappend fed $net }
    }
    foreach net [dict keys $points] {
        if {$net ni $nets} { verdict 0 "feed points name an unknown net $net" }
    }
    if {$design eq "" || ![file readable $design]} {
        verdict 0 "IR_DESIGN '$design' is missing"
    }
    if {$spef ne "" && ![file readable $spef]} {
        verdict 0 "IR_SPEF '$spef' is missing"
    }
    say ""
    if {$failures} { finish }

    # ========================================================================
    # Design, constraints and parasitics
    # ========================================================================

    # One corner only, so that instance power is the slow corner's
    array unset ::env FLOW_CORNERS
    set ::env(FLOW_CORNER) SS
    source [file join [file dirname [info script]] ../flow/scripts/libraries.tcl]
    read_db $design
    source $repository/flow/sdc/${level}_func.sdc

    if {$spef ne ""} {
        read_spef $spef
        set parasitics "extracted, $spef"
    } else {
        source $kit/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # The kit gives M8 and M9 no resistance, which stops the analysis
    # (PSM-0021). These are the extraction rules' values, as in the grid step.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

    set block [ord::get_db_block]
    set scene [sta::cmd_scene]

    # ========================================================================
    # Supply pins
    # ========================================================================

    # A cell whose supply pins are on no net draws nothing from the grid. The
    # database fails for it, and the pins are then joined in this session
    # only, so that the drop below carries the whole load.
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                dict incr loose [[$inst getMaster] getName]
            }
        }
    }
    set loose_pins [tcl::mathop::+ 0 {*}[dict values $loose]]
    verdict [expr {$loose_pins == 0}] "$loose_pins supply pins on no net"
    if {$loose_pins} {
        set masters [lrange [lsort -stride 2 -index 1 -integer -decreasing $loose] 0 5]
        say "  pins by master: $masters; joined in this session for the analysis"
        add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
        add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
        global_connect
    }
    say ""

    # ========================================================================
    # Instance power
    # ========================================================================

    # Cells take OpenSTA's vectorless activity under the functional clocks.
    # Each SRAM takes 1.5 mW, and each slice at the top the power of the
    # slice's own run.
    set slice_mw 0.0
    if {$level eq "wb_top"} {
        if {![file readable $slice_report]} {
            error "slice report $slice_report is missing"
        }
        set file [open $slice_report]
        set text [read $file]
        close $file
        if {![regexp -line {^Power of the level +([0-9.]+) mW} $text -> slice_mw]} {
            error "no power line in $slice_report"
        }
        if {![regexp -line {^PASS check_ir wb_slice on (.*)$} $text -> slice_source] &&
            ![regexp -line {^FAIL check_ir wb_slice on (.*): } $text -> slice_source]} {
            error "no verdict line in $slice_report"
        }
    }

    set cell_w  0.0
    set sram_w  0.0
    set slice_w 0.0
    set srams   0
    set slices  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master getName] eq "wb_slice"} {
            set power [expr {$slice_mw * 1e-3}]
            set slice_w [expr {$slice_w + $power}]
            incr slices
        } elseif {[$master isBlock]} {
            set power [expr {$macro_mw * 1e-3}]
            set sram_w [expr {$sram_w + $power}]
            incr srams
        } else {
            set sta_inst [sta::find_instance $name]
            if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
            lassign [sta::instance_power $sta_inst $scene] internal switching leakage power
            set cell_w [expr {$cell_w + $power}]
        }
        set_pdnsim_inst_power -inst $name -power $power
    }
    set total_w [expr {$cell_w + $sram_w + $slice_w}]

    say "Supply            [format %10.3f $supply] V (SS)"
    say "Parasitics        $parasitics"
    say "Activity          vectorless default, functional clocks"
    say "Cells             [format %10.2f [expr {$cell_w * 1e3}]] mW"
    say "SRAMs             [format %10.2f [expr {$sram_w * 1e3}]] mW ($srams at $macro_mw mW)"
    if {$level eq "wb_top"} {
        say "Slices            [format %10.2f [expr {$slice_w * 1e3}]] mW ($slices at $slice_mw mW, from $slice_source)"
    }
    say "Power of the level [format %9.2f [expr {$total_w * 1e3}]] mW"
    say ""
    if {$level eq "wb_top" && $slices != 4} { verdict 0 "$slices slices found, 4 expected" }
    if {$cell_w <= 0.0} { verdict 0 "no cell power found" }

    # ========================================================================
    # Drop per net
    # ========================================================================

    # Cell pin with the worst voltage of a net, from the analysis's pin file
    proc worst_pin {net path} {
        set file [open $path]
        gets $file
        set worst ""
        while {[gets $file line] >= 0} {
            lassign [split $line ,] inst pin layer x y volts
            if {![string is double -strict $volts]} continue
            set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
            if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop $inst $pin $x $y] }
        }
        close $file
        if {$worst eq ""} { return "$net worst pin: none in $path" }
        lassign $worst drop inst pin x y
        return [format "%s worst pin %s/%s at (%s, %s) um, %.2f mV" $net $inst $pin $x $y [expr {$drop * 1e3}]]
    }
    set worst_places {}

    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    file mkdir $scratch

    say [format "%-6s %8s %12s %12s %10s %10s  %s" Net Points "Power (mW)" "Worst (mV)" "Drop (%)" "Limit (%)" Verdict]
    set results {}
    foreach net $fed {
        set source_file $scratch/ir_${level}_$net.vsrc
        set file [open $source_file w]
        set volts [expr {$net eq "VDD" ? $supply : 0.0}]
        foreach point [dict get $points $net] {
            lassign $point x y pad
            puts $file "$x,$y,$pad,$volts"
        }
        close $file

        set log $scratch/ir_${level}_$net.log
        utl::teeFileBegin $log
        set voltages $scratch/ir_${level}_$net.csv
        set status [catch {analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltages} message]
        utl::teeFileEnd
        if {$status} {
            dict set results $net [list FAIL "analysis stopped: $message"]
            continue
        }

        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp -line {^Worstcase IR drop: +([-0-9.eE+]+) V} $text -> drop] ||
            ![regexp -line {^Total power +: +([-0-9.eE+]+) W} $text -> analysed_w]} {
            dict set results $net [list FAIL "no drop or power line in $log"]
            continue
        }
        set drop_pct [expr {100.0 * $drop / $supply}]
        lappend worst_places [worst_pin $net $voltages]
        set ok [expr {$drop_pct <= $limit_pct}]
        say [format "%-6s %8d %12.2f %12.1f %10.2f %10.1f  %s" $net [llength [dict get $points $net]] \
            [expr {$analysed_w * 1e3}] [expr {$drop * 1e3}] $drop_pct $limit_pct [expr {$ok ? "ok" : "FAIL"}]]
        dict set results $net [list [expr {$ok ? "PASS" : "FAIL"}] \
            [format "%s worst static drop %.2f%% of %.2f V (%.1f mV), at most %.1f%%" $net $drop_pct $supply [expr {$drop * 1e3}] $limit_pct]]

        # The analysis must have carried the load that was set.
        if {abs($analysed_w - $total_w) > 0.01 * $total_w} {
            dict set results $net [list FAIL [format "%s analysis carried %.2f mW, not the %.2f mW set" \
                $net [expr {$analysed_w * 1e3}] [expr {$total_w * 1e3}]]]
        }
    }
    say ""
    foreach place $worst_places { say $place }
    say ""
    dict for {net result} $results {
        lassign $result outcome text
        verdict [expr {$outcome eq "PASS"}] $text
    }

} message]} {
    verdict 0 "check stopped: $message"
}
finish
