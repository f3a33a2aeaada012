# ============================================================================
# settings.tcl
# Slice settings with planted faults
# ============================================================================

# Faults: four scan chains, M7 allowed and a square outline at 60%.
set utilization       0.60
set aspect            1.0
set macro_halo        2.16
set min_routing_layer M2
set max_routing_layer M7
set pin_edge          south
set scan_chains       4
