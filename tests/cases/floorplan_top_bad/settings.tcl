# ============================================================================
# settings.tcl
# Top settings for the planted pin case
# ============================================================================

# No faults here: the case plants its faults in the pins.
set macro_halo        2.16
set slice_channel     10.8
set min_routing_layer M2
set max_routing_layer M7
set scan_chains       8
