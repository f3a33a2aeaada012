# ============================================================================
# settings.tcl
# Floorplan and scan settings of wb_top
# ============================================================================

set macro_halo        2.16
set slice_channel     10.8
# Rows above and below the staging row, and the drain port's band at the
# east edge (um). With 8 um and the row against the FIFO, the top placed at
# 83% and the drain port's registers sat west of the staging row, 97.6 ps
# short to dr_data; 20 and 40 um placed at 77% with that path met (run R10).
# With 20 um the spine's global route left 1,026 overflows after three
# extra passes at a 5% layer adjustment; 30 um placed at 73% and left 373,
# and the tree put the registers at 445 to 620 ps instead of 547 to 731 ps
# (run R11). With 30 um the detailed route did not converge after the global
# route had ended at a 5% adjustment; at the slice's 20% three extra passes
# left 1,642 overflows with 30 um bands and 190 with 40 um (placed at 70%,
# tree registers at 459.8 to 573.5 ps, scratch builds of run R12).
# With run R14's larger slices (189.2 x 135.5 um) and 40 um bands the
# global route left 509 overflows after 15 passes, all within 30 um of the
# north channel's mouth; a second relief box east of the mouth made it 4,030
# there, as the placer packed the mouth itself. The bands grow to 50 um.
set spine_band        50.0
set drain_band        40.0
# Soft placement blockages at the channel mouths (see the floorplan), by
# spine edge, {x0 x1 y0 y1} in um from the channel's centre and the edge.
# With 30 um bands the global route overflowed within 25 um of the north
# edge west of the channel and within 24 um of the south edge east of it.
# On run R12's scratch builds three passes left 142 overflows without
# them, 45 with these boxes and 68 with larger ones.
set routing_relief    {north {{-28 -6 0 28}} south {{6 55 0 24}}}
set min_routing_layer M2
set max_routing_layer M7
set scan_chains       8
# The ring domain gets one chain of its own, so no chain mixes clocks.
set scan_plan         {{core_clk 7} {ring_clk 1}}
set unconstrained_waived {}

# Repair (um) and legalization padding (sites)
# The spine's rows beside the staging macros are too few for padded
# cells: with one site each side legalization did not end (run R08).
set max_wire_length   150
set placement_padding 0
