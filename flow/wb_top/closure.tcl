# ============================================================================
# closure.tcl
# Clock tree, routing and repair settings of wb_top
# ============================================================================

# Clock tree and hold repair (ps)
set clock_tree_options {}
# Hold is repaired to 10 ps: at 5 ps, six drain-port endpoints missed by up
# to 1.4 ps at FF in sign-off (run R13).
set hold_margin       10
# Spread leaves are not split on the top until measured there; ring_leaves.tcl
# halves the ring_clk ones.
set clock_leaf_span   {}

# Routing
set clock_layers      M6-M7
# Clock nets below the last gating level take the signal layers. With every
# clock net between buffers held to M6 and M7, the global route on run R11's
# tree left 373 overflows after three extra passes, 329 of them on M6 and
# M7; with the 1,300 nets below the gates on the signal layers, 142.
set below_gate_layers signal
# The router stops after 15 extra passes and may leave up to 60 overflows,
# which the detailed router resolves. With soft blockages at the channel
# mouths, three passes left 45 (11 congested cells, all at the north
# channel's mouth), and the router, allowed 100 passes, had run 13 in 12
# minutes without ending (run R12, scratch). With the clock nets' non-
# default rule in place it ran a round of passes for each net whose rule it
# gave up (three rounds of 30 in 45 minutes, run R12), so the clock nets
# route without it.
set clock_ndr             none
# On the tree built on the derated slice views (run R21) 15 passes left
# 274 overflows on M6 and M7 (at most 2 on any edge, M6 20% used), where
# the same stage had left none on the tree of the underated views; the
# router gets 30 passes.
set grt_iterations        30
set grt_residual_overflow 60
# With 0.20 on every layer, the spine's global route left 13,265 overflows
# after three extra passes, and 0.05 left 1,026, around the staging row's
# west end and the lower slices' pin edges (run R11). A global route that
# ended with no overflow at 0.05 gave a detailed route that did not converge
# (11,226 violations after seven passes, mostly end-of-line keep-out and
# shorts on M2 to M4, run R12), so the top takes the slice's 0.20 there.
# M6 and M7 take 0.10: on the tree of run R22 the 30 passes left 653
# overflows, 341 on M6 and 309 on M7 (at most 4 on an edge), at the mouth of
# the north channel by u_slice0's spine corner (x 190 to 211 um, y 316 to
# 323 um) among the slices' response nets, while M6 was 20% and M7 7% used
# over the die.
set layer_adjustments {M2-M5 0.20 M6-M7 0.10}
# The drain's eight staging macros stand in one row (x 193.0 to 351.0 um,
# y 188.9 to 272.9 um) and block M1 to M4. Nets that crossed the row on M3
# through the 2.2 to 4.3 um channels between the macros ran 85 to 106 um
# between repeaters at the row's edges, and 118 of the 129 nets with data
# pins over 110 ps at SS were such crossings (run R19: net79221, 95.2 um of
# M3, 2,971 ohm). With M3's capacity over the row cut by 90%, the global
# route put 8 crossing guide boxes on M3 inside the row against 130, the
# rest on M5 and M7, which run over the macros (run R19, scratch).
set grt_region_adjustments {{193.0 188.9 351.0 272.9} M3 0.9}
# The incremental routes after repair end with some congestion on the top,
# and repair_antennas then left no global route behind (EST-0005 at the
# stage's reports, run R15). The kit has no diode cell, and the route stage
# repairs antennas after the detailed route.
set grt_antenna_repair 0
