# ============================================================================
# global_place.tcl
# Timing-driven global placement of a level
# ============================================================================

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/scripts/timing/derates.tcl
source [file join [file dirname [info script]] scan.tcl]
source $repository/flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
read_db $stage_dir/3_pdn.odb
scan_swap
# scan_en stays free here, so that repair buffers its tree to the gates.
set ::flow_scan_free 1
read_constraints $repository/flow/sdc/${level}_func.sdc
source $kit/setRC.tcl

# The kit's list, plus DFFHQx4, which has no scan twin. Timing-driven
# placement keeps the resizer's changes, so the list applies here too.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# ============================================================================
# Placement
# ============================================================================

# Clock wires are estimated on M5, whose resistance is well below the
# kit's blanket clock estimate.
set_wire_rc -clock -layer M5

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

scan_stitch $scan_plan $stage_dir/scan_chains.txt
scan_gate_outputs
if {$level eq "wb_top"} {
    scan_report_slices $build/wb_slice/scan_chains.txt $stage_dir/scan_chains.txt
}
check_constraints $unconstrained_waived

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_grade_derates

write_db $stage_dir/4_gpl.odb
