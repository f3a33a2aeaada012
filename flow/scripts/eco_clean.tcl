# ============================================================================
# eco_clean.tcl
# Clears the router markers that a repair round left
# ============================================================================

# A repair round that ends with router markers keeps its layout as
# 5_5_eco_markers.odb and leaves the swap stage's database as 5_5_eco.odb.
# On run R16's top the round's markers all lay in one 10 um box at the
# mouth of the channel between the northern slices (run R17). This stage
# reads that layout in a session of its own, releases the nets that each
# marker names and every net with a wire within two microns of one, and
# routes them again on fresh guides. Its result is taken once no marker is left and its timing is
# no worse than the round's starting point; otherwise the round's database
# stands. A round that was taken, or none that left markers, passes through.

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source $repository/scripts/timing/derates.tcl
source $repository/flow/$level/settings.tcl
source $repository/flow/$level/closure.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
set report_dir $stage_dir/reports
set stage_start [clock seconds]

# The round's procedures, without its top-level code, and the clock gates'
# limit that its violation count reads. Their router writes its markers
# under this stage's name (5_6_clean_drc.rpt), so that the round's marker
# report stays as the round wrote it: a clean-up killed in its route had
# left the round without one, and the next clean-up could not start
# (run R22's slice).
set handle [open [file join [file dirname [info script]] eco.tcl]]
set command ""
foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command] || [regexp {^set clock_gate_(slew|sizes) } $command]} {
        eval [string map {5_5_eco_drc.rpt 5_6_clean_drc.rpt} $command]
    }
    set command ""
}
close $handle

set round_report [file join $report_dir 5_5_eco.rpt]
set marker_report [file join $report_dir 5_5_eco_drc.rpt]

# The stage runs in cycles, each a session of its own, since a second
# detailed route in one session drops the wires of the first one's nets.
# A cycle that leaves fewer markers than it found, and is not the last of
# FLOW_CLEAN_CYCLES, keeps its layout and markers for the next
# (5_6_clean_left.odb and .rpt). On the split round's top the first
# cycle found 24 markers in one 11 by 7 um box at u_slice0's south-east
# corner (run R19).
set cycle [expr {[info exists ::env(FLOW_CLEAN_CYCLE)] ? $::env(FLOW_CLEAN_CYCLE) : 1}]
set cycles [expr {[info exists ::env(FLOW_CLEAN_CYCLES)] ? $::env(FLOW_CLEAN_CYCLES) : 1}]
if {$cycle == 1} {
    file delete -force $report_dir/5_6_clean.rpt $stage_dir/5_6_clean_left.odb $report_dir/5_6_clean_left.rpt
}
file delete -force $stage_dir/5_6_clean.spef

proc finish {message} {
    set message "cycle $::cycle: $message"
    puts "eco_clean: $message ([elapsed])"
    set handle [open $::report_dir/5_6_clean.rpt a]
    puts $handle "eco_clean: $message"
    close $handle
    exit 0
}

# The copies take the time of their writing: a copy keeps its source's
# date, which is older than the stage's checksum, so that make ran the
# stage again at every call (run R19).
proc pass_through {message} {
    file copy -force $::stage_dir/5_5_eco.odb $::stage_dir/5_6_clean.odb
    file mtime $::stage_dir/5_6_clean.odb [clock seconds]
    if {[file exists $::stage_dir/5_5_eco.spef]} {
        file copy -force $::stage_dir/5_5_eco.spef $::stage_dir/5_6_clean.spef
        file mtime $::stage_dir/5_6_clean.spef [clock seconds]
    }
    finish $message
}

if {![file exists $round_report]} { error "eco_clean: no report of the repair round at $round_report" }
set handle [open $round_report]
set round [read $handle]
close $handle
if {![regexp {repair round not taken: (\d+) router markers left} $round -> left]} {
    pass_through "the repair round left no router marker to clear, its database stands"
}
if {![file exists $stage_dir/5_5_eco_markers.odb]} {
    error "eco_clean: the round left $left markers but no layout 5_5_eco_markers.odb"
}
if {![regexp {eco: before: setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps, (\d+) transition misses \(worst (-?[0-9.]+) ps against [0-9.]+ ps\), (\d+) capacitance misses, (\d+) clock gates} \
        $round -> setup hold slew worst_slew capacitance gates]} {
    error "eco_clean: no starting figures in $round_report"
}
set before [dict create setup $setup hold $hold slew $slew worst_slew $worst_slew capacitance $capacitance gates $gates]

# The round's marker report is kept under this stage's name before the
# router writes its own. A later cycle starts from the layout and markers
# that the cycle before it kept.
if {$cycle == 1} {
    if {![file exists $marker_report]} { error "eco_clean: the round left no marker report $marker_report" }
    read_db $stage_dir/5_5_eco_markers.odb
} else {
    foreach file [list $stage_dir/5_6_clean_left.odb $report_dir/5_6_clean_left.rpt] {
        if {![file exists $file]} { error "eco_clean: cycle $cycle has no $file from the cycle before" }
    }
    set marker_report $report_dir/5_6_clean_left.rpt
    set left [route_markers $marker_report]
    read_db $stage_dir/5_6_clean_left.odb
}
set block [ord::get_db_block]
set ::clock_tree_built 1
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set grt_allow [expr {[info exists grt_residual_overflow] && $grt_residual_overflow > 0 ? "-allow_congestion" : ""}]
set held_rules [dict create]
# As in the round (eco.tcl).
set route_passes 24

# The timer and the resizer's view of the design are set up before the
# incremental global route, as in the round: without them the global
# router guided none of the released nets (run R17). The grade's derates
# are logged here on placement estimates, so that every outcome of the
# stage leaves its sample.
read_constraints $repository/flow/sdc/${level}_func.sdc
estimate_parasitics -placement
report_grade_derates

# ============================================================================
# Nets at the markers
# ============================================================================

# The nets that each marker names, and the boxes of the markers.
proc marker_nets {block file} {
    set nets [dict create]
    set boxes {}
    set handle [open $file]
    set dbu [$block getDbUnitsPerMicron]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {int(round($value * $dbu))} }]
        }
    }
    close $handle
    return [list $nets $boxes]
}

# Signal nets with a wire or via within the reach of any box, on any layer.
# Two microns, twice the first clean-up's reach (run R17), so that the
# nets beside each short can make room as well.
set marker_reach 2.0
proc nets_near {block boxes} {
    set reach [expr {int($::marker_reach * [$block getDbUnitsPerMicron])}]
    set grown [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
    }]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $item]} {
                set box [[$item cget -shape] getBox]
                foreach other $grown {
                    lassign $other a0 b0 a1 b1
                    if {[$box xMax] > $a0 && [$box xMin] < $a1 && [$box yMax] > $b0 && [$box yMin] < $b1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} { dict set found [$net getName] $net }
    }
    return $found
}

lassign [marker_nets $block $marker_report] nets boxes
if {[llength $boxes] != $left} {
    error "eco_clean: [llength $boxes] markers in $marker_report, the round reported $left"
}
set named [dict size $nets]
set nets [dict merge $nets [nets_near $block $boxes]]
puts "eco_clean: $left markers, [dict size $nets] nets released: $named named by the markers, [expr {[dict size $nets] - $named}] more within $marker_reach um"

# ============================================================================
# Routing
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
# A level whose closure names grt_region_adjustments also cuts one layer's
# capacity inside a box, given as {box layer adjustment} triples.
if {[info exists grt_region_adjustments]} {
    foreach {box layer adjustment} $grt_region_adjustments {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
}
set below_gate_nets {}
if {[info exists below_gate_layers] && $below_gate_layers eq "signal"} {
    set below_gate_nets [route_below_gates_as_signals]
}
set antennas_before [check_antennas]
# The incremental global route guided none of the released nets in a
# session of their own (run R17, with and without the round's guides, and
# with their pins taken off and put back), and a reroute of only the 68
# nets that kept the round's guides, among 488 released nets that kept
# their wires, left 16 markers after 24 passes (run R17). A full global
# route guides only the nets without a wire and counts every kept wire as
# taken resources (10 s for 22 nets on the round's top layout, scratch
# probe). So the released nets lose their wires first, every guide is
# cleared, and the global route gives the released nets fresh guides
# around the wires that stay.
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# A net of the round's layout without a wire would be guided as well and
# then left open, so it is routed with them and named.
set bare {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $nets [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set nets [$net getName] $net
    lappend bare [$net getName]
}
puts "eco_clean: [llength $bare] more nets without a wire in the round's layout: [lrange $bare 0 9]"
foreach net [$block getNets] {
    if {![$net isSpecial]} { $net clearGuides }
}
if {$grt_allow ne ""} {
    global_route -congestion_iterations $grt_iterations -allow_congestion
} else {
    global_route -congestion_iterations 100
}
set unguided {}
dict for {name net} $nets {
    if {![llength [$net getGuides]]} { lappend unguided $name }
}
if {[llength $unguided]} {
    pass_through "markers not cleared: the global route guided [expr {[dict size $nets] - [llength $unguided]}] of [dict size $nets] released nets, not e.g. [lrange $unguided 0 4], the round's database stands"
}
puts "eco_clean: [dict size $nets] released nets guided by a global route around the kept wires ([elapsed])"
keep_wires $block $nets
# The kept wires' non-default rules are held off for the route and given
# back after it, as in the round: with them on, the router counted the
# double spacing of 266 kept tree nets against their neighbours' kept
# wires, which it may not move, and stayed at 421 markers on M1 to M4
# after four passes (run R22's slice, where the round had left one).
hold_rules $block
set markers [route_round clean]
give_back_rules $block
restore_clock_nets $below_gate_nets
if {$markers < 0} {
    pass_through "markers not cleared: detailed routing failed, the round's database stands"
}
set open [open_nets $nets]
if {[llength $open]} {
    pass_through "markers not cleared: [llength $open] nets left unrouted, e.g. [lrange $open 0 4], the round's database stands"
}
if {$markers != 0 && $markers < $left && $cycle < $cycles} {
    write_db $stage_dir/5_6_clean_left.odb
    file copy -force $report_dir/5_6_clean_drc.rpt $report_dir/5_6_clean_left.rpt
    pass_through "$markers router markers left of $left, next cycle"
}
if {$markers != 0} {
    pass_through "markers not cleared: $markers router markers left after $route_passes passes, the round's database stands"
}
set antennas [check_antennas]
if {$antennas > $antennas_before} {
    pass_through "markers not cleared: $antennas antenna violations against $antennas_before, the round's database stands"
}

# ============================================================================
# Result
# ============================================================================

write_db $stage_dir/5_6_clean_routed.odb
annotate_parasitics $kit/rcx_patterns.rules $stage_dir/5_6_clean_routed.spef
read_constraints $repository/flow/sdc/${level}_func.sdc
set after [eco_violations]
dict with before {
    puts [format "eco_clean: round's start: setup %.1f ps, hold %.1f ps, %d transition misses" $setup $hold $slew]
}
set line [dict with after { format "eco_clean: after: setup %.1f ps, hold %.1f ps, %d transition misses (worst %.1f ps), %d capacitance misses, %d clock gates over the limit" $setup $hold $slew $worst_slew $capacitance $gates }]
puts $line
set handle [open $report_dir/5_6_clean.rpt a]
puts $handle $line
close $handle

utl::teeFileBegin $report_dir/5_6_clean_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_grade_derates
utl::teeFileEnd

set reasons [worse $after $before]
if {[llength $reasons]} {
    pass_through "markers cleared but the layout is worse on [join $reasons {, }] than the swap stage's, the round's database stands"
}
file copy -force $stage_dir/5_6_clean_routed.odb $stage_dir/5_6_clean.odb
file copy -force $stage_dir/5_6_clean_routed.spef $stage_dir/5_6_clean.spef
finish "markers cleared: $left markers, [dict size $nets] nets rerouted, no router marker left; the round's layout is taken"
