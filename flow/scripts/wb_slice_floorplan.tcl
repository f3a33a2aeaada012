# ============================================================================
# wb_slice_floorplan.tcl
# Slice outline, macros, pins and taps
# ============================================================================

set level wb_slice
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
read_verilog $stage_dir/1_synth.v
link_design $level
read_constraints $repository/flow/sdc/wb_slice_func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# Snap a length in microns down to a multiple of step.
proc snap {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# ============================================================================
# Outline
# ============================================================================

# The core holds the cells and macros at 52% utilization, with an aspect of
# 1.4:1 (width over height). Scan, the tree and repair grow the synthesized
# cell area by half, so the outline is sized from the final cell and tap
# area of the last full run where that is larger.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: synthesized cells %.0f um2, final cells and taps of the last run %.0f um2" $cell_area $final_cell_area]
set cell_area [expr {max($cell_area, $final_cell_area)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set site_width 0.054
set row_height 0.270
set core_width  [snap [expr {sqrt($core_area * $aspect)}] [expr {4 * $site_width}]]
set core_height [snap [expr {$core_area / $core_width}] [expr {2 * $row_height}]]

# Four rows and a little more of margin leave the pins room at the edge.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site asap7sc7p5t

source $kit/openRoad/make_tracks.tcl

# Signals stay on M1-M6; the top routes over the slice from M7 up.
foreach layer {M7 M8 M9 Pad} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid ne "NULL"} { odb::dbTrackGrid_destroy $grid }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]

set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]
set middle      [expr {$die_width / 2.0}]

# ============================================================================
# Macros by query
# ============================================================================

set banks {}
set heat  {}
set index {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram7_64x256"} {
        lappend index $inst
    } elseif {$master eq "fakeram_256x64" && [string match -nocase *heat* $name]} {
        lappend heat $inst
    } elseif {$master eq "fakeram_256x64"} {
        lappend banks [list $name $inst]
    }
}
if {[llength $banks] != 8 || [llength $heat] != 1 || [llength $index] != 1} {
    error "floorplan: expected 8 banks, 1 heat and 1 index macro, found [llength $banks], [llength $heat] and [llength $index]"
}

# Bank k holds bits 64k..64k+63 of the line, and the instance names carry k.
set banks [lmap pair [lsort -dictionary -index 0 $banks] { lindex $pair 1 }]
set heat  [lindex $heat 0]
set index [lindex $index 0]

set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set halo $macro_halo

# ============================================================================
# Data banks
# ============================================================================

# The banks stand in mirrored pairs whose pins (left edge, M4) face a shared
# channel. Pairs 0-1 fill the west half and 2-3 the east half back to back,
# which leaves the widest gap at the middle for the control pins below.
# On the outer (north) edge each bank is turned upside down (R180 and MX),
# because the clock pin sits at the top of the pin edge: upright, it lay
# against the core's north edge, 44 um from the nearest row, and its own
# clock buffer then drove it at 84 ps of transition against the 70 ps limit.
# On the spine (south) edge the banks stand upright (MY and R0), so that
# the clock pin faces the rows above the bank row.
set pin_channel 5.40
set pair_width  [expr {2 * $bank_width + $pin_channel}]
set pair_gap    $halo
set middle_gap  [expr {$core_width - 4 * $pair_width - 2 * $pair_gap}]
if {$middle_gap < 2 * $halo} {
    error "floorplan: the core is [format %.2f $core_width] um wide, too narrow for the bank row"
}
if {$bank_edge ni {outer spine}} {
    error "floorplan: bank_edge is $bank_edge, not outer or spine"
}

if {$bank_edge eq "outer"} {
    set bank_y [expr {$core_top - $bank_height}]
    set bank_orientations {R180 MX}
} else {
    set bank_y $core_bottom
    set bank_orientations {MY R0}
}
set pair_x [list \
    $core_left \
    [expr {$core_left + $pair_width + $pair_gap}] \
    [expr {$core_right - 2 * $pair_width - $pair_gap}] \
    [expr {$core_right - $pair_width}]]

# place_macro snaps a bank's pins to the M4 tracks, which can put it 24 nm
# outside the core, so such a bank is moved back by whole M4 pitches.
proc place_bank {inst x y orientation core_bottom core_top} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set pitch [expr {round(0.048 * $::dbu)}]
    set status [$inst getPlacementStatus]
    foreach {edge step} {yMax -1 yMin 1} {
        while {($edge eq "yMax" && [microns [[$inst getBBox] yMax]] > $core_top + 1e-6) ||
               ($edge eq "yMin" && [microns [[$inst getBBox] yMin]] < $core_bottom - 1e-6)} {
            lassign [$inst getLocation] left bottom
            $inst setPlacementStatus PLACED
            $inst setLocation $left [expr {$bottom + $step * $pitch}]
            $inst setPlacementStatus $status
        }
    }
}

set bank_centres {}
foreach pair {0 1 2 3} {
    set x [lindex $pair_x $pair]
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    place_bank $west $x $bank_y [lindex $bank_orientations 0] $core_bottom $core_top
    place_bank $east [expr {$x + $bank_width + $pin_channel}] $bank_y [lindex $bank_orientations 1] $core_bottom $core_top
    lappend bank_centres [expr {$x + $bank_width / 2.0}] [expr {$x + 1.5 * $bank_width + $pin_channel}]
}

# ============================================================================
# Index and heat near the centre
# ============================================================================

# Heat (mirrored) and index face each other across a channel at the middle.
# A band of 8 um beside the bank row is kept for the bank wiring.
set index_width  [microns [[$index getMaster] getWidth]]
set index_height [microns [[$index getMaster] getHeight]]
set heat_width   [microns [[$heat getMaster] getWidth]]
set heat_height  [microns [[$heat getMaster] getHeight]]

set centre_y [expr {($core_bottom + $core_top) / 2.0}]
if {$bank_edge eq "outer"} {
    set centre_y [expr {min($centre_y, $bank_y - 8.0 - $index_height / 2.0)}]
} else {
    set centre_y [expr {max($centre_y, $bank_y + $bank_height + 8.0 + $index_height / 2.0)}]
}
set pair_left [expr {$middle - ($heat_width + $pin_channel + $index_width) / 2.0}]
place_macro -macro_name [$heat getName] \
    -location [list $pair_left [expr {$centre_y - $heat_height / 2.0}]] -orientation MY
place_macro -macro_name [$index getName] \
    -location [list [expr {$pair_left + $heat_width + $pin_channel}] [expr {$centre_y - $index_height / 2.0}]] -orientation R0

# Keep-outs: the halo is recorded on each macro, and rows inside it are cut.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $banks [list $heat $index]] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ============================================================================
# Pins on the south edge
# ============================================================================

# Bits 64k..64k+63 of st_data and dr_rsp_data sit under bank k, interleaved,
# on M5 every third track. The control pins sit on M3 under the middle gap,
# and core_clk at the middle on M5.
proc place_edge_pin {name layer x} {
    set size [dict get {M3 {0.018 0.20} M5 {0.024 0.20}} $layer]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
}

set data_pitch 0.144
foreach bank {0 1 2 3 4 5 6 7} {
    set centre [lindex $bank_centres $bank]
    set start [expr {$centre - (128 - 1) * $data_pitch / 2.0}]
    for {set bit 0} {$bit < 64} {incr bit} {
        set line_bit [expr {64 * $bank + $bit}]
        place_edge_pin "st_data\[$line_bit\]"     M5 [expr {$start + (2 * $bit) * $data_pitch}]
        place_edge_pin "dr_rsp_data\[$line_bit\]" M5 [expr {$start + (2 * $bit + 1) * $data_pitch}]
    }
}

place_edge_pin core_clk M5 $middle

set control_pins {}
foreach port {
    core_rst_n st_valid st_addr st_credit
    dr_rd_valid dr_rd_slot dr_rsp_valid dr_rsp_live
    rec_valid rec_data rec_credit
    pu_close pu_done pu_stall pu_setfull pu_used pu_quiet pu_ready
    cfg_threshold cfg_sweep_interval stat_appends stat_rewrites stat_setfull
    scan_en scan_in scan_out
} {
    foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
        set name [$term getName]
        if {$name eq $port || [string match "$port\\\[*" $name]} { set name } else { continue }
    }]] {
        lappend control_pins $bterm
    }
}
set control_pitch 0.072
set start [expr {$middle - ([llength $control_pins] - 1) * $control_pitch / 2.0}]
foreach name $control_pins {
    place_edge_pin $name M3 $start
    set start [expr {$start + $control_pitch}]
}

# Every pin must be placed by now.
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

# Rows shorter than 3 um (between a bank pair's keep-outs) are removed,
# and every remaining row gets end caps and taps within the kit's distance.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 3

report_design_area
write_db $stage_dir/2_floorplan.odb
