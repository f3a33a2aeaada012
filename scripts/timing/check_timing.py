#!/usr/bin/env python3
# ============================================================================
# check_timing.py
# Runs and judges the flat timing of both levels
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

INSERTION_CAP = 595.0
SKEW_CAP = 100.0
CLOCK_SLEW_CAP = 70.0
DATA_SLEW_CAP = 110.0
DERATE_TOLERANCE = 5e-4

# mode, corner, clock figures
SESSIONS = [("func", "SS", True), ("shift", "SS", False), ("func", "FF", False), ("shift", "FF", False)]
LEVELS = ["wb_top", "wb_slice"]
INPUTS = ["top_netlist", "slice_netlist", "grade", "sdc", "top_spef",
          "u_slice0_spef", "u_slice1_spef", "u_slice2_spef", "u_slice3_spef"]
CROSSINGS = ["top", "top_to_slice", "slice_to_top", "slice", "slice_to_slice"]
DERATES = [(kind, side) for kind in ("cell", "sram", "net") for side in ("late", "early")]
# Stages that time paths. The slice's views are left out, because
# write_timing_model writes delays without derates, whatever is set. A
# level's final stage takes the repair round (5_5_eco and its clean-up
# 5_6_clean) where the flow's
# FLOW_ECO_<level> is 1 (flow/flow.mk sets and exports it: the top takes
# the round, the slice the swap stage), and the swap stage otherwise.
ECO_DEFAULTS = {"wb_slice": "0", "wb_top": "1"}


def stages(level):
    eco = os.environ.get(f"FLOW_ECO_{level}", ECO_DEFAULTS[level]) == "1"
    return ["4_gpl", "5_place", "5_1_cts", "5_2_grt", "5_3_route", "5_4_swap"] + \
        (["5_5_eco", "5_6_clean"] if eco else []) + ["6_final"]


NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
SLACK_LINE = re.compile(rf"^slack (setup|hold) (\S+) wns {NUMBER} tns {NUMBER} violators (\d+) endpoint (\S+)$")
PATH_LINE = re.compile(rf"^path (setup|hold) (\S+) slack {NUMBER} from (\S+) to (\S+)$")
SET_LINE = re.compile(r"^derate set: (late|early) (cell_delay|cell_check|net_delay) (\S+) (\S+) (\S+) (global|cell|instance|net)(?: (.*))?$")
SRAMS = ["fakeram_256x64", "fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64"]
DERATE_LINE = re.compile(r"^derate measured: (cell|sram|net) (late|early) (\S+) arcs (\d+) weakest (.*)$")
SINKS_LINE = re.compile(r"^clock sinks (\S+) (\S+) registers (\d+) macros (\d+)$")
INSERTION_LINE = re.compile(rf"^clock insertion (\S+) (\S+) max {NUMBER} mean {NUMBER} pin (\S+)$")
SKEW_LINE = re.compile(rf"^clock skew (\S+) (\S+) {NUMBER} earliest (\S+) latest (\S+)$")
TRANSITION_LINE = re.compile(rf"^transition (clock|data) (\S+) {NUMBER} pin (\S+)$")
PARASITICS_LINE = re.compile(r"^parasitics (\S+) unannotated (\d+) dangling (\d+) example (\S+)$")


class Verdict:
    """Every judged item, printed as it is judged."""

    def __init__(self):
        self.failures = []
        self.notes = []

    def judge(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures.append(text)
        return passed

    def fail(self, text):
        return self.judge(False, text)

    def note(self, text):
        print(f"note: {text}")
        self.notes.append(text)


def grade_floors(path):
    """The grade's values, as flow/grade.py writes them into grade.tcl."""
    names = {("cell", "late"): "CELL_LATE", ("cell", "early"): "CELL_EARLY", ("sram", "late"): "SRAM_LATE",
             ("sram", "early"): "SRAM_EARLY", ("net", "late"): "NET_LATE", ("net", "early"): "NET_EARLY"}
    text = Path(path).read_text()
    floors = {}
    for key, name in names.items():
        match = re.search(rf"^{name} = ([0-9.]+)$", text, re.MULTILINE)
        if not match:
            raise ValueError(f"{path} sets no {name}")
        floors[key] = float(match.group(1))
    return floors


def judge_derates(verdict, lines, floors, where, development, shift=False):
    """Each kind and side must be measured, and be at least as hard as the grade.
    In shift mode every SRAM output is blocked by scan_en, so an SRAM arc that
    no path times there needs no derate."""
    # Every derate as set, on any object, must be as hard as the grade too.
    # An instance is held to the cells' value, whatever its master.
    for line in lines:
        match = SET_LINE.match(line)
        if not match:
            continue
        side, kind_name, _, _, value, scope, name = match.groups()
        if kind_name == "cell_check":
            continue
        kind = "net" if kind_name == "net_delay" else "sram" if scope == "cell" and name in SRAMS else "cell"
        floor = floors[(kind, side)]
        if (side == "late" and float(value) < floor - DERATE_TOLERANCE) or \
           (side == "early" and float(value) > floor + DERATE_TOLERANCE):
            verdict.fail(f"derate set in {where}: {side} {kind_name} {value} on {scope}{' ' + name if name else ''} "
                         f"is weaker than the grade's {floor:.3f}")

    found = {}
    for line in lines:
        match = DERATE_LINE.match(line)
        if match:
            kind, side, value, arcs, weakest = match.groups()
            found.setdefault((kind, side), []).append((value, int(arcs), weakest))
    for key in DERATES:
        kind, side = key
        floor = floors[key]
        if key not in found:
            verdict.fail(f"derate {kind} {side}: no measurement in {where}")
            continue
        for value, arcs, weakest in found[key]:
            if value == "untimed" and shift:
                verdict.note(f"derate {kind} {side} not measured in {where}: {weakest}")
                continue
            if value in ("untimed", "absent"):
                verdict.fail(f"derate {kind} {side}: {weakest} in {where}")
                continue
            if value == "none":
                if kind == "net" and development:
                    verdict.note(f"derate {kind} {side} not measured in {where}: no wire delay without parasitics")
                else:
                    verdict.fail(f"derate {kind} {side}: no arc measured in {where}")
                continue
            measured = float(value)
            if side == "late":
                passed = measured >= floor - DERATE_TOLERANCE
                relation = "below" if not passed else "at least"
            else:
                passed = measured <= floor + DERATE_TOLERANCE
                relation = "above" if not passed else "at most"
            verdict.judge(passed, f"derate {kind} {side} {measured:.4f} {relation} the grade's {floor:.3f} in {where} "
                                  f"({arcs} arcs, weakest {weakest})")
    return found


def run_session(mode, corner, clock_figures, out, development, timeout):
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ)
    environment.update({
        "TIMING_MODE": mode,
        "TIMING_CORNER": corner,
        "TIMING_CLOCK_FIGURES": "1" if clock_figures else "0",
        "TIMING_DEVELOPMENT": "1" if development else "0",
        "TIMING_REPORT_DIR": str(out / f"{mode}_{corner}"),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_timing.tcl"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return log, code


def parse_session(verdict, label, log, code, floors, development, clock_figures):
    """Reads one session's lines; whatever is missing fails."""
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = text.splitlines()
    session = {"label": label, "log": str(log), "inputs": {}, "slack": {}, "paths": {}, "clock": {}, "transition": {}}

    for line in lines:
        if line.startswith("FAIL "):
            verdict.fail(f"{label}: {line[5:]}")
        elif line.startswith("input "):
            _, name, path = line.split(" ", 2)
            session["inputs"][name] = path
    if code != 0 or "session done" not in lines:
        verdict.fail(f"{label}: the session did not finish (exit {code}), see {log}")
        return session
    for name in INPUTS:
        if name not in session["inputs"]:
            verdict.fail(f"{label}: input {name} not reported")

    # Parasitics of every copy
    copies = {}
    for line in lines:
        match = PARASITICS_LINE.match(line)
        if match:
            copies[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if "parasitics none development run" in lines:
        if development:
            verdict.note(f"{label}: timed without parasitics (development run)")
        else:
            verdict.fail(f"{label}: timed without parasitics")
    elif not copies:
        verdict.fail(f"{label}: no parasitic annotation lines")
    else:
        for copy in ["top", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
            if copy not in copies:
                verdict.fail(f"{label}: parasitics {copy} not reported")
                continue
            count, dangling, example = copies[copy]
            verdict.judge(count == 0, f"{label}: parasitics {copy}, {count} drivers without parasitics"
                                      + (f" (e.g. {example})" if count else "")
                                      + (f", {dangling} unloaded drivers left out" if dangling else ""))

    # Slack by level
    for line in lines:
        match = SLACK_LINE.match(line)
        if match:
            kind, level, wns, tns, violators, endpoint = match.groups()
            session["slack"][(kind, level)] = (float(wns), float(tns), int(violators), endpoint)
        match = PATH_LINE.match(line)
        if match:
            kind, name, slack, start, end = match.groups()
            session["paths"][(kind, name)] = (float(slack), start, end)
    for kind in ("setup", "hold"):
        for level in LEVELS:
            if (kind, level) not in session["slack"]:
                verdict.fail(f"{label}: {kind} slack of {level} missing")
                continue
            wns, tns, violators, endpoint = session["slack"][(kind, level)]
            path = session["paths"].get((kind, level))
            start = path[1] if path else "?"
            verdict.judge(wns >= 0, f"{label}: {kind} {level} WNS {wns:+.2f} ps, TNS {tns:.2f} ps, "
                                    f"{violators} endpoints failing, worst {start} -> {endpoint}")
        for name in CROSSINGS:
            if (kind, name) not in session["paths"] and f"path {kind} {name} none" not in lines:
                verdict.fail(f"{label}: {kind} crossing {name} missing")

    before = len(verdict.failures)
    session["derates"] = judge_derates(verdict, lines, floors, label, development, shift=label.startswith("shift"))
    session["derates_pass"] = len(verdict.failures) == before

    if clock_figures:
        if "clock figures not measured: development run with ideal clocks" in lines:
            if development:
                verdict.note(f"{label}: clock figures not measured (development run, ideal clocks)")
            else:
                verdict.fail(f"{label}: clock figures not measured")
            return session
        for line in lines:
            for pattern, key in ((SINKS_LINE, "sinks"), (INSERTION_LINE, "insertion"), (SKEW_LINE, "skew")):
                match = pattern.match(line)
                if match:
                    session["clock"][(key, match.group(1), match.group(2))] = match.groups()[2:]
            match = TRANSITION_LINE.match(line)
            if match:
                kind, scope, slew, pin = match.groups()
                session["transition"][(kind, scope)] = (float(slew), pin)
        judge_clocks(verdict, label, session)
    return session


def judge_clocks(verdict, label, session):
    clock = session["clock"]
    for scope in ["design"] + LEVELS:
        where = f"{label}: core_clk" + ("" if scope == "design" else f" at {scope}")
        if any((key, "core_clk", scope) not in clock for key in ("sinks", "insertion", "skew")):
            verdict.fail(f"{where}: sinks, insertion or skew not measured")
            continue
        registers, macros = clock[("sinks", "core_clk", scope)]
        latest, mean, pin = clock[("insertion", "core_clk", scope)]
        skew, earliest_pin, latest_pin = clock[("skew", "core_clk", scope)]
        verdict.judge(float(latest) <= INSERTION_CAP,
                      f"{where} insertion {float(latest):.2f} ps (cap {INSERTION_CAP:.0f}, mean {float(mean):.2f}) at {pin}; "
                      f"{registers} register and {macros} macro clock pins")
        verdict.judge(float(skew) <= SKEW_CAP,
                      f"{where} skew {float(skew):.2f} ps (cap {SKEW_CAP:.0f}) from {earliest_pin} to {latest_pin}")
    if ("insertion", "ring_clk", "design") in clock and ("skew", "ring_clk", "design") in clock:
        latest, mean, pin = clock[("insertion", "ring_clk", "design")]
        skew, _, _ = clock[("skew", "ring_clk", "design")]
        print(f"info {label}: ring_clk insertion {float(latest):.2f} ps at {pin}, skew {float(skew):.2f} ps (no cap)")
    else:
        verdict.fail(f"{label}: ring_clk reaches no sink")
    for kind, cap in (("clock", CLOCK_SLEW_CAP), ("data", DATA_SLEW_CAP)):
        for scope in ["design"] + LEVELS:
            if (kind, scope) not in session["transition"]:
                verdict.fail(f"{label}: {kind} transition at {scope} missing")
                continue
            slew, pin = session["transition"][(kind, scope)]
            verdict.judge(slew <= cap, f"{label}: worst {kind} transition at {scope} {slew:.2f} ps (cap {cap:.0f}) at {pin}")


def flow_logs():
    if os.environ.get("TIMING_FLOW_LOGS"):
        return [Path(path) for path in os.environ["TIMING_FLOW_LOGS"].split()], set()
    logs, later = [], set()
    for level in ("wb_slice", "wb_top"):
        for stage in stages(level):
            path = Path("build") / level / "logs" / f"{stage}.log"
            logs.append(path)
            if stage not in ("4_gpl", "5_place"):
                later.add(path)
    return logs, later


def check_flow_logs(verdict, floors, development):
    results = {}
    logs, later = flow_logs()
    for log in logs:
        if not log.exists():
            if development and log in later:
                verdict.note(f"flow log {log} does not exist yet (development run)")
            else:
                verdict.fail(f"flow log {log} is missing")
            results[str(log)] = "missing"
            continue
        lines = log.read_text(errors="replace").splitlines()
        before = len(verdict.failures)
        judge_derates(verdict, lines, floors, str(log), development=False)
        results[str(log)] = "PASS" if len(verdict.failures) == before else "FAIL"
    return results


# ============================================================================
# Hand-off reports
# ============================================================================

def status(passed):
    return "PASS" if passed else "FAIL"


def input_table(sessions):
    lines = ["Inputs of the flat run:", ""]
    first = sessions[0]["inputs"] if sessions else {}
    for name, path in first.items():
        lines.append(f"  {name:16} {path}")
    for session in sessions[1:]:
        for name, path in session["inputs"].items():
            if name != "sdc" and first.get(name) != path:
                lines.append(f"  {name:16} {path} ({session['label']})")
    sdcs = {session["inputs"].get("sdc") for session in sessions}
    if len(sdcs) > 1:
        lines.append(f"  {'sdc by mode':16} " + ", ".join(sorted(s for s in sdcs if s)))
    return lines


def level_report(level, sessions, development):
    scope = "all four copies u_slice0 to u_slice3" if level == "wb_slice" else "the top's own cells and ports"
    lines = [f"{level}: flat timing for the hand-off", "",
             f"Figures of {level} come from one flat sta run of the whole design, over {scope}.",
             "Slack is in ps and derated by the grade. An endpoint's slack counts for the level that holds it.", ""]
    if development:
        lines += ["Development run: placed netlists, no parasitics, ideal clocks. These figures are not for sign-off.", ""]
    lines += input_table(sessions) + ["", "Slack by mode and corner:", ""]
    lines.append(f"  {'mode':6} {'corner':6} {'check':6} {'WNS':>9} {'TNS':>10} {'failing':>8}  verdict  worst path")
    for session in sessions:
        mode, corner = session["label"].split("_")
        for kind in ("setup", "hold"):
            if (kind, level) not in session["slack"]:
                lines.append(f"  {mode:6} {corner:6} {kind:6} {'missing':>9}")
                continue
            wns, tns, violators, endpoint = session["slack"][(kind, level)]
            path = session["paths"].get((kind, level))
            start = path[1] if path else "?"
            lines.append(f"  {mode:6} {corner:6} {kind:6} {wns:+9.2f} {tns:10.2f} {violators:8d}  {status(wns >= 0):7}  {start} -> {endpoint}")
    lines += ["", "Worst paths across the slice's edge:", ""]
    for session in sessions:
        mode, corner = session["label"].split("_")
        for kind in ("setup", "hold"):
            for name in ("top_to_slice", "slice_to_top"):
                path = session["paths"].get((kind, name))
                text = f"{path[0]:+9.2f}  {path[1]} -> {path[2]}" if path else f"{'none':>9}"
                lines.append(f"  {mode:6} {corner:6} {kind:6} {name:13} {text}")
    derates = bool(sessions) and all(session.get("derates_pass") for session in sessions)
    lines += ["", f"Grade derates measured on the timed paths of every session: {status(derates)} (details in timing_flat.txt)."]
    if development:
        lines.append("Net derates are not measured without parasitics.")
    clocked = next((session for session in sessions if session["clock"] or session["transition"]), None)
    lines += ["", "Clock tree and transitions at SS, functional mode. A sink's insertion is its late, derated clock arrival,",
              "and skew is the spread of those arrivals over every flop and SRAM clock pin in scope.", ""]
    if not clocked:
        lines.append("  not measured")
    else:
        clock = clocked["clock"]
        if ("insertion", "core_clk", level) in clock:
            latest, mean, pin = clock[("insertion", "core_clk", level)]
            skew, earliest_pin, latest_pin = clock[("skew", "core_clk", level)]
            registers, macros = clock[("sinks", "core_clk", level)]
            lines.append(f"  core_clk sinks          {registers} register and {macros} macro clock pins")
            lines.append(f"  core_clk insertion      {float(latest):8.2f} ps  cap {INSERTION_CAP:.0f}  "
                         f"{status(float(latest) <= INSERTION_CAP)}  at {pin} (mean {float(mean):.2f})")
            lines.append(f"  core_clk skew           {float(skew):8.2f} ps  cap {SKEW_CAP:.0f}  "
                         f"{status(float(skew) <= SKEW_CAP)}  {earliest_pin} to {latest_pin}")
        if ("insertion", "ring_clk", level) in clock:
            latest, mean, pin = clock[("insertion", "ring_clk", level)]
            skew, _, _ = clock[("skew", "ring_clk", level)]
            lines.append(f"  ring_clk insertion      {float(latest):8.2f} ps  no cap  at {pin}; skew {float(skew):.2f} ps")
        for kind, cap in (("clock", CLOCK_SLEW_CAP), ("data", DATA_SLEW_CAP)):
            if (kind, level) in clocked["transition"]:
                slew, pin = clocked["transition"][(kind, level)]
                lines.append(f"  worst {kind:5} transition  {slew:8.2f} ps  cap {cap:.0f}  {status(slew <= cap)}  at {pin}")
    return lines


def flat_report(sessions, flow_results, verdict, development):
    lines = ["Write buffer: flat timing across the hierarchy", "",
             "The top's netlist is linked with the slice's netlist for u_slice0 to u_slice3, each copy with the",
             "slice's parasitics, and timed in one sta session for each mode and corner with the grade's derates.", ""]
    if development:
        lines += ["Development run: placed netlists, no parasitics, ideal clocks. These figures are not for sign-off.", ""]
    lines += input_table(sessions)
    lines += ["", "Worst path of each crossing (ps):", ""]
    lines.append(f"  {'mode':6} {'corner':6} {'check':6} {'crossing':15} {'slack':>9}  path")
    for session in sessions:
        mode, corner = session["label"].split("_")
        for kind in ("setup", "hold"):
            for name in CROSSINGS:
                path = session["paths"].get((kind, name))
                if path:
                    lines.append(f"  {mode:6} {corner:6} {kind:6} {name:15} {path[0]:+9.2f}  {path[1]} -> {path[2]}")
                else:
                    lines.append(f"  {mode:6} {corner:6} {kind:6} {name:15} {'none':>9}")
    lines += ["", "Derates measured on timed paths (weakest arc of each kind):", ""]
    for session in sessions:
        for (kind, side), values in sorted(session.get("derates", {}).items()):
            for value, arcs, weakest in values:
                lines.append(f"  {session['label']:9} {kind:5} {side:6} {value:>7}  {arcs:4d} arcs  {weakest}")
    lines += ["", "Flow logs holding the derate lines:", ""]
    for log, result in flow_results.items():
        lines.append(f"  {result:8} {log}")
    lines += ["", f"Verdict: {'PASS' if not verdict.failures else 'FAIL'}, {len(verdict.failures)} failing items."]
    lines += [f"  FAIL {failure}" for failure in verdict.failures]
    lines += [f"  note: {note}" for note in verdict.notes]
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flat timing of the write buffer, judged.")
    parser.add_argument("--out", default="build/h_sta/flat", help="session logs and path reports")
    parser.add_argument("--handoff", default="build/handoff", help="folder of the timing_*.txt reports")
    parser.add_argument("--development", action="store_true",
                        help="placed netlists: no parasitics, ideal clocks, later flow logs may be missing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("TIMING_TIMEOUT", "3600")))
    arguments = parser.parse_args()

    verdict = Verdict()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path("scripts/flat_timing.tcl").is_file():
        sys.exit("check_timing: run from the repository root")
    if arguments.development:
        verdict.note("development run: parasitics, clock figures and later flow logs may be missing")

    try:
        floors = grade_floors(os.environ.get("TIMING_GRADE_VALUES", "flow/grade.py"))
    except (OSError, ValueError) as error:
        verdict.fail(f"grade values unreadable: {error}")
        floors = None
    if not shutil.which("sta"):
        verdict.fail("sta is not on the PATH")

    sessions = []
    if floors and shutil.which("sta"):
        jobs = max(1, min(arguments.jobs, 2))
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [(mode, corner, figures,
                        pool.submit(run_session, mode, corner, figures, out, arguments.development, arguments.timeout))
                       for mode, corner, figures in SESSIONS]
            for mode, corner, figures, future in futures:
                log, code = future.result()
                print(f"session {mode} {corner}: {log}")
                sessions.append(parse_session(verdict, f"{mode}_{corner}", log, code, floors, arguments.development, figures))

    flow_results = check_flow_logs(verdict, floors, arguments.development) if floors else {}

    handoff = Path(arguments.handoff)
    handoff.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        report = "\n".join(level_report(level, sessions, arguments.development)) + "\n"
        (handoff / f"timing_{level}.txt").write_text(report)
        print()
        print(report)
    (handoff / "timing_flat.txt").write_text("\n".join(flat_report(sessions, flow_results, verdict, arguments.development)) + "\n")
    print(f"reports: {handoff}/timing_wb_top.txt, timing_wb_slice.txt, timing_flat.txt")

    if verdict.failures:
        print(f"check-timing: FAIL ({len(verdict.failures)} failing items)")
        sys.exit(1)
    print("check-timing: PASS" + (" (development run, not for sign-off)" if arguments.development else ""))


if __name__ == "__main__":
    main()
