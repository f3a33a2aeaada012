# ============================================================================
# abstract.tcl
# Slice abstract LEF and one corner's timing view
# ============================================================================

set level wb_slice
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
read_db $stage_dir/5_place.odb

# One corner in each session, since with several loaded the fast view would
# get the slow clock-to-output. The clock port has no driver here, because
# write_timing_model would add its delay to every arc.
set ::timing_model_view 1
read_constraints $repository/flow/sdc/wb_slice_func.sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set view [string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/wb_slice.lef
}
write_timing_model -library_name wb_slice_$view -cell_name wb_slice $stage_dir/wb_slice_$view.lib
