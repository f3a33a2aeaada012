#!/usr/bin/env python3
# ============================================================================
# collect.py
# Builds the hand-off set from a full flow run
# ============================================================================

import argparse
import builtins
import concurrent.futures
import gzip
import hashlib
import importlib.util
import os
import pathlib
import shutil
import subprocess
import sys
from pathlib import Path

SLICE_CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
# Reports of the own checks that the set must hold, with the levels whose
# final databases each one judges. The flat timing reports need both.
REPORTS = {"timing_wb_top.txt": ["wb_top", "wb_slice"], "timing_wb_slice.txt": ["wb_top", "wb_slice"],
           "timing_flat.txt": ["wb_top", "wb_slice"], "layout_wb_top.txt": ["wb_top"],
           "layout_wb_slice.txt": ["wb_slice"], "model_wb_slice.txt": ["wb_slice"]}
COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */"), ".v": ("// ", ""), ".spef": ("// ", ""),
            ".sdc": ("# ", ""), ".tcl": ("# ", "")}


class Collection:
    def __init__(self, build, out, repository, kit):
        self.build = build
        self.out = out
        self.repository = repository
        self.kit = kit
        self.rows = []
        self.errors = []
        self.hashes = {}
        self.commit, self.tree = git_state(repository)

    def error(self, text):
        print(f"handoff: {text}")
        self.errors.append(text)

    def digest(self, path):
        path = Path(path)
        key = str(path.resolve())
        if key not in self.hashes:
            self.hashes[key] = sha256(path)
        return self.hashes[key]

    def describe(self, sources):
        return "; ".join(f"{source}" if Path(source).is_dir() else f"{source} sha256:{self.digest(source)}"
                         for source in sources)

    def header(self, name, sources, generator, note=None):
        lines = [f"{name}: write buffer hand-off set",
                 f"source     {self.describe(sources)}",
                 f"generator  {generator}",
                 f"collected  scripts/handoff/collect.py at commit {self.commit} ({self.tree})"]
        if note:
            lines.append(note)
        return lines

    def add(self, relative, sources, generator):
        self.rows.append((relative, [str(source) for source in sources], generator))

    def view(self, source, relative, sources, generator, note=None):
        """Copies a view with a comment header in its own format."""
        target = self.out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        opening, closing = COMMENTS[target.suffix]
        header = "".join(f"{opening}{line}{closing}\n" for line in self.header(target.name, sources, generator, note))
        with open(target, "wb") as output, open(source, "rb") as data:
            output.write(header.encode())
            if target.suffix == ".lib":
                output.write(b"\n")
            shutil.copyfileobj(data, output, 1 << 22)
        self.add(relative, sources, generator)

    def copy(self, source, relative, sources, generator):
        target = self.out / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        self.add(relative, sources, generator)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git_state(repository):
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=repository, capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], cwd=repository, capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff: git state unreadable: {error}")
    return commit, "clean tree" if not changes else f"tree modified, {len(changes)} paths"


# ============================================================================
# Inputs
# ============================================================================

def required_inputs(build, reports, scope):
    slice_dir = build / "wb_slice"
    needed = [slice_dir / name for name in ("6_final.odb", "6_final.v", "6_final.spef", "6_final.gds", "wb_slice.lef")]
    needed += [slice_dir / f"wb_slice_{corner}.lib" for corner in SLICE_CORNERS]
    needed += [slice_dir / f"wb_slice_latency_{corner}.txt" for corner in SLICE_CORNERS]
    needed += [build / "grade" / "grade.tcl", Path("flow/grade.py"), Path("flow/sdc/wb_slice.tcl")]
    needed += [Path(f"flow/sdc/wb_slice_{mode}.sdc") for mode in MODES]
    levels = ["wb_slice"] if scope == "slice" else ["wb_slice", "wb_top"]
    if "wb_top" in levels:
        needed += [build / "wb_top" / name for name in ("6_final.odb", "6_final.def", "6_final.gds")]
    needed += [reports / name for name, judged in REPORTS.items() if set(judged) <= set(levels)]
    return needed, levels


def stale_reports(build, reports, levels):
    """Reports written before a final database that they judge."""
    stale = []
    for name, judged in REPORTS.items():
        report = reports / name
        if not set(judged) <= set(levels) or not report.exists():
            continue
        for level in judged:
            database = build / level / "6_final.odb"
            if database.exists() and report.stat().st_mtime < database.stat().st_mtime:
                stale.append(f"{report} is older than {database}")
    return stale


def report_verdict(path):
    """The report's own verdict, as its last PASS or FAIL line or its Verdict line."""
    verdict = "none found"
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("Verdict: "):
            verdict = line.split()[1].rstrip(",")
        elif line.startswith(("PASS check_", "FAIL check_", "PASS idle cell power", "FAIL idle cell power")):
            verdict = line.split()[0]
    return verdict


# ============================================================================
# Grade
# ============================================================================

def grade_run(repository, kit, output):
    """Runs flow/grade.py and lists every kit file that it opened."""
    spec = importlib.util.spec_from_file_location("grade", repository / "flow" / "grade.py")
    grade = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(grade)
    opened = set()
    original_read_text = pathlib.Path.read_text
    original_open = builtins.open
    original_gzip = gzip.open

    # Paths are kept unresolved, since the kit reaches some files through
    # links and grade.py reads both names.
    root = Path(os.path.abspath(kit))

    def note(path):
        path = Path(os.path.abspath(path))
        if root in path.parents:
            opened.add(path)

    def read_text(self, *args, **kwargs):
        note(self)
        return original_read_text(self, *args, **kwargs)

    def opener(path, *args, **kwargs):
        if isinstance(path, (str, os.PathLike)):
            note(path)
        return original_open(path, *args, **kwargs)

    def gzip_opener(path, *args, **kwargs):
        note(path)
        return original_gzip(path, *args, **kwargs)

    saved = sys.argv
    try:
        pathlib.Path.read_text = read_text
        builtins.open = opener
        gzip.open = gzip_opener
        sys.argv = ["grade.py", "--kit", str(kit), "--output", str(output)]
        grade.main()
    finally:
        pathlib.Path.read_text = original_read_text
        builtins.open = original_open
        gzip.open = original_gzip
        sys.argv = saved
    return sorted(opened)


# ============================================================================
# Sessions
# ============================================================================

def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    return result.returncode


def write_constraints(collection, work, netlist, spef, jobs):
    """One resolved SDC per mode and corner."""
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for mode in MODES:
            for corner in SLICE_CORNERS:
                output = work / f"wb_slice_{mode}_{corner}.sdc"
                environment = {"SDC_CORNER": corner.upper(), "SDC_MODE": mode, "SDC_NETLIST": str(netlist),
                               "SDC_SPEF": str(spef), "SDC_OUT": str(output)}
                command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/handoff/write_sdc.tcl"]
                log = work / f"wb_slice_{mode}_{corner}.log"
                tasks[(mode, corner)] = (output, log, pool.submit(run, command, log, environment))
    written = {}
    for key, (output, log, future) in tasks.items():
        if future.result() != 0 or not output.is_file():
            collection.error(f"SDC {key[0]} {key[1]} not written, see {log}")
        else:
            written[key] = output
    return written


def read_back(collection, work, kit):
    """The set's views must read in the tools, headers and all."""
    slice_set = collection.out / "wb_slice"
    script = work / "read_back.tcl"
    lines = ["suppress_msg 1212"]
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            lines.append(f"read_liberty [lindex [lsort [glob {kit}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*]] 0]")
        lines.append(f"read_liberty {kit}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    for macro in ("fakeram_256x64", "fakeram7_64x256"):
        lines.append(f"read_liberty {kit}/lib/NLDM/{macro}.lib")
    for corner in SLICE_CORNERS:
        lines.append(f"read_liberty {slice_set}/wb_slice_{corner}.lib")
    lines += [f"read_verilog {slice_set}/wb_slice.v", "link_design wb_slice", f"read_spef {slice_set}/wb_slice.spef",
              "with_output_to_variable annotation { report_parasitic_annotation }",
              "regexp {Found ([0-9]+) unannotated} $annotation -> unannotated",
              f"read_sdc {slice_set}/wb_slice_func_ss.sdc",
              "puts \"read back: $unannotated drivers without parasitics, worst setup slack at SS in func "
              "[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps\""]
    script.write_text("\n".join(lines) + "\n")
    log = work / "read_back.log"
    code = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log)
    text = log.read_text(errors="replace")
    if code != 0 or "read back:" not in text or "Error" in text:
        collection.error(f"the set's Liberty, netlist, SPEF or SDC did not read back, see {log}")
    else:
        print(f"handoff: {[line for line in text.splitlines() if line.startswith('read back:')][0]}")

    lef_script = work / "read_back_lef.tcl"
    lef_script.write_text("\n".join([
        f"read_lef {kit}/lef/asap7_tech_1x_201209.lef",
        f"read_lef {slice_set}/wb_slice.lef",
        "set master [[ord::get_db] findMaster wb_slice]",
        "if {$master eq \"NULL\"} { puts \"FAIL no wb_slice\"; exit 1 }",
        "puts \"read back LEF: [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins\""]) + "\n")
    lef_log = work / "read_back_lef.log"
    code = run(["openroad", "-no_init", "-threads", "1", "-exit", str(lef_script)], lef_log)
    text = lef_log.read_text(errors="replace")
    if code != 0 or "read back LEF:" not in text:
        collection.error(f"the set's LEF did not read back, see {lef_log}")
    else:
        print(f"handoff: {[line for line in text.splitlines() if line.startswith('read back LEF:')][0]}")


def check_merge(collection, top_gds, slice_gds):
    """The top's GDS must hold the slice's layout, shape for shape."""
    try:
        import klayout.db as db
    except ImportError:
        collection.error("the klayout Python module is missing, so the slice merge cannot be checked")
        return []

    def shapes(layout, cell):
        counts = {}
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            count = cell.shapes(layer).size()
            if count:
                counts[(info.layer, info.datatype)] = count
        return counts

    top = db.Layout()
    top.read(str(top_gds))
    piece = db.Layout()
    piece.read(str(slice_gds))
    notes = []
    if not top.has_cell("wb_slice"):
        collection.error(f"{top_gds} holds no wb_slice cell")
        return notes
    if not top.has_cell("wb_top"):
        collection.error(f"{top_gds} holds no wb_top cell")
        return notes
    placed = top.cell("wb_slice")
    instances = sum(1 for instance in top.cell("wb_top").each_inst() if instance.cell.name == "wb_slice")
    own = shapes(top, placed)
    reference = shapes(piece, piece.cell("wb_slice")) if piece.has_cell("wb_slice") else {}
    if not own:
        collection.error(f"wb_slice is empty in {top_gds}: the slice's GDS was not merged")
    elif own != reference:
        collection.error(f"wb_slice in {top_gds} differs from {slice_gds} "
                         f"({sum(own.values())} against {sum(reference.values())} shapes)")
    else:
        notes.append(f"wb_slice merged: {instances} placements, {sum(own.values())} shapes on "
                     f"{len(own)} layers, as in the slice's GDS")
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    if empty:
        notes.append(f"empty cells (no layout in the kit): {' '.join(empty)}")
    return notes


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Builds build/handoff/set from a full flow run.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--reports", default="build/handoff")
    parser.add_argument("--out", default="build/handoff/set")
    parser.add_argument("--work", default="build/h_handoff/collect")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--scope", choices=["all", "slice"], default="all",
                        help="slice: the slice's views and reports alone, the top's left out and said so")
    parser.add_argument("--sum", action="append", default=[], metavar="SUM=FILES",
                        help="a stage's checksum file and the inputs that the flow sums into it, in order")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    repository = Path.cwd()
    if not (repository / "scripts" / "handoff" / "write_sdc.tcl").is_file():
        sys.exit("handoff: run from the repository root")
    build, reports, out, work, kit = (Path(arguments.build), Path(arguments.reports), Path(arguments.out),
                                      Path(arguments.work), Path(arguments.kit))

    # Inputs
    needed, levels = required_inputs(build, reports, arguments.scope)
    sums = []
    for item in arguments.sum:
        sum_file, _, files = item.partition("=")
        sums.append((Path(sum_file), [Path(name) for name in files.split()]))
        needed += [Path(sum_file)] + sums[-1][1]
    missing = [str(path) for path in needed if not path.is_file()]
    for tool in ("sta", "openroad"):
        if not shutil.which(tool):
            missing.append(f"{tool} on the PATH")
    if not kit.is_dir():
        missing.append(str(kit))
    if missing:
        for path in missing:
            print(f"handoff: missing {path}")
        sys.exit(f"handoff: FAIL for {len(missing)} missing inputs")
    stale = stale_reports(build, reports, levels)
    if stale:
        for line in stale:
            print(f"handoff: stale {line}")
        sys.exit(f"handoff: FAIL for {len(stale)} reports older than their database")

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    work.mkdir(parents=True, exist_ok=True)
    collection = Collection(build, out, repository, kit)
    print(f"handoff: commit {collection.commit} ({collection.tree})")
    slice_dir = build / "wb_slice"
    final = [slice_dir / "6_final.odb", slice_dir / "6_final.spef"]

    # Slice views
    collection.view(slice_dir / "wb_slice.lef", "wb_slice/wb_slice.lef", final,
                    "flow/scripts/abstract.tcl (write_abstract_lef, obstructions over the outline)")
    for corner in SLICE_CORNERS:
        collection.view(slice_dir / f"wb_slice_{corner}.lib", f"wb_slice/wb_slice_{corner}.lib", final,
                        f"flow/scripts/abstract.tcl (write_timing_model, {corner.upper()}, constraints derated)")
        collection.copy(slice_dir / f"wb_slice_latency_{corner}.txt", f"wb_slice/wb_slice_latency_{corner}.txt", final,
                        f"flow/scripts/abstract.tcl (mean register clock latency, {corner.upper()}, ps)")
    collection.view(slice_dir / "6_final.v", "wb_slice/wb_slice.v", [slice_dir / "6_final.odb"],
                    "flow/scripts/final.tcl (write_verilog, fillers and taps left out)")
    collection.view(slice_dir / "6_final.spef", "wb_slice/wb_slice.spef", [slice_dir / "6_final.odb"],
                    "flow/scripts/final.tcl (extract_parasitics with the kit's rcx_patterns.rules)")

    # Slice constraints
    sdc_sources = [Path("flow/sdc/wb_slice.tcl"), build / "grade" / "grade.tcl", slice_dir / "6_final.v", slice_dir / "6_final.spef"]
    written = write_constraints(collection, work, slice_dir / "6_final.v", slice_dir / "6_final.spef",
                                max(1, min(arguments.jobs, 3)))
    for (mode, corner), path in sorted(written.items()):
        collection.view(path, f"wb_slice/wb_slice_{mode}_{corner}.sdc", [Path(f"flow/sdc/wb_slice_{mode}.sdc")] + sdc_sources,
                        f"scripts/handoff/write_sdc.tcl (sta write_sdc, {corner.upper()} libraries)",
                        "note       the reference register of the port budgets is chosen at this corner")

    # Grade
    grade_work = work / "grade.tcl"
    opened = grade_run(repository, kit, grade_work)
    if grade_work.read_bytes() != (build / "grade" / "grade.tcl").read_bytes():
        collection.error(f"flow/grade.py on {kit} no longer writes {build}/grade/grade.tcl: the kit or the script changed")
    collection.copy(Path("flow/grade.py"), "grade/grade.py", [Path("flow/grade.py")], "repository file")
    collection.view(build / "grade" / "grade.tcl", "grade/grade.tcl", [Path("flow/grade.py")],
                    f"flow/grade.py --kit {kit}, {len(opened)} kit files read (kit_files.tsv)")
    kit_list = out / "grade" / "kit_files.tsv"
    with open(kit_list, "w") as handle:
        handle.write(f"# kit_files.tsv: kit files read by flow/grade.py under {kit}\n")
        handle.write("file\tbytes\tsha256\n")
        for path in opened:
            name = str(path.relative_to(os.path.abspath(kit)))
            if path.is_symlink():
                name += f" -> {os.readlink(path)}"
            handle.write(f"{name}\t{path.stat().st_size}\t{collection.digest(path)}\n")
    collection.add("grade/kit_files.tsv", [kit], "scripts/handoff/collect.py (files opened by flow/grade.py)")
    print(f"handoff: grade.py read {len(opened)} kit files")

    # The flow's own checksums tell whether the views came from these
    # databases and from the scripts of this commit.
    notes = []
    for level in levels:
        if not any(sum_file.parent.name == level for sum_file, _ in sums):
            notes.append(f"no flow checksum of {level} was checked")
            print(f"handoff: {notes[-1]}")
    for sum_file, files in sums:
        digest = hashlib.sha256()
        for name in files:
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(block)
        recorded = sum_file.read_text().split()[0]
        state = "matches" if recorded == digest.hexdigest() else "does not match"
        notes.append(f"{sum_file} {state} its {len(files)} inputs at this commit")
        print(f"handoff: {notes[-1]}")

    # Top layout
    if "wb_top" in levels:
        top_gds = build / "wb_top" / "6_final.gds"
        merge = check_merge(collection, top_gds, slice_dir / "6_final.gds")
        notes += merge
        collection.copy(top_gds, "wb_top/wb_top.gds",
                        [build / "wb_top" / "6_final.def", build / "wb_top" / "6_final.odb", slice_dir / "6_final.gds"],
                        "flow/flow.mk GDS rule (KLayout def2stream.py with the kit's cell GDS and the slice's GDS)")
        for note in merge:
            print(f"handoff: {note}")

    # Reports of the own checks
    for report in sorted(reports.glob("*.txt")):
        verdict = report_verdict(report)
        collection.copy(report, f"reports/{report.name}", [report], f"own check (scripts/*.mk), verdict {verdict}")
        print(f"handoff: report {report.name}: {verdict}")

    # Read-back
    read_back(collection, work, kit)

    # Manifest
    manifest = out / "MANIFEST.tsv"
    with open(manifest, "w") as handle:
        handle.write(f"# MANIFEST.tsv: write buffer hand-off set, collected at commit {collection.commit} "
                     f"({collection.tree})\n")
        if "wb_top" not in levels:
            handle.write("# Slice part alone: the top's GDS and the top's reports are not in this set.\n")
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("file\tsha256\tbytes\tsource\tgenerator\n")
        for relative, sources, generator in collection.rows:
            path = out / relative
            handle.write(f"{relative}\t{sha256(path)}\t{path.stat().st_size}\t{collection.describe(sources)}\t{generator}\n")
    with open(out / "MANIFEST.sha256", "w") as handle:
        for relative, _, _ in collection.rows + [("MANIFEST.tsv", None, None)]:
            handle.write(f"{sha256(out / relative)}  {relative}\n")

    print(f"handoff: {len(collection.rows)} files in {out}, manifest {manifest}")
    if "wb_top" not in levels:
        print("handoff: slice part alone, the top's GDS and reports are not in the set")
    if collection.errors:
        print(f"handoff: FAIL for {len(collection.errors)} errors")
        sys.exit(1)
    print("handoff: PASS" + (" (slice part)" if "wb_top" not in levels else ""))


if __name__ == "__main__":
    main()
