# ============================================================================
# model_flat.tcl
# Flat slice timing to set against its timing model
# ============================================================================

# Prints plain lines for scripts/handoff/check_model.py. Run from the
# repository root with sta.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

proc ps {seconds} {
    return [format %.4f [expr {$seconds * 1e12}]]
}

# ============================================================================
# Inputs
# ============================================================================

if {[setting FLOW_HOME ""] eq ""} { stop "FLOW_HOME is not set" }
set kit $::env(FLOW_HOME)/platforms/asap7
set corner  [setting MODEL_CORNER SS]
set drive   [setting MODEL_DRIVE sdc]
set netlist [setting MODEL_NETLIST build/wb_slice/6_final.v]
set spef    [setting MODEL_SPEF build/wb_slice/6_final.spef]
set sdc     [setting MODEL_SDC flow/sdc/wb_slice_func.sdc]

if {$corner ni {SS TT FF}} { stop "MODEL_CORNER must be SS, TT or FF, not $corner" }
if {$drive ni {sdc ideal}} { stop "MODEL_DRIVE must be sdc or ideal, not $drive" }
puts "session corner $corner drive $drive"
foreach {name path} [list netlist $netlist spef $spef sdc $sdc] {
    puts "input $name $path"
    if {![file isfile $path]} { stop "input $name: $path is missing" }
}

# ============================================================================
# Libraries, netlist and parasitics
# ============================================================================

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

# A driver with no load has no wire for extraction to find, so it is
# counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation]} {
    stop "report_parasitic_annotation printed no count"
}
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {[llength $driver] && [llength [get_fanout -from $driver -pin_levels 1]] <= 1} {
        incr dangling
    } else {
        incr unannotated
        puts "unannotated $name"
    }
}
puts "parasitics unannotated $unannotated dangling $dangling"

# ============================================================================
# Constraints
# ============================================================================

# The views' own settings: no driver on the clock port, scan_en left free.
set ::timing_model_view 1
set ::clock_tree_built 1
set sdc_mode func

# The ideal run drops the data inputs' driving cell. Its constraints and the
# SDC run's bracket whatever input transition write_timing_model used for
# its scalar setup and hold values.
if {$drive eq "ideal"} {
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
}
source $sdc
if {$drive eq "ideal"} {
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
}

set clock [get_clocks core_clk]
if {![llength $clock] || ![get_property $clock is_propagated]} { stop "core_clk is missing or not propagated" }

# ============================================================================
# Inputs to registers
# ============================================================================

# The views' setup and hold constraints carry the grade's derates (the
# view stage moves each by its input's measured gap, abstract.tcl), so the
# inputs are timed with the grade that the SDC sources.
source [file join [file dirname [info script]] input_margins.tcl]
set margins [input_margins]
puts "input derates grade"
set inputs 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        foreach kind {setup hold} {
            set worst [dict get $margins [list $name $rf $kind]]
            if {$worst eq ""} {
                puts "input $name $rf $kind none"
            } else {
                puts "input $name $rf $kind [ps [lindex $worst 0]] endpoint [lindex $worst 1]"
            }
        }
    }
    incr inputs
}
puts "inputs $inputs"

# write_timing_model writes underated delays, and the view's clock-to-output
# arcs and clock latency stay as written: the top puts the grade's cell
# derate on the clock-to-output arcs, which then exceed the derated flat
# delays at every output by 0.6 ps or more at SS (run R21). The grade is
# taken off again for the rest.
unset_timing_derate
puts "derates unset"

# ============================================================================
# Registers to outputs
# ============================================================================

# Launches from register and macro clock pins alone, since scan_en reaches
# scan_out through gates as well. The last step of each path is the slice's
# own wire from its driver to the pin.
set launch [all_registers -clock_pins]
set outputs [all_outputs]
foreach side {max min} {
    foreach rf {rise fall} {
        foreach path_end [find_timing_paths -path_delay $side -from $launch -${rf}_to $outputs \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set points [get_property $path_end points]
            set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
            puts [format "output %s %s %s %s wire %.4f start %s" [get_full_name [$path_end pin]] $rf $side \
                      [ps [$path_end data_arrival_time]] $wire [get_full_name [get_property $path_end startpoint]]]
        }
    }
}
foreach port $outputs {
    puts "load [get_full_name $port] [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]"
}

# ============================================================================
# Clock latency
# ============================================================================

# Earliest and latest arrival of each source edge at every register and
# macro clock pin, clock gates left out.
set sinks 0
set latency [dict create]
foreach pin $launch {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    incr sinks
    foreach side {min max} {
        foreach pin_edge {rise fall} {
            set paths [[lindex [$pin vertices] 0] path_iterator $pin_edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ core_clk ([v^])} [$path tag] -> mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [expr {[$path arrival] - [$clock time $edge]}]
                set key $edge,$side
                if {![dict exists $latency $key] || ($side eq "max" ? $value > [lindex [dict get $latency $key] 0]
                                                                    : $value < [lindex [dict get $latency $key] 0])} {
                    dict set latency $key [list $value [get_full_name $pin]]
                }
            }
            $paths finish
        }
    }
}
puts "clock sinks $sinks"
dict for {key value} $latency {
    lassign [split $key ,] edge side
    puts "clock core_clk $edge $side [ps [lindex $value 0]] pin [lindex $value 1]"
}

puts "session done"
