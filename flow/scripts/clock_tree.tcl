# ============================================================================
# clock_tree.tcl
# Clock tree, slice clock pins and timing repair
# ============================================================================

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/scripts/timing/derates.tcl
source [file join [file dirname [info script]] placement.tcl]
source $repository/flow/$level/settings.tcl
source $repository/flow/$level/closure.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/5_place.odb
set block [ord::get_db_block]

set ::flow_scan_free 1
read_constraints $repository/flow/sdc/${level}_func.sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Hold repair may use the kit's delay cells, which the kit's list bars,
# because a chain of plain buffers took one cell for every 10 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

# Clock arrival at the register and macro clock pins of one clock at the
# first corner: count, earliest, mean and latest, by flops and macros.
proc report_clock_arrivals {clock} {
    sta::worst_slack_cmd max
    set groups [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times $clock]} continue
        set arrival [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}]
        set kind [expr {[regexp {^(fake|wb_slice)} [[[$pin instance] cell] name]] ? "macros" : "registers"}]
        dict lappend groups $kind $arrival
    }
    dict for {kind arrivals} $groups {
        set sum 0.0
        foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
        puts [format "clock arrival %s %s: %d pins, %.1f to %.1f ps, mean %.1f ps" $clock $kind [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$sum / [llength $arrivals]}]]
    }
}

# ============================================================================
# Slice clock pins off the tree
# ============================================================================

# A slice's registers lag its clock pin by the slice's own tree, which the
# tree builder cannot see, so the top's slice clock pins are taken off and
# hung once the tree is built.
set slice_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wb_slice"} continue
    set pin [$inst findITerm core_clk]
    lappend slice_clocks $pin
    $pin disconnect
}
puts "clock_tree: [llength $slice_clocks] slice clock pins taken off the tree"

# ============================================================================
# Tree
# ============================================================================

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Slice clock pins on the tree
# ============================================================================

# The free-running part of the tree: nets reached from the clock port
# through buffers and inverters only, with each driver's arrival at SS.
proc free_tree_nets {block port} {
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set arrival 0.0
        set driver_x 0
        set driver_y 0
        if {$driver ne ""} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {[dict exists $times $port]} { set arrival [lindex [dict values [dict get $times $port]] 0] }
        }
        set gates 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} { incr gates }
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        lappend found [list $net $arrival $gates $driver_x $driver_y]
    }
    return $found
}

# Hangs a slice clock pin on the free net whose arrival best meets the
# target, through a buffer of its own at that net's driver, which then
# drives the long wire to the pin. Each net takes one slice.
proc hang_slice_clock {pin nets target} {
    set block [ord::get_db_block]
    set inst [$pin getInst]
    set best ""
    foreach entry $nets {
        lassign $entry net arrival gates driver_x driver_y
        if {[info exists ::clock_nets_taken([$net getName])]} continue
        if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
            set best $net
            set best_arrival $arrival
            set best_driver [list $driver_x $driver_y]
        }
    }
    if {$best eq ""} { error "clock_tree: no tree net for [$inst getName]" }
    set ::clock_nets_taken([$best getName]) 1

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] clkbuf_[$inst getName]]
    set net [odb::dbNet_create $block clknet_[$inst getName]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}$best_driver
    $buffer setPlacementStatus PLACED
    puts [format "clock_tree: %s on %s, arrival %.1f ps for a target of %.1f ps" \
        [$inst getName] [$best getName] [expr {$best_arrival * 1e12}] [expr {$target * 1e12}]]
}

sta::worst_slack_cmd max
lassign [::clock_arrival::measure core_clk] name pins means
set register_latency [lindex [dict values $means] 0]

# Each slice clock pin is hung where the top's tree arrives ahead of the
# top's registers by the slice's own tree.
if {[llength $slice_clocks]} {
    set file [open $build/wb_slice/wb_slice_latency_ss.txt]
    set slice_latency [expr {[string trim [read $file]] * 1e-12}]
    close $file
    set target [expr {$register_latency - $slice_latency}]
    puts [format "clock_tree: top registers at %.1f ps, slice tree %.1f ps, slice pins aimed at %.1f ps" \
        [expr {$register_latency * 1e12}] [expr {$slice_latency * 1e12}] [expr {$target * 1e12}]]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set tree_nets [free_tree_nets $block core_clk]
    foreach pin $slice_clocks {
        hang_slice_clock $pin $tree_nets $target
    }
}
estimate_parasitics -placement
repair_clock_nets

# ============================================================================
# Legal placement of the tree
# ============================================================================

set_placement_padding -global -left $placement_padding -right $placement_padding
move_off_macros
detailed_placement -max_displacement {200 100}
estimate_parasitics -placement

# ============================================================================
# Timing repair on the built tree
# ============================================================================

# The port budgets follow the tree's mean arrival, so the constraints are
# read again with the tree in place.
set ::clock_tree_built 1
read_constraints $repository/flow/sdc/${level}_func.sdc
estimate_parasitics -placement
report_clock_arrivals core_clk

repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_buffer_percent 40
move_off_macros
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

utl::teeFileBegin $report_dir/5_1_cts.rpt
report_clock_arrivals core_clk
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
report_grade_derates
utl::teeFileEnd

write_db $stage_dir/5_1_cts.odb
