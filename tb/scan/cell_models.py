#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Simulation models of the ASAP7 cells from Liberty
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    print("FAIL cell models not written")
    sys.exit(1)


def liberty_files(kit):
    files = []
    for family in FAMILIES:
        for flavour in FLAVOURS:
            found = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one TT Liberty file for {family} {flavour} under {kit}, found {len(found)}")
            files.append(found[0])
    return files


# Tap, filler and decap cells have no Liberty view, only a LEF macro with
# supply pins. They get empty modules so that a netlist that lists them links.
def physical_cells(kit):
    names = []
    for flavour in FLAVOURS.values():
        lef = kit / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.is_file():
            fail(f"missing {lef}")
        macro = None
        signal = False
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, signal = words[1], False
            elif words[:1] == ["USE"] and macro and words[1].rstrip(";") not in ("POWER", "GROUND"):
                signal = True
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                if not signal:
                    names.append(macro)
                macro = None
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--clock-gate", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    libs = liberty_files(args.kit)
    if not args.clock_gate.is_file():
        fail(f"missing clock gate model {args.clock_gate}")

    # Liberty to Verilog
    if not shutil.which("yosys"):
        fail("missing tool yosys")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    raw = args.out.with_suffix(".liberty.v")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    script += f" write_verilog -noattr {raw}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not raw.is_file():
        sys.stderr.write(result.stdout + result.stderr)
        fail("yosys stopped on the Liberty files")
    text = raw.read_text()
    raw.unlink()
    modeled = set(re.findall(r"^module (\S+?)\(", text, re.M))

    # -ignore_miss_func drops the clock gates, whose outputs come from a
    # state table. A cell kept with an undriven output would read as 0.
    for module in re.finditer(r"^module (\S+?)\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        for output in re.findall(r"^\s*output (\w+);", module.group(2), re.M):
            if not re.search(rf"^\s*(assign {output} =|{output} <=)", module.group(2), re.M):
                fail(f"{module.group(1)} has no function for {output}")

    # Empty physical cells and the clock gate
    gate = args.clock_gate.read_text()
    gate_name = re.search(r"^module (\w+)", gate, re.M).group(1)
    if gate_name in modeled:
        fail(f"{gate_name} already has a model from Liberty")
    physical = [name for name in physical_cells(args.kit) if name not in modeled]
    parts = [text]
    parts += [f"module {name}();\nendmodule\n" for name in physical]
    parts.append(gate)

    args.out.write_text("\n".join(parts))
    print(f"cell_models: {len(modeled)} cells from {len(libs)} Liberty files, "
          f"{len(physical)} physical cells, clock gate {gate_name}, written to {args.out}")


if __name__ == "__main__":
    main()
