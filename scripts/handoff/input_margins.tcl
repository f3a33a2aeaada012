# ============================================================================
# input_margins.tcl
# Setup and hold margin of each slice input as a timing view counts it
# ============================================================================

# Sourced by scripts/handoff/model_flat.tcl (sta) and flow/scripts/abstract.tcl
# (openroad) with the slice, its parasitics and the views' SDC loaded.

# For each data input and edge, the worst endpoint's margin counted as the
# model counts it: delay from the port's external arrival to the endpoint,
# the check's own margin, and the capture clock's latency. The delay holds
# the driving cell's, which OpenSTA puts on the port's wire. Returns a dict
# keyed {name rf kind} (kind setup or hold) of {margin endpoint}, margin in
# seconds, or of {} where the input reaches no check.
proc input_margins {} {
    set margins [dict create]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach side {max min} kind {setup hold} {
                set worst ""
                foreach path_end [find_timing_paths -path_delay $side -${rf}_from $port -group_path_count 1000000 \
                                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {![$path_end is_check]} continue
                    set start [sta::time_ui_sta [get_property [lindex [get_property $path_end points] 0] arrival]]
                    set delay [expr {[$path_end data_arrival_time] - $start}]
                    set latency [$path_end target_clk_delay]
                    set margin [expr {$side eq "max" ? $delay - $latency + [$path_end margin]
                                                     : $latency - $delay + [$path_end margin]}]
                    if {$worst eq "" || $margin > [lindex $worst 0]} {
                        set worst [list $margin [get_full_name [$path_end pin]]]
                    }
                }
                dict set margins [list $name $rf $kind] $worst
            }
        }
    }
    return $margins
}

# Moves each scalar setup_rising and hold_rising constraint of a Liberty
# view written by write_timing_model by its input's margin with derates
# less its margin without. Rewrites the file and returns
# {count {kind min max} ...} of the moves in ps. A constraint whose input
# has no margin in either dict stops the run, since its move is unknown.
proc shift_view_constraints {path derated underated} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set kind ""
    set rf ""
    set count 0
    set range [dict create]
    set out {}
    foreach line $lines {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
            set kind ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
            if {[catch {dict get {setup_rising setup hold_rising hold} $type} kind]} { set kind "" }
        } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge]} {
            set rf $edge
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line]} {
            set rf ""
        } elseif {$kind ne "" && $rf ne "" && [regexp {^(\s*values\s*\(\s*")(-?[0-9.eE+-]+)("\s*\)\s*;.*)$} $line -> head value tail]} {
            set key [list $pin $rf $kind]
            if {![dict exists $derated $key] || ![dict exists $underated $key] ||
                [dict get $derated $key] eq "" || [dict get $underated $key] eq ""} {
                error "shift_view_constraints: $path has a $kind $rf constraint at $pin with no measured margin"
            }
            set move [expr {([lindex [dict get $derated $key] 0] - [lindex [dict get $underated $key] 0]) * 1e12}]
            set line [format "%s%.5f%s" $head [expr {$value + $move}] $tail]
            incr count
            if {![dict exists $range $kind]} {
                dict set range $kind [list $move $move]
            } else {
                lassign [dict get $range $kind] low high
                dict set range $kind [list [expr {min($low, $move)}] [expr {max($high, $move)}]]
            }
            set rf ""
        }
        lappend out $line
    }
    if {!$count} { error "shift_view_constraints: $path holds no setup or hold constraint" }
    set handle [open $path w]
    puts -nonewline $handle [join $out \n]
    close $handle
    return [list $count $range]
}
