#!/usr/bin/env python3
# ============================================================================
# check_grade.py
# Fails when a derate falls below the grade
# ============================================================================

import re
import sys
from pathlib import Path

# Grade bounds: late at least, early at most
BOUNDS = {
    ("cell", "late"): 1.113,
    ("cell", "early"): 0.95,
    ("sram", "late"): 1.166,
    ("sram", "early"): 0.90,
    ("net", "late"): 1.05,
    ("net", "early"): 0.95,
}

SRAMS = ["fakeram_256x64", "fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]

DERATE = re.compile(r"set_timing_derate\s+(?P<flags>(?:-\w+\s+)+)(?P<value>[0-9]*\.?[0-9]+)(?P<rest>.*)")


def check(path):
    text = path.read_text()
    errors = []
    seen = set()
    sram = None
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        named = re.search(r"get_lib_cells\s+(?:-quiet\s+)?\S*?/?(\w+)\]", code)
        if named:
            sram = named.group(1)
        match = DERATE.search(code)
        if match:
            flags = match.group("flags").split()
            value = float(match.group("value"))
            kind = "net" if "-net_delay" in flags else "cell"
            if kind == "cell" and "-cell_check" in flags:
                continue
            if match.group("rest").strip():
                if sram not in SRAMS:
                    errors.append(f"{path}:{number}: derate on objects other than the SRAMs")
                    continue
                kind = "sram"
            sides = [side for side in ("early", "late") if f"-{side}" in flags] or ["early", "late"]
            for side in sides:
                bound = BOUNDS[(kind, side)]
                easier = value < bound if side == "late" else value > bound
                if easier:
                    errors.append(f"{path}:{number}: {kind} {side} derate {value} is easier than the grade's {bound}")
                seen.add((kind, side, sram if kind == "sram" else None))
        if code.strip() == "}":
            sram = None
    for kind, side in BOUNDS:
        if kind == "sram":
            for name in SRAMS:
                if (kind, side, name) not in seen:
                    errors.append(f"{path}: no {side} derate for {name}")
        elif (kind, side, None) not in seen:
            errors.append(f"{path}: no {side} {kind} derate")
    return errors


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_grade.py GRADE_TCL...")
    failed = False
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"FAIL {path}: not found")
            failed = True
            continue
        errors = check(path)
        for error in errors:
            print(f"FAIL {error}")
        if errors:
            failed = True
        else:
            print(f"PASS {path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
