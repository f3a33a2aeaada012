# ============================================================================
# settings.tcl
# Floorplan and scan settings of wb_slice
# ============================================================================

set utilization       0.52
set aspect            1.4
set macro_halo        2.16
set min_routing_layer M2
set max_routing_layer M6
set pin_edge          south
set scan_chains       8
set scan_plan         {{core_clk 8}}
set unconstrained_waived {}

# Repair (um) and legalization padding (sites)
set max_wire_length   60
set placement_padding 1
