# ============================================================================
# tiny.sdc
# Constraints of the tiny timing-case design
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

# The design has no path between the two clocks.
set_clock_groups -asynchronous -group core_clk -group ring_clk

# ============================================================================
# Transition limits
# ============================================================================

set_max_transition 110 [current_design]
set_max_transition -clock_path 70 [get_clocks {core_clk ring_clk}]

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_input_delay  -clock core_clk -max 450 [get_ports d_in]
# The driving register sits behind a clock tree like this one, so its
# output changes no earlier than 250 ps after the edge at the port.
set_input_delay  -clock core_clk -min 250 [get_ports d_in]
set_output_delay -clock core_clk -max 450 [get_ports q_out]
set_output_delay -clock core_clk -min 0   [get_ports q_out]
set_output_delay -clock ring_clk -max 4000 [get_ports ring_q]
set_output_delay -clock ring_clk -min 0    [get_ports ring_q]
