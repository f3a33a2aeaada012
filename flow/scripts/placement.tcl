# ============================================================================
# placement.tcl
# Repair buffers off the hard macros before legalization
# ============================================================================

# Repair places buffers along a net's route, and at the top many land over a
# slice, far from any row, where legalization searched for most of an hour.
# Each such cell is moved just past the nearest edge of the macro, into the
# core and clear of every other macro, before detailed placement.
proc move_off_macros {} {
    set block [ord::get_db_block]
    set margin [expr {[$block getDbUnitsPerMicron] / 2}]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
        lassign [$inst getLocation] x y
        foreach box $macros {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            set best ""
            foreach candidate [list \
                    [list $x [expr {[$box yMax] + $margin}]] [list $x [expr {[$box yMin] - $margin - [[$inst getMaster] getHeight]}]] \
                    [list [expr {[$box xMin] - $margin - [[$inst getMaster] getWidth]}] $y] [list [expr {[$box xMax] + $margin}] $y]] {
                lassign $candidate cx cy
                if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
                set clear 1
                foreach other $macros {
                    if {$cx >= [$other xMin] && $cx <= [$other xMax] && $cy >= [$other yMin] && $cy <= [$other yMax]} { set clear 0 }
                }
                if {!$clear} continue
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                $inst setLocation {*}$best
                incr moved
            }
            break
        }
    }
    puts "move_off_macros: $moved cells moved off macros"
}
