# ============================================================================
# settings.tcl
# Floorplan and scan settings of wb_top
# ============================================================================

set macro_halo        2.16
set slice_channel     10.8
set min_routing_layer M2
set max_routing_layer M7
set scan_chains       8

# Slice chains 8 to 39 end on slice pins that the RTL ties low, so the
# slice's timing view has no arc to them until the chains are stitched.
set unconstrained_waived {}
for {set chain 8} {$chain < 40} {incr chain} {
    lappend unconstrained_waived "scan_out\[$chain\]"
}
