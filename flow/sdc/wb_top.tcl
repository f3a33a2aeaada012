# ============================================================================
# wb_top.tcl
# Top constraints shared by both modes
# ============================================================================

# The mode files set sdc_mode before sourcing this file.
if {![info exists sdc_mode] || $sdc_mode ni {func shift}} {
    error "wb_top.tcl: set sdc_mode to func or shift first"
}
set sdc_dir [file dirname [file normalize [info script]]]

# ============================================================================
# Clocks
# ============================================================================

set core_period [dict get {func 1250 shift 10000} $sdc_mode]
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 38 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# ============================================================================
# Transition limits
# ============================================================================

set_max_transition 110 [current_design]
set_max_transition -data_path  110 [get_clocks {core_clk ring_clk}]
set_max_transition -clock_path 70  [get_clocks {core_clk ring_clk}]

# ============================================================================
# Mode
# ============================================================================

# Placement leaves scan_en free (flow_scan_free), so that its tree to the
# clock gates is timed and buffered like data; sign-off holds it per mode.

if {$sdc_mode eq "shift"} {
    # Shift mode: scan_en holds every clock gate open so that the chains shift.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: both resets are held inactive while shifting.
    set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
} elseif {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Functional mode: the chains never shift, so the test enables stay low.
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

# Functional mode: every scan_in port reaches scan inputs (SI) alone, whose
# flops select them only with scan_en at 1 (traced from the netlist by
# check_scan_paths.py). With scan_en held at 0 these paths carry no data, so
# they get the eight periods of the 100 MHz shift clock, as in the shift
# mode. Timed at the functional 750 ps budget, they failed sign-off by
# 291 ps on the way to the slices' scan pins; cut altogether, the slices'
# scan pins became unconstrained endpoints.
if {$sdc_mode eq "func"} {
    # scan_in: ends on scan inputs alone, deselected while scan_en is 0
    set_multicycle_path 8 -setup -from [get_ports scan_in*]
    # scan_in: hold stays at the launching edge
    set_multicycle_path 7 -hold -from [get_ports scan_in*]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set clock_ports [get_ports {core_clk ring_clk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

# Timing views are written without a driver on the clocks, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}

set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ============================================================================
# Grade
# ============================================================================

set grade_file [file normalize [file join $sdc_dir ../../build/grade/grade.tcl]]
if {![file exists $grade_file]} {
    error "wb_top.tcl: $grade_file is missing; generate it with 'make grade'"
}
source $grade_file

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ============================================================================
# Store port, west edge
# ============================================================================

# st_ready has no budget of its own and takes the store inputs' 450 ps,
# since the same abutting transaction layer receives it.
set store_inputs [get_ports {st_valid st_addr st_data}]
set_input_delay  {*}$core -max 450 $store_inputs
set_input_delay  {*}$core -min 0   $store_inputs
set_output_delay {*}$core -max 450 [get_ports st_ready]
set_output_delay {*}$core -min 0   [get_ports st_ready]

# ============================================================================
# Drain port, east edge
# ============================================================================

# dr_ready comes from the same far back end and takes the outputs' 625 ps.
set drain_outputs [get_ports {dr_valid dr_data dr_last dr_hot dr_live}]
set_output_delay {*}$core -max 625 $drain_outputs
set_output_delay {*}$core -min 0   $drain_outputs
set_input_delay  {*}$core -max 625 [get_ports dr_ready]
set_input_delay  {*}$core -min 0   [get_ports dr_ready]

# ============================================================================
# Record port, north edge
# ============================================================================

set record_outputs [get_ports {rec_valid rec_data}]
set_output_delay {*}$core -max 550 $record_outputs
set_output_delay {*}$core -min 0   $record_outputs
set_input_delay  {*}$core -max 550 [get_ports rec_ready]
set_input_delay  {*}$core -min 0   [get_ports rec_ready]

# ============================================================================
# Ring links, south edge, against ring_clk
# ============================================================================

set ring_inputs  [get_ports {ring_in_valid ring_in_data ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ============================================================================
# Scan ports, south edge
# ============================================================================

# Chain 7 holds the ring_clk flops. Every other chain is on core_clk with
# 60% of the period outside the block.
set scan_outside [expr {0.6 * $core_period}]
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
for {set chain 8} {$chain < 40} {incr chain} {
    lappend core_scan_inputs  [get_ports scan_in\[$chain\]]
    lappend core_scan_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay  {*}$core -max $scan_outside $core_scan_inputs
set_input_delay  {*}$core -min 0             $core_scan_inputs
set_output_delay {*}$core -max $scan_outside $core_scan_outputs
set_output_delay {*}$core -min 0             $core_scan_outputs

# The ring chain shifts at 100 MHz like the others, with 60% outside.
set ring_scan_outside [expr {0.6 * $ring_period}]
set_input_delay  {*}$ring -max $ring_scan_outside [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0                  [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_scan_outside [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0                  [get_ports {scan_out[7]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Both resets are asserted asynchronously into wb_reset_sync and carry no
# input delay. Each is bounded to one core period from the pin so that the
# assertion reaches every synchronizer within a cycle, and its hold check
# is dropped because release is retimed by the synchronizer's two flops.
set ::asynchronous_inputs {core_rst_n ring_rst_n}
if {$sdc_mode eq "func"} {
    # core_rst_n: bound on the asynchronous assertion into the synchronizer
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    # core_rst_n: no hold check on an asynchronous input
    set_false_path -hold -from [get_ports core_rst_n]
    # ring_rst_n: bound on the asynchronous assertion into the synchronizer
    set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
    # ring_rst_n: no hold check on an asynchronous input
    set_false_path -hold -from [get_ports ring_rst_n]
}

# ============================================================================
# core_clk and ring_clk crossings
# ============================================================================

# The ring nodes cross by a four-phase handshake whose request and
# acknowledge pass through wb_sync, while the command and response words are
# held stable until the far side has seen the level. Bounding every crossing
# path to one core period (1250 ps) lets the held words settle before the
# synchronized level can be seen two edges later on either clock.
# ring_clk to core_clk: held command words and the request level
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_clk to core_clk: the receiving flops are synchronizers or held words, so hold is moot
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core_clk to ring_clk: held response words and the acknowledge level
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core_clk to ring_clk: the receiving flops are synchronizers or held words, so hold is moot
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Flow sessions only: scan_en reaches the ring_clk flops and clock gates of
# chain 7 as a core_clk input, where the crossing bound above would count
# the input delay and the reference register's latency (1418 ps after the
# tree) against one period. It gets the eight periods of its core_clk paths.
if {$sdc_mode eq "func" && [info exists ::flow_scan_free] && $::flow_scan_free} {
    set_max_delay [expr {8 * $core_period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
}
