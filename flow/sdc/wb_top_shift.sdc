# ============================================================================
# wb_top_shift.sdc
# Top constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] wb_top.tcl]
