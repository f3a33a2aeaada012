# ============================================================================
# wb_top_floorplan.tcl
# Top outline, slices, spine macros, pins and taps
# ============================================================================

set level wb_top
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
read_verilog $stage_dir/1_synth.v
link_design $level
read_constraints $repository/flow/sdc/wb_top_func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# ============================================================================
# Macros by query
# ============================================================================

set slices  {}
set staging {}
set fifo    {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        wb_slice           { lappend slices  [list [$inst getName] $inst] }
        fakeram_256x128    { lappend staging [list [$inst getName] $inst] }
        fakeregfile_128x64 { lappend fifo $inst }
    }
}
if {[llength $slices] != 4 || [llength $staging] != 8 || [llength $fifo] != 1} {
    error "floorplan: expected 4 slices, 8 staging macros and 1 FIFO, found [llength $slices], [llength $staging] and [llength $fifo]"
}
set slices  [lmap pair [lsort -dictionary -index 0 $slices]  { lindex $pair 1 }]
set staging [lmap pair [lsort -dictionary -index 0 $staging] { lindex $pair 1 }]
set fifo    [lindex $fifo 0]

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set stage_width  [microns [[[lindex $staging 0] getMaster] getWidth]]
set stage_height [microns [[[lindex $staging 0] getMaster] getHeight]]
set fifo_width   [microns [[$fifo getMaster] getWidth]]
set fifo_height  [microns [[$fifo getMaster] getHeight]]
set halo $macro_halo

# ============================================================================
# Outline
# ============================================================================

# Two slices per row with a channel of slice_channel (at most 12 um)
# between them. The spine holds the staging row (84 um tall) with its
# keep-outs and a band of spine_band above and below it.
set site_width 0.054
set row_height 0.270
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]

# Half a micron more lets place_macro put the slices on track inside the core.
set core_width   [snap [expr {2 * $slice_width + $slice_channel + 0.5}] $site_width]
set spine_height [snap [expr {$stage_height + 2 * $halo + 2 * $spine_band}] [expr {2 * $row_height}]]
set core_height  [snap [expr {2 * $slice_height + $spine_height}] [expr {2 * $row_height}]]
set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site asap7sc7p5t

source $kit/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]
set middle_x    [expr {$die_width / 2.0}]
set spine_bottom [expr {$core_bottom + $slice_height}]
set spine_top    [expr {$core_top - $slice_height}]
set middle_y     [expr {($spine_bottom + $spine_top) / 2.0}]

puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um, spine %.2f um, channel %.2f um" \
    $die_width $die_height $slice_width $slice_height $spine_height \
    [expr {$core_width - 2 * $slice_width}]]

# ============================================================================
# Slices
# ============================================================================

# u_slice0 and u_slice1 north (R0), u_slice2 and u_slice3 south (MX), so
# that every slice's pin edge faces the spine.
set east_x [expr {$core_right - $slice_width - 0.25}]
set places [list \
    [list $core_left $spine_top R0] \
    [list $east_x    $spine_top R0] \
    [list $core_left $core_bottom MX] \
    [list $east_x    $core_bottom MX]]
foreach inst $slices place $places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ============================================================================
# Staging row and record FIFO
# ============================================================================

# The staging macros stand in mirrored pairs, pins facing a shared channel,
# and end drain_band short of the east edge, where the drain port's
# registers sit by their pins. The FIFO sits just west of the row.
set pin_channel 4.32
set pair_width  [expr {2 * $stage_width + $pin_channel}]
set row_end     [expr {$core_right - $drain_band}]
set row_start   [expr {$row_end - 4 * $pair_width - 3 * $halo}]
set fifo_x      [expr {$row_start - 2 * $halo - $fifo_width}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x [expr {$middle_y - $fifo_height / 2.0}]] -orientation R0
set stage_y [expr {$middle_y - $stage_height / 2.0}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_start + $pair * ($pair_width + $halo)}]
    place_macro -macro_name [[lindex $staging [expr {2 * $pair}]] getName] \
        -location [list $x $stage_y] -orientation MY
    place_macro -macro_name [[lindex $staging [expr {2 * $pair + 1}]] getName] \
        -location [list [expr {$x + $stage_width + $pin_channel}] $stage_y] -orientation R0
}

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $slices $staging [list $fifo]] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ============================================================================
# Pins
# ============================================================================

proc place_edge_pin {name layer x y} {
    set size [dict get {M3 {0.018 0.20} M4 {0.20 0.024} M5 {0.024 0.20} M6 {0.20 0.032} M7 {0.032 0.20}} $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Port bits in bus order, for the named ports
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        set names [lmap term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {$name eq $port || [string match "$port\\\[*" $name]} { set name } else { continue }
        }]
        lappend bits {*}[lsort -dictionary $names]
    }
    return $bits
}

# Stacks pins along an edge around a centre, alternating two layers.
proc place_pin_row {bits layers pitch centre edge} {
    set position [expr {$centre - ([llength $bits] - 1) * $pitch / 2.0}]
    set count 0
    foreach bit $bits {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        switch $edge {
            west  { place_edge_pin $bit $layer 0 $position }
            east  { place_edge_pin $bit $layer $::die_width $position }
            north { place_edge_pin $bit $layer $position $::die_height }
            south { place_edge_pin $bit $layer $position 0 }
        }
        set position [expr {$position + $pitch}]
        incr count
    }
}

# Clock on the west edge at the spine's mid-height, the store port around it.
place_edge_pin core_clk M4 0 $middle_y
set store_bits [port_bits {st_valid st_ready st_addr st_data core_rst_n}]
set half [expr {[llength $store_bits] / 2}]
place_pin_row [lrange $store_bits 0 [expr {$half - 1}]] {M4 M6} 0.096 [expr {$middle_y - 0.48 - $half * 0.048}] west
place_pin_row [lrange $store_bits $half end]            {M4 M6} 0.096 [expr {$middle_y + 0.48 + ([llength $store_bits] - $half) * 0.048}] west

place_pin_row [port_bits {dr_valid dr_ready dr_last dr_hot dr_live dr_data}] {M4 M6} 0.096 $middle_y east

# Record port at the mouth of the north channel, ring and scan at the south.
place_pin_row [port_bits {rec_valid rec_ready rec_data}] {M5 M7} 0.096 $middle_x north
# Chains 8 to 39 run through the slices, eight to a slice in instance
# order. Their ports sit on the nearer side edge at the spine's edge, where
# the slice's scan pins (middle of its spine edge) are 95 um away, instead
# of 200 um or more from the south edge's middle.
set slice_scan_bits {}
foreach slice {0 1 2 3} edge {west east west east} y [list [expr {$spine_top - 4.0}] [expr {$spine_top - 4.0}] \
        [expr {$spine_bottom + 4.0}] [expr {$spine_bottom + 4.0}]] {
    set bits {}
    for {set chain [expr {8 + 8 * $slice}]} {$chain < 16 + 8 * $slice} {incr chain} {
        lappend bits "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_pin_row $bits {M4 M6} 0.096 $y $edge
    lappend slice_scan_bits {*}$bits
}
set south_bits [lmap bit [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data
                                     ring_out_valid ring_out_ready ring_out_data scan_en scan_in scan_out}] {
    if {$bit in $slice_scan_bits} continue
    set bit
}]
place_pin_row $south_bits {M5 M7} 0.096 $middle_x south

set unplaced [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getFirstPinPlacementStatus] ne "NONE"} continue
    $term getName
}]
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] pins left unplaced, e.g. [lrange $unplaced 0 4]"
}

# ============================================================================
# Taps and rows
# ============================================================================

# The channels between slices keep their rows, tapped at both ends.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 3

# ============================================================================
# Routing relief at the channel mouths
# ============================================================================

# Soft placement blockages in the spine beside the mouths of the channels
# between the slices, each {x0 x1 y0 y1} in um from the channel's centre (x)
# and inwards from the spine's edge (y). The global placer keeps cells out
# of them and the legalizer may still use their rows, so the taps there
# stay legal; hard blockages, and partial ones at 40%, left 131 taps off
# their rows (DPL-0004). Boxes over the channel itself would cover its taps.
proc relief_box {edge x0 x1 y0 y1} {
    if {$edge eq "north"} {
        set ya [expr {$::spine_top - $y1}]
        set yb [expr {$::spine_top - $y0}]
    } else {
        set ya [expr {$::spine_bottom + $y0}]
        set yb [expr {$::spine_bottom + $y1}]
    }
    set xa [expr {$::middle_x + $x0}]
    set xb [expr {$::middle_x + $x1}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($xa * $::dbu)}] [expr {round($ya * $::dbu)}] \
        [expr {round($xb * $::dbu)}] [expr {round($yb * $::dbu)}]]
    $blockage setSoft
    puts [format "floorplan: soft placement blockage from (%.1f, %.1f) to (%.1f, %.1f) um" $xa $ya $xb $yb]
}
foreach {edge boxes} $routing_relief {
    foreach box $boxes { relief_box $edge {*}$box }
}

report_design_area
write_db $stage_dir/2_floorplan.odb
