# ============================================================================
# closure.tcl
# Clock tree, routing and repair settings of wb_top
# ============================================================================

# Clock tree and hold repair (ps)
set clock_tree_options {}
set hold_margin       5

# Routing
set clock_layers      M6-M7
set layer_adjustments {M2-M7 0.20}
