# ============================================================================
# vt_swap.tcl
# Threshold-voltage swaps on the routed database
# ============================================================================

# The kit's three flavours of a cell share one layout outline and one pin
# geometry, so a cell can change flavour on the routed database without a
# new route. This stage takes the setup misses and the data transition
# misses that remain after routing with such swaps alone, on the routed
# layout's parasitics at SS and FF. A swap to a faster flavour shortens hold
# too: one that leaves a path through the cell with less than vt_hold_margin
# of hold slack at either corner is undone.
#
# The repair round on the routed database (eco.tcl) reroutes what it
# changes and did not converge on run R11's slice; this stage routes
# nothing.

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/scripts/timing/derates.tcl
source $repository/flow/$level/settings.tcl
source $repository/flow/$level/closure.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/5_3_route.odb
set block [ord::get_db_block]

# The sign-off's view of the functional mode: scan_en held at 0 and the port
# budgets as the specification gives them. The routed stage's SPEF is the
# extraction of this very layout.
set ::clock_tree_built 1
source $kit/setRC.tcl
read_parasitics $stage_dir/5_3_route.spef
read_constraints $repository/flow/sdc/${level}_func.sdc

# Margins in ps. Hold inside a block reads 4 to 6 ps worse in flat timing
# than alone, so a swap must leave 10 ps.
set vt_setup_margin 3.0
set vt_hold_margin  10.0
set vt_rounds       2000

# ============================================================================
# Swaps
# ============================================================================

# The SLVT twin of an LVT or RVT cell, or "" where there is none or the cell
# is sequential or a clock gate.
proc faster_flavour {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} { return "" }
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL|ASYNC|TAPCELL|DECAP|FILLER)} $master]} { return "" }
    set twin ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# Hold slack in ps through a cell's output, the worst of the loaded corners.
proc output_hold_slack {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Swaps a cell to its faster twin and keeps the swap if hold allows.
# Returns 1 for a kept swap.
proc try_swap {name} {
    set master [get_property [get_cells $name] ref_name]
    set twin [faster_flavour $master]
    if {$twin eq ""} { return 0 }
    replace_cell $name $twin
    set hold [output_hold_slack $name]
    if {$hold < $::vt_hold_margin} {
        replace_cell $name $master
        incr ::vt_undone
        return 0
    }
    lappend ::vt_swapped [list $name $master $twin]
    return 1
}

set vt_swapped {}
set vt_undone 0
set vt_tried [dict create]

# The cells that drive a path's points, from its start.
proc path_cells {path} {
    set names {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {$cell ne ""} { lappend names [get_full_name $cell] }
    }
    return $names
}

proc setup_ps {} { return [expr {[sta::worst_slack_cmd max] * 1e12}] }
proc hold_ps {} { return [expr {[sta::worst_slack_cmd min] * 1e12}] }

puts [format "vt_swap: before: setup %.1f ps, hold %.1f ps, %d transition misses" \
    [setup_ps] [hold_ps] [sta::max_slew_violation_count]]

# Setup: the worst path's cells in turn, until the margin is met or the
# worst path has no cell left to try.
set stuck ""
for {set round 0} {$round < $vt_rounds && [setup_ps] < $vt_setup_margin} {incr round} {
    # The path's points are freed by the first swap's timing update, so
    # their cells are named before any swap. Reading them afterwards
    # aborted the timer on run R15's top.
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set names [path_cells $path]
    set kept 0
    foreach name $names {
        if {[dict exists $vt_tried $name]} continue
        dict set vt_tried $name 1
        incr kept [try_swap $name]
    }
    if {!$kept} {
        set stuck $endpoint
        break
    }
}
if {$stuck ne ""} {
    puts [format "vt_swap: no swap left on the path to %s at %.1f ps" $stuck [setup_ps]]
}

# Transition: the driver of each pin over its limit, as the timer lists
# them. A line of the list that does not parse stops the stage.
proc transition_misses {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|Pin +Limit|-+$)} $line]} continue
        if {![regexp {^(\S+) +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "vt_swap: unparsed line in the transition report: $line"
        }
        lappend pins $pin
    }
    return $pins
}

set transition_swaps 0
foreach pin [transition_misses] {
    if {[get_pins -quiet $pin] eq ""} {
        puts "vt_swap: $pin is a port; its transition is left to the level above"
        continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $vt_tried transition_$name]} continue
        dict set vt_tried transition_$name 1
        incr transition_swaps [try_swap $name]
    }
}

# ============================================================================
# Hold
# ============================================================================

# A level whose final stage takes this database, with no repair round after
# it (FLOW_ECO_<level> 0), has its hold misses repaired here. The cells of
# each failing path take the next slower flavour, flops included, and a
# swap that costs the design its setup margin is undone. On run R22's top
# the misses were launched by early flops through R and L buffers with
# 689 ps of setup slack.
set vt_hold_target 2.0
set hold_swaps {}

proc slower_flavour {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} { return "" }
    if {[regexp {^(ICG|TAPCELL|DECAP|FILLER)} $master]} { return "" }
    set twin ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

proc try_slower {name} {
    set master [get_property [get_cells $name] ref_name]
    set twin [slower_flavour $master]
    if {$twin eq ""} { return 0 }
    set setup [setup_ps]
    replace_cell $name $twin
    if {[setup_ps] < min($setup, $::vt_setup_margin)} {
        replace_cell $name $master
        return 0
    }
    lappend ::hold_swaps [list $name $master $twin]
    return 1
}

proc endpoint_hold {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    return [get_property $pin slack_min]
}

# Each round names the cells of every failing path before any swap, since
# a swap's timing update frees the paths' points.
set repair_hold [expr {[info exists ::env(FLOW_ECO_$level)] && $::env(FLOW_ECO_$level) eq "0"}]
for {set round 0} {$repair_hold && $round < 20 && [hold_ps] < $vt_hold_target} {incr round} {
    set failing {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -slack_max $vt_hold_target] {
        lappend failing [get_full_name [get_property $path endpoint]] [path_cells $path]
    }
    set kept 0
    foreach {endpoint names} $failing {
        foreach name $names {
            if {[endpoint_hold $endpoint] >= $vt_hold_target} break
            if {[dict exists $vt_tried hold_$name]} continue
            dict set vt_tried hold_$name 1
            incr kept [try_slower $name]
        }
    }
    if {!$kept} break
}
if {$repair_hold && [hold_ps] < $vt_hold_target} {
    puts [format "vt_swap: no slower flavour left on the hold paths, hold %.1f ps" [hold_ps]]
}

# ============================================================================
# Result
# ============================================================================

# The timer's incremental update after hundreds of swaps read setup -571 ps
# on the swapped slice, which the same database read afresh put at +3.1 ps.
# The parasitics and constraints are read again, so that the figures below
# come from a full update.
read_parasitics $stage_dir/5_3_route.spef
read_constraints $repository/flow/sdc/${level}_func.sdc
set setup [setup_ps]
set hold [hold_ps]
set misses [sta::max_slew_violation_count]
utl::teeFileBegin $report_dir/5_4_swap.rpt
puts [format "vt_swap: %d cells to SLVT (%d for transition), %d swaps undone for hold" \
    [llength $vt_swapped] $transition_swaps $vt_undone]
if {$repair_hold} {
    puts [format "vt_swap: %d cells to a slower flavour for hold" [llength $hold_swaps]]
}
puts [format "vt_swap: after: setup %.1f ps, hold %.1f ps, %d transition misses" $setup $hold $misses]
foreach swap [concat $vt_swapped $hold_swaps] {
    puts "vt_swap: [join $swap { }]"
}
report_tns
report_check_types -max_slew -violators
report_grade_derates
utl::teeFileEnd

write_db $stage_dir/5_4_swap.odb
