# ============================================================================
# final.tcl
# Fill, extraction and the final views of a level
# ============================================================================

set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $repository/scripts/timing/derates.tcl
source $repository/flow/$level/settings.tcl
source $repository/flow/$level/closure.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
set report_dir $stage_dir/reports
file mkdir $report_dir
read_db $stage_dir/$::env(FLOW_SOURCE).odb

set ::flow_scan_free 1
set ::clock_tree_built 1
source $kit/setRC.tcl

# ============================================================================
# Fill
# ============================================================================

# Fillers only: decap cells added after routing can break spacing to the
# wires already on M1 and M2.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# ============================================================================
# Net names
# ============================================================================

# A net that keeps a port's name but no longer carries the port (the top's
# scan chain ends, once the output gates took the ports) is written out by
# write_verilog under that plain name, which then denotes the port itself
# and gives it a second driver. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net eq "NULL" || $net eq [$term getNet]} continue
    set name [regsub -all {[][]} [$term getName] _]inner
    if {[$block findNet $name] ne "NULL"} { error "final: cannot rename [$net getName], $name exists" }
    $net rename $name
    incr renamed
}
puts "final: $renamed nets renamed off their port's name"

# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def

# ============================================================================
# Extraction
# ============================================================================

annotate_parasitics $kit/rcx_patterns.rules $stage_dir/6_final.spef
# The port budgets follow the registers' mean clock arrival, which the
# constraints measure when they are read, so they are read once the
# parasitics are in place. Read before any, on run R11's global route they
# took as the reference a skid register that arrived at 412 ps at SS, where
# the registers' mean was about 340 ps.
read_constraints $repository/flow/sdc/${level}_func.sdc

# ============================================================================
# Reports
# ============================================================================

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
utl::teeFileBegin $report_dir/6_final.rpt
puts [format "final: cells %d (taps, fillers and macros left out), SLVT %.1f%%" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_design_area
report_grade_derates
utl::teeFileEnd

# ============================================================================
# Views
# ============================================================================

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $stage_dir/6_final.v
save_image -width 2000 $stage_dir/6_final.png
