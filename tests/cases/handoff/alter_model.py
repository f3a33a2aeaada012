#!/usr/bin/env python3
# ============================================================================
# alter_model.py
# Shifts one arc of a slice timing model
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Adds a delay to one table of one pin's arc.")
    parser.add_argument("liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--add", type=float, required=True, help="ps added to every value of the table")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.liberty).read().split("\n")
    state = "pin"
    changed = 0
    for number, line in enumerate(lines):
        if state == "pin" and line.strip() == f'pin("{arguments.pin}") {{':
            state = "timing"
        elif state != "pin" and line.strip().startswith("pin("):
            break
        elif state == "timing" and line.strip() == f"timing_type : {arguments.timing_type};":
            state = "table"
        elif state == "table" and line.strip().startswith(f"{arguments.table}("):
            state = "values"
        elif state == "values" and line.strip().startswith("values("):
            numbers = re.findall(r"-?[0-9]+\.[0-9]+", line)
            shifted = ",".join(f"{float(value) + arguments.add:.5f}" for value in numbers)
            lines[number] = re.sub(r'values\(".*"\)', f'values("{shifted}")', line)
            changed = len(numbers)
            break
    if not changed:
        sys.exit(f"alter_model: no {arguments.table} of {arguments.timing_type} at pin {arguments.pin}")
    open(arguments.output, "w").write("\n".join(lines))
    print(f"alter_model: {arguments.pin} {arguments.timing_type} {arguments.table} +{arguments.add} ps on {changed} values")


if __name__ == "__main__":
    main()
