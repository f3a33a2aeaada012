# ============================================================================
# closure.tcl
# Clock tree, routing and repair settings of wb_slice
# ============================================================================

# Clock tree and hold repair (ps)
set clock_tree_options {}
set hold_margin       5
# Widest spread of register clock pins on one leaf (um)
set clock_leaf_span   30

# Routing
set clock_layers      M5-M6
set layer_adjustments {M2-M6 0.20}
