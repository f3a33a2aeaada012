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
source [file join [file dirname [info script]] ../flow/scripts/libraries.tcl]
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
}

puts "check_floorplan: $failures failures"
if {$failures} { exit 1 }
