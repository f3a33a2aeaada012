# ============================================================================
# derate.tcl
# Kit stand-in with a harder late cell derate
# ============================================================================
set_timing_derate -late -cell_delay 1.20
set_timing_derate -early -net_delay 0.93
