# ============================================================================
# slice_trunk.tcl
# Top clock to the slice clock pins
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

# Hangs a slice clock pin on a free net whose arrival meets the target
# within 20 ps, the one whose driver lies nearest the pin, through a buffer
# of its own at that driver. Each net takes one slice. Taken by arrival
# alone, a net 130 ps of wire away at FF was chosen.
proc hang_slice_clock {pin nets target} {
    set block [ord::get_db_block]
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} { lassign [$inst getLocation] pin_x pin_y }
    set best ""
    foreach entry $nets {
        lassign $entry net arrival gates driver_x driver_y
        if {[info exists ::clock_nets_taken([$net getName])]} continue
        set miss [expr {abs($arrival - $target)}]
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        set near [expr {$miss <= 20e-12}]
        if {$best eq "" || ($near && !$best_near) || ($near == $best_near && \
                ($near ? $distance < $best_distance : $miss < $best_miss))} {
            set best $net
            set best_arrival $arrival
            set best_driver [list $driver_x $driver_y]
            set best_near $near
            set best_miss $miss
            set best_distance $distance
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
    puts [format "clock_tree: %s on %s, arrival %.1f ps for a target of %.1f ps, driver %.0f um from the pin" \
        [$inst getName] [$best getName] [expr {$best_arrival * 1e12}] [expr {$target * 1e12}] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Each slice clock pin is hung where the top's tree arrives ahead of the
# top's registers by the slice's own tree.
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
