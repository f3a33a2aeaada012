# ============================================================================
# grade_low.tcl
# Grade set-up with a low late cell derate
# ============================================================================

# Standard cells and nets
set_timing_derate -late  -cell_delay 1.050
set_timing_derate -early -cell_delay 0.950
set_timing_derate -late  -net_delay  1.050
set_timing_derate -early -net_delay  0.950

# Typical-only SRAM views
foreach name {fakeram_256x64 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
    if {[llength [set cells [get_lib_cells -quiet */$name]]]} {
        set_timing_derate -late  -cell_delay 1.166 $cells
        set_timing_derate -early -cell_delay 0.900 $cells
    }
}
