# ============================================================================
# check_idle_power.tcl
# Idle against full-load cell power of both levels
# ============================================================================

# Inputs can be moved by environment variables, so that a faulty case can
# be judged. Without POWER_PART the script is the judge, and it runs itself
# once for each level, because one OpenROAD session holds one database.

set kit $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set corner    [setting POWER_CORNER TT]
set activity  [setting POWER_ACTIVITY build/h_power/sim_6_final/activity]
set scope     [setting POWER_SCOPE power_tb/bench/dut]
set slices    [setting POWER_SLICES {u_slice0 u_slice1 u_slice2 u_slice3}]
set limit     [setting POWER_LIMIT 15.0]
set windows   {full idle}

dict set level_key wb_slice SLICE
dict set level_key wb_top   TOP

proc level_setting {level item default} {
    return [setting POWER_[dict get $::level_key $level]_$item $default]
}

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

# ============================================================================
# One level
# ============================================================================

if {[info exists ::env(POWER_PART)]} {
    set level $::env(POWER_PART)
    set design [level_setting $level DB build/$level/6_final.odb]
    set sdc [level_setting $level SDC flow/sdc/${level}_func.sdc]
    foreach file [list $design $sdc] {
        if {![file exists $file]} { stop "$level: $file is missing" }
    }

    # Liberty of the corner
    if {$corner ni {SS TT FF}} { stop "POWER_CORNER must be SS, TT or FF" }
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
        read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }

    # Design, with the macros' own Liberty
    if {[file extension $design] eq ".odb"} {
        read_db $design
        set masters {}
        foreach master [[ord::get_db] getLibs] {
            foreach cell [$master getMasters] {
                if {[$cell isBlock]} { lappend masters [$cell getName] }
            }
        }
        foreach macro $masters {
            if {$macro eq "wb_slice"} {
                set view [setting POWER_SLICE_LIB build/wb_slice/wb_slice_[string tolower $corner].lib]
            } else {
                set view $kit/lib/NLDM/$macro.lib
            }
            if {![file exists $view]} { stop "$level: no Liberty view $view of macro $macro" }
            read_liberty $view
        }
    } else {
        read_lef $kit/lef/asap7_tech_1x_201209.lef
        foreach flavour {L R SL} {
            read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        read_verilog $design
        link_design $level
    }
    read_sdc $sdc

    # Parasitics: extracted where the level has them, else from placement
    set spef [level_setting $level SPEF [file rootname $design].spef]
    set wires "extracted"
    if {$spef ne "" && [file exists $spef]} {
        read_spef $spef
    } elseif {[string match *6_final* $design]} {
        stop "$level: the final database has no parasitics $spef"
    } elseif {[file extension $design] eq ".odb"} {
        source $kit/setRC.tcl
        estimate_parasitics -placement
        set wires "placement estimate"
    } else {
        set wires "none"
    }
    # A routed tree's buffers are costed at their own transitions. With ideal
    # clocks run R15's slice read 23.3% idle, and 24.4% propagated (scratch run).
    if {$wires eq "extracted"} { set_propagated_clock [all_clocks] }
    puts "LEVEL $level design $design wires {$wires} corner $corner"

    set scopes [list $scope]
    if {$level eq "wb_slice"} {
        set scopes {}
        foreach slice $slices { lappend scopes $scope/$slice }
    }

    # Power of each instance. Each window has its own session, because
    # activity left from an earlier file would hide pins missing from the next.
    set window $::env(POWER_WINDOW)
    set file $activity/$window.saif
    if {![file exists $file]} { stop "$level: activity $file is missing" }
    foreach path $scopes {
        read_saif -scope $path $file
        with_output_to_variable annotation { report_activity_annotation }
        if {![regexp -line {^\s*saif\s+(\d+)} $annotation -> annotated]
            || ![regexp -line {^\s*unannotated\s+(\d+)} $annotation -> unannotated]} {
            stop "$level: no annotation summary for $path in $file"
        }

        with_output_to_variable report { report_power -digits 6 }
        foreach group {Sequential Combinational Clock Macro Pad Total} {
            if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
                stop "$level: no $group line in report_power for $path in $file"
            }
            dict set power $group [expr {1000.0 * $total}]
        }
        # The slices are macros at the top, so each counts once, at its own level.
        set cells [expr {[dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]}]
        puts [format "POWER %s %s %s cells %.6f sequential %.6f combinational %.6f clock %.6f macro %.6f annotated %d pins %d" \
                  $level [lindex [split $path /] end] $window $cells [dict get $power Sequential] \
                  [dict get $power Combinational] [dict get $power Clock] [dict get $power Macro] \
                  $annotated [expr {$annotated + $unannotated}]]
    }
    exit 0
}

# ============================================================================
# Windows of the workload
# ============================================================================

proc summary {file} {
    if {![file exists $file]} { stop "window summary $file is missing" }
    set handle [open $file]
    set values {}
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} { dict set values [lindex $line 0] [lindex $line 1] }
    }
    close $handle
    foreach key {window test seed period_ns cycles start_ns end_ns stores lines records complete} {
        if {![dict exists $values $key]} { stop "$file has no $key line" }
    }
    return $values
}

proc saif_duration_ps {file} {
    set handle [open $file]
    set head [read $handle 4096]
    close $handle
    if {![regexp {\(TIMESCALE\s*1\s*ps\s*\)} $head] || ![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
        stop "$file has no DURATION in picoseconds"
    }
    return $duration
}

set period_ns 1.25
foreach window $windows {
    set values [summary $activity/$window.txt]
    set cycles [dict get $values cycles]
    set saif $activity/$window.saif
    if {![file exists $saif]} { stop "activity $saif is missing" }
    set duration [saif_duration_ps $saif]
    set expected [expr {1000.0 * $period_ns * $cycles}]
    if {[dict get $values window] ne $window || ![dict get $values complete] || $cycles < 1000} {
        stop "$window window: $cycles cycles, complete [dict get $values complete], at least 1000 needed"
    }
    if {abs([dict get $values period_ns] - $period_ns) > 0.01 * $period_ns} {
        stop "$window window: clock period [dict get $values period_ns] ns, not $period_ns ns"
    }
    if {abs($duration - $expected) > 1000.0 * $period_ns} {
        stop "$window window: $saif lasts $duration ps, its summary $expected ps"
    }
    set traffic [expr {[dict get $values stores] + [dict get $values lines] + [dict get $values records]}]
    if {$window eq "full" && [dict get $values stores] < 0.99 * $cycles} {
        stop "full window: [dict get $values stores] stores in $cycles cycles, below one per cycle"
    }
    if {$window eq "idle" && $traffic != 0} {
        stop "idle window: $traffic transfers at the ports"
    }
    dict set window_cycles $window $cycles
    puts [format "Window %-4s %s seed %s, %d cycles from %.1f ns, %d stores, %d lines, %d records" \
              $window [dict get $values test] [dict get $values seed] $cycles [dict get $values start_ns] \
              [dict get $values stores] [dict get $values lines] [dict get $values records]]
}

# ============================================================================
# Both levels
# ============================================================================

set estimates {}
set share {}
foreach level {wb_slice wb_top} {
    set output ""
    foreach window $windows {
        set ::env(POWER_PART) $level
        set ::env(POWER_WINDOW) $window
        if {[catch {exec openroad -no_init -threads 2 -exit [info script] 2>@1} part]} {
            puts $part
            stop "$level: power run of the $window window failed"
        }
        append output $part "\n"
    }
    set found 0
    foreach line [split $output "\n"] {
        if {[regexp {^LEVEL \S+ design (\S+) wires \{([^\}]*)\} corner (\S+)} $line -> design wires used]} {
            dict set inputs $level [list $design $wires]
            if {$wires ne "extracted" && "$level wires $wires" ni $estimates} { lappend estimates "$level wires $wires" }
            if {![string match *6_final* $design] && "$level is not the final database" ni $estimates} {
                lappend estimates "$level is not the final database"
            }
        }
        if {[regexp {^POWER (\S+) (\S+) (\S+) cells (\S+) sequential (\S+) combinational (\S+) clock (\S+) macro (\S+) annotated (\d+) pins (\d+)} \
                 $line -> name instance window cells sequential combinational clock macro annotated pins]} {
            dict set power $level $instance $window [list $cells $sequential $combinational $clock]
            if {[dict exists $share $level] && [dict get $share $level] ne [list $annotated $pins]} {
                stop "$level: $instance in the $window window has activity on $annotated of $pins pins, others [dict get $share $level]"
            }
            dict set share $level [list $annotated $pins]
            incr found
        }
    }
    set wanted [expr {[llength $windows] * ($level eq "wb_slice" ? [llength $slices] : 1)}]
    if {$found != $wanted || ![dict exists $inputs $level]} {
        puts $output
        stop "$level: $found of $wanted power figures found"
    }
    lassign [dict get $share $level] annotated pins
    if {$pins == 0 || $annotated < 0.5 * $pins} {
        stop "$level: activity of $annotated of $pins pins, the simulation does not map onto the netlist"
    }
    if {$annotated < 0.95 * $pins} {
        lappend estimates [format "%s activity of %.1f%% of pins" $level [expr {100.0 * $annotated / $pins}]]
    }
}

# ============================================================================
# Report
# ============================================================================

puts ""
puts "Corner $corner, activity from $activity"
if {[file exists $activity/netlists.txt]} {
    set handle [open $activity/netlists.txt]
    puts "Simulated netlists: [string trim [read $handle]]"
    close $handle
}
if {$corner ne "TT"} { lappend estimates "SRAM pin loads from typical-only views" }
foreach level {wb_slice wb_top} {
    lassign [dict get $inputs $level] design wires
    lassign [dict get $share $level] annotated pins
    puts [format "%-8s %s, wires %s, %d of %d pins annotated (%.1f%%), the rest propagated" \
              $level $design $wires $annotated $pins [expr {100.0 * $annotated / $pins}]]
}

puts ""
puts [format "%-8s %-9s %12s %12s %12s %8s" Level Instance "Full mW" "Idle mW" "Idle clock" Ratio]
set total_full 0.0
set total_idle 0.0
foreach level {wb_slice wb_top} {
    set level_full 0.0
    set level_idle 0.0
    dict for {instance figures} [dict get $power $level] {
        set full [lindex [dict get $figures full] 0]
        set idle [lindex [dict get $figures idle] 0]
        set level_full [expr {$level_full + $full}]
        set level_idle [expr {$level_idle + $idle}]
        set label [expr {$level eq "wb_top" ? "own" : $instance}]
        puts [format "%-8s %-9s %12.3f %12.3f %12.3f %7.1f%%" $level $label $full $idle \
                  [lindex [dict get $figures idle] 3] [expr {$full > 0 ? 100.0 * $idle / $full : 0}]]
    }
    if {$level eq "wb_slice"} {
        puts [format "%-8s %-9s %12.3f %12.3f %12s %7.1f%%" $level "four" $level_full $level_idle "" \
                  [expr {$level_full > 0 ? 100.0 * $level_idle / $level_full : 0}]]
    }
    set total_full [expr {$total_full + $level_full}]
    set total_idle [expr {$total_idle + $level_idle}]
}
if {$total_full <= 0} { stop "full-load cell power is zero" }
set ratio [expr {100.0 * $total_idle / $total_full}]
puts [format "%-8s %-9s %12.3f %12.3f %12s %7.1f%%" design all $total_full $total_idle "" $ratio]

puts ""
set note ""
if {[llength $estimates] > 0} { set note " (estimate: [join $estimates {, }])" }
if {$ratio > $limit} {
    puts [format "FAIL idle cell power %.3f mW is %.1f%% of full load %.3f mW, above %.1f%%%s" \
              $total_idle $ratio $total_full $limit $note]
    exit 1
}
puts [format "PASS idle cell power %.3f mW is %.1f%% of full load %.3f mW, at most %.1f%%%s" \
          $total_idle $ratio $total_full $limit $note]
