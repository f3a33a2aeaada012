#!/usr/bin/env python3
# ============================================================================
# merge_case.py
# Slice merge check on a merged and an empty top
# ============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts" / "handoff"))
import collect  # noqa: E402


class Recorder:
    def __init__(self):
        self.errors = []

    def error(self, text):
        print(f"FAIL {text}")
        self.errors.append(text)


def top_layout(slice_gds, output, empty):
    """A wb_top cell with four placements of the slice, or of an empty cell of its name."""
    layout = db.Layout()
    layout.read(str(slice_gds))
    piece = layout.cell("wb_slice")
    width = piece.bbox().width()
    if empty:
        piece.clear()
    top = layout.create_cell("wb_top")
    for index in range(4):
        top.insert(db.CellInstArray(piece.cell_index(), db.Trans(index * width, 0)))
    layout.write(str(output))


def main():
    parser = argparse.ArgumentParser(description="Runs the merge check on a merged and an empty top.")
    parser.add_argument("--slice-gds", default="build/wb_slice/6_final.gds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    failed = False
    for name, empty in (("merged", False), ("empty", True)):
        gds = out / f"top_{name}.gds"
        top_layout(arguments.slice_gds, gds, empty)
        recorder = Recorder()
        notes = collect.check_merge(recorder, gds, arguments.slice_gds)
        for note in notes:
            print(f"{name}: {note}")
        if empty != bool(recorder.errors):
            print(f"merge_case: the {name} top was judged wrongly")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
