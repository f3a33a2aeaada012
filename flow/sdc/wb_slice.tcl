# ============================================================================
# wb_slice.tcl
# Slice constraints shared by both modes
# ============================================================================

# The mode files set sdc_mode before sourcing this file.
if {![info exists sdc_mode] || $sdc_mode ni {func shift}} {
    error "wb_slice.tcl: set sdc_mode to func or shift first"
}
set sdc_dir [file dirname [file normalize [info script]]]

# ============================================================================
# core_clk
# ============================================================================

set core_period [dict get {func 1250 shift 10000} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# Transition limits
# ============================================================================

set_max_transition 110 [current_design]
set_max_transition -data_path  110 [get_clocks core_clk]
set_max_transition -clock_path 70  [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Placement leaves scan_en free (flow_scan_free), so that its tree to the
# clock gates is timed and buffered like data; sign-off holds it per mode.

if {$sdc_mode eq "shift"} {
    # Shift mode: scan_en holds every clock gate open so that the chains shift.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the slice's synchronous reset is held inactive while shifting.
    set_case_analysis 1 [get_ports core_rst_n]
} elseif {(![info exists ::flow_scan_free] || !$::flow_scan_free) &&
          (![info exists ::timing_model_view] || !$::timing_model_view)} {
    # Functional mode: the chains never shift, so the test enables stay low.
    # The timing views leave scan_en free too, so that they keep the shift
    # paths through scan_en, scan_in and scan_out; the top holds scan_en.
    set_case_analysis 0 [get_ports scan_en]
}

# Flow sessions only: scan_en is static in the functional mode and changes
# at the 10 ns shift period, so its setup gets eight cycles while repair
# buffers its net. Sign-off never sets flow_scan_free and never sees this.
if {$sdc_mode eq "func" && [info exists ::flow_scan_free] && $::flow_scan_free} {
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    set_multicycle_path 7 -hold -from [get_ports scan_en]
    # Each scan_out port is driven by an AND gate with scan_en (checked at
    # placement), so it holds at 0 in the functional mode and changes in
    # shift alone.
    set_multicycle_path 8 -setup -to [get_ports scan_out*]
    set_multicycle_path 7 -hold -to [get_ports scan_out*]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

# Timing views are written without a driver on the clock, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ============================================================================
# Grade
# ============================================================================

set grade_file [file normalize [file join $sdc_dir ../../build/grade/grade.tcl]]
if {![file exists $grade_file]} {
    error "wb_slice.tcl: $grade_file is missing; generate it with 'make grade'"
}
source $grade_file

# ============================================================================
# Slice ports against core_clk
# ============================================================================

# Every slice port sits between a top register and a slice register. The
# period is split 60% outside the slice and 40% inside, so each port gets
# 0.6 x 1250 = 750 ps of outside delay in func (6000 ps in shift).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.6 * $core_period}]

# Flow sessions only: with SS and FF loaded together at_mean_arrival picks
# another reference register than sign-off's FF run, 17.5 ps later at FF on
# run R09 (st_addr[12] read +9.7 ps in the flow and -7.8 ps in sign-off).
# Detailed routing then took about 16 ps of hold from the store ports (run
# R10: +5.1 ps at global route, -10.7 ps routed, -9.0 ps in sign-off), and
# hold inside a block reads 4 to 6 ps worse in flat timing than alone. Repair
# sees the port hold budgets 40 ps tighter (20 ps up to run R10).
set port_hold_margin 0
if {[info exists ::flow_scan_free] && $::flow_scan_free} { set port_hold_margin 40 }
set_input_delay  {*}$core -max $outside $data_inputs
set_input_delay  {*}$core -min [expr {-$port_hold_margin}] $data_inputs
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min [expr {-$port_hold_margin}] [all_outputs]
