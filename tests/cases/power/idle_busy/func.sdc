# ============================================================================
# func.sdc
# Clock of the small netlists
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
