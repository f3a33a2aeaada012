# ============================================================================
# check_gated_flops.tcl
# Share of flip-flops behind an integrated clock gate
# ============================================================================

# CHECK_DESIGN names a .odb, or a .v with CHECK_TOP. CHECK_LIMIT is the
# lowest share in percent (95 by default). Buffers and inverters between
# a gate and a flop are traced through.
set kit $::env(FLOW_HOME)/platforms/asap7
set design $::env(CHECK_DESIGN)
set limit 95.0
if {[info exists ::env(CHECK_LIMIT)]} { set limit $::env(CHECK_LIMIT) }

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_verilog $design
    link_design $::env(CHECK_TOP)
}
set block [ord::get_db_block]

# Walk up the clock net through buffers and inverters
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} { return $name }
        if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} { return "" }
        set iterm ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { set iterm $input }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    incr flops
    if {[clock_source $clock] ne ""} { incr gated }
}

if {$flops == 0} {
    puts "FAIL no flip-flop found in $design"
    exit 1
}
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "%s %d of %d flip-flops behind a clock gate (%.1f%%, at least %.1f%%)" $verdict $gated $flops $share $limit]
if {$verdict ne "PASS"} { exit 1 }
