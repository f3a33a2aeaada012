# ============================================================================
# extract.tcl
# Parasitics of a routed database in a session of its own
# ============================================================================

# extract_parasitics rewrites the wires that it reads (run R09's slice kept
# 1.87 of 4.21 million words of wire data), and the router then saw 1.48
# million markers. A stage that routes after timing reads the SPEF that
# this session writes instead.
set level $::env(FLOW_LEVEL)
source [file join [file dirname [info script]] libraries.tcl]
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_EXTRACT_DB)
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
