# ============================================================================
# flat_timing.tcl
# Flat timing of the whole write buffer
# ============================================================================

# Each session times one mode at one corner and prints its figures as
# plain lines, which scripts/timing/check_timing.py judges. Run it from the
# repository root.

set repository [pwd]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

proc level_of {name} {
    return [expr {[regexp {^u_slice[0-9]+/} $name] ? "wb_slice" : "wb_top"}]
}

proc copy_of {name} {
    return [expr {[regexp {^(u_slice[0-9]+)/} $name -> copy] ? $copy : "top"}]
}

# ============================================================================
# Inputs
# ============================================================================

if {[setting FLOW_HOME ""] eq ""} { stop "FLOW_HOME is not set" }
set kit $::env(FLOW_HOME)/platforms/asap7

set mode          [setting TIMING_MODE func]
set corner        [setting TIMING_CORNER SS]
set development   [expr {[setting TIMING_DEVELOPMENT 0] eq "1"}]
set clock_figures [expr {[setting TIMING_CLOCK_FIGURES 0] eq "1"}]
set report_dir    [setting TIMING_REPORT_DIR build/h_sta/flat/${mode}_$corner]
set slices        {u_slice0 u_slice1 u_slice2 u_slice3}

if {$mode ni {func shift}} { stop "TIMING_MODE must be func or shift, not $mode" }
if {$corner ni {SS FF}} { stop "TIMING_CORNER must be SS or FF, not $corner" }
file mkdir $report_dir

set inputs [dict create \
    top_netlist   [setting TIMING_TOP_NETLIST   build/wb_top/6_final.v] \
    slice_netlist [setting TIMING_SLICE_NETLIST build/wb_slice/6_final.v] \
    grade         [setting TIMING_GRADE         build/grade/grade.tcl] \
    sdc           [setting TIMING_SDC_[string toupper $mode] flow/sdc/wb_top_$mode.sdc]]
# One slice SPEF serves every copy unless a copy names its own. A SPEF
# named for the corner (sign-off's parasitics/CORNER.spef) wins over both.
set top_spef   [setting TIMING_TOP_SPEF_$corner [setting TIMING_TOP_SPEF build/wb_top/6_final.spef]]
set slice_spef [setting TIMING_SLICE_SPEF_$corner [setting TIMING_SLICE_SPEF build/wb_slice/6_final.spef]]
set spef_inputs [list top_spef $top_spef]
foreach slice $slices {
    dict set spefs $slice [setting TIMING_SLICE_SPEF_$slice $slice_spef]
    lappend spef_inputs ${slice}_spef [dict get $spefs $slice]
}

puts "session mode $mode corner $corner development $development"
dict for {name path} $inputs {
    puts "input $name $path"
    if {![file isfile $path]} { stop "input $name: $path is missing" }
}
set parasitics 1
foreach {name path} $spef_inputs {
    if {[file isfile $path]} {
        puts "input $name $path"
    } elseif {$development} {
        puts "input $name $path (missing)"
        set parasitics 0
    } else {
        stop "input $name: $path is missing"
    }
}

# ============================================================================
# Libraries of one corner
# ============================================================================

# The same files as the flow's own sessions read, plus both levels' macros.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# ============================================================================
# Netlists
# ============================================================================

read_verilog [dict get $inputs top_netlist]
read_verilog [dict get $inputs slice_netlist]
link_design wb_top

# Only physical cells may stand without a Liberty view.
set black_boxes [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] eq ""} {
        dict incr black_boxes [get_property $cell ref_name]
    }
}
dict for {name count} $black_boxes {
    puts "black box $name $count"
    if {![regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $name]} {
        stop "$count instances of $name have no Liberty view"
    }
}

foreach slice $slices {
    set instance [get_cells -quiet $slice]
    if {![llength $instance] || [get_property $instance ref_name] ne "wb_slice"} {
        stop "$slice is not an instance of wb_slice in [dict get $inputs top_netlist]"
    }
}
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set slice_cells [dict create]
foreach slice $slices {
    dict set slice_cells $slice [get_cells $slice/*]
}
set all_slice_cells [concat {*}[dict values $slice_cells]]
puts [format "cells top %d slices %s" [llength $top_cells] [join [lmap slice $slices {llength [dict get $slice_cells $slice]}] " "]]

# ============================================================================
# Parasitics
# ============================================================================

if {$parasitics} {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice [dict get $spefs $slice]
    }
}

# ============================================================================
# Constraints and grade
# ============================================================================

# The grade is sourced again after the SDC, which sources the project's
# copy itself, so that the file under test is the one that binds.
source $repository/scripts/timing/derates.tcl
if {!$development} {
    set ::clock_tree_built 1
}
set sdc_mode $mode
source [dict get $inputs sdc]
source [dict get $inputs grade]
if {!$development} {
    set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
    puts "clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}

# ============================================================================
# Annotation
# ============================================================================

# Every driver must carry parasitics, counted per copy, so that a SPEF that
# misses one instance shows by name. A driver with no load has no wire for
# extraction to find, so it is counted apart and does not fail.
if {$parasitics} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> total]} {
        stop "report_parasitic_annotation printed no count"
    }
    set missing [dict create top 0 {*}[concat {*}[lmap slice $slices {list $slice 0}]]]
    set dangling $missing
    set examples [dict create]
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set copy [copy_of $name]
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports -quiet $name] }
        if {[llength $driver] && [llength [get_fanout -from $driver -pin_levels 1]] <= 1} {
            dict incr dangling $copy
            continue
        }
        dict incr missing $copy
        if {![dict exists $examples $copy]} { dict set examples $copy $name }
    }
    dict for {copy count} $missing {
        set example [expr {[dict exists $examples $copy] ? [dict get $examples $copy] : "none"}]
        puts "parasitics $copy unannotated $count dangling [dict get $dangling $copy] example $example"
    }
    puts "parasitics total unannotated $total"
} else {
    puts "parasitics none development run"
}

# ============================================================================
# Slack by level and by crossing
# ============================================================================

# A path as plain words, since a path end lives only until the next search.
proc path_record {path_end} {
    return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                 [get_full_name [get_property $path_end endpoint]]]
}

proc path_line {kind label record} {
    lassign $record slack start end
    puts [format "path %s %s slack %.2f from %s to %s" $kind $label $slack $start $end]
}

# Worst path of each crossing: the ports count as the top's. A path from
# one copy of the slice to another is kept apart from one inside a copy.
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]
set crossings [list \
    top          $top_from        $top_to \
    top_to_slice $top_from        $all_slice_cells \
    slice_to_top $all_slice_cells $top_to]
foreach slice $slices {
    set others [concat {*}[lmap other $slices {expr {$other eq $slice ? {} : [dict get $slice_cells $other]}}]]
    lappend crossings slice [dict get $slice_cells $slice] [dict get $slice_cells $slice]
    lappend crossings slice_to_slice [dict get $slice_cells $slice] $others
}

foreach {side kind} {max setup min hold} {
    # Endpoints that miss, one path each
    set tns [dict create wb_top 0.0 wb_slice 0.0]
    set violators [dict create wb_top 0 wb_slice 0]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -slack_max 0.0] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        set level [level_of [get_full_name [get_property $path_end endpoint]]]
        dict set tns $level [expr {[dict get $tns $level] + $slack}]
        dict incr violators $level
    }

    # Worst path of each level, met or not
    foreach level {wb_top wb_slice} to [list $top_to $all_slice_cells] {
        set worst ""
        foreach path_end [find_timing_paths -path_delay $side -to $to -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
                set worst $path_end
            }
        }
        if {$worst eq ""} {
            puts "slack $kind $level none"
            continue
        }
        set record [path_record $worst]
        puts [format "slack %s %s wns %.2f tns %.2f violators %d endpoint %s" $kind $level \
                  [lindex $record 0] [dict get $tns $level] [dict get $violators $level] [lindex $record 2]]
        path_line $kind $level $record
    }

    # Worst path of each crossing
    set worst [dict create]
    foreach {label from to} $crossings {
        foreach path_end [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
            if {![dict exists $worst $label] || [get_property $path_end slack] < [lindex [dict get $worst $label] 0]} {
                dict set worst $label [path_record $path_end]
            }
        }
    }
    foreach label {top top_to_slice slice_to_top slice slice_to_slice} {
        if {[dict exists $worst $label]} {
            path_line $kind $label [dict get $worst $label]
        } else {
            puts "path $kind $label none"
        }
    }

    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 2 > $report_dir/$kind.rpt
    puts "report $kind $report_dir/$kind.rpt"
}

# ============================================================================
# Derates
# ============================================================================

report_grade_derates

# ============================================================================
# Clock tree figures
# ============================================================================

# Latency of a sink's rising pin edge under each clock: the late, derated
# arrival less the source edge's time, so that an inverting tree counts too.
proc sink_latency {pin} {
    set found [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        lassign [split [$path tag]] index corner mark clock edge
        set clock_object [sta::find_clock $clock]
        if {$clock_object eq "NULL"} continue
        set latency [expr {[sta::time_sta_ui [$path arrival]] \
                           - [sta::time_sta_ui [$clock_object time [expr {$edge eq "^" ? "rise" : "fall"}]]]}]
        if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
            dict set found $clock $latency
        }
    }
    $paths finish
    return $found
}

if {$clock_figures && !$development} {
    # Arrivals are read from the graph, so the search must be up to date.
    sta::worst_slack_cmd max

    # Sinks: every flop's and every SRAM's clock pin, on both levels. Clock
    # gates are no sinks.
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {![string match ICG* $master] && $master ni $::derate_macros} {
            lappend sinks register $pin
        }
    }
    foreach macro $::derate_macros {
        foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
            foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
                if {[sta::is_clock $pin]} { lappend sinks macro $pin }
            }
        }
    }

    set figures [dict create]
    foreach {type pin} $sinks {
        set name [get_full_name $pin]
        dict for {clock latency} [sink_latency $pin] {
            foreach scope [list design [level_of $name]] {
                dict lappend figures $clock,$scope [list $latency $name $type]
            }
        }
    }
    foreach key [lsort [dict keys $figures]] {
        lassign [split $key ,] clock scope
        set values [lsort -real -index 0 [dict get $figures $key]]
        set registers [llength [lsearch -all -index 2 $values register]]
        set macros [llength [lsearch -all -index 2 $values macro]]
        lassign [lindex $values 0] earliest earliest_pin
        lassign [lindex $values end] latest latest_pin
        set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
        puts [format "clock sinks %s %s registers %d macros %d" $clock $scope $registers $macros]
        puts [format "clock insertion %s %s max %.2f mean %.2f pin %s" $clock $scope $latest $mean $latest_pin]
        puts [format "clock skew %s %s %.2f earliest %s latest %s" $clock $scope [expr {$latest - $earliest}] $earliest_pin $latest_pin]
    }

    # Transitions: every pin of a clock network, then every other pin.
    set worst [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[$pin is_hierarchical]} continue
        set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        foreach scope [list design [level_of $name]] {
            if {![dict exists $worst $kind,$scope] || $slew > [lindex [dict get $worst $kind,$scope] 0]} {
                dict set worst $kind,$scope [list $slew $name]
            }
        }
    }
    set clock_ports [lmap source [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $source}]
    foreach port [get_ports *] {
        set kind [expr {[get_full_name $port] in $clock_ports ? "clock" : "data"}]
        set slew [get_property $port slew_max]
        foreach scope {design wb_top} {
            if {![dict exists $worst $kind,$scope] || $slew > [lindex [dict get $worst $kind,$scope] 0]} {
                dict set worst $kind,$scope [list $slew [get_full_name $port]]
            }
        }
    }
    foreach key [lsort [dict keys $worst]] {
        lassign [split $key ,] kind scope
        lassign [dict get $worst $key] slew name
        puts [format "transition %s %s %.2f pin %s" $kind $scope $slew $name]
    }
} elseif {$clock_figures} {
    puts "clock figures not measured: development run with ideal clocks"
}

puts "session done"
