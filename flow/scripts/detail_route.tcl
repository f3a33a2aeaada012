# ============================================================================
# detail_route.tcl
# Detailed routing and antenna repair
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
read_db $stage_dir/5_2_grt.odb
if {![grt::have_routes]} { error "detail_route: 5_2_grt.odb holds no global routes" }

set ::flow_scan_free 1
set ::clock_tree_built 1
source $kit/setRC.tcl

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set route_options [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10]
detailed_route -output_drc $report_dir/5_3_route_drc.rpt {*}$route_options

# ============================================================================
# Antennas
# ============================================================================

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $report_dir/5_3_route_drc.rpt {*}$route_options
}
check_antennas -report_file $report_dir/5_3_antennas.rpt

# Extraction drops the router's patches, so the database is written first.
write_db $stage_dir/5_3_route.odb

# ============================================================================
# Reports
# ============================================================================

annotate_parasitics $kit/rcx_patterns.rules $stage_dir/5_3_route.spef
# The port budgets follow the registers' mean clock arrival, which the
# constraints measure when they are read, so they are read once the
# parasitics are in place. Read before any, on run R11's global route they
# took as the reference a skid register that arrived at 412 ps at SS, where
# the registers' mean was about 340 ps.
read_constraints $repository/flow/sdc/${level}_func.sdc
utl::teeFileBegin $report_dir/5_3_route.rpt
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
