# ============================================================================
# check_floorplan.tcl
# Holds a placed level to its floorplan targets
# ============================================================================

# Environment: CHECK_LEVEL (wb_slice or wb_top), CHECK_DESIGN (.odb, or a
# .def read over the kit's LEFs) and CHECK_SETTINGS (the level's settings).
foreach name {CHECK_LEVEL CHECK_DESIGN CHECK_SETTINGS} {
    if {![info exists ::env($name)]} { error "check_floorplan: $name is not set" }
}
set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
if {$level ni {wb_slice wb_top}} { error "check_floorplan: CHECK_LEVEL is $level, not wb_slice or wb_top" }
if {![file readable $design]} { error "check_floorplan: $design is missing" }

# A planted top DEF holds kit cells and pins only, so the kit is read as for
# the slice, which needs no views of another level.
if {[file extension $design] eq ".def"} {
    set level wb_slice
}
source [file join [file dirname [info script]] ../flow/scripts/libraries.tcl]
set level $::env(CHECK_LEVEL)
source $::env(CHECK_SETTINGS)

if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc microns {value} { return [expr {double($value) / $::dbu}] }

proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc inside {value low high} { expr {$value >= $low && $value <= $high} }

# ============================================================================
# Settings
# ============================================================================

verdict [expr {$scan_chains == 8}] "scan chains set to $scan_chains (8 per level)"
set layer_limit [dict get {wb_slice M6 wb_top M7} $level]
verdict [expr {$max_routing_layer eq $layer_limit}] "routing layer setting $max_routing_layer (limit $layer_limit)"
if {$level eq "wb_slice"} {
    verdict [inside $utilization 0.51 0.53] "utilization setting $utilization (near 0.52)"
    verdict [inside $aspect 1.35 1.45] "aspect setting $aspect (near 1.4)"
} else {
    verdict [expr {$slice_channel <= 12.0}] "slice channel setting $slice_channel um (at most 12)"
}

# ============================================================================
# Outline and routing layers
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

set max_level [$block getMaxRoutingLayer]
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
verdict [expr {$max_level > 0 && $max_level <= $limit_level}] "design's top routing level $max_level (limit $layer_limit, level $limit_level)"

# ============================================================================
# Macros
# ============================================================================

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros found"

set grid [$tech getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}}] "$name placed ([$inst getPlacementStatus])"
    verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core"

    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict 0 "$name has a keep-out"
        continue
    }
    set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    set least [microns [tcl::mathfunc::min {*}$sides]]
    verdict [expr {$least >= $macro_halo - 0.001}] [format "%s keep-out %.2f um (at least %.2f)" $name $least $macro_halo]

    # No row may enter the keep-out.
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                       [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    set intruders 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [lindex $keep_out 2] && [$rbox xMax] > [lindex $keep_out 0] &&
            [$rbox yMin] < [lindex $keep_out 3] && [$rbox yMax] > [lindex $keep_out 1]} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] "$name keep-out free of rows ($intruders rows inside)"
}

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
            puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict [expr {$overlaps == 0}] "no macro overlaps ($overlaps found)"

# Instances in dictionary order of their names
proc by_name {insts} {
    set pairs [lmap inst $insts { list [$inst getName] $inst }]
    return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}

# Planned orientations, by master and by the order of the instance names.
proc planned {master orientations} {
    set insts [by_name [lmap inst $::macros { if {[[$inst getMaster] getName] eq $master} { set inst } else { continue } }]]
    set count 0
    foreach inst $insts {
        set want [lindex $orientations [expr {$count % [llength $orientations]}]]
        verdict [expr {[$inst getOrient] eq $want}] "$master [$inst getName] orientation [$inst getOrient] (planned $want)"
        incr count
    }
    return $count
}

if {$level eq "wb_slice"} {
    set banks [lmap inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x64" && ![string match -nocase *heat* [$inst getName]]} { set inst } else { continue }
    }]
    set banks [by_name $banks]
    verdict [expr {[llength $banks] == 8}] "[llength $banks] data banks (8)"
    set count 0
    foreach inst $banks {
        set want [expr {$count % 2 ? "MX" : "R180"}]
        verdict [expr {[$inst getOrient] eq $want}] "bank $count [$inst getName] orientation [$inst getOrient] (planned $want)"
        incr count
    }
    foreach inst $macros {
        if {[string match -nocase *heat* [$inst getName]]} {
            verdict [expr {[$inst getOrient] eq "MY"}] "heat [$inst getName] orientation [$inst getOrient] (planned MY)"
        }
    }
    verdict [expr {[planned fakeram7_64x256 {R0}] == 1}] "one index macro"
} else {
    verdict [expr {[planned wb_slice {R0 R0 MX MX}] == 4}] "four slices"
    verdict [expr {[planned fakeram_256x128 {MY R0}] == 8}] "eight staging macros"
    verdict [expr {[planned fakeregfile_128x64 {R0}] == 1}] "one record FIFO"

    set slices [by_name [lmap inst $macros { if {[[$inst getMaster] getName] eq "wb_slice"} { set inst } else { continue } }]]
    if {[llength $slices] == 4} {
        foreach {west east} $slices {
            set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            verdict [inside $channel 0.0 12.0] [format "channel between %s and %s %.2f um (at most 12)" [$west getName] [$east getName] $channel]
        }
    }
}

# ============================================================================
# Utilization and aspect
# ============================================================================

if {$level eq "wb_slice"} {
    set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    verdict [inside $used 0.46 0.60] [format "utilization %.1f%% (near 52%%, cells grow in repair)" [expr {100 * $used}]]
    set shape [expr {$core_width / $core_height}]
    verdict [inside $shape 1.35 1.45] [format "aspect %.3f:1 (near 1.4)" $shape]
}

# ============================================================================
# Pins
# ============================================================================

if {$level eq "wb_slice"} {
    # Every signal pin lies on the south edge, which faces the spine.
    set off_edge {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] != [$die yMin]} { lappend off_edge [$term getName] }
            }
        }
        if {![llength [$term getBPins]]} { lappend off_edge [$term getName] }
    }
    verdict [expr {[llength $off_edge] == 0}] "signal pins on the south edge ([llength $off_edge] elsewhere[expr {[llength $off_edge] ? ", e.g. [lrange $off_edge 0 3]" : ""}])"
} else {
    # Port groups and their edges. A bus name takes every bit, a range in
    # brackets the bits from the first to the last.
    set port_groups {
        {"store port"  west  {core_clk core_rst_n st_valid st_ready st_addr st_data}}
        {"drain port"  east  {dr_valid dr_ready dr_data dr_last dr_hot dr_live}}
        {"record port" north {rec_valid rec_ready rec_data}}
        {"ring port"   south {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data
                              ring_out_valid ring_out_ready ring_out_data}}
        {"top scan"    south {scan_en scan_in[0:7] scan_out[0:7]}}
        {"slice scan"  west  {scan_in[8:15] scan_out[8:15] scan_in[24:31] scan_out[24:31]}}
        {"slice scan"  east  {scan_in[16:23] scan_out[16:23] scan_in[32:39] scan_out[32:39]}}
    }

    # A shape is on its edge when its outer side lies within one pin depth
    # of the die's edge. The floorplan puts every pin against the edge.
    set edge_reach 0.2

    proc port_matches {name pattern} {
        if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit]} { return 0 }
        if {[regexp {^([^\[]+)\[([0-9]+):([0-9]+)\]$} $pattern -> bus first last]} {
            return [expr {$base eq $bus && $bit ne "" && $bit >= $first && $bit <= $last}]
        }
        return [expr {$base eq $pattern}]
    }

    # Distance (um) of a port's farthest shape from an edge, Inf without shapes
    proc edge_distance {term edge} {
        set worst Inf
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set gap [switch $edge {
                    west  { expr {[$box xMin] - [$::die xMin]} }
                    east  { expr {[$::die xMax] - [$box xMax]} }
                    south { expr {[$box yMin] - [$::die yMin]} }
                    north { expr {[$::die yMax] - [$box yMax]} }
                }]
                set gap [expr {abs([microns $gap])}]
                set worst [expr {$worst == Inf ? $gap : max($worst, $gap)}]
            }
        }
        return $worst
    }

    set members {}
    set ungrouped {}
    set doubled {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set found {}
        set index 0
        foreach group $port_groups {
            foreach pattern [lindex $group 2] {
                if {[port_matches $name $pattern]} {
                    lappend found $index
                    break
                }
            }
            incr index
        }
        foreach index $found { dict lappend members $index $term }
        if {[llength $found] == 0} { lappend ungrouped $name }
        if {[llength $found] > 1} { lappend doubled $name }
    }

    set index 0
    foreach group $port_groups {
        lassign $group label edge
        set terms [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]
        incr index
        if {![llength $terms]} {
            verdict 0 "$label on the $edge edge: no port matches its names"
            continue
        }
        set on_edge 0
        set worst ""
        foreach term $terms {
            set distance [edge_distance $term $edge]
            if {$distance <= $edge_reach} { incr on_edge }
            if {$worst eq "" || $distance > $worst} {
                set worst $distance
                set worst_name [$term getName]
            }
        }
        set worst_text [expr {$worst == Inf ? "$worst_name has no shapes" : [format "%s %.2f um off" $worst_name $worst]}]
        verdict [expr {$on_edge == [llength $terms]}] \
            "$label on the $edge edge: $on_edge of [llength $terms] ports (worst $worst_text)"
    }
    verdict [expr {[llength $ungrouped] == 0}] "ports outside every group: [llength $ungrouped][expr {[llength $ungrouped] ? " ([lrange $ungrouped 0 3])" : ""}]"
    verdict [expr {[llength $doubled] == 0}] "ports in two groups: [llength $doubled][expr {[llength $doubled] ? " ([lrange $doubled 0 3])" : ""}]"
}

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
