# ============================================================================
# wb_slice_shift.sdc
# Slice constraints, scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [file normalize [info script]]] wb_slice.tcl]
