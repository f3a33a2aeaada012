#!/bin/sh
# ============================================================================
# eco_sessions.sh
# Runs the repair round in up to SESSIONS sessions of its own
# ============================================================================
#
# Usage: eco_sessions.sh SESSIONS REPORT COMMAND...
# COMMAND (with leading VAR=value settings) runs eco.tcl. A session whose
# last report line ends in "next session" stopped in the router on a pin
# without an access point and named its cell for the next session; any
# other ending is the stage's result. A failing session fails the stage.
set -e
sessions=$1
report=$2
shift 2
session=1
while [ "$session" -le "$sessions" ]; do
    echo "eco_sessions: session $session of $sessions"
    FLOW_ECO_SESSION=$session FLOW_ECO_SESSIONS=$sessions env "$@"
    if [ ! -f "$report" ]; then
        echo "eco_sessions: session $session wrote no report $report" >&2
        exit 1
    fi
    if ! tail -n 1 "$report" | grep -q "next session\$"; then
        exit 0
    fi
    session=$((session + 1))
done
echo "eco_sessions: the last session asked for another" >&2
exit 1
