# ============================================================================
# eco.tcl
# Repair round on the routed database
# ============================================================================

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
file mkdir $report_dir
set stage_start [clock seconds]
# The round follows the swap stage, whose flavour swaps keep every cell's
# outline, pins and wires, so the routed stage's SPEF is still this
# layout's extraction.
read_db $stage_dir/5_4_swap.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Hold repair may use the kit's delay cells, which the kit's list bars,
# because a chain of plain buffers took one cell for every 10 ps. HB1 stays
# barred: on a long net it drove 127 ps of transition (run R13's slice).
# They are freed only for the hold repair: freed for the whole round, the
# transition repair took HB2xp67 as repeaters on the routed top, one of
# them before 90 um of M5 at 414 ps, and setup fell to -182.7 ps (run R18).
set hold_delay_cells {*/HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}

# A level whose global route may end with some overflow (the top, see its
# closure) lets the round's incremental routes end so too; the detailed
# router resolves them or the round is not taken.
set grt_allow [expr {[info exists grt_residual_overflow] && $grt_residual_overflow > 0 ? "-allow_congestion" : ""}]

# The routed database stands as the stage's result unless a round is taken.
# It is written under a name of its own and becomes the stage's result only
# when the stage ends (finish): a round stopped midway by a kill left
# 5_5_eco.odb newer than its checksum, and make took the unrepaired
# database as the round's result (run R22).
file delete -force $stage_dir/5_5_eco.odb
write_db $stage_dir/5_5_eco_standing.odb

# A round runs in up to two sessions (flow/scripts/eco_sessions.sh). A
# router stopped by a pin without an access point leaves no wires to start
# again from in its session, so the first session names the pins' cells in
# pin_cells_file and the second releases the nets over them as well.
set eco_session [expr {[info exists ::env(FLOW_ECO_SESSION)] ? $::env(FLOW_ECO_SESSION) : 1}]
set eco_sessions [expr {[info exists ::env(FLOW_ECO_SESSIONS)] ? $::env(FLOW_ECO_SESSIONS) : 1}]
set pin_cells_file $stage_dir/5_5_eco_pin_cells.txt
set pin_cells {}
if {$eco_session == 1} {
    file delete -force $pin_cells_file
} elseif {[file exists $pin_cells_file]} {
    set handle [open $pin_cells_file]
    foreach name [split [string trim [read $handle]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no cell $name of $pin_cells_file" }
        lappend pin_cells $inst
    }
    close $handle
}
file delete -force $stage_dir/5_5_eco.spef $report_dir/5_5_eco.rpt $report_dir/5_5_eco_drc.rpt

# The round times the functional mode as sign-off does, with scan_en held at
# 0 and the port budgets as the specification gives them: the placement's
# view (flow_scan_free) tightens every port's hold by 40 ps and read -36 ps
# on run R13's routed slice, where sign-off read +4 ps. The routed stage's
# SPEF is the extraction of this very layout. The port budgets follow the
# registers' mean clock arrival, which the constraints measure when they are
# read, so they are read on the parasitics.
read_parasitics $stage_dir/5_3_route.spef
read_constraints $repository/flow/sdc/${level}_func.sdc

proc elapsed {} {
    return "[expr {[clock seconds] - $::stage_start}] s"
}

# Every outcome of the stage ends here with one line, and the routed
# database stands unless a round was taken.
proc finish {message} {
    if {[string match "*next session" $message]} {
        file delete -force $::stage_dir/5_5_eco_standing.odb
    } elseif {[string match "repair round taken*" $message]} {
        file copy -force $::stage_dir/5_5_eco_routed.odb $::stage_dir/5_5_eco.odb
        file copy -force $::stage_dir/5_5_eco_routed.spef $::stage_dir/5_5_eco.spef
        file delete -force $::stage_dir/5_5_eco_standing.odb
    } else {
        file rename -force $::stage_dir/5_5_eco_standing.odb $::stage_dir/5_5_eco.odb
    }
    puts "eco: $message ([elapsed])"
    set handle [open $::report_dir/5_5_eco.rpt a]
    puts $handle "eco: $message"
    close $handle
    exit 0
}

# ============================================================================
# Violations on the extracted layout
# ============================================================================

# Setup and hold in ps, the transition and capacitance misses and the worst
# transition over its limit, and the clock gates over their own limit.
proc eco_violations {} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set slew_limit [sta::max_slew_check_limit]
    set worst_slew [expr {$slew_limit - [sta::max_slew_check_slack]}]
    set gates [llength [slow_clock_gates]]
    return [dict create setup $setup hold $hold slew $slew worst_slew $worst_slew \
        slew_limit $slew_limit capacitance $capacitance gates $gates]
}

proc report_violations {when violations} {
    dict with violations {
        set line [format "eco: %s: setup %.1f ps, hold %.1f ps, %d transition misses (worst %.1f ps against %.0f ps), %d capacitance misses, %d clock gates over %.0f ps" \
            $when $setup $hold $slew $worst_slew $slew_limit $capacitance $gates $::clock_gate_slew]
    }
    puts $line
    set handle [open $::report_dir/5_5_eco.rpt a]
    puts $handle $line
    close $handle
}

proc failing {violations} {
    dict with violations {
        return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0 || $gates > 0}]
    }
}

# A round is worse where a failing check fails by more, or more pins miss
# their transition or capacitance limit.
proc worse {after before} {
    set reasons {}
    foreach check {setup hold} {
        set now [dict get $after $check]
        if {$now < 0 && $now < [dict get $before $check] - 0.5} { lappend reasons $check }
    }
    foreach check {slew capacitance gates} {
        if {[dict get $after $check] > [dict get $before $check]} { lappend reasons $check }
    }
    return $reasons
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
        if {[touches_keep_out [sta::sta_to_db_inst $cell]]} {
            puts "eco: [get_full_name $cell] lies in or drives into a keep-out box and keeps its size"
            continue
        }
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
# Clock sinks
# ============================================================================

# Clock buffers for sinks, sized for one leaf of a few registers.
set sink_buffer     BUFx4f_ASAP7_75t_SL
# Port registers may lie 5% of their clock's period (62.5 ps at 1.25 ns)
# from the registers' mean clock arrival in sign-off. The round delays those
# that lie more than port_arrival_aim of the period before it (50 ps for
# core_clk), so that the new route keeps some room.
set port_arrival_aim 0.04

# The output of a buffer, inverter or clock gate drives a loaded net.
proc drives_branch {inst} {
    if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 1 }
    }
    return 0
}

# Register clock pins on a clock net that also drives a loaded buffer or
# clock gate sit one level above their leaf: on run R16's routed top,
# u_drain.capture_live hung on a branch net of the capture_data tree beside
# six leaf buffers and read 88.5 ps of clock transition at TT, against the
# sign-off's 60 ps. Such pins get a leaf buffer of their own. Macro and
# slice clock pins are left where the tree put them. Returns
# {net {pins}}, pins as timer objects.
proc branch_sinks {} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $found $name]} {
            set branch 0
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && [drives_branch [$other getInst]]} { set branch 1; break }
            }
            dict set found $name [expr {$branch ? {} : "leaf"}]
        }
        if {[dict get $found $name] ne "leaf"} { dict lappend found $name $pin }
    }
    return [dict filter $found script {name pins} { expr {$pins ne "leaf"} }]
}

# Register clock pins whose transition at SS exceeds clock_pin_aim, on a
# leaf net with a far sink, get a leaf buffer of their own as well. Sign-off
# judges clock pins at 60 ps at TT, where they read about 0.93 of their SS
# figure: on run R20's final u_ring.g_node[2].u_node.frame[7] read 67.8 ps
# at SS and 63.2 ps at TT, the farthest of the four sinks of a BUFx12f
# whose other three read 28 to 33 ps. Macro and slice clock pins are left
# where the tree put them. Returns {net {pins}}, pins as timer objects.
set clock_pin_aim 60.0
proc slow_clock_pins {aim} {
    set found [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $aim} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend found [$net getName] $pin
        puts [format "eco: clock pin %s reads %.1f ps at the first corner" [get_full_name $pin] $slew]
    }
    return $found
}

# The registers on a path from an input port or to an output port.
proc port_registers {} {
    set found [dict create]
    foreach port [all_inputs -no_clocks] {
        foreach cell [get_fanout -from $port -endpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells] { dict set found [get_full_name $cell] 1 }
    }
    return $found
}

# Port registers whose clock arrives more than the aim before the mean of
# every register of the clock at the first corner, which the port budgets
# count from. Returns {net {pins}} and logs each pin.
proc early_port_registers {clock} {
    set ports [port_registers]
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {[lindex [dict values $means] 0] * 1e12}]
    set aim [expr {$::port_arrival_aim * [get_property [get_clocks $clock] period]}]
    set found [dict create]
    set count 0
    dict for {pin corners} $pins {
        if {![dict exists $ports [get_full_name [$pin instance]]]} continue
        incr count
        set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
        if {$mean - $arrival <= $aim} continue
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend found [[$iterm getNet] getName] $pin
        puts [format "eco: port register %s clocked at %.1f ps, %.1f ps before the mean of %.1f ps" \
            [get_full_name $pin] $arrival [expr {$mean - $arrival}] $mean]
    }
    puts [format "eco: %d port registers of %s, mean register arrival %.1f ps, %d nets with registers more than %.1f ps early" \
        $count $clock $mean [dict size $found] $aim]
    return $found
}

# One buffer for the given pins of each net, beside their centre.
proc buffer_clock_sinks {groups label} {
    set inserted 0
    dict for {name pins} $groups {
        if {[dict exists $::keep_out_nets $name]} {
            puts "eco: $label: $name has a wire in a keep-out box; its [llength $pins] clock pins stay"
            continue
        }
        set x 0
        set y 0
        foreach pin $pins {
            set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set centre [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
        # Without a name the command stops in the database (segmentation
        # fault in makeNewInstName on run R16's top); it numbers the names.
        insert_buffer -buffer_cell $::sink_buffer -load_pins $pins -location $centre \
            -buffer_name eco_clkbuf -net_name eco_clknet
        puts "eco: $label: [llength $pins] clock pins of $name behind a $::sink_buffer"
        incr inserted
    }
    return $inserted
}

# ============================================================================
# Split nets
# ============================================================================

# Both levels upsize the drivers of their transition misses (below). The
# slice ran repair_design until run R22, whose round inserted 159 cells for
# two slew misses and 157 hold endpoints and whose route stopped twice on a
# pin without an access point. The settings stand here, not in the level's
# closure, which the earlier stages read too.
#
# The top's 158 misses of run R16 are wires that cross the drain's staging
# macros (y 188.9 to 272.9 um, eight in a row from x 193 to 351 um) between
# repeaters at the macros' two edges: 84 um of macro, about 93 um of wire on
# M3 in the channels. A split's middle lies inside a macro, so the placer
# put the split repeaters up to 50 um aside, where their loads read up to
# 260 ps; a probe found no free site within 20 um of two such middles
# (run R19, split mode, see below). These nets need an upper-layer
# crossing or sites in the macro row, which the round cannot give.
#
# Routed again with M3's capacity over the macro row cut by 90%, the top's
# crossings run on M5 and M7 (commit 3aee967), and the misses left after
# the swap stage are 78 pins, most of them about 90 um of M5 driven by a
# BUFx3 to BUFx6f at 117 to 136 ps (run R20). M5 has about a third of M3's
# resistance, so the top's round upsizes each such net's driver (upsize
# mode, below).
set eco_transition_repair upsize
set eco_split_aim         105
# The sign-off's data transition limit (ps), over which a net is split
# once its driver is upsized.
set eco_split_limit       110

# Boxes (um) where the round changes nothing: no cell in them is changed or
# placed, and no net with a wire in them is routed again, since the router
# leaves its last markers there. Every round on the top since run R17 left
# its last markers at the south-east corner of u_slice0 (190.4, 325.1 um),
# where the slice's output pins meet the channel: 3 of 4 in run R20's
# round, and all 11 of run R21's first round, at x 190 to 197.4 um and
# y 318 to 325 um; the clean-up's reroute of the 912 nets within 2 um of
# them left 231 transition misses (run R20). The box holds the corner and
# 5 um more on every side of those markers.
set eco_keep_out [dict create wb_slice {} wb_top {{185.0 313.0 202.5 330.0}}]

# On run R16's routed top, 129 nets held the 158 transition misses: each is
# driven by a repeater and runs about 93 um, 2.97 kohm and 20 fF on its
# extracted wire (net79221), so that even a BUFx24 in the driver's place
# left 100 to 147 ps at their loads (scratch probe on the extracted layout).
# The wire itself sets the transition; half its length carries a quarter of
# its wire delay. So a level whose eco_transition_repair is split gets one
# repeater on each such net, halfway between the driver and the loads over
# eco_split_aim, which it then drives. The aim lies 5 ps under the 110 ps
# limit, for the neighbours that the round reroutes: at 99 ps it listed 608
# nets. The nets are listed on the extracted layout before the round
# changes anything, since the timer sees no wire on a net that the round
# makes (run R18). On run R16's top it split 287 nets, left 24 router
# markers, and its layout read setup -48.8 ps and 47 transition misses
# (run R19).
set split_buffer BUFx6f_ASAP7_75t_SL

# The data pins over the aim (ps), read from the timer's report with the
# data transition limit set to the aim; the constraints are read again
# afterwards. A line of the report that does not parse stops the stage.
proc split_nets_list {aim} {
    set_max_transition $aim [current_design]
    set_max_transition -data_path $aim [all_clocks]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    read_constraints $::repository/flow/sdc/${::level}_func.sdc
    set found [dict create]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|Pin +Limit|-+$)} $line]} continue
        if {![regexp {^(\S+) +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            error "eco: unparsed line in the transition report: $line"
        }
        # The report lists driver outputs too; their loads are listed
        # with them. A port stays as it is.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco: port $name is not split"
            continue
        }
        if {[get_property $pin direction] ne "input"} continue
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] eq "CLOCK"} continue
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            puts "eco: $name is not driven by one cell pin and is not split"
            continue
        }
        set key [$net getName]
        if {![dict exists $found $key]} { dict set found $key [list $drivers {}] }
        lassign [dict get $found $key] driver loads
        dict set found $key [list $driver [concat $loads [list $pin]]]
    }
    puts "eco: [dict size $found] nets with data pins over $aim ps to split"
    return $found
}

# A level whose eco_transition_repair is upsize steps each listed net's
# driver, where it is a buffer, up the ladder below in its own flavour
# until every load of the net reads at most the aim on the net's extracted
# wire and the driver's own inputs stay within it too. Where no size meets
# both, the size with the lowest load transition whose inputs meet the aim
# is kept, or the driver's own size.
#
# The size kept must also find a free place, with the round's padding,
# in its row or a row beside it within a few microns (upsize_place below),
# where it is put and locked before the other new cells are legalized;
# else the next smaller size that finds one is taken. The loads of the
# driver's input nets must stay at or under the aim, or no worse than
# before: judged at the driver's own input pin alone, a larger input pin
# could push the other loads of its input net over the limit. On run R20
# the 220 upsized drivers
# were legalized with the other new cells, the 5 um reach failed (DPL-0036)
# and the 50 um reach took some of them away from the wires they were sized
# for; the clean-up then released 912 nets around four markers at the
# northern slice's south-east corner, and the rerouted nets there read up to
# 231.8 ps (12 of the 229 pin lines over the limit in the clean-up's
# report were on nets of under 10 um HPWL, run R20).
set upsize_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

# Row segments (with their orientation) and the placed cells and hard
# blockages in each row, keyed by the row's y (database units), read once
# the fillers are removed.
proc row_occupancy {block} {
    set rows [dict create]
    set site 0
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set site [[$row getSite] getWidth]
        set height [[$row getSite] getHeight]
    }
    set cells [dict create]
    foreach y [dict keys $rows] { dict set cells $y {} }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        for {set y [expr {[$box yMin] - ([$box yMin] % $height)}]} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $rows $y]} {
                dict lappend cells $y [list [$box xMin] [$box xMax] [$inst getName]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach y [dict keys $rows] {
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend cells $y [list [$box xMin] [$box xMax] blockage]
            }
        }
    }
    return [list $rows $cells $site $height]
}

# Where the instance, given the new width, fits with the padding (sites)
# on each side: in its own row or up to upsize_rows rows above or below,
# within upsize_reach (um) of its centre, as near to it as can be. Returns
# {x y orientation} in database units, or "" where no place is free.
# On run R20's swap stage (scratch), two rows and 3 um held 30 of 227
# drivers to a smaller size and left 28 pins over on the unchanged wires;
# four rows and 6 um held none and left 16.
set upsize_rows  4
set upsize_reach 6.0

# Keep-out boxes in database units, and the nets with a wire in them.
set keep_out_boxes {}
set keep_out_nets [dict create]
set keep_out_shapes [dict create]
proc read_keep_out {block} {
    set dbu [$block getDbUnitsPerMicron]
    set ::keep_out_boxes [lmap box [dict get $::eco_keep_out $::level] {
        lmap value $box { expr {round($value * $dbu)} }
    }]
    set ::keep_out_nets [dict create]
    set ::keep_out_shapes [dict create]
    if {![llength $::keep_out_boxes]} return
    foreach net [nets_over $block $::keep_out_boxes 99] { dict set ::keep_out_nets [$net getName] 1 }
    # The M1 and M2 shapes of those nets anywhere, in 2 um buckets: a cell
    # placed under one would have that net routed again.
    set bucket [expr {2 * $dbu}]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set count 0
    foreach name [dict keys $::keep_out_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] > 2} continue
                } elseif {[[$item cget -layer] getRoutingLevel] > 2} {
                    continue
                }
                set box [$shape getBox]
                set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
                    for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
                        dict lappend ::keep_out_shapes $i,$j $entry
                    }
                }
                incr count
            }
        }
    }
    puts "eco: [llength $::keep_out_boxes] keep-out boxes hold wires of [dict size $::keep_out_nets] nets, with $count M1 and M2 shapes"
}

# A box (database units) under an M1 or M2 shape of a net in a keep-out
# box, within the footprint margin.
proc under_keep_out_net {box} {
    if {![llength $::keep_out_boxes]} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {int($::footprint_margin * $dbu)}]
    set bucket [expr {2 * $dbu}]
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            if {![dict exists $::keep_out_shapes $i,$j]} continue
            foreach other [dict get $::keep_out_shapes $i,$j] {
                lassign $other a0 b0 a1 b1
                if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} { return 1 }
            }
        }
    }
    return 0
}

proc in_keep_out {box} {
    lassign $box x0 y0 x1 y1
    foreach other $::keep_out_boxes {
        lassign $other a0 b0 a1 b1
        if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} { return 1 }
    }
    return 0
}

# A cell that lies in a keep-out box or has a pin on a net with a wire in
# one is not changed.
proc touches_keep_out {inst} {
    if {[in_keep_out [instance_box $inst]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $::keep_out_nets [$net getName]]} { return 1 }
    }
    return 0
}
proc upsize_place {inst width padding} {
    set box [$inst getBBox]
    return [free_place [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $width $padding \
        $::upsize_reach $::upsize_rows [$inst getName]]
}

# The free place for a cell of the given width (database units), with the
# padding (sites) on each side, nearest to the point (centre x, row y) in
# that row or up to rows rows above or below and within reach (um); the
# named instance's own extent counts as free. {x y orientation} or "".
proc free_place {centre home width padding reach_um rows_reach name} {
    lassign $::occupancy rows cells site height
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {int($reach_um * $dbu)}]
    set home [expr {$home - ($home % $height)}]
    set best ""
    set best_cost ""
    for {set step -$rows_reach} {$step <= $rows_reach} {incr step} {
        set y [expr {$home + $step * $height}]
        if {![dict exists $rows $y]} continue
        set occupants [lsort -integer -index 0 [lsearch -all -inline -not -exact -index 2 [dict get $cells $y] $name]]
        foreach segment [dict get $rows $y] {
            lassign $segment s0 s1 orientation
            if {$s1 < $centre - $reach - $width || $s0 > $centre + $reach + $width} continue
            # Free gaps of the segment between the occupants.
            set start $s0
            set gaps {}
            foreach cell $occupants {
                lassign $cell c0 c1
                if {$c1 <= $s0 || $c0 >= $s1} continue
                if {$c0 > $start} { lappend gaps [list $start $c0] }
                if {$c1 > $start} { set start $c1 }
            }
            if {$s1 > $start} { lappend gaps [list $start $s1] }
            foreach gap $gaps {
                lassign $gap g0 g1
                set low [expr {$g0 + ($g0 == $s0 ? 0 : $padding * $site)}]
                set high [expr {$g1 - ($g1 == $s1 ? 0 : $padding * $site) - $width}]
                set low [expr {$s0 + int(ceil(double($low - $s0) / $site)) * $site}]
                set high [expr {$s0 + int(floor(double($high - $s0) / $site)) * $site}]
                if {$high < $low} continue
                set aim [expr {$s0 + round(double($centre - $width / 2 - $s0) / $site) * $site}]
                set x [expr {min(max($aim, $low), $high)}]
                set shift [expr {abs($x + $width / 2 - $centre)}]
                if {$shift > $reach} continue
                set place_box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
                if {[in_keep_out $place_box] || [under_keep_out_net $place_box]} continue
                set cost [expr {$shift + abs($y - $home)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $x $y $orientation]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# Moves the instance to its place and records its new extent in the rows.
proc move_in_row {inst place width} {
    lassign $::occupancy rows cells site height
    lassign $place x y orientation
    set name [$inst getName]
    dict for {row list} $cells {
        if {[lsearch -exact -index 2 $list $name] >= 0} {
            dict set cells $row [lsearch -all -inline -not -exact -index 2 $list $name]
        }
    }
    dict lappend cells $y [list $x [expr {$x + $width}] $name]
    set ::occupancy [list $rows $cells $site $height]
    $inst setOrient $orientation
    $inst setLocation $x $y
}

# The input pins of every net into the cell's inputs.
proc upstream_loads {cell} {
    set loads {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -of_objects $net -filter "direction == input"] { lappend loads $load }
    }
    return $loads
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# Transitions read from the timer in the constraints' unit (ps).
proc upsize_drivers {groups aim} {
    set resized 0
    set unmet 0
    set unfitted 0
    set kept 0
    set ::occupancy [row_occupancy [ord::get_db_block]]
    dict for {key value} $groups {
        lassign $value driver loads
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
            puts "eco: $name ($master) drives $key and is not a buffer; it keeps its size"
            incr unmet
            continue
        }
        if {[touches_keep_out [sta::sta_to_db_inst $cell]]} {
            puts "eco: $name on $key is kept: it or one of its nets lies in a keep-out box"
            incr kept
            incr unmet
            continue
        }
        set net [get_nets -of_objects $driver]
        set net_loads [get_pins -of_objects $net -filter "direction == input"]
        # Every load of the driver's input net, whose transition the larger
        # input pin raises: at or under the aim, or no worse than before.
        set inputs [upstream_loads $cell]
        set input_bound [expr {max($aim, [worst_slew $inputs])}]
        set best $master
        set best_slew [worst_slew $net_loads]
        set met 0
        foreach size [lrange $::upsize_ladder [expr {[lsearch $::upsize_ladder $base] + 1}] end] {
            set candidate ${size}_ASAP7_75t_$flavour
            if {[get_lib_cells -quiet */$candidate] eq ""} continue
            replace_cell $name $candidate
            set load_slew [worst_slew $net_loads]
            set input_slew [worst_slew $inputs]
            if {$input_slew > $input_bound} break
            if {$load_slew < $best_slew} {
                set best $candidate
                set best_slew $load_slew
            }
            if {$load_slew <= $aim} {
                set met 1
                break
            }
        }
        # The largest size up to the one chosen that finds a free place
        # near where the driver stands, judged from its own outline.
        replace_cell $name $master
        set db_inst [sta::sta_to_db_inst $cell]
        set fitted $master
        set place ""
        set candidates [lrange $::upsize_ladder [expr {[lsearch $::upsize_ladder $base] + 1}] [lsearch $::upsize_ladder [regsub {_ASAP7_75t_.*$} $best {}]]]
        foreach size [lreverse $candidates] {
            set candidate ${size}_ASAP7_75t_$flavour
            set lib_master [[ord::get_db] findMaster $candidate]
            if {$lib_master eq "NULL"} continue
            set found [upsize_place $db_inst [$lib_master getWidth] $::eco_padding]
            if {$found ne ""} {
                set fitted $candidate
                set place $found
                break
            }
        }
        if {$fitted ne $best} {
            incr unfitted
            puts "eco: $name on $key takes $fitted in place of $best, which finds no free place within $::upsize_reach um"
        }
        set best $fitted
        replace_cell $name $best
        if {$best ne $master} {
            incr resized
            move_in_row $db_inst $place [[$db_inst getMaster] getWidth]
            dict set ::in_place_cells $name [[$db_inst getMaster] getName]
        }
        set best_slew [worst_slew $net_loads]
        set met [expr {$best_slew <= $aim}]
        if {!$met} {
            incr unmet
            puts [format "eco: %s on %s stays over the aim at %.1f ps as %s" $name $key $best_slew $best]
        }
    }
    puts "eco: $resized drivers upsized where they stand, $unfitted held to a smaller size by their neighbours, $kept kept by the keep-out, $unmet nets stay over $aim ps on their extracted wires"
}

# One repeater for each listed net, halfway between its driver and the
# centre of the loads that it takes over.
proc split_nets {groups} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inserted 0
    dict for {name entry} $groups {
        lassign $entry driver loads
        lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] dx dy
        set x 0
        set y 0
        foreach pin $loads {
            set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        set count [llength $loads]
        set middle [list [expr {($dx + double($x) / $count) / 2.0 / $dbu}] [expr {($dy + double($y) / $count) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $::split_buffer -load_pins $loads -location $middle \
            -buffer_name eco_split -net_name eco_splitnet
        incr inserted
    }
    puts "eco: $inserted nets split by a $::split_buffer"
    return $inserted
}

# A level in upsize mode splits each net whose loads stay over the limit
# once its driver is upsized, with one repeater at the free place nearest
# to the middle between the driver and the loads' centre, within
# split_reach um and split_rows rows; a net with no free place there keeps
# its wire. On run R20's swap stage (scratch) the nets left over after
# upsizing were wires that a BUFx16f or BUFx24 could not drive: 105 um of
# M3 in one run (net78592), 66 um on M2 to M4 in the band between the
# slices (net81251), a 225 um detour (net79391) and a slice output's 220 um
# net. The repeater is placed and locked before the other new cells are
# legalized, as the upsized drivers are.
set split_reach 15.0
set split_rows  20
proc split_at_free_places {groups} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::split_buffer]
    set width [$master getWidth]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set skipped 0
    dict for {name entry} $groups {
        lassign $entry driver loads
        set net [get_nets -of_objects $driver]
        set all_loads [get_pins -of_objects $net -filter "direction == input"]
        if {[dict exists $::keep_out_nets [[sta::sta_to_db_net $net] getName]]} {
            puts "eco: $name has a wire in a keep-out box and is not split"
            incr skipped
            continue
        }
        if {[sta::sta_to_db_pin $driver] ne "NULL"} {
            lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] dx dy
        } else {
            puts "eco: $name is driven by a port and is not split"
            incr skipped
            continue
        }
        set x 0
        set y 0
        foreach pin $all_loads {
            set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        set count [llength $all_loads]
        set mx [expr {round(($dx + double($x) / $count) / 2.0)}]
        set my [expr {round(($dy + double($y) / $count) / 2.0)}]
        set place [free_place $mx $my $width $::eco_padding $::split_reach $::split_rows ""]
        if {$place eq ""} {
            puts [format "eco: %s has no free place within %.0f um of its middle (%.1f, %.1f) and is not split" $name $::split_reach [expr {$mx / double($dbu)}] [expr {$my / double($dbu)}]]
            incr skipped
            continue
        }
        lassign $place px py orientation
        set before [lmap inst [$block getInsts] { $inst getName }]
        insert_buffer -buffer_cell $::split_buffer -load_pins $all_loads \
            -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
            -buffer_name eco_split -net_name eco_splitnet
        set new {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $master && [string match eco_split* [$inst getName]] && [$inst getName] ni $before} { lappend new $inst }
        }
        if {[llength $new] != 1} { error "eco: the split of $name made [llength $new] new repeaters" }
        set inst [lindex $new 0]
        move_in_row $inst $place $width
        dict set ::in_place_cells [$inst getName] [$master getName]
        puts [format "eco: %s split by %s at (%.1f, %.1f), %.1f um from its middle" $name [$inst getName] \
            [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {(abs($px - $mx) + abs($py - $my)) / double($dbu)}]]
        incr inserted
    }
    puts "eco: $inserted nets split at a free place, $skipped not split"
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
# Nets to reroute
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

# The kit's three flavours of a cell share one outline and one pin
# geometry, so a cell that only changed flavour keeps its place and wires.
proc same_footprint {old new} {
    set pattern {^(.*)_ASAP7_75t_(R|L|SL)$}
    return [expr {[regexp $pattern $old -> old_base] && [regexp $pattern $new -> new_base] && $old_base eq $new_base}]
}

# The nets with a wire or via on M1 or M2 over any of the given boxes,
# grown by the margin. A cell that lands under another net's M1 or M2 wire
# leaves the router a spacing marker that it cannot clear while that wire is
# held.
set footprint_margin 0.072
proc nets_over {block boxes {top_level 2}} {
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {int($::footprint_margin * $dbu)}]
    set bucket [expr {2 * $dbu}]
    set grid [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        for {set i [expr {[lindex $grown 0] / $bucket}]} {$i <= [lindex $grown 2] / $bucket} {incr i} {
            for {set j [expr {[lindex $grown 1] / $bucket}]} {$j <= [lindex $grown 3] / $bucket} {incr j} {
                dict lappend grid $i,$j $grown
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {!$hit && [$paths getNextShape $item]} {
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] > $top_level} continue
                } elseif {[[$item cget -layer] getRoutingLevel] > $top_level} {
                    continue
                }
                set box [$shape getBox]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                for {set i [expr {$x0 / $bucket}]} {!$hit && $i <= $x1 / $bucket} {incr i} {
                    for {set j [expr {$y0 / $bucket}]} {!$hit && $j <= $y1 / $bucket} {incr j} {
                        if {![dict exists $grid $i,$j]} continue
                        foreach other [dict get $grid $i,$j] {
                            lassign $other a0 b0 a1 b1
                            if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

proc instance_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Nets whose wire meets a standard cell's pin at a vertex on an edge of the
# router's first-pass workers, which are 7 gcells wide from the gcell grid's
# origin. The router stopped on three such scan-enable pins on run R22's
# top (DRT-1231): the worker beyond the edge holds a sliver of the pin and
# none of its access points. Their wires are rerouted with the round.
proc worker_edge_nets {block} {
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set x_origin [lindex $xs 0]
    set y_origin [lindex $ys 0]
    set x_step [expr {7 * ([lindex $xs 1] - $x_origin)}]
    set y_step [expr {7 * ([lindex $ys 1] - $y_origin)}]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        set vertices {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            set point [$path cget -point]
            set points [list [list [$point getX] [$point getY] [$path cget -layer]]]
            while {[$paths getNextShape $item]} {
                set point [$item cget -point]
                set shape [$item cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} continue
                    lappend points [list [$point getX] [$point getY] [$via getBottomLayer]]
                    lappend points [list [$point getX] [$point getY] [$via getTopLayer]]
                } else {
                    lappend points [list [$point getX] [$point getY] [$item cget -layer]]
                }
            }
            foreach vertex $points {
                lassign $vertex x y
                if {($x - $x_origin) % $x_step == 0 || ($y - $y_origin) % $y_step == 0} { lappend vertices $vertex }
            }
        }
        if {![llength $vertices]} continue
        set vertices [lsort -unique $vertices]
        set hit 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isCore]} continue
            set outline [$inst getBBox]
            set left [$outline xMin]
            set bottom [$outline yMin]
            set width [expr {[$outline xMax] - $left}]
            set height [expr {[$outline yMax] - $bottom}]
            set orient [$inst getOrient]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set x0 [$geometry xMin]
                    set x1 [$geometry xMax]
                    set y0 [$geometry yMin]
                    set y1 [$geometry yMax]
                    if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                    if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                    foreach vertex $vertices {
                        lassign $vertex x y layer
                        if {[$geometry getTechLayer] eq $layer
                            && $x >= $left + $x0 && $x <= $left + $x1 && $y >= $bottom + $y0 && $y <= $bottom + $y1} {
                            puts "eco: [$inst getName]/[[$iterm getMTerm] getName] meets the wire of [$net getName] at ($x, $y) on a worker edge"
                            set hit 1
                        }
                    }
                }
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

# ============================================================================
# Incremental routing
# ============================================================================

# Takes the wires off the given nets and gives them new guides, inside an
# incremental global route. The routed database holds no guides, and the
# global router guides only the nets that it marks itself, so each net is
# handed to it.
proc release_nets {block nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        give_back_rule $net
        grt::add_net_to_route $net
    }
    if {[catch {global_route -end_incremental {*}$::grt_allow} message]} {
        finish "repair round not taken: global route of the round failed ($message), the routed database stands"
    }
}

# Non-default rules of kept wires
# The router checks a kept wire against its net's non-default rule but has
# no guide by which to move it. On run R13's routed slice, unchanged, clock
# wires under the tree builder's rules (CTS_NDR_36, CTS_NDR_104) ran closer
# than the rule to the rails, an ICG pin and a neighbour, and gave M1 and M2
# spacing markers that no pass cleared, so the rule is held off the kept
# nets while the router runs.
set held_rules [dict create]

proc hold_rules {block} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        dict set ::held_rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
    puts "eco: non-default rule held off [dict size $::held_rules] nets that keep their wires"
}

proc give_back_rule {net} {
    set name [$net getName]
    if {![dict exists $::held_rules $name]} return
    $net setNonDefaultRule [dict get $::held_rules $name]
    dict unset ::held_rules $name
}

proc give_back_rules {block} {
    dict for {name rule} $::held_rules {
        set net [$block findNet $name]
        if {$net ne "NULL"} { $net setNonDefaultRule $rule }
    }
    set ::held_rules [dict create]
}

# Clears the guides of every net outside the given ones, so that the router
# keeps their wires. A given net with neither wire nor guide would be left
# open.
set joined {}
proc keep_wires {block nets} {
    set kept 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $nets [$net getName]]} {
            if {[$net getWire] eq "NULL" && [llength [$net getGuides]]} {
                # The incremental global route took this net's wire with
                # it, as it did for both nets of a flavour-swapped cell
                # on the routed top (run R18): it is routed with the round.
                dict set ::nets [$net getName] $net
                lappend ::joined [$net getName]
            } elseif {[llength [$net getGuides]]} {
                $net clearGuides
                incr kept
            } elseif {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unguided [$net getName]
            }
        } elseif {![llength [$net getGuides]] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unguided [$net getName]
        }
    }
    puts "eco: $kept nets keep their wires"
    if {[info exists ::joined] && [llength $::joined]} {
        puts "eco: [llength $::joined] nets that lost their wires are routed with the round: [lrange $::joined 0 9]"
        set ::joined {}
    }
    if {[llength $unguided]} {
        finish "repair round not taken: [llength $unguided] nets of the round have no guide, e.g. [lrange $unguided 0 4], the routed database stands"
    }
}

# The violations left in the router's report.
proc route_markers {file} {
    if {![file exists $file]} { error "no router report $file" }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# The router is called once and stops by itself when no marker is left. A
# second call in the same session drops the wires of the nets that the
# first one routed, and single-step mode stops on checkConnectivity after
# its first pass. On run R16's top the first round's markers fell by pass
# as 18407 1414 757 291 194 108 90 82 82 45 43 43 37, all 37 left in one
# 10 um box at the mouth of the channel between the northern slices, and
# the later passes took 0.5 to 4 minutes each (run R17), so the router
# gets 24.
set route_passes 24

# Returns the markers left and logs the count after each pass. A router
# error is raised with the router's output, so that the pins that it names
# can be read.
proc route_once {label} {
    set started [clock seconds]
    file delete -force $::report_dir/5_5_eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::report_dir/5_5_eco_drc.rpt -droute_end_iter $::route_passes -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {$failed} { error "$message\n$text" }
    set counts {}
    foreach {match count} [regexp -all -inline {Completing 100% with (\d+) violations} $text] { lappend counts $count }
    set markers [route_markers $::report_dir/5_5_eco_drc.rpt]
    puts "eco: $label: markers by pass [join $counts { }], $markers left ([expr {[clock seconds] - $started}] s)"
    return $markers
}

# The router leaves no marker for a net that it did not route.
proc open_nets {nets} {
    set open {}
    dict for {name net} $nets {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open $name }
    }
    return $open
}

# ============================================================================
# Round
# ============================================================================

set before [eco_violations]
report_violations before $before
# The grade's derates as the session measures them, logged by every round
# whether or not it is taken.
report_grade_derates
if {![failing $before] && ![llength [dead_cells $block]]} {
    finish "nothing to repair, the routed database stands"
}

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
# As in the global route stage, a level whose closure names
# below_gate_layers routes the clock nets below its gates as signal nets.
set below_gate_nets {}
if {[info exists below_gate_layers] && $below_gate_layers eq "signal"} {
    set below_gate_nets [route_below_gates_as_signals]
}
set filler_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend filler_masters [[$inst getMaster] getName] }
}
set filler_masters [lsort -unique $filler_masters]
if {[llength $filler_masters]} { remove_fillers }
set antennas_before [check_antennas]

# The round's cells keep a site free on each side, whatever the level's
# padding: on run R16's top nine new repeaters at the mouth of the channel
# between the northern slices, unpadded among 975 cells in 20 by 16 um,
# left the 37 markers that the router did not clear (run R17).
set eco_padding [expr {max($placement_padding, 1)}]
# Drivers upsized where they stand, by name and the master they were given.
set in_place_cells [dict create]

read_keep_out $block

# Nets to split or upsize are read on the extracted layout before any
# change.
if {$eco_transition_repair in {split upsize}} {
    set split_groups [split_nets_list $eco_split_aim]
}

# Repair
global_route -start_incremental
set dead_nets [remove_dead_cells $block]

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set connections_before [net_connections $block]

# The round reads hold on the extracted layout, as sign-off does (+4.4 ps
# at FF both on run R16's top), so it repairs to 5 ps at most: at the
# stage's 10 ps it placed 74 hold buffers on a top whose hold passed (run
# R17), and 157 on run R22's slice, whose route then failed. The slice's
# flat hold read as its own in run R15 (+0.2 ps at FF both).
set eco_hold_margin [expr {min($hold_margin, 5)}]
upsize_clock_gates
buffer_clock_sinks [branch_sinks] "branch net"
buffer_clock_sinks [slow_clock_pins $clock_pin_aim] "slow clock pin"
foreach clock [lmap clock [sta::all_clocks] { get_name $clock }] {
    buffer_clock_sinks [early_port_registers $clock] "early port registers"
}
if {$eco_transition_repair eq "upsize"} {
    upsize_drivers $split_groups $eco_split_aim
}
# The routed top's misses were repeaters about 90 um apart on M3, which
# the global route stage's estimate, at a 20% margin, had put under the
# limit (run R16). On the extracted wires a split net's halves carry a
# quarter of its wire delay, so the round keeps 5%: at 20% it found 1,702
# pins, inserted 1,670 buffers and rerouted 9,287 nets, and the router's
# first pass had 51,042 violations at 80%, against 23,583 for the whole
# route of run R16 (stopped, run R17).
# A level that splits its nets does so last, after the setup and hold
# repair, which would otherwise time the new nets without wire.
if {$eco_transition_repair eq "repair_design"} {
    repair_design -slew_margin 5 -cap_margin 5
}
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells $hold_delay_cells]
if {$eco_transition_repair eq "split"} {
    split_nets $split_groups
}
if {$eco_transition_repair eq "upsize"} {
    split_at_free_places [split_nets_list $eco_split_limit]
}

# Legalization
# Only new and resized cells may move. The rest are locked, and flavour
# swaps with them, since they keep their outline and pins.
set changed {}
set locked {}
set upsized_in_place {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $placed $name]} {
        lassign [dict get $placed $name] old_master location
        if {$master eq $old_master || [same_footprint $old_master $master]} {
            if {$master ne $old_master} { incr swapped }
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
    }
    # A driver upsized where it stands is legal there (check_placement
    # below judges it) and is locked as well, unless a repair resized it
    # again.
    if {[dict exists $in_place_cells $name] && [dict get $in_place_cells $name] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        lappend upsized_in_place $inst
        continue
    }
    lappend changed $inst
}
puts "eco: [llength $changed] cells new or resized, [llength $upsized_in_place] upsized in place, $swapped flavour swaps"

foreach inst $changed {
    dpl::set_padding_inst $inst $eco_padding $eco_padding
}
# A short reach first keeps each cell beside the wires it was sized for;
# the wider one is the stage's earlier setting.
set legal 0
foreach reach {{5 1} {50 20}} {
    if {![catch {detailed_placement -max_displacement $reach} message]} {
        set legal 1
        break
    }
    puts "eco: legalization within $reach um failed: $message"
}
# The taps were locked before the round and stay so.
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$legal} {
    finish "repair round not taken: the changed cells could not be legalized, the routed database stands"
}
if {[catch {check_placement -verbose} message]} {
    finish "repair round not taken: $message, the routed database stands"
}
if {[llength $filler_masters]} { filler_placement $filler_masters }
global_connect

# Nets
set nets [dict create]
foreach net $dead_nets {
    dict set nets [$net getName] $net
}
foreach inst [concat $changed $upsized_in_place] {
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
foreach inst $pin_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
if {[llength $pin_cells]} {
    puts "eco: session $eco_session releases the nets of [llength $pin_cells] cells whose pins had no access point: [lmap inst $pin_cells { $inst getName }]"
}
set own [dict size $nets]
set covering [nets_over $block [lmap inst [concat $changed $upsized_in_place $pin_cells] { instance_box $inst }]]
foreach net $covering { dict set nets [$net getName] $net }
set covered [dict size $nets]
foreach net [worker_edge_nets $block] {
    if {![dict exists $keep_out_nets [$net getName]]} { dict set nets [$net getName] $net }
}
puts "eco: [dict size $nets] nets rerouted: $own of the changed cells, [expr {$covered - $own}] more with M1 or M2 over them, [expr {[dict size $nets] - $covered}] more on worker edges ([elapsed])"

release_nets $block [dict values $nets]
keep_wires $block $nets
write_db $stage_dir/5_5_eco_placed.odb
hold_rules $block

# ============================================================================
# Routing
# ============================================================================

# A pin without an access point (DRT-1231, seen on run R09 on a net that
# the round left alone) stops the router before its first pass, or in it:
# on run R20's top it stopped at 20% of the first pass on a scan flop's SE
# pin beside no changed cell, and the session then held no wires to start
# again from. So the pins' cells are written down and the round runs again
# in a new session, which releases their nets and the nets over them.
proc broken_cells {block text} {
    set names {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        foreach form [list [string range $pin 0 [expr {$slash - 1}]] [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]] {
            set inst [$block findInst $form]
            if {$inst ne "NULL"} {
                lappend names [$inst getName]
                break
            }
        }
    }
    return [lsort -unique $names]
}

proc route_round {label} {
    if {![catch { route_once $label } result]} { return $result }
    set broken [broken_nets $::block $result]
    puts "eco: $label: router stopped ([lindex [split $result \n] 0]) on [llength $broken] nets: [lrange $broken 0 9]"
    set cells [broken_cells $::block $result]
    if {[llength $cells] && $::eco_session < $::eco_sessions} {
        set handle [open $::pin_cells_file a]
        foreach name $cells { puts $handle $name }
        close $handle
        finish "repair round stopped on [llength $cells] cells whose pins have no access point ([lrange $cells 0 4]); next session"
    }
    return -1
}

set markers [route_round route]
if {$markers < 0} {
    finish "repair round not taken: detailed routing failed, the routed database stands"
}

set open [open_nets $nets]
if {[llength $open]} {
    finish "repair round not taken: [llength $open] nets of the round left unrouted, e.g. [lrange $open 0 4], the routed database stands"
}
if {$markers != 0} {
    # Kept for study: the round's layout with the markers it left.
    give_back_rules $block
    restore_clock_nets $below_gate_nets
    write_db $stage_dir/5_5_eco_markers.odb
    finish "repair round not taken: $markers router markers left after $route_passes passes, the routed database stands (the round's layout is 5_5_eco_markers.odb)"
}

# Antennas
# Repair would need a second router call, so a round that adds antenna
# violations is not taken.
set antennas [check_antennas]
if {$antennas > $antennas_before} {
    finish "repair round not taken: $antennas antenna violations against $antennas_before before the round, the routed database stands"
}

# ============================================================================
# Result
# ============================================================================

# Extraction drops the router's patches, so the round is written first and
# copied over the stage's database only once its timing is measured.
give_back_rules $block
restore_clock_nets $below_gate_nets
write_db $stage_dir/5_5_eco_routed.odb
annotate_parasitics $kit/rcx_patterns.rules $stage_dir/5_5_eco_routed.spef
read_constraints $repository/flow/sdc/${level}_func.sdc
set after [eco_violations]
report_violations after $after

utl::teeFileBegin $report_dir/5_5_eco_timing.rpt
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
    finish "repair round not taken: worse on [join $reasons {, }] than the routed database, which stands"
}
finish "repair round taken: [llength $changed] cells changed, [llength $upsized_in_place] upsized in place, $swapped flavour swaps, [dict size $nets] nets rerouted, no router markers"
