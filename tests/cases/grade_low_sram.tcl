# ============================================================================
# grade_low_sram.tcl
# SRAM late derate left at the cell value
# ============================================================================

# Kit read: /opt/orfs/flow/platforms/asap7
# The kit sets no derate or OCV table, so the grade's values stand.

# Standard cells and nets
set_timing_derate -late  -cell_delay 1.113
set_timing_derate -early -cell_delay 0.950
set_timing_derate -late  -net_delay  1.050
set_timing_derate -early -net_delay  0.950

# Typical-only SRAM views
# A macro that the session has not loaded is skipped, because an empty
# object list would make the derate global.
if {[llength [set cells [get_lib_cells -quiet */fakeram_256x64]]]} {
    set_timing_derate -late  -cell_delay 1.113 $cells
    set_timing_derate -early -cell_delay 0.900 $cells
}
if {[llength [set cells [get_lib_cells -quiet */fakeram7_64x256]]]} {
    set_timing_derate -late  -cell_delay 1.113 $cells
    set_timing_derate -early -cell_delay 0.900 $cells
}
if {[llength [set cells [get_lib_cells -quiet */fakeram_256x128]]]} {
    set_timing_derate -late  -cell_delay 1.113 $cells
    set_timing_derate -early -cell_delay 0.900 $cells
}
if {[llength [set cells [get_lib_cells -quiet */fakeregfile_128x64]]]} {
    set_timing_derate -late  -cell_delay 1.113 $cells
    set_timing_derate -early -cell_delay 0.900 $cells
}
