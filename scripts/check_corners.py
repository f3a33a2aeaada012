#!/usr/bin/env python3
# ============================================================================
# check_corners.py
# The stages that repair hold load the slow and the fast corner
# ============================================================================
"""Reads the commands that make would run for both levels' final databases,
with both levels' repair rounds in the chain (make -n --always-make, so
nothing is run), and checks that every OpenROAD session of a stage that
repairs hold (tree, global route, swaps, repair round, clean-up) is given
FLOW_CORNERS with SS and FF. With the slow corner alone, those stages
repair no hold at FF (commit c01aea6 dropped the setting from four stages
of both levels, and commit 887d51e put it back).

Arguments after the script's name are passed to make (tests/cases use them
to plant a fault). Prints one PASS or FAIL line for each session, and exits
non-zero on any FAIL or when a stage's session is not found."""

import re
import shlex
import subprocess
import sys

STAGES = ["clock_tree.tcl", "global_route.tcl", "vt_swap.tcl", "eco.tcl", "eco_clean.tcl"]
LEVELS = ["wb_slice", "wb_top"]
# The slice's final views are taken as made (-o), since their SPEF has no
# rule of its own and a clean checkout holds none.
TARGETS = ["-o", "build/wb_slice/views.sum", "FLOW_ECO_wb_slice=1", "FLOW_ECO_wb_top=1",
           "build/wb_slice/5_6_clean.odb", "build/wb_top/5_6_clean.odb"]


def main():
    command = ["make", "--no-print-directory", "-n", "--always-make"] + TARGETS + sys.argv[1:]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print("FAIL make -n stopped: " + result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "FAIL make -n stopped")
        return 1
    found = {}
    failures = 0
    for line in result.stdout.splitlines():
        if "openroad" not in line:
            continue
        scripts = re.findall(r"flow/scripts/([a-z_]+\.tcl)", line)
        stage = [s for s in scripts if s in STAGES]
        if not stage:
            continue
        level = re.search(r"FLOW_LEVEL=(wb_slice|wb_top)\b", line) or re.search(r"build/(wb_slice|wb_top)/", line)
        if level is None:
            print("FAIL a session of %s names no level: %s" % (stage[0], line[:120]))
            failures += 1
            continue
        key = (level.group(1), stage[0])
        match = re.search(r"FLOW_CORNERS=(\"[^\"]*\"|'[^']*'|\S+)", line)
        corners = set(shlex.split(match.group(1))[0].split()) if match else set()
        found[key] = corners
        if corners == {"SS", "FF"}:
            print("PASS %s %s loads %s" % (key[0], key[1], " ".join(sorted(corners, reverse=True))))
        else:
            print("FAIL %s %s loads %s, not SS and FF" % (key[0], key[1], " ".join(sorted(corners)) or "the default corner (SS)"))
            failures += 1
    for level in LEVELS:
        for stage in STAGES:
            if (level, stage) not in found:
                print("FAIL no session of %s found for %s" % (stage, level))
                failures += 1
    print("check-corners: %s (%d sessions read, %d failed)" % ("FAIL" if failures else "PASS", len(found), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
