# ============================================================================
# wb_top_func.sdc
# Top constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [file normalize [info script]]] wb_top.tcl]
