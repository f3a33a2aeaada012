# ============================================================================
# closure.tcl
# Clock tree, routing and repair settings of wb_top
# ============================================================================

# Clock tree and hold repair (ps)
set clock_tree_options {}
set hold_margin       5

# Routing
set clock_layers      M6-M7
# With 0.20 on every layer, the spine's global route left 13,265 overflows
# after three extra passes, and 0.05 left 1,026, around the staging row's
# west end and the lower slices' pin edges (run R11).
set layer_adjustments {M2-M7 0.05}
