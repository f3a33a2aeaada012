# ============================================================================
# settings.tcl
# Floorplan and scan settings of wb_slice
# ============================================================================

set utilization       0.52
# Standard cells and taps of run R13's final database (um2). Synthesis
# gives 3,412 um2, so an outline sized from it ended at 60.1%.
set final_cell_area   5130.7
# Edge of the bank row: outer (north) or spine (south, by the pins)
set bank_edge         outer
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
