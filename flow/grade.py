#!/usr/bin/env python3
# ============================================================================
# grade.py
# Writes the long-life grade derates for timing runs
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Grade values
CELL_LATE = 1.113
CELL_EARLY = 0.95
SRAM_LATE = 1.166
SRAM_EARLY = 0.90
NET_LATE = 1.05
NET_EARLY = 0.95

# Only typical views ship for these, so they carry the wider derate.
SRAMS = ["fakeram_256x64", "fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]

DERATE_COMMAND = re.compile(r"^\s*set_timing_derate\b(.*)$")
NUMBER = re.compile(r"^[0-9]*\.?[0-9]+$")


def scan_scripts(kit):
    """Derates set by the kit's own Tcl, SDC and make files."""
    found = []
    for path in sorted(kit.rglob("*")):
        if path.suffix not in (".tcl", ".sdc", ".mk", ".cfg") or not path.is_file():
            continue
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            match = DERATE_COMMAND.match(line)
            if not match:
                continue
            words = match.group(1).split()
            values = [float(word) for word in words if NUMBER.match(word)]
            if not values:
                continue
            kind = "net" if "-net_delay" in words else "cell"
            sides = [side for side in ("early", "late") if f"-{side}" in words] or ["early", "late"]
            for side in sides:
                found.append((kind, side, values[0], f"{path.relative_to(kit)}:{number}"))
    return found


def open_liberty(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def scan_liberty(kit):
    """OCV derate tables in the kit's Liberty files."""
    found = []
    for path in sorted(kit.rglob("*.lib*")):
        if not path.is_file() or not (path.name.endswith(".lib") or path.name.endswith(".lib.gz")):
            continue
        side = None
        with open_liberty(path) as handle:
            for number, line in enumerate(handle, 1):
                if "derate" not in line and side is None:
                    continue
                typed = re.search(r"derate_type\s*:\s*\"?(early|late)", line)
                if typed:
                    side = typed.group(1)
                    continue
                if side and "values" in line:
                    numbers = [float(value) for value in re.findall(r"[0-9]*\.[0-9]+|[0-9]+", line)]
                    if numbers:
                        value = max(numbers) if side == "late" else min(numbers)
                        found.append(("cell", side, value, f"{path.relative_to(kit)}:{number}"))
                    side = None
    return found


def harder(grade, side, kit_values):
    """The grade's value, or the kit's where the kit's is harder."""
    if not kit_values:
        return grade
    if side == "late":
        return max([grade] + kit_values)
    return min([grade] + kit_values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--output", default="build/grade/grade.tcl")
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    if not kit.is_dir():
        sys.exit(f"grade: kit folder {kit} not found")

    found = scan_scripts(kit) + scan_liberty(kit)

    def kit_values(kind, side):
        return [value for found_kind, found_side, value, _ in found if found_kind == kind and found_side == side]

    cell_late = harder(CELL_LATE, "late", kit_values("cell", "late"))
    cell_early = harder(CELL_EARLY, "early", kit_values("cell", "early"))
    sram_late = harder(SRAM_LATE, "late", kit_values("cell", "late"))
    sram_early = harder(SRAM_EARLY, "early", kit_values("cell", "early"))
    net_late = harder(NET_LATE, "late", kit_values("net", "late"))
    net_early = harder(NET_EARLY, "early", kit_values("net", "early"))

    lines = [
        "# " + "=" * 76,
        "# grade.tcl",
        "# Long-life grade derates, generated",
        "# " + "=" * 76,
        "",
        f"# Kit read: {kit}",
    ]
    if found:
        lines.append("# Kit derates found, each kept where harder than the grade:")
        lines += [f"#   {kind:4} {side:5} {value:<6} {where}" for kind, side, value, where in found]
    else:
        lines.append("# The kit sets no derate or OCV table, so the grade's values stand.")
    lines += [
        "",
        "# Standard cells and nets",
        f"set_timing_derate -late  -cell_delay {cell_late:.3f}",
        f"set_timing_derate -early -cell_delay {cell_early:.3f}",
        f"set_timing_derate -late  -net_delay  {net_late:.3f}",
        f"set_timing_derate -early -net_delay  {net_early:.3f}",
        "",
        "# Typical-only SRAM views",
        "# A macro that the session has not loaded is skipped, because an empty",
        "# object list would make the derate global.",
    ]
    for name in SRAMS:
        lines.append(f"if {{[llength [set cells [get_lib_cells -quiet */{name}]]]}} {{")
        lines.append(f"    set_timing_derate -late  -cell_delay {sram_late:.3f} $cells")
        lines.append(f"    set_timing_derate -early -cell_delay {sram_early:.3f} $cells")
        lines.append("}")
    lines.append("")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"grade: wrote {output} (cells {cell_late:.3f}/{cell_early:.3f}, SRAMs {sram_late:.3f}/{sram_early:.3f}, "
          f"nets {net_late:.3f}/{net_early:.3f}, {len(found)} kit settings)")


if __name__ == "__main__":
    main()
