# ============================================================================
# global_route.tcl
# Global routing, antenna repair and repair on routed parasitics
# ============================================================================

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/scripts/timing/derates.tcl
source [file join [file dirname [info script]] placement.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source $repository/flow/$level/settings.tcl
source $repository/flow/$level/closure.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/5_1_cts.odb

set ::flow_scan_free 1
set ::clock_tree_built 1
read_constraints $repository/flow/sdc/${level}_func.sdc
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Hold repair may use the kit's delay cells, which the kit's list bars,
# because a chain of plain buffers took one cell for every 10 ps. HB1 stays
# barred: on a long net it drove 127 ps of transition (run R13's slice).
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}]

# ============================================================================
# Layers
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

# ============================================================================
# Transition
# ============================================================================

# Data-net transition on the guides, with the legalization and incremental
# route that follow. A margin of 10% left 17 slice and 398 top pins over the
# limit once routed (run R13). The resizer routes its own changes, so it stays outside
# the incremental window.
proc repair_transition {max_wire_length} {
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
    global_route -start_incremental
    move_off_macros
    detailed_placement -max_displacement {200 100}
    global_route -end_incremental {*}$::grt_allow
    estimate_parasitics -global_routing
}

# ============================================================================
# Global route
# ============================================================================

# A level whose closure names below_gate_layers routes the clock nets below
# its gates as signal nets (see clock_nets.tcl).
set below_gate_nets {}
if {[info exists below_gate_layers] && $below_gate_layers eq "signal"} {
    set below_gate_nets [route_below_gates_as_signals]
}

# A level whose closure sets clock_ndr to none routes its clock nets without
# the tree builder's non-default rule (double spacing). On the top the
# router gave up the rule one net per round of extra passes, each round of
# 30 passes taking about 22 minutes (run R12).
if {[info exists clock_ndr] && $clock_ndr eq "none"} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "global_route: non-default rule taken off $cleared nets"
}

# A level whose closure sets grt_residual_overflow lets the router stop
# after grt_iterations extra passes with at most that many overflows left,
# for the detailed router to resolve; more stops the stage.
pin_access
set grt_allow {}
if {[info exists grt_residual_overflow]} {
    set grt_allow -allow_congestion
    utl::teeStringBegin
    global_route -congestion_iterations $grt_iterations -allow_congestion \
        -congestion_report_file $report_dir/5_2_congestion.rpt -verbose
    set text [utl::teeStringEnd]
    if {![regexp -line {^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +([0-9]+)$} $text -> overflow]} {
        error "global_route: no total overflow in the router's final report"
    }
    puts "global_route: $overflow overflows left after $grt_iterations extra passes"
    if {$overflow > $grt_residual_overflow} {
        error "global_route: $overflow overflows left, more than the $grt_residual_overflow that the closure allows"
    }
} else {
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_2_congestion.rpt -verbose
}
estimate_parasitics -global_routing
# The port budgets follow the registers' mean clock arrival, which the
# constraints measure when they are read: read before any parasitics, on run
# R11's global route they took a skid register 97 ps after the mean as the
# reference. They are read again on the stage's parasitics.
read_constraints $repository/flow/sdc/${level}_func.sdc
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

set_placement_padding -global -left $placement_padding -right $placement_padding
repair_transition $max_wire_length

repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold repair may not take setup slack: allowed to, it put 134 ps delay
# cells on store-port inputs ahead of their fan-out into the set hash, and
# setup fell from -1.8 ps to -113 ps after the tree for the same hold result.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
global_route -start_incremental
move_off_macros
detailed_placement -max_displacement {200 100}
global_route -end_incremental {*}$grt_allow -congestion_report_file $report_dir/5_2_congestion_timing.rpt

# The incremental routes move nets to other layers, and a net of 57 um then
# ran a 229 um detour on M2 and M3 at 488 ps. Transition is repaired once
# more on the final guides, and timing after it.
repair_transition $max_wire_length
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
global_route -start_incremental
move_off_macros
detailed_placement -max_displacement {200 100}
global_route -end_incremental {*}$grt_allow -congestion_report_file $report_dir/5_2_congestion_final.rpt

# ============================================================================
# Antennas
# ============================================================================

# A level whose closure sets grt_antenna_repair to 0 leaves its antennas to
# the route stage's repair.
if {![info exists grt_antenna_repair] || $grt_antenna_repair} {
    repair_antennas -iterations 5 -ratio_margin 20
}
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
read_constraints $repository/flow/sdc/${level}_func.sdc
estimate_parasitics -global_routing
utl::teeFileBegin $report_dir/5_2_grt.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
report_grade_derates
utl::teeFileEnd

restore_clock_nets $below_gate_nets
write_db $stage_dir/5_2_grt.odb
write_guides $stage_dir/5_2_grt.guide
