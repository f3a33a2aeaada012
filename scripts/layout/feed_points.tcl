# ============================================================================
# feed_points.tcl
# Planned supply feed points of a level
# ============================================================================

# Environment: FEED_LEVEL (wb_slice or wb_top), FEED_DESIGN (the top's
# database, whose straps and slice pins give both levels' points), FEED_OUT,
# and for the top FEED_BUMP_PITCH and FEED_BUMP_PAD in um (50 and 16). Each
# line of the output is: net, x and y in um, and the side of the square pad
# in um, on the level's top supply layer.
foreach name {FEED_LEVEL FEED_DESIGN FEED_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL feed_points: $name is not set"
        exit 1
    }
}
set level  $::env(FEED_LEVEL)
set design $::env(FEED_DESIGN)
set output $::env(FEED_OUT)
if {![file readable $design]} {
    puts "FAIL feed_points: $design is missing"
    exit 1
}
read_db $design
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Bump sites of the top
set bump_pitch 50.0
set bump_pad   16.0
if {[info exists ::env(FEED_BUMP_PITCH)]} { set bump_pitch $::env(FEED_BUMP_PITCH) }
if {[info exists ::env(FEED_BUMP_PAD)]}   { set bump_pad $::env(FEED_BUMP_PAD) }

# Non-via boxes of a supply net on one layer
proc strap_boxes {net_name layer} {
    set boxes {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# A box in a slice instance, taken into the slice's own coordinates
proc to_master {inst box} {
    set frame [$inst getBBox]
    lassign $box x0 y0 x1 y1
    switch [$inst getOrient] {
        R0   { return [list [expr {$x0 - [$frame xMin]}] [expr {$y0 - [$frame yMin]}] [expr {$x1 - [$frame xMin]}] [expr {$y1 - [$frame yMin]}]] }
        MX   { return [list [expr {$x0 - [$frame xMin]}] [expr {[$frame yMax] - $y1}] [expr {$x1 - [$frame xMin]}] [expr {[$frame yMax] - $y0}]] }
        MY   { return [list [expr {[$frame xMax] - $x1}] [expr {$y0 - [$frame yMin]}] [expr {[$frame xMax] - $x0}] [expr {$y1 - [$frame yMin]}]] }
        R180 { return [list [expr {[$frame xMax] - $x1}] [expr {[$frame yMax] - $y1}] [expr {[$frame xMax] - $x0}] [expr {[$frame yMax] - $y0}]] }
        default { error "slice [$inst getName] has orientation [$inst getOrient]" }
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} { return {} }
    return [list $x0 $y0 $x1 $y1]
}

set points {}
if {$level eq "wb_slice"} {
    # ========================================================================
    # Slice: top M7 straps over the slice's M6 pins
    # ========================================================================
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "wb_slice"} { lappend slices $inst }
    }
    if {![llength $slices]} {
        puts "FAIL feed_points: no wb_slice instance in $design"
        exit 1
    }
    set sets {}
    foreach inst $slices {
        set master [$inst getMaster]
        set found {}
        foreach net {VDD VSS} {
            set pins {}
            foreach mpin [[$master findMTerm $net] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "M6"} {
                        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            foreach strap [strap_boxes $net M7] {
                set inside [overlap $strap [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]]
                if {![llength $inside]} continue
                set strap [to_master $inst $inside]
                foreach pin $pins {
                    set cross [overlap $strap $pin]
                    if {![llength $cross]} continue
                    lassign $cross x0 y0 x1 y1
                    lappend found [format "%s %.3f %.3f %.3f" $net [expr {($x0 + $x1) / 2.0 / $dbu}] \
                        [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {double(max($x1 - $x0, $y1 - $y0)) / $dbu}]]
                }
            }
        }
        set found [lsort $found]
        dict set sets [$inst getName] $found
        puts "feed_points: [$inst getName] ([$inst getOrient]) [llength $found] crossings"
    }

    # Slices that see different crossings are fed at those common to all.
    set first [lindex $slices 0]
    set points [dict get $sets [$first getName]]
    foreach inst [lrange $slices 1 end] {
        set other [dict get $sets [$inst getName]]
        set points [lmap point $points { if {$point in $other} { set point } else { continue } }]
    }
    puts "feed_points: [llength $points] crossings common to all slices"
    if {![llength $points]} {
        puts "FAIL feed_points: no M7 strap of the top crosses a slice's M6 pin"
        exit 1
    }
} elseif {$level eq "wb_top"} {
    # ========================================================================
    # Top: bump sites on the M9 straps
    # ========================================================================
    # Each rail has a square array of bumps at the bump pitch, the VSS array
    # shifted by half a pitch both ways. A site moves sideways onto the
    # nearest M9 strap of its net, so that the pad lands on the net's wire.
    set die [$block getDieArea]
    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    foreach net {VDD VSS} shift {0.0 0.5} {
        set centres [lsort -real -unique [lmap box [strap_boxes $net M9] {
            lassign $box x0 y0 x1 y1
            expr {($x0 + $x1) / 2.0 / $dbu}
        }]]
        if {![llength $centres]} {
            puts "FAIL feed_points: $net has no M9 strap in $design"
            exit 1
        }
        set columns [expr {int(floor($width / $bump_pitch))}]
        set rows    [expr {int(floor($height / $bump_pitch))}]
        set x_start [expr {($width - ($columns - 1) * $bump_pitch) / 2.0 - $bump_pitch / 4.0 + $shift * $bump_pitch}]
        set y_start [expr {($height - ($rows - 1) * $bump_pitch) / 2.0 - $bump_pitch / 4.0 + $shift * $bump_pitch}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x_start + $column * $bump_pitch}]
            set best [lindex $centres 0]
            foreach centre $centres {
                if {abs($centre - $x) < abs($best - $x)} { set best $centre }
            }
            for {set row 0} {$row < $rows} {incr row} {
                set y [expr {$y_start + $row * $bump_pitch}]
                if {$y - $bump_pad / 2 < 0 || $y + $bump_pad / 2 > $height} continue
                lappend points [format "%s %.3f %.3f %.3f" $net $best $y $bump_pad]
            }
        }
    }
} else {
    puts "FAIL feed_points: FEED_LEVEL is '$level'"
    exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "# Feed points of $level from $design: net, x, y, pad (um)"
if {$level eq "wb_top"} {
    puts $file "# Bumps of each rail at a $bump_pitch um pitch, $bump_pad um pads"
}
puts $file [join $points \n]
close $file
foreach net {VDD VSS} {
    puts "feed_points: $net [llength [lsearch -all $points "$net *"]] points"
}
