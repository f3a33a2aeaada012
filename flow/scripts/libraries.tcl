# ============================================================================
# libraries.tcl
# Reads the kit and macro views of a level
# ============================================================================

# level is wb_slice or wb_top. Views are the slow corner (SS 0.63 V 100 C)
# unless FLOW_CORNER names TT or FF, which only the slice's views use.
set kit $::env(FLOW_HOME)/platforms/asap7
set repository [file normalize [file join [file dirname [info script]] ../..]]
set build $repository/build
if {[info exists ::env(FLOW_BUILD)]} { set build [file normalize $::env(FLOW_BUILD)] }

set flavours {L R SL}
set vt_names {LVT RVT SLVT}

dict set macros wb_slice {fakeram_256x64 fakeram7_64x256}
dict set macros wb_top   {fakeram_256x128 fakeregfile_128x64}

# ============================================================================
# LEF
# ============================================================================

source $kit/liberty_suppressions.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [dict get $macros $level] {
    read_lef $kit/lef/$macro.lef
}
# The top places on early views of the placed slice and builds its tree on
# the routed slice's views; FLOW_SLICE_VIEWS names the folder.
set slice_views $build/wb_slice
if {[info exists ::env(FLOW_SLICE_VIEWS)]} { set slice_views [file normalize $::env(FLOW_SLICE_VIEWS)] }
if {$level eq "wb_top"} {
    read_lef $slice_views/wb_slice.lef
}

# ============================================================================
# Liberty of one corner
# ============================================================================

# FLOW_CORNERS lists several corners for the stages that repair hold.
set corners SS
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set corners [list $::env(FLOW_CORNER)]
}
foreach corner $corners {
    if {$corner ni {SS TT FF}} { error "libraries.tcl: corners must be SS, TT or FF, not $corner" }
}
if {[llength $corners] > 1} { define_corners {*}$corners }

foreach corner $corners {
    set corner_flag [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_names {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$corner_flag [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
        read_liberty {*}$corner_flag $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro [dict get $macros $level] {
        read_liberty {*}$corner_flag $kit/lib/NLDM/$macro.lib
    }
    if {$level eq "wb_top"} {
        read_liberty {*}$corner_flag $slice_views/wb_slice_[string tolower $corner].lib
    }
}
set corner [lindex $corners 0]
