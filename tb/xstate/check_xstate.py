#!/usr/bin/env python3
# ============================================================================
# check_xstate.py
# Four-state reset simulation of wb_top in Icarus
# ============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = Path("tb/xstate/wb_xstate_tb.sv")
CELLS = [Path("tb/cells/ICGx1_ASAP7_75t_R.v")]
MACROS = "rtl/macros/*.v"

# Icarus 13 rejects a select with variable indices on two dimensions of a
# packed array. Those lines are rewritten in a copy under the build folder
# into shifts that give the same bits and the same unknowns; rtl/ stays as
# it is. A rewrite that no longer finds its line fails the check.
REWRITES = [
    (
        "wb_drain.sv",
        "step_live <= live[read_bank][read_line];",
        "step_live <= live[read_bank] >> read_line;",
    ),
    (
        "wb_record.sv",
        "assign merge_next = {entry[pick][read_index[pick]][SLICE_BITS-1:46], pick, "
        "entry[pick][read_index[pick]][45:0]};",
        "assign merge_next = {(SLICE_BITS-46)'(entry[pick] >> (SLICE_BITS * read_index[pick] + 46)), pick, "
        "46'(entry[pick] >> (SLICE_BITS * read_index[pick]))};",
    ),
]

# Control outputs are checked in every cycle, data buses while their valid is 1
CONTROL = ["st_ready", "dr_valid", "dr_last", "dr_hot", "dr_live", "rec_valid",
           "scan_out", "ring_in_ready", "ring_out_valid"]
DATA = {"dr_data": "dr_valid", "rec_data": "rec_valid", "ring_out_data": "ring_out_valid"}


def fail(report, message):
    report.append(f"FAIL {message}")
    print("\n".join(report))
    sys.exit(1)


def design_files(design):
    files = [Path(name) for name in json.loads(design.read_text())["files"]]
    return files + sorted(Path(".").glob(MACROS)) + CELLS


def main():
    top = os.environ.get("XSTATE_TOP", "wb_top")
    design = Path(os.environ.get("XSTATE_DESIGN", "designs/wb_top.json"))
    out = Path(os.environ.get("XSTATE_OUT", "build/h_cov/xstate"))
    args = os.environ.get("XSTATE_ARGS", "").split()
    iverilog = os.environ.get("IVERILOG", "iverilog")
    vvp = os.environ.get("VVP", "vvp")
    report = [f"four-state reset simulation of {top}"]

    # Inputs
    if "XSTATE_FILES" in os.environ:
        files = [Path(name) for name in os.environ["XSTATE_FILES"].split()]
        report.append("inputs: " + " ".join(str(path) for path in files))
    elif design.is_file():
        files = design_files(design)
        report.append(f"inputs: the files of {design}, {MACROS} and {' '.join(str(path) for path in CELLS)}")
    else:
        fail(report, f"design description {design} is missing")
    if not files:
        fail(report, "no source files given")
    missing = [str(path) for path in files + [BENCH] if not path.is_file()]
    if missing:
        fail(report, f"missing input: {' '.join(missing)}")
    for tool in (iverilog, vvp):
        if shutil.which(tool) is None:
            fail(report, f"tool {tool} not found")

    # Icarus rewrites
    out.mkdir(parents=True, exist_ok=True)
    patched = out / "icarus"
    patched.mkdir(exist_ok=True)
    sources = []
    for path in files:
        rules = [rule for rule in REWRITES if rule[0] == path.name]
        if not rules:
            sources.append(str(path))
            continue
        text = path.read_text()
        for _, before, after in rules:
            if text.count(before) != 1:
                fail(report, f"{path}: the line that Icarus cannot read has changed, review the rewrite:\n    {before}")
            text = text.replace(before, after)
            report.append(f"note: {path.name} rewritten for Icarus: {before.strip()}")
        copy = patched / path.name
        copy.write_text(text)
        sources.append(str(copy))

    # Compile
    image = out / "xstate.vvp"
    compile_cmd = [iverilog, "-g2012", "-o", str(image), "-s", "wb_xstate_tb",
                   f"-DXSTATE_DUT={top}"] + sources + [str(BENCH)]
    (out / "compile.cmd").write_text(" ".join(compile_cmd) + "\n")
    result = subprocess.run(compile_cmd, capture_output=True, text=True)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if "error" in line.lower() and "sorry" not in line]
    if result.returncode != 0 or not image.is_file():
        fail(report, "iverilog stopped:\n    " + "\n    ".join(errors[:20]))
    report.append(f"compiled {len(sources)} files with {iverilog} -g2012, log in {out / 'compile.log'}")

    # Simulate
    try:
        result = subprocess.run([vvp, "-n", str(image)] + args, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail(report, "simulation passed 300 s")
    log = result.stdout + result.stderr
    (out / "sim.log").write_text(log)

    # Parse
    lines = log.splitlines()
    verdict = [line for line in lines if line.startswith("XSTATE RESULT")]
    core = [line for line in lines if line.startswith("INFO core_rst_n released")]
    ring = [line for line in lines if line.startswith("INFO ring_rst_n released")]
    sampled = [line for line in lines if line.startswith("INFO sampled")]
    stores = [line for line in lines if line.startswith("INFO st_ready rose")]
    frames = [line for line in lines if line.startswith("INFO ring frames")]
    unknown = [line for line in lines if re.match(r"XSTATE \w+ is ", line)]
    for name, found in (("result", verdict), ("core reset", core), ("ring reset", ring),
                        ("sample count", sampled), ("store", stores), ("ring frame", frames)):
        if not found:
            fail(report, f"simulation log {out / 'sim.log'} has no {name} line")
    report += [line[5:] for line in core + ring + sampled + stores + frames]
    report.append("control outputs, checked every cycle: " + " ".join(CONTROL))
    report.append("data buses, checked while valid: " +
                  " ".join(f"{bus} ({valid})" for bus, valid in DATA.items()))
    counts = [line for line in lines if re.match(r"INFO \w+ unknown in ", line)]
    if unknown:
        report.append(f"{len(unknown)} outputs were unknown after reset:")
        report += ["    " + line[7:] for line in unknown]
        report += ["    " + line[5:] for line in counts]
    if result.returncode != 0:
        fail(report, f"vvp exited with {result.returncode}")
    if verdict[-1] != "XSTATE RESULT PASS" or unknown:
        reason = verdict[-1].removeprefix("XSTATE RESULT FAIL ")
        if unknown:
            reason += ", unknown outputs: " + " ".join(line.split()[1] for line in unknown)
        fail(report, f"{top}: {reason}")
    report.append(f"PASS {top}: no control output unknown after the resets")
    print("\n".join(report))


if __name__ == "__main__":
    main()
