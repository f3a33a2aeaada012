# ============================================================================
# wb_top_pdn.tcl
# Top power grid, M8/M9 mesh over the slices
# ============================================================================

set level wb_top
source [file join [file dirname [info script]] libraries.tcl]
source $repository/flow/$level/settings.tcl
set_thread_count $::env(FLOW_THREADS)

set stage_dir $build/$level
read_db $stage_dir/2_floorplan.odb

# The kit gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Upper mesh
# ============================================================================

# Nothing routes above M7 here, so the mesh takes the kit's widest wire on a
# tight pitch: at 1.6 um on 20 um the slices' supply pins dropped 4.1%
# (R13 re-gridded). Wires 1 um or wider need 1 um between them.
set mesh_width   2.0
set mesh_pitch   6.0
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# The nets alternate at half the pitch, centred in the core, so that the
# first strap of one net and the last of the other sit as far from their
# edges. A fixed offset left VDD's last M9 strap 19 um short of the east edge.
proc mesh_offset {low high} {
    set step  [expr {$::mesh_pitch / 2.0}]
    set span  [expr {$high - $low}]
    set count [expr {int(floor(($span - $::mesh_width) / $step)) + 1}]
    if {$count % 2} { incr count -1 }
    expr {round(($span - ($count - 1) * $step) / 2.0 * 1000) / 1000.0}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set mesh_offset_x [mesh_offset [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}]]
set mesh_offset_y [mesh_offset [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# ============================================================================
# Spine and channel grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.88 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_x
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default M6-M7 and M8-M9 via arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro halo
# ============================================================================

# Rows stop at the macro halo, so the outer rail of a row block can sit on
# the halo's edge, where pdngen drops its via stacks. The grid's halo is
# half a row narrower. In run R13 the spine's edge rails, both VSS, kept 4
# stacks where they needed 168, and VSS dropped 20.8% to VDD's 4.1%.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set grid_halo  [expr {$macro_halo - $row_height / 2.0}]

# ============================================================================
# Slices
# ============================================================================

# Each slice brings its grid up to M6 pins. M7 straps over the slice join
# them to the M8/M9 mesh.
define_pdn_grid -macro -name slice -cells wb_slice -halo [lrepeat 4 $grid_halo] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.224 -pitch 10.88 -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# ============================================================================
# Staging SRAMs and record FIFO
# ============================================================================

define_pdn_grid -macro -name sram -cells {fakeram_256x128 fakeregfile_128x64} \
    -halo [lrepeat 4 $grid_halo] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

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
