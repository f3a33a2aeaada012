# ============================================================================
# write_sdc.tcl
# Slice constraints of one mode and corner, resolved
# ============================================================================

# The mode files source the grade and the port budgets' helper, and their
# reference register depends on the corner, so each mode and corner is
# read on the final netlist and SPEF and written out flat.

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

set kit $::env(FLOW_HOME)/platforms/asap7
set corner  $::env(SDC_CORNER)
set mode    $::env(SDC_MODE)
set netlist $::env(SDC_NETLIST)
set spef    $::env(SDC_SPEF)
set output  $::env(SDC_OUT)
foreach path [list $netlist $spef flow/sdc/wb_slice_$mode.sdc] {
    if {![file isfile $path]} { stop "$path is missing" }
}

suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design wb_slice
read_spef $spef

# Sign-off's reading: propagated clocks, the clock port's driver and, in
# the functional mode, scan_en held at 0.
set ::clock_tree_built 1
set sdc_mode $mode
source flow/sdc/wb_slice_$mode.sdc

write_sdc -no_timestamp -digits 4 $output
puts "sdc $mode $corner written to $output"
