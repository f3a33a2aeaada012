# ============================================================================
# eco.tcl
# Repair round on the routed database
# ============================================================================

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

set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $repository/flow/sdc/${level}_func.sdc
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Hold repair may use the kit's delay cells, which the kit's list bars,
# because a chain of plain buffers took one cell for every 10 ps. HB1 stays
# barred: on a long net it drove 127 ps of transition (run R13's slice).
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}]

# The routed database stands as the stage's result until a round routes.
write_db $stage_dir/5_4_eco.odb
file delete $stage_dir/5_4_eco_before.spef
read_extracted $stage_dir/5_3_route.odb $stage_dir/5_4_eco_before.spef
# The port budgets follow the registers' mean clock arrival, which the
# constraints measure when they are read: read before any parasitics, on run
# R11's global route they took a skid register 97 ps after the mean as the
# reference. They are read again on the stage's parasitics.
read_constraints $repository/flow/sdc/${level}_func.sdc

# ============================================================================
# Violations on the extracted layout
# ============================================================================

proc eco_violations {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set gates [llength [slow_clock_gates]]
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d clock gates over %.0f ps" \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $capacitance $gates $::clock_gate_slew]
    return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || $gates > 0}]
}

# ============================================================================
# Clock gates
# ============================================================================

# A clock gate's output is a clock net with the clock-path transition limit
# of 70 ps, which repair_design leaves alone. On run R09's routed slice the
# index update gate (ICGx1) drove 7.9 fF at 131 ps; ICGx3 in its place read
# 51 ps. A gate over 90% of the limit steps up one size at a time.
set clock_gate_slew 63
set clock_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc slow_clock_gates {} {
    set slow {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $pin slew_max] > $::clock_gate_slew} { lappend slow $cell }
    }
    return $slow
}

proc upsize_clock_gates {} {
    set swapped 0
    foreach cell [slow_clock_gates] {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        while {[get_property $pin slew_max] > $::clock_gate_slew} {
            if {![regexp {^(ICGx[0-9]+)(_.*)$} [get_property $cell ref_name] -> size suffix]} break
            set next [lsearch $::clock_gate_sizes $size]
            if {$next < 0 || $next + 1 >= [llength $::clock_gate_sizes]} break
            replace_cell $cell [lindex $::clock_gate_sizes [expr {$next + 1}]]$suffix
            incr swapped
        }
        puts [format "eco: %s is %s at %.1f ps" [get_full_name $cell] [get_property $cell ref_name] [get_property $pin slew_max]]
    }
    puts "eco: $swapped clock gate size steps"
}

# ============================================================================
# Dead buffers
# ============================================================================

# The stitch moves each scan_out port onto its chain's last flop and leaves
# the buffer of the RTL's constant driving a net without loads, which the
# netlist would then write under the port's name. Buffers, inverters and tie
# cells that drive nothing are removed, cone by cone.
proc dead_cells {block} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set loaded 1 }
        }
        if {!$loaded && ![string match clkload* [$inst getName]]} { lappend dead $inst }
    }
    return $dead
}

proc remove_dead_cells {block} {
    set touched {}
    set removed 0
    while {[llength [set dead [dead_cells $block]]]} {
        foreach inst $dead {
            set outputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$iterm isOutputSignal]} { lappend outputs $net } else { dict set touched [$net getName] 1 }
            }
            odb::dbInst_destroy $inst
            foreach net $outputs { odb::dbNet_destroy $net }
            incr removed
        }
    }
    set nets {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    puts "eco: $removed cells without loads removed"
    return $nets
}

# ============================================================================
# Repair round
# ============================================================================

# The pins of each routed signal net, by instance and pin name.
proc net_connections {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Clears the guides of every net outside the round, so that the router
# keeps its wires.
proc keep_wires {block nets} {
    set kept 0
    foreach net [$block getNets] {
        if {![dict exists $nets [$net getName]] && [llength [$net getGuides]]} {
            $net clearGuides
            incr kept
        }
    }
    puts "eco: $kept nets keep their wires"
}

# The nets that a failed detailed route names, by net or by a pin without
# an access point (DRT-1231), whose name the router prints escaped.
proc broken_nets {block text} {
    set text [join [lsearch -all -inline [split $text \n] *ERROR*] \n]
    set names {}
    foreach {match name} [regexp -all -inline {[Nn]et ([^ \n,]+)} $text] { lappend names $name }
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        foreach form [list [string range $pin 0 [expr {$slash - 1}]] [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]] {
            set inst [$block findInst $form]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
            break
        }
    }
    return [lsort -unique $names]
}

# The signal nets of the cells within a window around each changed cell,
# other than clock nets and nets of more than neighbour_pins pins, which are
# left out to keep the reroute local.
set neighbour_window {1.08 0.27}
set neighbour_pins 30
proc neighbour_nets {block changed known} {
    set dbu [$block getDbUnitsPerMicron]
    set dx [expr {int([lindex $::neighbour_window 0] * $dbu)}]
    set dy [expr {int([lindex $::neighbour_window 1] * $dbu)}]
    set bucket [expr {5 * $dbu}]
    set grid [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
            for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
                dict lappend grid $i,$j $inst
            }
        }
    }
    set found [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $dx}]
        set x1 [expr {[$box xMax] + $dx}]
        set y0 [expr {[$box yMin] - $dy}]
        set y1 [expr {[$box yMax] + $dy}]
        for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
            for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
                if {![dict exists $grid $i,$j]} continue
                foreach other [dict get $grid $i,$j] {
                    set near [$other getBBox]
                    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                        set name [$net getName]
                        if {[dict exists $known $name] || [dict exists $found $name]} continue
                        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::neighbour_pins} continue
                        dict set found $name $net
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# The violations left in a detailed-route report of the router.
proc route_markers {file} {
    if {![file exists $file]} { error "eco: no router report $file" }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Only new and resized cells may move, so the rest are locked around the
# legalization and the router rebuilds just the wires whose pins changed.
set violations [eco_violations]
if {$violations || [llength [dead_cells $block]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
    global_route -start_incremental
    set dead_nets [remove_dead_cells $block]

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set connections_before [net_connections $block]

    upsize_clock_gates
    repair_design -slew_margin 5 -cap_margin 5 -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin 0 -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            lappend changed $inst
        }
    }
    set_placement_padding -global -left $placement_padding -right $placement_padding
    detailed_placement -max_displacement {50 20}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }

    set nets {}
    foreach net $dead_nets {
        dict set nets [$net getName] $net
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    # A buffer that repair takes out merges two nets into one that keeps a
    # wire to the removed cell's pins, so every net whose pins differ from
    # before the round is rerouted as well.
    set connections_after [net_connections $block]
    dict for {name pins} $connections_after {
        if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
            dict set nets $name [$block findNet $name]
        }
    }
    # The round on run R10's slice stalled at 427 markers, all M1 and M2
    # spacing around moved cells, with the neighbours' wires held. The nets
    # of the cells beside each changed cell are rerouted too.
    set neighbour_nets [neighbour_nets $block $changed $nets]
    foreach net $neighbour_nets { dict set nets [$net getName] $net }
    puts "eco: [llength $neighbour_nets] nets of neighbouring cells rerouted"
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $changed] cells changed, [dict size $nets] nets rerouted"
    global_route -end_incremental -congestion_report_file $report_dir/5_4_congestion.rpt

    # The routed database keeps every net's guides, and the router reroutes
    # each net that has one: on run R09's slice it rerouted all 35,786 nets
    # over their old wires. Only the nets of this round keep their guides.
    keep_wires $block $nets
    write_db $stage_dir/5_4_eco_placed.odb

    # A net that the router finds broken has its wire taken off and is
    # routed again from a new guide, up to three times. If it still fails,
    # the unchanged copy written above stands as the stage's database, and
    # the stage ends there without reports.
    # A net that the router finds broken (DRT-1231 on a pin that the round
    # left alone, seen on run R09) loses its wire and is routed again from a
    # new guide, up to three times. If it still fails, the unchanged copy
    # written above stands as the stage's database.
    # The router's passes are bounded: on run R10 they took about 12 minutes
    # each at 8 threads and stalled from the sixth on.
    set route_passes 12
    set routed 0
    for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -droute_end_iter $route_passes -verbose 1
            if {[check_antennas]} {
                repair_antennas
                detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -droute_end_iter $route_passes -verbose 1
            }
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            set routed 1
            break
        }
        set broken [broken_nets $block "$text\n$message"]
        puts "eco: detailed routing attempt $attempt failed ($message) on [llength $broken] nets: [lrange $broken 0 9]"
        if {![llength $broken]} break
        foreach name $broken {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            dict set nets $name $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -congestion_iterations 100
        keep_wires $block $nets
    }
    if {!$routed} {
        puts "eco: repair round failed in detailed routing, the routed database stands"
        exit 0
    }
    # A round whose routing does not end clean is not taken.
    set markers [route_markers $report_dir/5_4_eco_drc.rpt]
    if {$markers > 0} {
        puts "eco: repair round left $markers router markers after $route_passes passes, the routed database stands"
        exit 0
    }
    write_db $stage_dir/5_4_eco.odb
    annotate_parasitics $kit/rcx_patterns.rules $stage_dir/5_4_eco.spef
    read_constraints $repository/flow/sdc/${level}_func.sdc
    eco_violations
}

# ============================================================================
# Reports
# ============================================================================

utl::teeFileBegin $report_dir/5_4_eco.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_grade_derates
utl::teeFileEnd
