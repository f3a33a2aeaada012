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
# because a chain of plain buffers took one cell for every 10 ps. HB1 stays
# barred: on a long net it drove 127 ps of transition (run R13's slice).
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}]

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

# Each macro's clock pin: its net's driver, fanout and bounding box, and the
# pin's arrival and transition at the first corner.
proc report_macro_clocks {clock} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set driver "none"
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])" }
            }
            set box [$net getTermBBox]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins $name]
            puts [format "macro clock %s: net %s, %d pins over %.0f x %.0f um, driver %s, arrival %.1f ps, transition %.1f ps" \
                $name [$net getName] [llength [$net getITerms]] \
                [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}] $driver \
                [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
        }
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
write_db $stage_dir/5_1_cts_tree.odb

# ============================================================================
# Delay chains
# ============================================================================

# The tree builder balances the branch of registers without a clock gate
# against its own estimate of the gated branches with a chain of delay
# buffers (delaybuf_*). On the slice that estimate ran long: 18 buffers put
# the ungated registers 170 ps after the gated ones that feed them. Each
# chain is cut back, from its far end, by the whole buffers by which the
# registers below it lag the mean of the registers elsewhere. Rounding to
# the nearest buffer instead moved 2,816 registers 22 ps ahead of the rest.

# The arrival at a pin at the first corner, in seconds, or "" off the clock.
proc pin_arrival {name clock} {
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} { return "" }
    return [lindex [dict values [dict get $times $clock]] 0]
}

# The clock input of a tree cell, or "" for any other cell.
proc tree_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return [$inst findITerm A] }
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    return ""
}

# The first buffers of the delay chains above a net, outermost first.
proc chain_above {net} {
    set name [$net getName]
    if {[info exists ::chain_above($name)]} { return $::chain_above($name) }
    set head ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set input [tree_input $inst]
        if {$input ne "" && [$input getNet] ne "NULL"} { set head [chain_above [$input getNet]] }
        set outer [lindex $head end]
        if {[string match delaybuf_* [$inst getName]] && ($outer eq "" || [$inst getName] ni [chain_from [ord::get_db_block] $outer])} {
            lappend head [$inst getName]
        }
    }
    set ::chain_above($name) $head
    return $head
}

# The chain that starts at a delay buffer: each next buffer is the only load.
proc chain_from {block head} {
    set chain [list $head]
    while 1 {
        set net [[[$block findInst [lindex $chain end]] findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} break
        lappend chain [[lindex $loads 0] getName]
    }
    return $chain
}

# Register clock pins by the outermost chain above them not yet judged.
proc registers_by_chain {block clock} {
    array unset ::chain_above
    sta::worst_slack_cmd max
    set groups [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        if {[regexp {^(fake|wb_slice)} [[[$pin instance] cell] name]]} continue
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times $clock]} continue
        set arrival [lindex [dict values [dict get $times $clock]] 0]
        set iterm [sta::sta_to_db_pin $pin]
        set head ""
        foreach chain [chain_above [$iterm getNet]] { if {$chain ni $::chains_judged} { set head $chain; break } }
        dict lappend groups $head $arrival
    }
    return $groups
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / max(1, [llength $values])}]
}

# Takes one buffer out of a chain: its loads move to its input net.
proc remove_chain_buffer {block name} {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

proc trim_delay_chains {block clock} {
    set groups [registers_by_chain $block $clock]
    set heads [lsearch -all -inline -not -exact [dict keys $groups] ""]
    foreach head $heads {
        set groups [registers_by_chain $block $clock]
        set below [dict get $groups $head]
        set elsewhere {}
        dict for {other arrivals} $groups {
            if {$other ne $head} { lappend elsewhere {*}$arrivals }
        }
        set chain [chain_from $block $head]
        set start [pin_arrival $head/A $clock]
        set end [pin_arrival [lindex $chain end]/Y $clock]
        set step [expr {($end - $start) / [llength $chain]}]
        set excess [expr {[mean $below] - [mean $elsewhere]}]
        set cut [expr {min([llength $chain], max(0, int(floor($excess / $step))))}]
        puts [format "clock_tree: chain %s of %d buffers (%.1f ps each) above %d registers at %.1f ps, %d others at %.1f ps: %d cut" \
            $head [llength $chain] [expr {$step * 1e12}] [llength $below] [expr {[mean $below] * 1e12}] \
            [llength $elsewhere] [expr {[mean $elsewhere] * 1e12}] $cut]
        foreach name [lrange [lreverse $chain] 0 [expr {$cut - 1}]] {
            remove_chain_buffer $block $name
        }
        lappend ::chains_judged $head
        estimate_parasitics -placement
    }
    set groups [registers_by_chain $block $clock]
    dict for {head arrivals} $groups {
        puts [format "clock_tree: %d registers below %s at %.1f ps" [llength $arrivals] \
            [expr {$head eq "" ? "no chain" : $head}] [expr {[mean $arrivals] * 1e12}]]
    }
    return [llength $heads]
}

# Chains inside a branch are judged too, after the chains above them: the
# builder had put one over two leaves of set gates, for the banks beside them.
set chains_judged {}
while {[trim_delay_chains $block core_clk]} {}

# ============================================================================
# Macro clock pins
# ============================================================================

# An SRAM's clock pin loads as much as fifty flops (25 fF), and the tree
# builder puts four or five of them on one leaf buffer: 150 to 175 ps of
# transition at SS on placement estimates, and 316 ps once routed, against
# the 70 ps limit on clock nets. Each macro clock pin gets a buffer of its
# own, fed from the net that fed its leaf buffer and placed at the pin, so
# that its arrival stays within one buffer of the leaf's.
proc split_macro_clocks {block clock} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set split 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            # Only a plain buffer's input carries the same clock, uninverted
            # and ungated.
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
            set feed [[tree_input $driver] getNet]
            # On the feed, the macro buffers of a leaf that shares it drew the
            # feed's transition repair off the path of the other leaves.
            foreach other [$feed getITerms] {
                set cell [$other getInst]
                if {[$other isOutputSignal] || $cell eq $driver || [[$cell getMaster] isBlock]} continue
                if {![string match clkbuf_macro_* [$cell getName]]} { set feed $net }
            }
            set name [$inst getName]_[[$iterm getMTerm] getName]
            regsub -all {[^A-Za-z0-9_]} $name _ label
            set buffer [odb::dbInst_create $block $master clkbuf_macro_$label]
            set own [odb::dbNet_create $block clknet_macro_$label]
            $own setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $own
            $iterm disconnect
            $iterm connect $own
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [$inst getLocation] x y }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr split
            # A leaf buffer left with no loads is taken out.
            set loads 0
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} { incr loads }
            }
            if {!$loads} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
            }
        }
    }
    puts "clock_tree: $split macro clock pins on buffers of their own"
}

split_macro_clocks $block core_clk
estimate_parasitics -placement

# ============================================================================
# Spread clock leaves
# ============================================================================

# The tree builder's sink clustering does not bound a leaf's span. On run
# R14 one leaf of u_banks.clk_response took eight flops from x 7.9 to
# 183.9 um, and the far ones read 75 to 77 ps at SS once routed; with
# -sink_clustering_max_diameter 10 and -sink_clustering_size 5 a leaf of five
# flops still spread over 115 um. The register clock pins of each clock net
# are cut at their widest gap along the longer side until each group spans
# at most clock_leaf_span um, and each group gets a buffer of its own at its
# centre.

# Groups of {iterm x y} whose pins span at most span dbu.
proc clock_leaf_groups {loads span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span} { return [list $loads] }

    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set gap [expr {[lindex $loads $index $axis] - [lindex $loads $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [clock_leaf_groups [lrange $loads 0 $cut-1] $span] [clock_leaf_groups [lrange $loads $cut end] $span]]
}

proc split_clock_leaves {block span} {
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    set limit [expr {int($span * [$block getDbUnitsPerMicron])}]
    sta::worst_slack_cmd max
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        dict set registers $iterm 1
    }

    set split 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![dict exists $registers $iterm]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] < 2} continue
        set groups [clock_leaf_groups $loads $limit]
        if {[llength $groups] < 2} continue

        # The group buffers take the leaf buffer's place when it is a plain
        # buffer. Hung below it, they ran two buffers deep, as the transition
        # repair buffered their long feed, and the latest register came 31 ps
        # later (392.8 ps against 361.9 ps on run R14).
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set feed $net
        if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            set feed [[tree_input $driver] getNet]
        }

        set name [$net getName]
        regsub -all {[^A-Za-z0-9_]} $name _ label
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        puts [format "clock_tree: clock net %s, %d register pins over %.0f x %.0f um, in %d groups" $name [llength $loads] \
            [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double([$block getDbUnitsPerMicron])}] \
            [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}] \
            [llength $groups]]
        set index 0
        foreach group $groups {
            set buffer [odb::dbInst_create $block $master clkleaf_${index}_$label]
            set own [odb::dbNet_create $block clkleaf_net_${index}_$label]
            $own setSigType CLOCK
            set sum_x 0.0
            set sum_y 0.0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $own
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $own
            $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        incr buffers $index
        incr split

        # A leaf buffer left with dummy loads alone goes, with them.
        if {$feed eq $net} continue
        set dummies {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set inst "" }
            }
            if {$inst eq ""} { set dummies {}; break }
            lappend dummies $inst
        }
        if {![llength $dummies] && [llength [$net getITerms]] > 1} continue
        foreach inst $dummies { odb::dbInst_destroy $inst }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    puts "clock_tree: $split clock nets over $span um split, $buffers leaf buffers"
}

if {$clock_leaf_span ne ""} {
    split_clock_leaves $block $clock_leaf_span
    estimate_parasitics -placement
}

# ============================================================================
# Slice clock pins on the tree
# ============================================================================

sta::worst_slack_cmd max
lassign [::clock_arrival::measure core_clk] name pins means
set register_latency [lindex [dict values $means] 0]
if {[llength $slice_clocks]} {
    source [file join [file dirname [info script]] slice_trunk.tcl]
}
estimate_parasitics -placement
repair_clock_nets

# ============================================================================
# Clock-net transition
# ============================================================================

# The tree builder repairs wire length only, and some of its nets miss the
# 70 ps clock limit once routed: one of the response tree ran 212 um of M5
# and M6 from one BUFx12f to eight leaf buffers 100 um away, 118 ps on
# placement estimates and 203 ps on the guides. Each clock net over 45 ps
# here gets a buffer at the centre of its loads (halfway along the wire for
# a single load), which then drives them all.
proc repair_clock_transition {block target} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set repaired 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set worst 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [$load getAvgXY] found x y
            if {!$found} { lassign [[$load getInst] getLocation] x y }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {$worst <= $target} continue

        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        if {[llength $loads] == 1} {
            lassign [$driver getAvgXY] found driver_x driver_y
            if {!$found} { lassign [[$driver getInst] getLocation] driver_x driver_y }
            set x [expr {($x + $driver_x) / 2.0}]
            set y [expr {($y + $driver_y) / 2.0}]
        }
        set name [$net getName]
        regsub -all {[^A-Za-z0-9_]} $name _ label
        set buffer [odb::dbInst_create $block $master clkrepair_$label]
        set own [odb::dbNet_create $block clkrepair_net_$label]
        $own setSigType CLOCK
        foreach load $loads {
            $load disconnect
            $load connect $own
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        puts [format "clock_tree: clock net %s at %.1f ps, %d loads on a buffer of its own" $name $worst [llength $loads]]
        incr repaired
    }
    puts "clock_tree: $repaired clock nets over $target ps repaired"
}

repair_clock_transition $block 45
estimate_parasitics -placement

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

# Data transition once the tree's buffers have taken their sites, with the
# margin that global routing's detours use up.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length

repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold repair may not take setup slack: allowed to, it put 134 ps delay
# cells on store-port inputs ahead of their fan-out into the set hash, and
# setup fell from -1.8 ps to -113 ps after the tree for the same hold result.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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
report_macro_clocks core_clk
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
