#!/usr/bin/env python3
# ============================================================================
# check_model.py
# Slice timing model against the slice's flat timing
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

# Bounds in ps
CONSTRAINT_TOLERANCE = 0.5
OUTPUT_TOLERANCE = 0.5
CLOCK_BOUND = 0.5

DRIVES = ["sdc", "ideal"]
INPUT_LINE = re.compile(r"^input (\S+) (rise|fall) (setup|hold) (?:none|(-?[0-9.]+) endpoint (\S+))$")
OUTPUT_LINE = re.compile(r"^output (\S+) (rise|fall) (max|min) (-?[0-9.]+) wire (-?[0-9.]+) start (\S+)$")
LOAD_LINE = re.compile(r"^load (\S+) (-?[0-9.]+)$")
CLOCK_LINE = re.compile(r"^clock core_clk (rise|fall) (min|max) (-?[0-9.]+) pin (\S+)$")
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class Verdict:
    def __init__(self):
        self.failures = []

    def judge(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures.append(text)
        return passed

    def fail(self, text):
        return self.judge(False, text)


# ============================================================================
# Flat sessions
# ============================================================================

def run_session(corner, drive, work, timeout):
    log = work / f"flat_{corner}_{drive}.log"
    environment = dict(os.environ, MODEL_CORNER=corner, MODEL_DRIVE=drive)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff/model_flat.tcl"]
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return log, code


def read_session(verdict, log, code):
    """Figures of one session; a session that did not finish fails."""
    label = log.stem
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = text.splitlines()
    figures = {"inputs": {}, "outputs": {}, "loads": {}, "clock": {}, "sources": {}}
    for line in lines:
        if line.startswith("FAIL "):
            verdict.fail(f"{label}: {line[5:]}")
        elif line.startswith("input ") and len(line.split()) == 3:
            _, name, path = line.split()
            figures["sources"][name] = path
    if code != 0 or "session done" not in lines:
        verdict.fail(f"{label}: the session did not finish (exit {code}), see {log}")
        return None
    unannotated = next((line.split()[2] for line in lines if line.startswith("parasitics unannotated ")), None)
    if unannotated is None:
        verdict.fail(f"{label}: no parasitic annotation line")
    elif unannotated != "0":
        verdict.fail(f"{label}: {unannotated} drivers without parasitics")
    if "input derates grade" not in lines:
        verdict.fail(f"{label}: inputs not timed with the grade's derates")
    if "derates unset" not in lines:
        verdict.fail(f"{label}: derates not unset")
    for line in lines:
        match = INPUT_LINE.match(line)
        if match:
            name, rf, kind, value, endpoint = match.groups()
            figures["inputs"][(name, rf, kind)] = (float(value), endpoint) if value else None
            continue
        match = OUTPUT_LINE.match(line)
        if match:
            name, rf, side, value, wire, start = match.groups()
            figures["outputs"][(name, rf, side)] = (float(value), start, float(wire))
            continue
        match = LOAD_LINE.match(line)
        if match:
            figures["loads"][match.group(1)] = float(match.group(2))
            continue
        match = CLOCK_LINE.match(line)
        if match:
            rf, side, value, pin = match.groups()
            figures["clock"][(rf, side)] = (float(value), pin)
    if not figures["inputs"] or not figures["outputs"] or len(figures["clock"]) != 4:
        verdict.fail(f"{label}: inputs, outputs or clock latencies missing from {log}")
        return None
    return figures


# ============================================================================
# Model
# ============================================================================

def model_arcs(path):
    """Arcs of the model by kind: constraints, clock-to-output tables,
    clock tree latencies and pin capacitances."""
    _, cell = liberty.read_cell(path, "wb_slice")
    arcs = {"constraint": {}, "output": {}, "clock": {}, "capacitance": {}, "other": 0}
    for name, pin in liberty.cell_pins(cell).items():
        if "capacitance" in pin.attributes:
            arcs["capacitance"][name] = float(pin.attributes["capacitance"])
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind in ("setup_rising", "hold_rising") and related == "core_clk":
                check = "setup" if kind == "setup_rising" else "hold"
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        model = liberty.Table(table)
                        if not model.scalar():
                            raise liberty.LibertyError(f"{name} {check}: constraint table is not scalar")
                        arcs["constraint"][(name, TABLES[table.kind], check)] = model.values[0]
            elif kind == "rising_edge" and related == "core_clk":
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        arcs["output"][(name, TABLES[table.kind])] = liberty.Table(table)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and name == "core_clk":
                side = kind.split("_")[0]
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        arcs["clock"][(TABLES[table.kind], side)] = liberty.Table(table).at(0.0)
            else:
                arcs["other"] += 1
    return arcs


# ============================================================================
# Comparison
# ============================================================================

def compare_corner(verdict, corner, model_path, flats):
    """Judges one corner and returns the lines of its report section."""
    try:
        arcs = model_arcs(model_path)
    except (OSError, liberty.LibertyError) as error:
        verdict.fail(f"{corner}: model {model_path} unreadable: {error}")
        return [f"{corner}: model {model_path} unreadable: {error}", ""]
    sdc, ideal = flats["sdc"], flats["ideal"]
    lines = [f"{corner}: {model_path}", ""]
    failed_before = len(verdict.failures)

    # Setup and hold constraints
    worst = {}
    outside = []
    widths = []
    headroom = None
    for key, value in sorted(arcs["constraint"].items()):
        name, rf, check = key
        flat_sdc, flat_ideal = sdc["inputs"].get(key), ideal["inputs"].get(key)
        if flat_sdc is None or flat_ideal is None:
            verdict.fail(f"{corner}: {check} {rf} at {name} is in the model but the flat run times no endpoint from it")
            continue
        low, high = sorted((flat_sdc[0], flat_ideal[0]))
        excess = max(low - value, value - high, 0.0)
        widths.append(high - low)
        room = min(value - low, high - value)
        if headroom is None or room < headroom[0]:
            headroom = (room, key)
        if excess > CONSTRAINT_TOLERANCE:
            outside.append((excess, key, value, flat_sdc[0], flat_ideal[0]))
        difference = value - flat_sdc[0]
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, key, value, flat_sdc[0], flat_ideal[0], flat_sdc[1])
    for key, flat in sorted(sdc["inputs"].items()):
        if flat is not None and key not in arcs["constraint"]:
            verdict.fail(f"{corner}: {key[2]} {key[1]} at {key[0]} is timed flat but missing from the model")
    for excess, key, value, flat_sdc, flat_ideal in sorted(outside, reverse=True)[:20]:
        verdict.fail(f"{corner}: {key[2]} {key[1]} at {key[0]} model {value:.2f} ps lies {excess:.2f} ps outside "
                     f"the flat {flat_sdc:.2f} (SDC drive) to {flat_ideal:.2f} (ideal) ps")
    verdict.judge(not outside, f"{corner}: {len(arcs['constraint'])} setup and hold arcs within the flat bracket "
                               f"(tolerance {CONSTRAINT_TOLERANCE} ps), {len(outside)} outside")

    lines.append("Setup and hold constraints (ps): model, flat with the SDC's driving cell, flat with an ideal input.")
    lines.append("")
    lines.append(f"  {'check':6} {'arcs':>5} {'worst model - flat(SDC)':>24}  {'model':>9} {'flat SDC':>9} {'ideal':>9}  arc")
    for check in ("setup", "hold"):
        count = sum(1 for key in arcs["constraint"] if key[2] == check)
        if check in worst:
            difference, key, value, flat_sdc, flat_ideal, endpoint = worst[check]
            lines.append(f"  {check:6} {count:5d} {difference:+24.2f}  {value:9.2f} {flat_sdc:9.2f} {flat_ideal:9.2f}  "
                         f"{key[0]} {key[1]} -> {endpoint}")
    if widths:
        widths.sort()
        lines.append(f"  bracket width {widths[0]:.2f} to {widths[-1]:.2f} ps, median {widths[len(widths) // 2]:.2f}; "
                     f"least headroom {headroom[0]:+.2f} ps at {headroom[1][0]} {headroom[1][2]} {headroom[1][1]}")
    lines.append(f"  arcs outside the bracket by more than {CONSTRAINT_TOLERANCE} ps: {len(outside)}")
    lines.append("")

    # Clock-to-output
    rows = []
    for key, table in sorted(arcs["output"].items()):
        name, rf = key
        flat = sdc["outputs"].get((name, rf, "max"))
        if flat is None:
            verdict.fail(f"{corner}: clock-to-output {rf} at {name} is in the model but no register reaches it flat")
            continue
        if name not in sdc["loads"] or name not in arcs["capacitance"]:
            verdict.fail(f"{corner}: load or pin capacitance of {name} unknown")
            continue
        load = sdc["loads"][name] + arcs["capacitance"][name]
        value = table.at(load)
        early = sdc["outputs"].get((name, rf, "min"), flat)[0]
        rows.append((value - flat[0], key, value, flat[0], early, load, flat[1], flat[2] + OUTPUT_TOLERANCE))
    for key in sorted(set((name, rf) for name, rf, side in sdc["outputs"] if side == "max")):
        if key not in arcs["output"]:
            verdict.fail(f"{corner}: clock-to-output {key[1]} at {key[0]} is timed flat but missing from the model")
    over = [row for row in rows if abs(row[0]) > row[7]]
    for row in sorted(over, key=lambda row: row[7] - abs(row[0]))[:20]:
        difference, key, value, flat, _, load, start, bound = row
        verdict.fail(f"{corner}: clock-to-output {key[1]} at {key[0]} model {value:.2f} ps, flat {flat:.2f} ps "
                     f"({difference:+.2f}, bound {bound:.2f}) at {load:.2f} fF")
    verdict.judge(bool(rows) and not over, f"{corner}: {len(rows)} clock-to-output arcs within their bound "
                                           f"of the flat latest arrival, {len(over)} over")
    lines.append("Clock-to-output (ps), model at the SDC's load plus the pin's own capacitance, flat latest arrival.")
    lines.append("")
    lines.append(f"  {'edge':5} {'arcs':>5} {'worst model - flat':>19} {'bound':>6}  {'model':>9} {'flat':>9} {'load fF':>8}  arc")
    for rf in ("rise", "fall"):
        subset = [row for row in rows if row[1][1] == rf]
        if subset:
            difference, key, value, flat, _, load, start, bound = max(subset, key=lambda row: abs(row[0]))
            lines.append(f"  {rf:5} {len(subset):5d} {difference:+19.2f} {bound:6.2f}  {value:9.2f} {flat:9.2f} "
                         f"{load:8.2f}  {start} -> {key[0]}")
            closest = min(subset, key=lambda row: row[7] - abs(row[0]))
            lines.append(f"  {'':5} {'':5} {'least headroom':>19} {closest[7] - abs(closest[0]):6.2f}  "
                         f"at {closest[1][0]} ({closest[0]:+.2f} against {closest[7]:.2f})")
    if rows:
        spread = max(rows, key=lambda row: row[3] - row[4])
        lines.append(f"  The model holds the latest arrival alone. The widest spread to the earliest flat arrival is "
                     f"{spread[3] - spread[4]:.2f} ps ({spread[1][0]} {spread[1][1]}).")
    lines.append(f"  arcs over their bound: {len(over)}")
    lines.append("")

    # Clock pin latency
    lines.append("Clock latency at core_clk (ps), model clock tree path and flat register and macro clock pins.")
    lines.append("")
    lines.append(f"  {'edge':5} {'side':5} {'model':>9} {'flat':>9} {'diff':>7}  flat pin")
    for key in (("rise", "min"), ("rise", "max"), ("fall", "min"), ("fall", "max")):
        if key not in arcs["clock"] or key not in sdc["clock"]:
            verdict.fail(f"{corner}: clock latency {key[0]} {key[1]} missing from the model or the flat run")
            continue
        value = arcs["clock"][key]
        flat, pin = sdc["clock"][key]
        verdict.judge(abs(value - flat) <= CLOCK_BOUND,
                      f"{corner}: core_clk {key[1]} latency {key[0]} model {value:.2f} ps, flat {flat:.2f} ps "
                      f"({value - flat:+.2f}, bound {CLOCK_BOUND})")
        lines.append(f"  {key[0]:5} {key[1]:5} {value:9.2f} {flat:9.2f} {value - flat:+7.2f}  {pin}")
    lines.append("")
    if arcs["other"]:
        lines.append(f"Not compared: {arcs['other']} other arcs (the combinational scan_en to scan_out arcs).")
    lines.append(f"{corner}: {'PASS' if len(verdict.failures) == failed_before else 'FAIL'}")
    lines.append("")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compares the slice's timing models with its flat timing.")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--views", default="build/wb_slice", help="folder of wb_slice_<corner>.lib")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="a model to judge in place of the views folder's")
    parser.add_argument("--work", default="build/h_handoff/model")
    parser.add_argument("--report", default="build/handoff/model_wb_slice.txt")
    parser.add_argument("--reuse", action="store_true", help="judge the session logs already in --work")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    verdict = Verdict()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path("scripts/handoff/model_flat.tcl").is_file():
        sys.exit("check_model: run from the repository root")
    models = {corner: Path(arguments.views) / f"wb_slice_{corner.lower()}.lib" for corner in arguments.corners}
    for item in arguments.model:
        corner, _, path = item.partition("=")
        if corner not in models:
            sys.exit(f"check_model: --model names corner {corner}, not one of {arguments.corners}")
        models[corner] = Path(path)

    # Sessions, at most three at once
    sessions = [(corner, drive) for corner in arguments.corners for drive in DRIVES]
    results = {}
    if arguments.reuse:
        results = {key: (work / f"flat_{key[0]}_{key[1]}.log", 0) for key in sessions}
    elif not shutil.which("sta"):
        verdict.fail("sta is not on the PATH")
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 3))) as pool:
            futures = {key: pool.submit(run_session, *key, work, arguments.timeout) for key in sessions}
            results = {key: future.result() for key, future in futures.items()}

    flats = {}
    for key, (log, code) in results.items():
        print(f"session {key[0]} {key[1]}: {log}")
        flats[key] = read_session(verdict, log, code)

    lines = ["wb_slice: timing model against the slice's flat timing", "",
             "Each corner's model is set against sta runs of the slice's final netlist and SPEF, with the",
             "views' SDC (no clock-port driver, scan_en free). Setup and hold constraints are set against",
             "flat timing with the grade's derates, which the view stage adds to them; clock-to-output and",
             "clock latency against flat timing without derates, since write_timing_model writes underated",
             "delays. Constraints are counted from the port's external arrival.", ""]
    sources = next((figures["sources"] for figures in flats.values() if figures), {})
    for name, path in sources.items():
        lines.append(f"  {name:8} {path}")
    lines += ["", "Bounds:", "",
              f"  setup, hold      within the flat values with the SDC's driving cell and with an ideal input,",
              f"                   {CONSTRAINT_TOLERANCE} ps either side",
              f"  clock-to-output  the flat delay of the slice's wire from its driver to the pin,",
              f"                   plus {OUTPUT_TOLERANCE} ps",
              f"  clock latency    {CLOCK_BOUND} ps", ""]
    for corner in arguments.corners:
        if not all(flats.get((corner, drive)) for drive in DRIVES):
            verdict.fail(f"{corner}: flat figures incomplete, model not judged")
            lines += [f"{corner}: not judged, flat figures incomplete", ""]
            continue
        if not models[corner].is_file():
            verdict.fail(f"{corner}: model {models[corner]} is missing")
            lines += [f"{corner}: model {models[corner]} is missing", ""]
            continue
        lines += compare_corner(verdict, corner, models[corner],
                                {drive: flats[(corner, drive)] for drive in DRIVES})

    lines.append(f"Verdict: {'PASS' if not verdict.failures else 'FAIL'}, {len(verdict.failures)} failing items.")
    lines += [f"  FAIL {failure}" for failure in verdict.failures[:40]]
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    if verdict.failures:
        print(f"check_model: FAIL ({len(verdict.failures)} failing items)")
        sys.exit(1)
    print("check_model: PASS")


if __name__ == "__main__":
    main()
