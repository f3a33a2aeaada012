#!/usr/bin/env python3
# ============================================================================
# saif_window.py
# SAIF of a window from two runs of one simulation
# ============================================================================

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+)((?:\s+\((?:T0|T1|TZ|TX|TB|TC|IG)\s+\d+\))+)\)\s*$")
COUNT = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG)\s+(\d+)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)")
DURATION = re.compile(r"^\s*\(DURATION\s+(\d+)\)")


def fail(message):
    sys.exit("saif_window.py: " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="run stopped at the window's start")
    parser.add_argument("--after", required=True, help="run stopped at the window's end")
    parser.add_argument("--scope", required=True, help="instance path kept, such as power_tb/bench/dut")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    scope = options.scope.split("/")
    path = []
    nets = 0
    toggles = 0
    duration = None

    def inside(names):
        return names[:len(scope)] == scope

    def above(names):
        return len(names) < len(scope) and scope[:len(names)] == names

    with open(options.before) as before, open(options.after) as after, open(options.output, "w") as out:
        for number, (line_before, line_after) in enumerate(zip(before, after), start=1):
            owner = [name for name in path if name is not None]
            net_after = NET.match(line_after)
            if net_after:
                net_before = NET.match(line_before)
                if not net_before or net_before.group(2) != net_after.group(2):
                    fail(f"line {number}: the two runs list different nets")
                if not inside(owner):
                    continue
                counts_before = dict((key, int(value)) for key, value in COUNT.findall(net_before.group(3)))
                counts_after = dict((key, int(value)) for key, value in COUNT.findall(net_after.group(3)))
                window = {key: counts_after[key] - counts_before.get(key, 0) for key in counts_after}
                if any(value < 0 for value in window.values()):
                    fail(f"line {number}: counts fall between the runs")
                # Time before the window is counted as 0 in both runs and cancels.
                fields = " ".join(f"({key} {value})" for key, value in window.items())
                out.write(f"{net_after.group(1)}({net_after.group(2)} {fields})\n")
                nets += 1
                toggles += window.get("TC", 0)
                continue
            match = DURATION.match(line_after)
            instance = INSTANCE.match(line_after)
            if not match and line_before.strip() != line_after.strip():
                fail(f"line {number}: the two runs differ in structure")
            if match:
                duration = int(match.group(1)) - int(DURATION.match(line_before).group(1))
                if duration <= 0:
                    fail("the run stopped at the end is not longer than the one stopped at the start")
                out.write(f"(DURATION {duration})\n")
            elif instance:
                path.append(instance.group(1))
                if inside(owner + [instance.group(1)]) or above(owner + [instance.group(1)]):
                    out.write(line_after)
            elif line_after.strip() == "(NET":
                path.append(None)
                if inside(owner):
                    out.write(line_after)
            elif line_after.strip() == ")" and path:
                closed = path.pop()
                if (closed is None and inside(owner)) or (closed is not None and (inside(owner) or above(owner))):
                    out.write(line_after)
            elif not path:
                out.write(line_after)

    if duration is None:
        fail("no DURATION in " + options.after)
    if nets == 0:
        fail(f"no net under {options.scope}")
    print(f"saif_window.py: {nets} nets, {toggles} toggles in {duration} time units under {options.scope}")


if __name__ == "__main__":
    main()
