# ============================================================================
# detail_place.tcl
# Repair and legal placement of a level
# ============================================================================

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/scripts/timing/derates.tcl
source [file join [file dirname [info script]] placement.tcl]
source $repository/flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/4_gpl.odb
# scan_en stays free here, so that repair buffers its tree to the gates.
set ::flow_scan_free 1
read_constraints $repository/flow/sdc/${level}_func.sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# The kit's list, plus DFFHQx4, which has no scan twin.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# ============================================================================
# Electrical repair
# ============================================================================

# Synthesis leaves one tie cell per level for every constant, so a tie
# reaches pins across the die (the record FIFO's write mask): give each
# load its own tie cell next to it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    set tie_cell [get_lib_cells */[file dirname $tie]]
    set tie_library [get_name [get_property [lindex $tie_cell 0] library]]
    repair_tie_fanout -separation 0 $tie_library/$tie
}

# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# The kit's M2 and M3 carry about 0.04 ohm/um, so an unbuffered wire of the
# default 151 um reached 400 ps once global routing had put it there. The
# slice buffers wires every 60 um; the top leaves wires up to 150 um to
# repair on the global route, since its 12,500 buffers at 60 um did not
# legalize within the hour.
repair_design -max_wire_length $max_wire_length

set_placement_padding -global -left $placement_padding -right $placement_padding
move_off_macros
detailed_placement -max_displacement {200 100}
estimate_parasitics -placement

# ============================================================================
# Setup repair at SS with the grade
# ============================================================================

repair_timing -setup -setup_margin 0 -repair_tns 100

# Slews move once cells are legalized and resized, so repair them again,
# with a margin for the wire detours that routing will add.
repair_design -slew_margin 15 -cap_margin 15 -max_wire_length $max_wire_length
move_off_macros
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
utl::teeFileBegin $report_dir/5_place.rpt
puts [format "place: cells %d (taps and macros left out), SLVT %.1f%%" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_grade_derates
utl::teeFileEnd

if {$level eq "wb_top"} { check_scan_inputs }
check_scan_outputs
write_db $stage_dir/5_place.odb
write_verilog $stage_dir/5_place.v

# ============================================================================
# Picture
# ============================================================================

save_image -width 2000 $stage_dir/5_place.png
