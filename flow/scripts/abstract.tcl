# ============================================================================
# abstract.tcl
# Slice abstract LEF and one corner's timing view
# ============================================================================

set level wb_slice
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
set source $::env(FLOW_SOURCE)
set view_dir [file normalize $::env(FLOW_VIEWS)]
file mkdir $view_dir
read_db $stage_dir/$source.odb

# One corner in each session, since with several loaded the fast view would
# get the slow clock-to-output. The clock port has no driver here, because
# write_timing_model would add its delay to every arc.
set ::timing_model_view 1
source $kit/setRC.tcl
if {$source eq "6_final"} {
    set ::clock_tree_built 1
    read_constraints $repository/flow/sdc/wb_slice_func.sdc
    read_spef $stage_dir/6_final.spef
} else {
    read_constraints $repository/flow/sdc/wb_slice_func.sdc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set view [string tolower $corner]
# The obstructions cover the whole outline on every layer that the slice
# uses. Bloated to the occupied area, they followed the placement, so the
# placed slice's abstract, on which the top is placed, differed from the
# routed one by up to 0.65 um at the edges.
set obstructed {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6}
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/wb_slice.lef
    set die [[ord::get_db_block] getDieArea]
    set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
        [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
    set file [open $view_dir/wb_slice.lef]
    set text [read $file]
    close $file
    set start [string first "  OBS\n" $text]
    set end [string first "  END\nEND wb_slice" $text]
    if {$start < 0 || $end < 0} { error "abstract: no obstruction section in $view_dir/wb_slice.lef" }
    set section "  OBS\n"
    foreach layer $obstructed {
        append section "    LAYER $layer ;\n     RECT  $outline ;\n"
    }
    set file [open $view_dir/wb_slice.lef w]
    puts -nonewline $file [string replace $text $start [expr {$end - 1}] $section]
    close $file
}
write_timing_model -library_name wb_slice_$view -cell_name wb_slice $view_dir/wb_slice_$view.lib

# Mean clock latency of the slice's registers, which the top's tree allows
# for when it hangs the slice clock pins.
if {$source eq "6_final"} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set latency [lindex [dict values $means] 0]
    set file [open $view_dir/wb_slice_latency_$view.txt w]
    puts $file [format "%.1f" [expr {$latency * 1e12}]]
    close $file
    puts "abstract: mean register clock latency [format %.1f [expr {$latency * 1e12}]] ps at $corner"
}

# The view's setup and hold constraints carry the grade's derates.
# write_timing_model writes underated delays whatever is set, and the top
# puts the grade's cell derate on the view's clock-to-output arcs but on no
# constraint, so a top timed on an underated view read every path into the
# slices early: at SS by 19.2 to 50.7 ps at the inputs' worst endpoints, the
# store data inputs by 30.0 to 50.7 ps (run R21, scratch), which the top's
# sign-off did not see (flat setup -18.8 ps on run R20). Each input's
# constraint of each edge is moved by its worst margin with the grade less
# its worst margin without it, both timed here on the same extraction.
if {$source eq "6_final"} {
    source $repository/scripts/handoff/input_margins.tcl
    set derated [input_margins]
    unset_timing_derate
    set underated [input_margins]
    lassign [shift_view_constraints $view_dir/wb_slice_$view.lib $derated $underated] count range
    dict for {kind bounds} $range {
        puts [format "abstract: %s constraints moved by the grade's derates: %.1f to %.1f ps at %s" \
                  $kind [lindex $bounds 0] [lindex $bounds 1] $corner]
    }
    puts "abstract: $count constraints moved in $view_dir/wb_slice_$view.lib"
}
