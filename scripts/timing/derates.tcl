# ============================================================================
# derates.tcl
# Derates set and applied in a timing session
# ============================================================================

# Sourced before the constraints are read, in sta or openroad. Every derate
# that reaches the timer is logged as it is set, and report_grade_derates
# later measures what the timed paths actually carry.

set ::derate_macros {fakeram_256x64 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}

# ============================================================================
# Log of derates as set
# ============================================================================

# The low-level commands are wrapped rather than set_timing_derate, so that
# a derate set by any route is seen.
namespace eval ::derate_log {}

if {[info commands ::derate_log::global_command] eq ""} {
    rename ::sta::set_timing_derate_cmd      ::derate_log::global_command
    rename ::sta::set_timing_derate_cell_cmd ::derate_log::cell_command
    rename ::sta::set_timing_derate_inst_cmd ::derate_log::inst_command
    rename ::sta::set_timing_derate_net_cmd  ::derate_log::net_command
    rename ::sta::unset_timing_derate_cmd    ::derate_log::unset_command

    proc ::derate_log::side {min_max} {
        return [string map {max late min early} $min_max]
    }
    proc ::sta::set_timing_derate_cmd {type path rf side value} {
        puts "derate set: [::derate_log::side $side] $type $path $rf $value global"
        ::derate_log::global_command $type $path $rf $side $value
    }
    proc ::sta::set_timing_derate_cell_cmd {cell type path rf side value} {
        puts "derate set: [::derate_log::side $side] $type $path $rf $value cell [sta::get_name $cell]"
        ::derate_log::cell_command $cell $type $path $rf $side $value
    }
    proc ::sta::set_timing_derate_inst_cmd {inst type path rf side value} {
        puts "derate set: [::derate_log::side $side] $type $path $rf $value instance [sta::get_full_name $inst]"
        ::derate_log::inst_command $inst $type $path $rf $side $value
    }
    proc ::sta::set_timing_derate_net_cmd {net path rf side value} {
        puts "derate set: [::derate_log::side $side] net_delay $path $rf $value net [sta::get_full_name $net]"
        ::derate_log::net_command $net $path $rf $side $value
    }
    proc ::sta::unset_timing_derate_cmd {} {
        puts "derate set: none (unset_timing_derate)"
        ::derate_log::unset_command
    }
}

# ============================================================================
# Derates measured on timed paths
# ============================================================================

# Adds each arc of a path to the tally of its kind (cell, sram, net). An arc
# is used only where one timing edge joins its pins and its own delay is at
# least 1 ps, so the ratio of the path's increment to the edge's delay is
# the derate that the timer applied to it. The launching clock-to-output
# arc is measured from the clock pin's arrival under the same clock edge,
# because a path's points begin at the register's output.
proc ::derate_log::tally_path {path_end side tally_name} {
    upvar 1 $tally_name tally
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set start [get_property $first pin]
    if {![$start is_top_level_port]} {
        set edges [get_timing_edges -to $start]
        if {[llength $edges] == 1} {
            set clock_pin [get_property [lindex $edges 0] from_pin]
            set transition [[lindex [[lindex $edges 0] timing_arcs] 0] from_edge_name]
            lassign [split [$first tag]] index corner mark clock edge
            set arrival [::derate_log::clock_arrival $clock_pin $transition $side $corner $clock $edge]
            if {$arrival ne ""} {
                ::derate_log::tally_arc $clock_pin $arrival $first $side tally
            }
        }
    }
    set previous ""
    foreach point $points {
        if {$previous ne ""} {
            ::derate_log::tally_arc [get_property $previous pin] [get_property $previous arrival] $point $side tally
        }
        set previous $point
    }
}

# Delay of the arc into a path point at the point's own corner, before
# derating. The edge holds one delay for each corner and side, in the order
# of the corners with min ahead of max. Several arcs to one transition make
# the choice unclear, so such an edge is skipped.
proc ::derate_log::arc_delay {edge to_point side} {
    set transition [expr {[$to_point edge] eq "^" ? "rise" : "fall"}]
    set corner [lindex [split [$to_point tag]] 1]
    set corners [expr {[info commands ::sta::scenes] ne "" ? [sta::scenes] : {}}]
    set index [expr {max(0, [lsearch -exact $corners $corner])}]
    set found {}
    foreach arc [$edge timing_arcs] {
        if {[$arc to_edge_name] eq $transition} {
            lappend found [lindex [$edge arc_delays $arc] [expr {2 * $index + ($side eq "max")}]]
        }
    }
    if {[llength $found] != 1 || [lindex $found 0] eq ""} {
        return ""
    }
    return [sta::time_sta_ui [lindex $found 0]]
}

# Latest (max) or earliest (min) arrival at a pin at one corner under one
# clock edge. An ideal clock launches at its edge, whatever the graph holds
# at the pin, and any ideal latency is taken as zero.
proc ::derate_log::clock_arrival {pin transition side corner clock edge} {
    set clock_object [sta::find_clock $clock]
    if {$clock_object eq "NULL"} {
        return ""
    }
    if {![$clock_object is_propagated]} {
        return [sta::time_sta_ui [$clock_object time [expr {$edge eq "^" ? "rise" : "fall"}]]]
    }
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        lassign [split [$path tag]] index path_corner mark path_clock path_edge
        if {$path_corner ne $corner || $path_clock ne $clock || $path_edge ne $edge} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    $paths finish
    return $found
}

proc ::derate_log::tally_arc {from_pin from_arrival to_point side tally_name} {
    upvar 1 $tally_name tally
    set to_pin [get_property $to_point pin]
    if {[$from_pin is_top_level_port] || [$to_pin is_top_level_port]} return
    set edges [get_timing_edges -from $from_pin -to $to_pin]
    if {[llength $edges] != 1} return
    set raw [::derate_log::arc_delay [lindex $edges 0] $to_point $side]
    if {$raw eq "" || $raw < 1.0} return
    set ratio [expr {([get_property $to_point arrival] - $from_arrival) / $raw}]

    set from_instance [$from_pin instance]
    if {$from_instance ne [$to_pin instance]} {
        set kind net
    } elseif {[[$from_instance cell] name] in $::derate_macros} {
        set kind sram
    } else {
        set kind cell
    }

    # The weakest arc of each kind is kept: lowest late, highest early.
    set key $kind,$side
    set where "[sta::get_full_name $from_pin] -> [sta::get_full_name $to_pin]"
    if {![dict exists $tally $key]} {
        dict set tally $key [list $ratio 1 $where]
        return
    }
    lassign [dict get $tally $key] worst count worst_where
    if {$side eq "max" ? $ratio < $worst : $ratio > $worst} {
        set worst $ratio
        set worst_where $where
    }
    dict set tally $key [list $worst [incr count] $worst_where]
}

# Prints one line for each kind and side: the weakest ratio, or none where
# no arc qualified. An SRAM from which no path is timed (its outputs all
# blocked by case analysis) is untimed, and a design without one is absent.
proc report_grade_derates {} {
    set tally {}
    set srams [dict create]
    foreach macro $::derate_macros {
        set cells [get_cells -quiet -hierarchical -filter "ref_name == $macro"]
        if {[llength $cells]} { dict set srams $macro $cells }
    }
    set sram_instances [llength [concat {*}[dict values $srams]]]
    set sram_paths [dict create max 0 min 0]
    foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
            ::derate_log::tally_path $path_end $side tally
        }
        dict for {macro cells} $srams {
            foreach path_end [find_timing_paths -path_delay $side -from $cells -group_path_count 1 -endpoint_path_count 1] {
                dict incr sram_paths $side
                ::derate_log::tally_path $path_end $side tally
            }
        }
    }

    foreach kind {cell sram net} {
        foreach side {max min} {
            set name [dict get {max late min early} $side]
            if {[dict exists $tally $kind,$side]} {
                lassign [dict get $tally $kind,$side] ratio count where
                puts [format "derate measured: %s %s %.4f arcs %d weakest %s" $kind $name $ratio $count $where]
            } elseif {$kind eq "sram" && !$sram_instances} {
                puts "derate measured: sram $name absent arcs 0 weakest no SRAM in the design"
            } elseif {$kind eq "sram" && ![dict get $sram_paths $side]} {
                puts "derate measured: sram $name untimed arcs 0 weakest no timed path from $sram_instances SRAMs"
            } else {
                puts "derate measured: $kind $name none arcs 0 weakest none"
            }
        }
    }
}
