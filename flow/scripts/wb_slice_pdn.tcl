# ============================================================================
# wb_slice_pdn.tcl
# Slice power grid up to M6 pins
# ============================================================================

set level wb_slice
source [file join [file dirname [info script]] libraries.tcl]
source $repository/flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
read_db $stage_dir/2_floorplan.odb

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# No ring: the top joins the slice through its M6 straps, which become pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs' supply pins are M4 bars across the macro. M5 straps over each
# macro tie them to the M6 straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}

# One row of halo above and below the macros rather than the rows' keep-out.
# pdngen keeps the core straps 72 nm off the halo, and at full size they
# missed the first VDD rail over the index and the VDD M6 strap under the heat.
set sram_halo_y 0.27
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] \
    -halo [list $macro_halo $sram_halo_y] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

# Every supply pin must sit on its net, and each net must hold together.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
puts "pdn: $unconnected supply pins without a net"
if {$unconnected} { error "pdn: $unconnected supply pins are unconnected" }

check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/3_pdn.odb
