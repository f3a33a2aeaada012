# ============================================================================
# run.tcl
# Runs the placement stage's scan-port checks on the planted netlist
# ============================================================================

# Prints one line for each check, FAIL where it stopped with an error and
# PASS where it did not. check-cases requires both to fail.
set kit $::env(FLOW_HOME)/platforms/asap7
set repository [file normalize [file join [file dirname [info script]] ../../..]]
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog [file join [file dirname [info script]] scan_ports_bad.v]
link_design scan_ports_bad
source $repository/flow/scripts/checks.tcl
foreach check {check_scan_inputs check_scan_outputs} {
    if {[catch {$check} message]} {
        puts "FAIL $check: $message"
    } else {
        puts "PASS $check"
    }
}
