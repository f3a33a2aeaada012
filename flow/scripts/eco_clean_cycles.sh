#!/bin/sh
# ============================================================================
# eco_clean_cycles.sh
# Runs the clean-up stage in cycles, each in a session of its own
# ============================================================================
#
# Usage: eco_clean_cycles.sh CYCLES REPORT COMMAND...
# COMMAND (with leading VAR=value settings) runs eco_clean.tcl. A cycle
# whose last report line ends in "next cycle" kept its layout for another;
# any other ending is the stage's result. A failing session fails the stage.
set -e
cycles=$1
report=$2
shift 2
cycle=1
while [ "$cycle" -le "$cycles" ]; do
    echo "eco_clean_cycles: cycle $cycle of $cycles"
    FLOW_CLEAN_CYCLE=$cycle FLOW_CLEAN_CYCLES=$cycles env "$@"
    if [ ! -f "$report" ]; then
        echo "eco_clean_cycles: cycle $cycle wrote no report $report" >&2
        exit 1
    fi
    if ! tail -n 1 "$report" | grep -q "next cycle\$"; then
        exit 0
    fi
    cycle=$((cycle + 1))
done
echo "eco_clean_cycles: the last cycle asked for another" >&2
exit 1
