# ============================================================================
# wb_slice_func.sdc
# Slice constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [file normalize [info script]]] wb_slice.tcl]
