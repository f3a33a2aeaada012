# ============================================================================
# stage.tcl
# Stand-in flow stage of the tiny timing-case design
# ============================================================================

# Times the tiny design as a flow stage does, so that the case has a stage
# log that carries the derate lines. Run from the repository root.
set kit $::env(FLOW_HOME)/platforms/asap7
set case_dir $::env(CASE_DIR)

suppress_msg 1212
read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]] 0]
read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib*]] 0]
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram_256x128.lib

read_verilog $case_dir/wb_top.v
read_verilog $case_dir/wb_slice.v
link_design wb_top
read_spef $case_dir/wb_top.spef
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $case_dir/wb_slice.spef
}

source scripts/timing/derates.tcl
source tests/cases/timing/tiny.sdc
source build/grade/grade.tcl
set_propagated_clock [all_clocks]
report_worst_slack -max
report_grade_derates
