# ============================================================================
# slice_trunk.tcl
# Top clock to the slice clock pins
# ============================================================================

set clock_port   core_clk
set trunk_cell   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set branch_cell  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set spacing      50.0
set clearance    3.0
set tolerance    10e-12
set dbu          [$block getDbUnitsPerMicron]

# ============================================================================
# Target
# ============================================================================

set file [open $build/wb_slice/wb_slice_latency_ss.txt]
set slice_latency [expr {[string trim [read $file]] * 1e-12}]
close $file
set target [expr {$register_latency - $slice_latency}]
puts [format "clock_trunk: top registers at %.1f ps, slice tree %.1f ps, slice pins aimed at %.1f ps" \
    [expr {$register_latency * 1e12}] [expr {$slice_latency * 1e12}] [expr {$target * 1e12}]]

# ============================================================================
# Geometry
# ============================================================================

proc microns {value} { return [expr {double($value) / $::dbu}] }

# Macro box grown by its halo, in um: x0 y0 x1 y1
proc keep_out {inst} {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} { set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
    lassign $grow left bottom right top
    return [list [microns [expr {[$box xMin] - $left}]] [microns [expr {[$box yMin] - $bottom}]] \
                 [microns [expr {[$box xMax] + $right}]] [microns [expr {[$box yMax] + $top}]]]
}

# Slice pins and their centre
set pin_points [dict create]
foreach pin $slice_clocks {
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "clock_trunk: [[$pin getInst] getName]/core_clk has no pin shape" }
    dict set pin_points [[$pin getInst] getName] [list [microns $x] [microns $y]]
}
set centre_x 0.0
set centre_y 0.0
dict for {name point} $pin_points {
    set centre_x [expr {$centre_x + [lindex $point 0] / 4.0}]
    set centre_y [expr {$centre_y + [lindex $point 1] / 4.0}]
}

# Spine macros and slice keep-outs
set slice_insts [lmap pin $slice_clocks { $pin getInst }]
set spine_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst in $slice_insts} continue
    lappend spine_boxes [keep_out $inst]
}
set spine_west   [tcl::mathfunc::min {*}[lmap box $spine_boxes { lindex $box 0 }]]
set spine_low    [tcl::mathfunc::min {*}[lmap box $spine_boxes { lindex $box 1 }]]
set spine_high   [tcl::mathfunc::max {*}[lmap box $spine_boxes { lindex $box 3 }]]
set north_bottom Inf
set south_top    -Inf
foreach inst $slice_insts {
    lassign [keep_out $inst] x0 y0 x1 y1
    if {[lindex [dict get $pin_points [$inst getName]] 1] > $centre_y} {
        set north_bottom [expr {min($north_bottom, $y0)}]
    } else {
        set south_top [expr {max($south_top, $y1)}]
    }
}

# The staging row and FIFO fill the spine's middle with no site between
# their halos, so the arms run in the free bands above and below them and
# the branch point sits on the mid-line just west of the FIFO.
set north_band  [expr {($spine_high + $north_bottom) / 2.0}]
set south_band  [expr {($south_top + $spine_low) / 2.0}]
set branch_x    [expr {min($centre_x, $spine_west - $clearance)}]

set port        [$block findBTerm $clock_port]
set port_box    [$port getBBox]
set core        [$block getCoreArea]
set start_x     [expr {min(max([microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]], [microns [$core xMin]] + $clearance), [microns [$core xMax]] - $clearance)}]
set start_y     [expr {min(max([microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]], [microns [$core yMin]] + $clearance), [microns [$core yMax]] - $clearance)}]

puts [format "clock_trunk: pins centred at (%.1f, %.1f) um, branch point (%.1f, %.1f) um, bands at %.1f and %.1f um" \
    $centre_x $centre_y $branch_x $centre_y $north_band $south_band]

# ============================================================================
# Buffers
# ============================================================================

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    return $length
}

proc path_point {points distance} {
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a x0 y0
        lassign $b x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $leg && $leg > 0} {
            set share [expr {$distance / $leg}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lindex $points end]
}

# One buffer centred on a point, fed from a net, driving a new clock net
proc trunk_buffer {name master x y input} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clktrunk_$name]
    set net    [odb::dbNet_create $block clktrunk_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
                        [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend ::trunk_buffers $buffer
    return $buffer
}

# Buffers evenly along a path, the last at its end
proc lay_path {name points count input last_master} {
    set length  [path_length $points]
    set buffers {}
    for {set step 1} {$step <= $count} {incr step} {
        set master [expr {$step == $count ? $last_master : $::trunk_cell}]
        lassign [path_point $points [expr {$length * $step / $count}]] x y
        set buffer [trunk_buffer ${name}_$step $master $x $y $input]
        set input  [[$buffer findITerm Y] getNet]
        lappend buffers $buffer
    }
    return $buffers
}

proc output_net {buffer} { return [[$buffer findITerm Y] getNet] }
proc segments {length} { return [expr {max(1, int(ceil($length / $::spacing - 1e-6)))}] }

set trunk_buffers {}

# Trunk
set first        [trunk_buffer trunk_0 $trunk_cell $start_x $start_y [$port getNet]]
set trunk_points [list [list $start_x $start_y] [list $branch_x $start_y] [list $branch_x $centre_y]]
set trunk_length [path_length $trunk_points]
set trunk        [concat [list $first] [lay_path trunk $trunk_points [segments $trunk_length] [output_net $first] $branch_cell]]

# Arms
set arm_paths [dict create \
    north [list [list $branch_x $centre_y] [list $branch_x $north_band] [list $centre_x $north_band]] \
    south [list [list $branch_x $centre_y] [list $branch_x $south_band] [list $centre_x $south_band]]]
set arm_count 1
dict for {side points} $arm_paths { set arm_count [expr {max($arm_count, [segments [path_length $points]])}] }
set arms [dict create]
dict for {side points} $arm_paths {
    dict set arms $side [lay_path $side $points $arm_count [output_net [lindex $trunk end]] $branch_cell]
}

# Branches: each ends just outside its slice's halo, in front of the pin.
set branch_paths [dict create]
foreach pin $slice_clocks {
    set name [[$pin getInst] getName]
    lassign [dict get $pin_points $name] pin_x pin_y
    lassign [keep_out [$pin getInst]] x0 y0 x1 y1
    if {$pin_y > $centre_y} {
        set side north
        set leaf_y [expr {$y0 - 1.0}]
    } else {
        set side south
        set leaf_y [expr {$y1 + 1.0}]
    }
    set band [expr {$side eq "north" ? $north_band : $south_band}]
    dict set branch_paths $name [list $side [list [list $centre_x $band] [list $pin_x $band] [list $pin_x $leaf_y]]]
}
set branch_count 1
dict for {name entry} $branch_paths { set branch_count [expr {max($branch_count, [segments [path_length [lindex $entry 1]]])}] }
set slice_paths [dict create]
foreach pin $slice_clocks {
    set name [[$pin getInst] getName]
    lassign [dict get $branch_paths $name] side points
    set buffers [lay_path $name $points $branch_count [output_net [lindex [dict get $arms $side] end]] $trunk_cell]
    $pin connect [output_net [lindex $buffers end]]
    lassign [dict get $pin_points $name] pin_x pin_y
    set leaf [lindex $points end]
    set length [expr {[path_length [dict get $arm_paths $side]] + [path_length $points] + \
        abs([lindex $leaf 0] - $pin_x) + abs([lindex $leaf 1] - $pin_y)}]
    dict set slice_paths $name [list [concat $trunk [dict get $arms $side] $buffers] $length]
}

# Keep-out check
foreach buffer $trunk_buffers {
    set box [$buffer getBBox]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [keep_out $inst] x0 y0 x1 y1
        if {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 && [microns [$box yMax]] > $y0 && [microns [$box yMin]] < $y1} {
            puts "clock_trunk: warning, [$buffer getName] lies on the keep-out of [$inst getName]"
        }
    }
}
puts [format "clock_trunk: %d buffers, trunk %.1f um, %d per arm, %d per branch" \
    [llength $trunk_buffers] $trunk_length $arm_count $branch_count]

# ============================================================================
# Arrivals
# ============================================================================

proc iterm_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc slice_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin $::slice_clocks {
        dict set arrivals [[$pin getInst] getName] [pin_arrival [iterm_name $pin] $::clock_port]
    }
    return $arrivals
}

proc mean_arrival {arrivals} {
    set sum 0.0
    dict for {name arrival} $arrivals { set sum [expr {$sum + $arrival}] }
    return [expr {$sum / [dict size $arrivals]}]
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list [microns $x] [microns $y]]
}

# Buffer and wire, from each trunk buffer's input to the next input
proc report_segments {} {
    foreach buffer $::trunk_buffers {
        set input [$buffer findITerm A]
        set start [pin_arrival [iterm_name $input] $::clock_port]
        lassign [iterm_point [$buffer findITerm Y]] x0 y0
        foreach load [[output_net $buffer] getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [iterm_point $load] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set delay  [expr {([pin_arrival [iterm_name $load] $::clock_port] - $start) * 1e12}]
            set rate   [expr {$length >= 1.0 ? [format %.3f [expr {$delay / $length}]] : "-"}]
            puts [format "clock_trunk: segment %s %.1f um %.1f ps %s ps/um" \
                [[output_net $buffer] getName]>[[$load getInst] getName] $length $delay $rate]
        }
    }
}

set arrivals [slice_arrivals]
set before   [mean_arrival $arrivals]
report_segments
puts [format "clock_trunk: slice pins at %s ps before padding" \
    [join [lmap {name arrival} $arrivals { format "%s %.1f" $name [expr {$arrival * 1e12}] }] ", "]]

# ============================================================================
# Padding at the trunk's start
# ============================================================================

# Pads go between the port and the first trunk buffer, beside it. The first
# guess takes 15 ps a buffer; later rounds use the step just measured.
set pads      0
set pad_delay 15e-12
for {set round 0} {$round < 4} {incr round} {
    set early [expr {$target - [mean_arrival $arrivals]}]
    set count [expr {int(round($early / $pad_delay))}]
    if {$count <= 0} break
    set input [$first findITerm A]
    for {set step 0} {$step < $count} {incr step} {
        incr pads
        set net [$input getNet]
        set pad [trunk_buffer pad_$pads $trunk_cell [expr {$start_x + 1.5 * $pads * [microns [$trunk_cell getWidth]]}] $start_y $net]
        $input disconnect
        $input connect [output_net $pad]
        set input [$pad findITerm A]
    }
    set mean     [mean_arrival $arrivals]
    set arrivals [slice_arrivals]
    set pad_delay [expr {max(5e-12, ([mean_arrival $arrivals] - $mean) / $count)}]
    puts [format "clock_trunk: %d pads added, %.1f ps each" $count [expr {$pad_delay * 1e12}]]
}
set late [expr {[mean_arrival $arrivals] - $target}]
if {$late > $tolerance} {
    puts [format "clock_trunk: slice pins %.1f ps after the target" [expr {$late * 1e12}]]
}

# ============================================================================
# Summary
# ============================================================================

foreach pin $slice_clocks {
    set name [[$pin getInst] getName]
    lassign [dict get $slice_paths $name] buffers length
    puts [format "clock_trunk: %s arrival %.1f ps, target %.1f ps, %d buffers, branch %.1f um" \
        $name [expr {[dict get $arrivals $name] * 1e12}] [expr {$target * 1e12}] \
        [expr {[llength $buffers] + $pads}] $length]
}

# ============================================================================
# Ring leaves
# ============================================================================

source [file join [file dirname [info script]] ring_leaves.tcl]
