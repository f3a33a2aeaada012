# ============================================================================
# route.tcl
# Routes the clock tree case with given clock layers
# ============================================================================

# Environment: ROUTE_CLOCK_LAYERS (such as M5-M6) and ROUTE_OUT (.odb).
set level wb_slice
source [file join [file dirname [info script]] ../../../../flow/scripts/libraries.tcl]
read_def [file join [file dirname [info script]] clock_tree.def]
source $kit/openRoad/make_tracks.tcl

set_routing_layers -signal M2-M6 -clock $::env(ROUTE_CLOCK_LAYERS)
global_route
detailed_route
write_db $::env(ROUTE_OUT)
