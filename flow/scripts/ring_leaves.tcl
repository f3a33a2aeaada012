# ============================================================================
# ring_leaves.tcl
# Spread ring_clk leaf nets split in two
# ============================================================================

# A ring node's frame registers sit up to 64 um apart, and the transition
# repair that follows puts a single buffer at the centre of such a net: on
# run R13 the far pins then read 70.8 ps at TT against sign-off's 60 ps.
# Each ring_clk net whose register pins spread over more than
# ring_leaf_span um is split along its longer side, each half on a buffer
# of its own at the half's centre, both fed from the original net.
set ring_leaf_span 24.0

proc ring_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        return [dict exists $times ring_clk]
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
sta::worst_slack_cmd max
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 4} continue
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {max($width, $height) <= $ring_leaf_span || ![ring_clock_net $net]} continue

    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set name [$net getName]
    regsub -all {[^A-Za-z0-9_]} $name _ label
    foreach side {0 1} part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set buffer [odb::dbInst_create $block $master clkring_${side}_$label]
        set own [odb::dbNet_create $block clkring_net_${side}_$label]
        $own setSigType CLOCK
        set sum_x 0.0
        set sum_y 0.0
        foreach load $part {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $own
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own
        $buffer setLocation [expr {int($sum_x / [llength $part])}] [expr {int($sum_y / [llength $part])}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "clock_tree: ring net %s over %.0f x %.0f um, %d pins split in two" $name $width $height [llength $loads]]
    incr split_nets
}
puts "clock_tree: $split_nets ring_clk nets split"
